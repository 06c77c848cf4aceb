{
  "top": "trk_engine_hd",
  "files": [
    "rtl/common/trk_clock_gate.sv",
    "rtl/common/trk_sram_2p_256x32.sv",
    "rtl/common/trk_sram_1p_512x64.sv",
    "rtl/common/trk_bist_collar.sv",
    "rtl/common/trk_sram_2p_512x32.sv",
    "rtl/engine/trk_window.sv",
    "rtl/engine/trk_generator_match.sv",
    "rtl/engine/trk_generator_drain.sv",
    "rtl/engine/trk_generator.sv",
    "rtl/engine/trk_fit_lane.sv",
    "rtl/engine/trk_fit.sv",
    "rtl/engine/trk_candidate_store.sv",
    "rtl/engine/trk_resolver.sv",
    "rtl/engine/trk_output.sv",
    "rtl/engine/trk_engine_hd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_trk_engine_hd",
    "files": [
      "tb_hd/tb_trk_engine_hd.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=tests/cases/hd_engine_workload.hex +test=workload +seed=1",
      "+case=tests/cases/hd_engine_directed.hex +test=directed +seed=2",
      "+case=tests/cases/hd_engine_dense.hex +test=dense +seed=3",
      "+case=tests/cases/hd_engine_late.hex +test=late +seed=4",
      "+case=tests/cases/hd_engine_overflow.hex +test=overflow +seed=5 +chunks=79 +reset=mid",
      "+case=tests/cases/hd_engine_config.hex +test=config +seed=6",
      "+case=tests/cases/hd_engine_workload.hex +test=stalls +seed=7",
      "+case=tests/cases/hd_engine_directed.hex +test=stalls +seed=8",
      "+case=tests/cases/hd_engine_workload.hex +test=backpressure +seed=9",
      "+case=tests/cases/hd_engine_dense.hex +test=backpressure +seed=10",
      "+case=tests/cases/hd_engine_chunks.hex +test=chunks +seed=11 +chunks=79",
      "+case=tests/cases/hd_engine_phases.hex +test=phases +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trk_engine_hd/func.sdc"
    ]
  },
  "goal": {
    "figure": "slice_cycles_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "bracken_trk",
  "files": [
    "rtl/common/trk_sync.sv",
    "rtl/common/trk_reset_sync.sv",
    "rtl/common/trk_clock_gate.sv",
    "rtl/common/trk_sram_2p_256x32.sv",
    "rtl/common/trk_sram_1p_512x64.sv",
    "rtl/common/trk_bist_collar.sv",
    "rtl/engine/trk_window.sv",
    "rtl/engine/trk_generator_match.sv",
    "rtl/engine/trk_generator_drain.sv",
    "rtl/engine/trk_generator.sv",
    "rtl/engine/trk_fit_lane.sv",
    "rtl/engine/trk_fit.sv",
    "rtl/engine/trk_candidate_store.sv",
    "rtl/engine/trk_resolver.sv",
    "rtl/engine/trk_output.sv",
    "rtl/engine/trk_engine.sv",
    "rtl/common/trk_sram_1p_256x64.sv",
    "rtl/top/trk_link_reset.sv",
    "rtl/top/trk_link_fifo.sv",
    "rtl/top/trk_config.sv",
    "rtl/top/trk_slicer.sv",
    "rtl/top/trk_dealer.sv",
    "rtl/top/trk_track_inbox.sv",
    "rtl/top/trk_merger.sv",
    "rtl/top/trk_track_buffer.sv",
    "rtl/top/trk_mbist.sv",
    "rtl/top/trk_error_count.sv",
    "rtl/top/trk_tap.sv",
    "rtl/top/bracken_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "link_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "tb_bracken_trk",
    "files": [
      "tb/tb_bracken_trk.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=tests/cases/top_workload.hex +test=workload +seed=1",
      "+case=tests/cases/top_duplicates.hex +test=traffic,stalls +seed=2 +marks=stall",
      "+case=tests/cases/top_config.hex +test=traffic +seed=3",
      "+case=tests/cases/top_errors.hex +test=stalls +seed=4",
      "+case=tests/cases/top_length_change.hex +test=stalls +seed=5",
      "+case=tests/cases/top_reset_align.hex +test=traffic +seed=6 +marks=core_now",
      "+case=tests/cases/top_restart.hex +test=resets,sweep,mbist +seed=7 +marks=core,link",
      "+case=tests/cases/top_workload.hex +test=backpressure +seed=10",
      "+case=tests/cases/top_reset_values.hex +test=work_resets +seed=12 +marks=load,core,load,link,load,both",
      "+case=tests/cases/top_mbist_data.hex +test=traffic +seed=13 +marks=bist,hold,held_bist",
      "+case=tests/cases/top_late_words.hex +test=traffic +seed=14 +marks=core,core",
      "+case=tests/cases/top_restart.hex +test=core_reset_ready +seed=15 +marks=core,link"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "trk_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bracken_trk/func.sdc"
    ]
  },
  "goal": {
    "figure": "slice_interval_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

# Tool rules
#
# Synthesis runs gatesyn, layout laypnr, simulation poppy and equivalence eqcheck. The Makefile
# includes this file and calls the macros below; nothing outside tools/ names these tools.

SYNTH_CMD := gatesyn
LAYOUT_CMD := laypnr
SIM_CMD := poppy
EQUIV_CMD := eqcheck

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/equiv_netlist.py

# Cells that synthesis may not pick, each for a reason
# sg13g2_sighold is the kit's bus keeper, which has no logic function. Scan flops (sg13g2_sdf*) are
# swapped in by the flow after the floorplan, for the plain flops that synthesis maps. Clock gates
# (sg13g2_lgcp_1, sg13g2_slgcp_1) come only from the RTL's wrapper, which synthesis keeps; none may
# be made or copied. sg13g2_dfrbp_2 is left to the layout's repairs, which size flops by their
# placed loads, and keeps release 1.7's mapping: with it free, synthesis mapped the engine otherwise
# (27,731 cells against 27,766) and sign-off's proof against the RTL left 190 of the 18,360 points
# to random runs against release 1.7's 189 (run S21 of record R28); the top's own logic grew by 167
# cells.
SYNTH_DONT_USE := sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1
SYNTH_EFFORT := medium

# Synthesize: $(1) top, $(2) output folder, $(3) sources, $(4) constraints, $(5) black boxes,
# $(6) Liberty files, $(7) reset inputs
# The sources are copied first and read from the copy, which later proofs take as the RTL, so
# that an edit during the run cannot split netlist and reference.
define synthesize
	@echo "Synthesizing $(1) into $(2)"
	@rm -rf $(2) && mkdir -p $(2)/rtl
	@cp --parents $(3) $(2)/rtl
	@env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(addprefix $(2)/rtl/,$(3))" SYNTH_SDC=$(4) SYNTH_BLACKBOXES="$(5)" \
	  SYNTH_LIBS="$(6)" SYNTH_RESETS="$(7)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_THREADS=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_CMD) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(2)/synth.log
endef

# Settings of the router's timer that the hand-off's views sessions source before they write
VIEW_TIMER_HOOK := tools/timer.tcl

# Options of the router's own that the layout stages use, by step; the stages' keys include it
LAYOUT_HOOK := tools/layout.tcl

# Run one layout stage: $(1) stage script, $(2) output folder, $(3) environment
# The router exits non-zero on any Tcl error, which the flow's checks raise.
define run_layout
	@echo "Running $(1) into $(2)"
	@rm -rf $(2) && mkdir -p $(2)
	@env $(3) RESULTS_DIR=$(2) LAYOUT_HOOK=$(LAYOUT_HOOK) $(LAYOUT_CMD) -exit $(1) > $(2)/$(basename $(notdir $(1))).log 2>&1 \
	  || { tail -30 $(2)/$(basename $(notdir $(1))).log; exit 1; }
	@grep -h '^Slow corner\|^slow setup\|^Chain\|^Swapped\|^Cells\|macros are legal\|Constraints cover' \
	  $(2)/$(basename $(notdir $(1))).log || true
endef

# Prove a netlist equal to the RTL: $(1) top, $(2) folder, $(3) sources, $(4) netlist, $(5) Liberty
# files, $(6) clocks, $(7) synthesis stages, $(8) scan enable, $(9) scan outputs
# The checker refuses links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. Scan is held off and the scan outputs leave both sides.
define prove_equal
	@echo "Proving $(4) equal to the RTL of $(1)"
	@rm -rf $(2) && mkdir -p $(2)/in
	@$(SYNTH_CMD) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach port,$(9),--remove-port $(port)) \
	  -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	@python3 tools/equiv_netlist.py $(4) $(2)/in/net.v $(9)
	@cp -r $(7) $(2)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
	  echo "constants: {$(8): 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(2)/job.yaml
	@cd $$(realpath $(2)) && $(EQUIV_CMD) --config job.yaml > equiv.log 2>&1 \
	  || { tail -5 equiv.log; exit 1; }
	@grep -h 'Verdict' $(2)/equiv.log
endef

comma := ,
space := $(subst ,, )

# Prove two netlists of one level equal, register by register: $(1) top, $(2) folder, $(3) golden
# netlist, $(4) candidate netlist, $(5) Liberty files (memories and hardened blocks among them),
# $(6) clocks
# Registers are paired one to one and compared from the first frame, so a pass says that both
# netlists hold the same registers with the same logic between them.
define prove_netlists_equal
	@echo "Proving $(4) equal to $(3)"
	@rm -rf $(2) && mkdir -p $(2)/in
	@cp $(3) $(2)/in/golden.v
	@cp $(4) $(2)/in/candidate.v
	@{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(abspath $(lib))'))]"; \
	  echo "registers: paired"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(2)/job.yaml
	@cd $$(realpath $(2)) && $(EQUIV_CMD) --config job.yaml > equiv.log 2>&1 \
	  || { tail -5 equiv.log; exit 1; }
	@grep -h 'Verdict' $(2)/equiv.log
endef

# Simulation rules
#
# The Makefile includes this file beside tools.mk. It is kept apart from tools.mk, whose content
# keys every synthesis run, so that a change to a simulation rule rebuilds no layout.

# Kit models for simulation
# The memories' FUNCTIONAL models run without their timing checks, and the cells' models run with
# -nospecify, so that a netlist starts from X and is timed by nothing but its clock edges.
SIM_CELLS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
sim_memories = $(foreach macro,$(1),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_OPTIONS := -nospecify -D FUNCTIONAL --threads 4 --build-threads 4 --seed 1

# Check a simulation log for the testbench's closing line
# A run that ends without "N passed, 0 failed" fails, whatever the simulator returned.
define sim_verdict
	@grep -q '^[0-9]* passed, 0 failed$$' $(1) || { tail -30 $(1); echo "No passing verdict in $(1)"; exit 1; }
endef

# Shift a pattern through every scan chain of a netlist: $(1) top, $(2) folder, $(3) netlists,
# $(4) placement log with the chain lengths, $(5) chains, $(6) memory macros
define scan_shift
	@echo "Shifting through the scan chains of $(1) in $(3)"
	@rm -rf $(2) && mkdir -p $(2)
	@python3 scripts/scan_lengths.py $(4) $(5) $(2)/chains.f > $(2)/chains.log 2>&1 \
	  || { cat $(2)/chains.log; exit 1; }
	@$(SIM_CMD) sim $(SIM_OPTIONS) $(if $(filter $(TOP_LEVEL),$(1)),-D SCAN_TOP) --top tb_scan_shift$(PRODUCT_SUFFIX) \
	  -f $(2)/chains.f $(BENCH_DIR)/tb_scan_shift$(PRODUCT_SUFFIX).sv $(3) $(SIM_CELLS) $(call sim_memories,$(6)) > $(2)/sim.log 2>&1 \
	  || { grep -h '^Chain\|passed,\|^ERROR\|^FATAL' $(2)/sim.log || tail -20 $(2)/sim.log; exit 1; }
	@grep -h '^Chain\|passed,' $(2)/sim.log
	$(call sim_verdict,$(2)/sim.log)
endef

# Simulate the RTL from reset in four states: $(1) testbench top, $(2) folder, $(3) sources,
# $(4) memory macros
define four_state
	@echo "Simulating $(1) in four states into $(2)"
	@rm -rf $(2) && mkdir -p $(2)
	@$(SIM_CMD) sim $(SIM_OPTIONS) --top $(1) $(BENCH_DIR)/$(1).sv $(3) $(SIM_CELLS) $(call sim_memories,$(4)) \
	  > $(2)/sim.log 2>&1 || { tail -30 $(2)/sim.log; exit 1; }
	@grep -h 'released\|^Sampled\|passed,' $(2)/sim.log
	$(call sim_verdict,$(2)/sim.log)
endef

# Write the switching activity of a testbench's workload run: $(1) testbench top, $(2) folder,
# $(3) netlists, $(4) memory macros, $(5) plusargs
# The activity covers the nets of the testbench's instance dut, which the power-grid analysis reads.
define workload_activity
	@echo "Writing the workload activity of $(3) into $(2)"
	@rm -rf $(2) && mkdir -p $(2)
	@$(SIM_CMD) sim $(SIM_OPTIONS) --timescale 1ns/1ps --top $(1) $(BENCH_DIR)/$(1).sv $(3) $(SIM_CELLS) $(call sim_memories,$(4)) \
	  $(5) --activity $(2)/activity.saif --activity-scope $(1).dut > $(2)/sim.log 2>&1 || { tail -30 $(2)/sim.log; exit 1; }
	@grep -h '^FIGURE' $(2)/sim.log
	@grep -q '^BENCH PASS' $(2)/sim.log || { tail -30 $(2)/sim.log; echo "No passing verdict in $(2)/sim.log"; exit 1; }
endef

# Dump the waveform of a testbench's workload run on the RTL: $(1) testbench top, $(2) folder,
# $(3) sources, $(4) memory macros, $(5) plusargs
# The dump holds every signal and array of the design, which the power report reads to count the
# cycles in which each register group loads a new value.
define workload_waveform
	@echo "Dumping the workload waveform of $(1) into $(2)"
	@rm -rf $(2) && mkdir -p $(2)
	@$(SIM_CMD) sim $(SIM_OPTIONS) --timescale 1ns/1ps --top $(1) $(BENCH_DIR)/$(1).sv $(3) $(SIM_CELLS) $(call sim_memories,$(4)) \
	  $(5) -vcd $(2)/workload.vcd +vcd_arrays > $(2)/sim.log 2>&1 || { tail -30 $(2)/sim.log; exit 1; }
	@grep -h '^FIGURE' $(2)/sim.log
	@grep -q '^BENCH PASS' $(2)/sim.log || { tail -30 $(2)/sim.log; echo "No passing verdict in $(2)/sim.log"; exit 1; }
endef

# Run memory BIST once with one macro's read bit forced: $(1) folder, $(2) sources or netlists,
# $(3) memory macros, $(4) defines of the testbench
define mbist_stuck
	@echo "Running memory BIST with a stuck read bit into $(1)"
	@rm -rf $(1) && mkdir -p $(1)
	@$(SIM_CMD) sim $(SIM_OPTIONS) $(4) --top tb_mbist_stuck$(PRODUCT_SUFFIX) $(BENCH_DIR)/tb_mbist_stuck$(PRODUCT_SUFFIX).sv $(2) $(SIM_CELLS) \
	  $(call sim_memories,$(3)) > $(1)/sim.log 2>&1 || { tail -30 $(1)/sim.log; exit 1; }
	@grep -h '^Forced\|^Memory BIST\|done 1 after\|^MBIST status\|^ERROR\|passed,' $(1)/sim.log
	$(call sim_verdict,$(1)/sim.log)
endef

# Run a level's testbench with and without extra memory reads and compare the outputs: $(1) design
# description, $(2) folder, $(3) defines, $(4) sources, $(5) memory macros
define unused_reads
	@echo "Comparing the outputs of $(1)'s testbench runs with and without extra memory reads in $(2)"
	@rm -rf $(2) && mkdir -p $(2)
	@python3 scripts/unused_reads.py runs $(1) > $(2)/runs.txt
	@number=0; while IFS= read -r plusargs; do \
	  number=$$((number + 1)); \
	  for kind in base extra; do \
	    $(SIM_CMD) sim $(SIM_OPTIONS) --timescale 1ns/1ps $(3) $$(test $$kind = extra && echo -D EXTRA_READS) \
	      --top tb_unused_reads tb/tb_unused_reads.sv $(4) $(SIM_CELLS) $(call sim_memories,$(5)) $$plusargs \
	      > $(2)/$$number.$$kind.log 2>&1 || { tail -20 $(2)/$$number.$$kind.log; exit 1; }; \
	  done; \
	done < $(2)/runs.txt
	@python3 scripts/unused_reads.py compare $(2)
endef

# Run the final netlists with one corner's delays: $(1) folder, $(2) corner, $(3) SDF, $(4) netlists,
# $(5) memory macros, $(6) defines of the testbench
# The cells run with their specify blocks and the memories with their timed models (no FUNCTIONAL),
# annotated from the SDF at the testbench's instance dut; -sdf_port_wires applies the wires to
# the output ports too. A notifier puts X into a flop whose check fails, and the run stops once ten
# violations are listed. The run passes only where every SDF row was applied, no timing check
# failed, the simulator exited 0 and the testbench's own verdict passed.
# The SDF's writer leaves out wires of zero delay into the top's ports, listed beside the SDF in
# NAME.left_out.txt: poppy builds no port wire for a row that delays by less than half its 1 ps
# step and counts the row as not applied (seen with 0 and 0.0004 ns; 0.0005 ns applied). The rule
# counts and reports those rows, and fails where the list is missing or holds any other row.
GATE_DELAY_OPTIONS := --threads 3 --build-threads 3 --seed 1 -sdf_port_wires -tchk_xgen -tchk_report_limit 10
define gate_delays
	@echo "Running tb_gate_delays$(if $(6), $(6)) with the $(2) corner's delays into $(1)"
	@rm -rf $(1) && mkdir -p $(1)
	@$(SIM_CMD) sim $(GATE_DELAY_OPTIONS) -D 'CORNER="$(2)"' $(6) -sdf max:tb_gate_delays.dut=$(3) \
	  -tchk_report $(1)/violations.tsv --top tb_gate_delays tb/tb_gate_delays.sv $(4) $(SIM_CELLS) \
	  $(call sim_memories,$(5)) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit
	@grep -h '^Forced\|^Memory BIST\|done 1 after\|^MBIST status\|^ERROR\|passed,\|^PASS:\|^FAIL:' $(1)/sim.log || true
	@annotation=$$(grep -h '^\[sdf\]' $(1)/sim.log); problems=""; \
	echo "$$annotation" | grep -Eq 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
	  || problems="$$problems; not every SDF cell matched"; \
	for rows in IOPATH TIMINGCHECK; do \
	  echo "$$annotation" | grep -Eq "$$rows ([0-9]+) \(\1 applied\)" || problems="$$problems; not every $$rows row applied"; \
	done; \
	echo "$$annotation" | grep -Eq 'INTERCONNECT/PORT ([0-9]+) \(\1 applied, 0 unresolved\)' \
	  || problems="$$problems; not every INTERCONNECT row applied"; \
	echo "$$annotation" | grep -q 'parse errors 0;' || problems="$$problems; SDF parse errors"; \
	left_out=0; \
	if test -f $(3:.sdf=.left_out.txt); then \
	  left_out=$$(wc -l < $(3:.sdf=.left_out.txt)); \
	  echo "SDF rows left out by the writer: $$left_out wire(s) of zero delay into the top's ports"; \
	  sed 's/^/  /' $(3:.sdf=.left_out.txt); \
	  grep -Evq '^\(INTERCONNECT [^ ]+ ([^ /]|\\/)+( \(((0*\.?0*)?(:(0*\.?0*)?:(0*\.?0*)?)?)\))+\)$$' $(3:.sdf=.left_out.txt) \
	    && problems="$$problems; the writer left out a row that is not a zero wire into a port"; \
	else problems="$$problems; no list of the rows the writer left out"; fi; \
	echo "$$annotation" | sed -n 's/.*\(IOPATH [0-9]* ([0-9]* applied)\).*\(INTERCONNECT[^;]*\).*\(TIMINGCHECK [0-9]* ([0-9]* applied)\).*/SDF rows: \1, \2, \3/p'; \
	grep -h '^\[tchk\]' $(1)/sim.log; \
	if test -s $(1)/violations.tsv; then \
	  violations=$$(tail -n +2 $(1)/violations.tsv | wc -l); \
	  test $$violations -eq 0 || { head -11 $(1)/violations.tsv; problems="$$problems; $$violations timing check violations"; }; \
	else problems="$$problems; no timing check report"; fi; \
	test "$$(cat $(1)/exit)" = 0 || problems="$$problems; the simulator exited $$(cat $(1)/exit)"; \
	{ grep -q '^[0-9]* passed, 0 failed$$' $(1)/sim.log && grep -q '^PASS: ' $(1)/sim.log; } \
	  || problems="$$problems; no passing verdict of the testbench"; \
	if test -n "$$problems"; then echo "FAIL: gate delays, $(2) corner$$problems"; exit 1; fi; \
	echo "PASS: gate delays, $(2) corner: every SDF row applied ($$left_out zero port wire(s) left out by the writer), no timing check violation, testbench passed"
endef

# Check the slice close rule at the engines' close ports in every run of the top's testbench, and
# compare the closes with the model's: $(1) folder, $(2) sources, $(3) memory macros
define close_rule
	@echo "Checking the slice close rule in every run of the top's testbench into $(1)"
	@rm -rf $(1) && mkdir -p $(1)
	@python3 scripts/unused_reads.py runs design.json > $(1)/runs.txt
	@number=0; while IFS= read -r plusargs; do \
	  number=$$((number + 1)); \
	  $(SIM_CMD) sim $(SIM_OPTIONS) --timescale 1ns/1ps --top tb_close_rule tb/tb_close_rule.sv $(2) $(SIM_CELLS) \
	    $(call sim_memories,$(3)) $$plusargs > $(1)/$$number.log 2>&1 || { tail -20 $(1)/$$number.log; exit 1; }; \
	done < $(1)/runs.txt
	@python3 scripts/close_rule.py check $$(ls $(1)/*.log | sort -V)
endef

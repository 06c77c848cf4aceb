# Netlist comparison rules
#
# The Makefile includes this file beside tools.mk. It is kept apart from tools.mk, whose content
# keys every synthesis run, so that a change here rebuilds no layout.

# List the registers whose next state differs between two netlists: $(1) top, $(2) folder, $(3) old
# netlist, $(4) new netlist, $(5) Liberty files, $(6) clocks, $(7) patch whose rewired registers
# must be exactly those
# The checker pairs registers by name and exits 1 where any differs, which is the expected answer
# here; only 0 and 1 with every point decided are read. It runs in its own folder, so the Liberty
# files are given by absolute paths.
define changed_registers
	@echo "Comparing $(4) with $(3) register by register in $(2)"
	@rm -rf $(2) && mkdir -p $(2)/in
	@cp $(3) $(2)/in/old.v && cp $(4) $(2)/in/new.v
	@cd $$(realpath $(2)) && { $(EQUIV_CMD) in/old.v in/new.v --top $(1) $(foreach lib,$(5),--lib $(abspath $(lib))) --paired \
	  $(foreach clock,$(6),--clock $(clock)) --report report.json --threads $(NUM_CORES) --wall 1800 > compare.log 2>&1; \
	  status=$$?; test $$status -le 1 || { tail -5 compare.log; echo "the comparison gave no answer (exit $$status)"; exit 1; }; }
	@python3 tools/changed_registers.py $(2)/report.json $(7) > $(2)/registers.txt; status=$$?; \
	  cat $(2)/registers.txt; exit $$status
endef

# Bracken-TRK build

.DELETE_ON_ERROR:
SHELL := /bin/bash
.PHONY: all pictures release-signoff release-engine release-top ci ci-function ci-early engine-synth engine-floorplan engine-pdn engine-place engine-clock engine-route engine-equiv \
  engine-views engine-eco engine-final top-eco top-final top-views handoff top-synth top-floorplan top-pdn top-place top-clock top-route floorplan-check floorplan-check-top floorplan-check-spoiled flow-check clean-flow signoff signoff-engine signoff-top \
  engine-scan-shift top-scan-shift engine-scan-shift-final top-scan-shift-final four-state unused-reads close-rule mbist-stuck mbist-stuck-final \
  flat-timing clock-insertion flat-timing-placed clock-insertion-placed topmetal2-spacing macro-pair-drc engine-ir top-ir

BUILD := build
FLOW_BUILD := $(BUILD)/flow
NUM_CORES ?= 8

# Sign-off's LVS step stops with signal 11 when HOME is unset or empty, so a folder of its own under
# build/ stands in for it then.
ifeq ($(strip $(HOME)),)
export HOME := $(abspath $(BUILD))/home
$(shell mkdir -p $(HOME))
endif

all: engine-place

# ---------------------------------------------------------------------------
# Product
# ---------------------------------------------------------------------------

# One set of rules builds either product: Bracken-TRK (PRODUCT=standard) or Bracken-TRK-HD
# (PRODUCT=hd), each an engine level hardened four times under its top level. Build folders,
# sign-off runs and hand-off files are named by level. A level takes each flow script from its own
# folder under flow/ where it has one there, and the standard level's otherwise; the HD levels keep
# only the scripts that differ. The standard engine's set-up reads any engine's database, so every
# shared stage after the floorplan runs on the HD engine unchanged.
PRODUCT ?= standard
ifeq ($(PRODUCT),standard)
ENGINE_LEVEL := trk_engine
TOP_LEVEL := bracken_trk
ENGINE_DESIGN := designs/trk_engine.json
TOP_DESIGN := design.json
ENGINE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
BENCH_DIR := tb
ENGINE_WORKLOAD_CASE := tests/cases/engine_workload.hex
TOP_WORKLOAD_CASE := tests/cases/top_workload.hex
PRODUCT_SUFFIX :=
else ifeq ($(PRODUCT),hd)
ENGINE_LEVEL := trk_engine_hd
TOP_LEVEL := bracken_trk_hd
ENGINE_DESIGN := designs/trk_engine_hd.json
TOP_DESIGN := designs/bracken_trk_hd.json
ENGINE_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
BENCH_DIR := tb_hd
ENGINE_WORKLOAD_CASE := tests/cases/hd_engine_workload.hex
TOP_WORKLOAD_CASE := tests/cases/hd_top_workload.hex
PRODUCT_SUFFIX := _hd
else
$(error PRODUCT must be standard or hd, not $(PRODUCT))
endif
ENGINE_BENCH := tb_$(ENGINE_LEVEL)
TOP_BENCH := tb_$(TOP_LEVEL)
ENGINE_SDC_DIR ?= constraints/$(ENGINE_LEVEL)
TOP_SDC_DIR ?= constraints/$(TOP_LEVEL)
engine_flow = $(firstword $(wildcard flow/$(ENGINE_LEVEL)/$(1)) flow/trk_engine/$(1))
top_flow = $(firstword $(wildcard flow/$(TOP_LEVEL)/$(1)) flow/bracken_trk/$(1))

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

# The platform's views come first, as sign-off reads them; the kit gives the memories it lacks.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELLS_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELLS_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELLS_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
platform_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT)/sg13g2_sram/$(1)/$(2))
sram_lef = $(foreach macro,$(1),$(call platform_view,lef,$(macro).lef))
sram_slow = $(foreach macro,$(1),$(call platform_view,lib,$(macro)_slow_1p08V_125C.lib))
sram_fast = $(foreach macro,$(1),$(call platform_view,lib,$(macro)_fast_1p32V_m55C.lib))
sram_typ = $(foreach macro,$(1),$(call platform_view,lib,$(macro)_typ_1p20V_25C.lib))

export PLATFORM_DIR TECH_LEF SC_LEF NUM_CORES

include tools/tools.mk
include tools/sim.mk
include tools/sdc_folders.mk

# Each level's sources, in order, from its design description
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# A stage's folder is named by a key over the content of its inputs and settings, so a stage
# reruns when what it reads changes, and never for a date alone.
content_key = $(shell { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-12)

# Sign-off's runs, and the parasitics that it extracted from each level's final layout at each corner
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
signoff_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
# A stage that reads them is keyed on their content too; before sign-off has run they are missing, and
# such a stage stops in its recipe.
signoff_spefs = $(wildcard $(foreach corner,slow typ fast,$(call signoff_spef,$(1),$(corner))))

# ---------------------------------------------------------------------------
# Engine: synthesis, floorplan, grid and placement of the engine level
# ---------------------------------------------------------------------------

ENGINE_BUILD := $(FLOW_BUILD)/$(ENGINE_LEVEL)
ENGINE_RTL ?= $(call design_files,$(ENGINE_DESIGN))
ENGINE_SDC := $(ENGINE_SDC_DIR)/func.sdc
# Every engine's modes read the standard engine's constraints (engine.sdc)
ENGINE_SDC_FILES := $(ENGINE_SDC) constraints/trk_engine/engine.sdc
ENGINE_SLOW := $(CELLS_SLOW) $(call sram_slow,$(ENGINE_MACROS))
ENGINE_FAST := $(CELLS_FAST) $(call sram_fast,$(ENGINE_MACROS))
ENGINE_TYP := $(CELLS_TYP) $(call sram_typ,$(ENGINE_MACROS))
ENGINE_ENV := DESIGN_NAME=$(ENGINE_LEVEL) ADDITIONAL_LEFS="$(call sram_lef,$(ENGINE_MACROS))" SLOW_LIB_FILES="$(ENGINE_SLOW)" \
  FAST_LIB_FILES="$(ENGINE_FAST)" TYP_LIB_FILES="$(ENGINE_TYP)" SDC_FILE=$(ENGINE_SDC)
ENGINE_FLOW_LIB := flow/lib/flow.tcl flow/lib/extract.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/trk_engine/setup.tcl \
  $(LAYOUT_HOOK)
ENGINE_FLOW_LIB += $(filter-out flow/trk_engine/%,$(call engine_flow,setup.tcl))

ENGINE_SYNTH_KEY := $(call content_key,$(ENGINE_RTL) $(ENGINE_SDC_FILES) $(TOOL_FILES),$(ENGINE_RTL))
ENGINE_SYNTH := $(ENGINE_BUILD)/synth-$(ENGINE_SYNTH_KEY)
ENGINE_FLOORPLAN_KEY := $(call content_key,$(ENGINE_FLOW_LIB) $(call engine_flow,floorplan.tcl) $(wildcard flow/$(ENGINE_LEVEL)/pins.csv),$(ENGINE_SYNTH_KEY) $(ENGINE_ENV))
ENGINE_FLOORPLAN := $(ENGINE_BUILD)/floorplan-$(ENGINE_FLOORPLAN_KEY)
ENGINE_PDN_KEY := $(call content_key,$(ENGINE_FLOW_LIB) $(call engine_flow,pdn.tcl),$(ENGINE_FLOORPLAN_KEY))
ENGINE_PDN := $(ENGINE_BUILD)/pdn-$(ENGINE_PDN_KEY)
ENGINE_PLACE_KEY := $(call content_key,$(ENGINE_FLOW_LIB) $(call engine_flow,place.tcl),$(ENGINE_PDN_KEY))
ENGINE_PLACE := $(ENGINE_BUILD)/place-$(ENGINE_PLACE_KEY)

engine-synth: $(ENGINE_SYNTH)/done
engine-floorplan: $(ENGINE_FLOORPLAN)/done
engine-pdn: $(ENGINE_PDN)/done
engine-place: $(ENGINE_PLACE)/done

$(ENGINE_SYNTH)/done:
	$(call synthesize,$(ENGINE_LEVEL),$(@D),$(ENGINE_RTL),$(ENGINE_SDC),,$(ENGINE_SLOW),core_rst_n)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/synth
	@touch $@

$(ENGINE_FLOORPLAN)/done: $(ENGINE_SYNTH)/done
	$(call run_layout,$(call engine_flow,floorplan.tcl),$(@D),$(ENGINE_ENV) NETLIST=$(ENGINE_SYNTH)/$(ENGINE_LEVEL).v)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/floorplan
	@touch $@

$(ENGINE_PDN)/done: $(ENGINE_FLOORPLAN)/done
	$(call run_layout,$(call engine_flow,pdn.tcl),$(@D),$(ENGINE_ENV) INPUT_DB=$(ENGINE_FLOORPLAN)/floorplan.odb)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/pdn
	@touch $@

$(ENGINE_PLACE)/done: $(ENGINE_PDN)/done
	$(call run_layout,$(call engine_flow,place.tcl),$(@D),$(ENGINE_ENV) INPUT_DB=$(ENGINE_PDN)/pdn.odb)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/place
	@touch $@

# Build the engine's clock tree and route it
ENGINE_CLOCK_KEY := $(call content_key,$(ENGINE_FLOW_LIB) $(call engine_flow,clock.tcl),$(ENGINE_PLACE_KEY))
ENGINE_CLOCK := $(ENGINE_BUILD)/clock-$(ENGINE_CLOCK_KEY)
ENGINE_ROUTE_KEY := $(call content_key,$(ENGINE_FLOW_LIB) $(call engine_flow,route.tcl),$(ENGINE_CLOCK_KEY))
ENGINE_ROUTE := $(ENGINE_BUILD)/route-$(ENGINE_ROUTE_KEY)

engine-clock: $(ENGINE_CLOCK)/done
engine-route: $(ENGINE_ROUTE)/done

$(ENGINE_CLOCK)/done: $(ENGINE_PLACE)/done
	$(call run_layout,$(call engine_flow,clock.tcl),$(@D),$(ENGINE_ENV) INPUT_DB=$(ENGINE_PLACE)/place.odb)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/clock
	@touch $@

$(ENGINE_ROUTE)/done: $(ENGINE_CLOCK)/done
	$(call run_layout,$(call engine_flow,route.tcl),$(@D),$(ENGINE_ENV) INPUT_DB=$(ENGINE_CLOCK)/clock.odb)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/route
	@touch $@

# Repair the last violations on the routed engine
ENGINE_ECO_KEY := $(call content_key,$(ENGINE_FLOW_LIB) $(call engine_flow,eco.tcl),$(ENGINE_ROUTE_KEY))
ENGINE_ECO := $(ENGINE_BUILD)/eco-$(ENGINE_ECO_KEY)

engine-eco: $(ENGINE_ECO)/done

$(ENGINE_ECO)/done: $(ENGINE_ROUTE)/done
	$(call run_layout,$(call engine_flow,eco.tcl),$(@D),$(ENGINE_ENV) INPUT_DB=$(ENGINE_ROUTE)/route.odb)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/eco
	@touch $@

# Stream the finished engine out with the drawn cells and memories
GDS_MAP := $(PLATFORM_DIR)/sg13g2.map
CELLS_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
sram_gds = $(foreach macro,$(1),$(call platform_view,gds,$(macro).gds))
ENGINE_FINAL_KEY := $(call content_key,scripts/layout_gds.py,$(ENGINE_ECO_KEY))
ENGINE_FINAL := $(ENGINE_BUILD)/final-$(ENGINE_FINAL_KEY)

engine-final: $(ENGINE_FINAL)/done

$(ENGINE_FINAL)/done: $(ENGINE_ECO)/done
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(ENGINE_ECO)/eco.def $(@D)/$(ENGINE_LEVEL).def
	cp $(ENGINE_ECO)/eco.v $(@D)/$(ENGINE_LEVEL).v
	cp $(ENGINE_ECO)/eco.spef $(@D)/$(ENGINE_LEVEL).spef
	for corner in slow typ fast; do cp $(ENGINE_ECO)/eco_$$corner.spef $(@D)/$(ENGINE_LEVEL)_$$corner.spef; done
	$(LAYOUT_PYTHON) scripts/layout_gds.py $(@D)/$(ENGINE_LEVEL).gds $(@D)/$(ENGINE_LEVEL).def $(GDS_MAP) \
	  $(TECH_LEF) $(SC_LEF) $(call sram_lef,$(ENGINE_MACROS)) -- $(CELLS_GDS) $(call sram_gds,$(ENGINE_MACROS))
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/final
	@touch $@

# Write the engine's abstract and timing views, each corner in a session of its own
# The top is built on the routed engine's views. Integration runs take them from the placed engine
# (ENGINE_VIEWS_FROM=place), which needs no clock tree or routing.
ENGINE_VIEWS_FROM ?= route
ifeq ($(ENGINE_VIEWS_FROM),place)
ENGINE_VIEWS_DB := $(ENGINE_PLACE)/place.odb
ENGINE_VIEWS_ENV :=
ENGINE_VIEWS_INPUT := $(ENGINE_PLACE)/done
ENGINE_VIEWS_INPUT_KEY := $(ENGINE_PLACE_KEY)
ENGINE_VIEWS_LINK := views-placed
else
ENGINE_VIEWS_DB := $(ENGINE_ECO)/eco.odb
ENGINE_VIEWS_ENV := CLOCK_TREE_BUILT=1
ENGINE_VIEWS_INPUT := $(ENGINE_ECO)/done
ENGINE_VIEWS_INPUT_KEY := $(ENGINE_ECO_KEY)
ENGINE_VIEWS_LINK := views
endif
ENGINE_VIEWS_KEY := $(call content_key,$(ENGINE_FLOW_LIB) $(call engine_flow,abstract.tcl),$(ENGINE_VIEWS_INPUT_KEY) slow fast typ)
ENGINE_VIEWS := $(ENGINE_BUILD)/views-$(ENGINE_VIEWS_KEY)
ENGINE_LEF := $(ENGINE_VIEWS)/slow/$(ENGINE_LEVEL).lef
ENGINE_LIB_SLOW := $(ENGINE_VIEWS)/slow/$(ENGINE_LEVEL)_slow.lib
ENGINE_LIB_FAST := $(ENGINE_VIEWS)/fast/$(ENGINE_LEVEL)_fast.lib

engine-views: $(ENGINE_VIEWS)/done

$(ENGINE_VIEWS)/done: $(ENGINE_VIEWS_INPUT)
	$(call run_layout,$(call engine_flow,abstract.tcl),$(@D)/slow,$(ENGINE_ENV) $(ENGINE_VIEWS_ENV) VIEW_CORNER=slow INPUT_DB=$(ENGINE_VIEWS_DB))
	$(call run_layout,$(call engine_flow,abstract.tcl),$(@D)/fast,$(ENGINE_ENV) $(ENGINE_VIEWS_ENV) VIEW_CORNER=fast INPUT_DB=$(ENGINE_VIEWS_DB))
	$(call run_layout,$(call engine_flow,abstract.tcl),$(@D)/typ,$(ENGINE_ENV) $(ENGINE_VIEWS_ENV) VIEW_CORNER=typ INPUT_DB=$(ENGINE_VIEWS_DB))
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/$(ENGINE_VIEWS_LINK)
	@touch $@

# ---------------------------------------------------------------------------
# Top: synthesis, floorplan, grid and placement of the top level on the engine's views
# ---------------------------------------------------------------------------

TOP_BUILD := $(FLOW_BUILD)/$(TOP_LEVEL)
TOP_RTL ?= $(call design_files,$(TOP_DESIGN))
TOP_SDC := $(TOP_SDC_DIR)/func.sdc
# Every top's modes read the standard top's constraints (top.sdc)
TOP_SDC_FILES := $(TOP_SDC) constraints/bracken_trk/top.sdc
TOP_SLOW := $(CELLS_SLOW) $(call sram_slow,$(TOP_MACROS)) $(ENGINE_LIB_SLOW)
TOP_FAST := $(CELLS_FAST) $(call sram_fast,$(TOP_MACROS)) $(ENGINE_LIB_FAST)
TOP_ENV := DESIGN_NAME=$(TOP_LEVEL) ADDITIONAL_LEFS="$(call sram_lef,$(TOP_MACROS)) $(ENGINE_LEF)" \
  SLOW_LIB_FILES="$(TOP_SLOW)" FAST_LIB_FILES="$(TOP_FAST)" SDC_FILE=$(TOP_SDC)
TOP_FLOW_LIB := flow/lib/flow.tcl flow/lib/extract.tcl flow/lib/antennas.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/taps.tcl flow/bracken_trk/setup.tcl \
  flow/bracken_trk/engine_clocks.tcl $(LAYOUT_HOOK)
TOP_FLOW_LIB += $(filter-out flow/bracken_trk/%,$(call top_flow,setup.tcl) $(call top_flow,engine_clocks.tcl))

# The engine stays an instance, timed by its placed view; its sources only declare it
TOP_SYNTH_KEY := $(call content_key,$(TOP_RTL) $(TOP_SDC_FILES) $(TOOL_FILES),$(TOP_RTL) $(ENGINE_VIEWS_KEY))
TOP_SYNTH := $(TOP_BUILD)/synth-$(TOP_SYNTH_KEY)
TOP_FLOORPLAN_KEY := $(call content_key,$(TOP_FLOW_LIB) $(call top_flow,floorplan.tcl) $(call top_flow,pins.csv),$(TOP_SYNTH_KEY) $(TOP_ENV))
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan-$(TOP_FLOORPLAN_KEY)
TOP_PDN_KEY := $(call content_key,$(TOP_FLOW_LIB) $(call top_flow,pdn.tcl),$(TOP_FLOORPLAN_KEY))
TOP_PDN := $(TOP_BUILD)/pdn-$(TOP_PDN_KEY)
TOP_PLACE_KEY := $(call content_key,$(TOP_FLOW_LIB) $(call top_flow,place.tcl),$(TOP_PDN_KEY))
TOP_PLACE := $(TOP_BUILD)/place-$(TOP_PLACE_KEY)

top-synth: $(TOP_SYNTH)/done
top-floorplan: $(TOP_FLOORPLAN)/done
top-pdn: $(TOP_PDN)/done
top-place: $(TOP_PLACE)/done

$(TOP_SYNTH)/done: $(ENGINE_VIEWS)/done
	$(call synthesize,$(TOP_LEVEL),$(@D),$(TOP_RTL),$(TOP_SDC),$(ENGINE_LEVEL),$(TOP_SLOW),core_rst_n link_rst_n trst_n)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/synth
	@touch $@

$(TOP_FLOORPLAN)/done: $(TOP_SYNTH)/done
	$(call run_layout,$(call top_flow,floorplan.tcl),$(@D),$(TOP_ENV) NETLIST=$(TOP_SYNTH)/$(TOP_LEVEL).v)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/floorplan
	@touch $@

$(TOP_PDN)/done: $(TOP_FLOORPLAN)/done
	$(call run_layout,$(call top_flow,pdn.tcl),$(@D),$(TOP_ENV) INPUT_DB=$(TOP_FLOORPLAN)/floorplan.odb)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/pdn
	@touch $@

$(TOP_PLACE)/done: $(TOP_PDN)/done
	$(call run_layout,$(call top_flow,place.tcl),$(@D),$(TOP_ENV) INPUT_DB=$(TOP_PDN)/pdn.odb \
	  ENGINE_CHAIN_LENGTHS="$$(sed -n 's/^Chain scan_in\[\([0-9]\)\].*: \([0-9]*\) flops$$/\1 \2/p' $(ENGINE_PLACE)/place.log \
	  | sort -n | cut -d' ' -f2 | tr '\n' ' ')")
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/place
	@touch $@

# Build the top's clock tree and route it
TOP_CLOCK_KEY := $(call content_key,$(TOP_FLOW_LIB) $(call top_flow,clock.tcl),$(TOP_PLACE_KEY))
TOP_CLOCK := $(TOP_BUILD)/clock-$(TOP_CLOCK_KEY)
TOP_ROUTE_KEY := $(call content_key,$(TOP_FLOW_LIB) $(call top_flow,route.tcl),$(TOP_CLOCK_KEY))
TOP_ROUTE := $(TOP_BUILD)/route-$(TOP_ROUTE_KEY)

top-clock: $(TOP_CLOCK)/done
top-route: $(TOP_ROUTE)/done

$(TOP_CLOCK)/done: $(TOP_PLACE)/done
	$(call run_layout,$(call top_flow,clock.tcl),$(@D),$(TOP_ENV) INPUT_DB=$(TOP_PLACE)/place.odb)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/clock
	@touch $@

$(TOP_ROUTE)/done: $(TOP_CLOCK)/done
	$(call run_layout,$(call top_flow,route.tcl),$(@D),$(TOP_ENV) INPUT_DB=$(TOP_CLOCK)/clock.odb)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/route
	@touch $@

# Repair the last violations on the routed top
TOP_ECO_KEY := $(call content_key,$(TOP_FLOW_LIB) $(call top_flow,eco.tcl),$(TOP_ROUTE_KEY))
TOP_ECO := $(TOP_BUILD)/eco-$(TOP_ECO_KEY)

top-eco: $(TOP_ECO)/done

$(TOP_ECO)/done: $(TOP_ROUTE)/done
	$(call run_layout,$(call top_flow,eco.tcl),$(@D),$(TOP_ENV) INPUT_DB=$(TOP_ROUTE)/route.odb)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/eco
	@touch $@

# The finished top is the ECO stage's layout; the chains were stitched at placement, whose log
# gives their lengths.
TOP_LAYOUT := eco
TOP_LAYOUT_DIR := $(TOP_ECO)
TOP_LAYOUT_KEY := $(TOP_ECO_KEY)
TOP_CHAINS_LOG := $(TOP_PLACE)/place.log
TOP_LAYOUT_SCRIPT := $(call top_flow,$(TOP_LAYOUT).tcl)

# Stream the finished top out with the engines' streams merged in
TOP_FINAL_KEY := $(call content_key,scripts/layout_gds.py,$(TOP_LAYOUT_KEY) $(ENGINE_FINAL_KEY))
TOP_FINAL := $(TOP_BUILD)/final-$(TOP_FINAL_KEY)

top-final: $(TOP_FINAL)/done

$(TOP_FINAL)/done: $(TOP_LAYOUT_DIR)/done $(ENGINE_FINAL)/done
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_LAYOUT_DIR)/$(TOP_LAYOUT).def $(@D)/$(TOP_LEVEL).def
	cp $(TOP_LAYOUT_DIR)/$(TOP_LAYOUT).v $(@D)/$(TOP_LEVEL).v
	cp $(TOP_LAYOUT_DIR)/$(TOP_LAYOUT).spef $(@D)/$(TOP_LEVEL).spef
	for corner in slow typ fast; do cp $(TOP_LAYOUT_DIR)/$(TOP_LAYOUT)_$$corner.spef $(@D)/$(TOP_LEVEL)_$$corner.spef; done
	$(LAYOUT_PYTHON) scripts/layout_gds.py $(@D)/$(TOP_LEVEL).gds $(@D)/$(TOP_LEVEL).def $(GDS_MAP) \
	  $(TECH_LEF) $(SC_LEF) $(call sram_lef,$(TOP_MACROS)) $(ENGINE_LEF) -- \
	  $(ENGINE_FINAL)/$(ENGINE_LEVEL).gds $(CELLS_GDS) $(call sram_gds,$(ENGINE_MACROS) $(TOP_MACROS))
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/final
	@touch $@

# Write the finished top's abstract and timing views for the chip, each corner in a session of its own
TOP_VIEWS_KEY := $(call content_key,$(TOP_FLOW_LIB) $(call top_flow,abstract.tcl),$(TOP_LAYOUT_KEY) slow fast typ)
TOP_VIEWS := $(TOP_BUILD)/views-$(TOP_VIEWS_KEY)
TOP_VIEW_ENV = $(TOP_ENV) TYP_LIB_FILES="$(CELLS_TYP) $(call sram_typ,$(TOP_MACROS)) $(ENGINE_VIEWS)/typ/$(ENGINE_LEVEL)_typ.lib" \
  CLOCK_TREE_BUILT=1 INPUT_DB=$(TOP_LAYOUT_DIR)/$(TOP_LAYOUT).odb

top-views: $(TOP_VIEWS)/done

$(TOP_VIEWS)/done: $(TOP_LAYOUT_DIR)/done
	$(call run_layout,$(call top_flow,abstract.tcl),$(@D)/slow,$(TOP_VIEW_ENV) VIEW_CORNER=slow)
	$(call run_layout,$(call top_flow,abstract.tcl),$(@D)/fast,$(TOP_VIEW_ENV) VIEW_CORNER=fast)
	$(call run_layout,$(call top_flow,abstract.tcl),$(@D)/typ,$(TOP_VIEW_ENV) VIEW_CORNER=typ)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/views
	@touch $@

# ---------------------------------------------------------------------------
# Hand-off to chip integration
# ---------------------------------------------------------------------------

# The hand-off is made from sign-off's run of the layouts that it hands off: each level's parasitics
# are sign-off's own extraction at each corner, and every view made from wires reads them. The
# stages below are keyed on those files' content as well, and each stops unless sign-off's run judged
# the level's stream that is handed off (make signoff first).
HANDOFF := $(BUILD)/handoff$(PRODUCT_SUFFIX)
HANDOFF_MODES := func shift mbist
ENGINE_SIGNOFF_SPEFS := $(call signoff_spefs,$(ENGINE_LEVEL))
TOP_SIGNOFF_SPEFS := $(call signoff_spefs,$(TOP_LEVEL))
# $(1) level, $(2) its stream
signoff_judged = @python3 scripts/handoff_manifest.py --judged $(1) $(SIGNOFF_OUT)/$(1) $(2)

# Write the engine's and the top's views again on sign-off's parasitics, each corner in a session of
# its own; the top's views read the engine's
ENGINE_HANDOFF_VIEWS := $(ENGINE_BUILD)/handoff-views-$(call content_key,$(ENGINE_FLOW_LIB) $(call engine_flow,abstract.tcl) \
  $(VIEW_TIMER_HOOK) $(ENGINE_SIGNOFF_SPEFS),$(ENGINE_FINAL_KEY) slow fast typ)
ENGINE_HANDOFF_ENV := $(ENGINE_ENV) CLOCK_TREE_BUILT=1 INPUT_DB=$(ENGINE_ECO)/eco.odb VIEW_HOOK=$(VIEW_TIMER_HOOK)
handoff_engine_lib = $(ENGINE_HANDOFF_VIEWS)/$(1)/$(ENGINE_LEVEL)_$(1).lib
TOP_HANDOFF_VIEWS := $(TOP_BUILD)/handoff-views-$(call content_key,$(TOP_FLOW_LIB) $(call top_flow,abstract.tcl) \
  $(VIEW_TIMER_HOOK) $(TOP_SIGNOFF_SPEFS),$(TOP_FINAL_KEY) $(ENGINE_HANDOFF_VIEWS) slow fast typ)
TOP_HANDOFF_SLOW := $(CELLS_SLOW) $(call sram_slow,$(TOP_MACROS)) $(call handoff_engine_lib,slow)
TOP_HANDOFF_FAST := $(CELLS_FAST) $(call sram_fast,$(TOP_MACROS)) $(call handoff_engine_lib,fast)
TOP_HANDOFF_TYP := $(CELLS_TYP) $(call sram_typ,$(TOP_MACROS)) $(call handoff_engine_lib,typ)
TOP_HANDOFF_ENV := DESIGN_NAME=$(TOP_LEVEL) ADDITIONAL_LEFS="$(call sram_lef,$(TOP_MACROS)) $(ENGINE_HANDOFF_VIEWS)/slow/$(ENGINE_LEVEL).lef" \
  SLOW_LIB_FILES="$(TOP_HANDOFF_SLOW)" FAST_LIB_FILES="$(TOP_HANDOFF_FAST)" TYP_LIB_FILES="$(TOP_HANDOFF_TYP)" SDC_FILE=$(TOP_SDC) \
  CLOCK_TREE_BUILT=1 INPUT_DB=$(TOP_LAYOUT_DIR)/$(TOP_LAYOUT).odb VIEW_HOOK=$(VIEW_TIMER_HOOK)

$(ENGINE_HANDOFF_VIEWS)/done: $(ENGINE_FINAL)/done
	$(call signoff_judged,$(ENGINE_LEVEL),$(ENGINE_FINAL)/$(ENGINE_LEVEL).gds)
	$(call run_layout,$(call engine_flow,abstract.tcl),$(@D)/slow,$(ENGINE_HANDOFF_ENV) VIEW_CORNER=slow VIEW_SPEF=$(call signoff_spef,$(ENGINE_LEVEL),slow))
	$(call run_layout,$(call engine_flow,abstract.tcl),$(@D)/fast,$(ENGINE_HANDOFF_ENV) VIEW_CORNER=fast VIEW_SPEF=$(call signoff_spef,$(ENGINE_LEVEL),fast))
	$(call run_layout,$(call engine_flow,abstract.tcl),$(@D)/typ,$(ENGINE_HANDOFF_ENV) VIEW_CORNER=typ VIEW_SPEF=$(call signoff_spef,$(ENGINE_LEVEL),typ))
	@touch $@

$(TOP_HANDOFF_VIEWS)/done: $(TOP_FINAL)/done $(ENGINE_HANDOFF_VIEWS)/done
	$(call signoff_judged,$(TOP_LEVEL),$(TOP_FINAL)/$(TOP_LEVEL).gds)
	$(call run_layout,$(call top_flow,abstract.tcl),$(@D)/slow,$(TOP_HANDOFF_ENV) VIEW_CORNER=slow VIEW_SPEF=$(call signoff_spef,$(TOP_LEVEL),slow))
	$(call run_layout,$(call top_flow,abstract.tcl),$(@D)/fast,$(TOP_HANDOFF_ENV) VIEW_CORNER=fast VIEW_SPEF=$(call signoff_spef,$(TOP_LEVEL),fast))
	$(call run_layout,$(call top_flow,abstract.tcl),$(@D)/typ,$(TOP_HANDOFF_ENV) VIEW_CORNER=typ VIEW_SPEF=$(call signoff_spef,$(TOP_LEVEL),typ))
	@touch $@

# Write each mode's constraints as the finished block reads them, one timer session a mode, on each
# level's final netlist and sign-off's parasitics at both corners
CONSTRAINTS_SCRIPT := scripts/write_constraints.tcl
ENGINE_CONSTRAINTS := $(ENGINE_BUILD)/sdc-$(call content_key,$(CONSTRAINTS_SCRIPT) $(wildcard $(ENGINE_SDC_DIR)/*.sdc) \
  $(ENGINE_SIGNOFF_SPEFS),$(ENGINE_FINAL_KEY) $(HANDOFF_MODES))
TOP_CONSTRAINTS := $(TOP_BUILD)/sdc-$(call content_key,$(CONSTRAINTS_SCRIPT) $(wildcard $(TOP_SDC_DIR)/*.sdc) \
  $(TOP_SIGNOFF_SPEFS),$(TOP_FINAL_KEY) $(ENGINE_HANDOFF_VIEWS) $(HANDOFF_MODES))

# $(1) level, $(2) slow Liberty files, $(3) fast Liberty files, $(4) netlist, $(5) its level, whose
# sign-off parasitics are read, $(6) folder
define write_constraints
	@rm -rf $(6) && mkdir -p $(6)
	@for mode in $(HANDOFF_MODES); do \
	  env SDC_TOP=$(1) SDC_SLOW_LIBS="$(2)" SDC_FAST_LIBS="$(3)" SDC_NETLIST=$(4) SDC_SLOW_SPEF=$(call signoff_spef,$(5),slow) \
	    SDC_FAST_SPEF=$(call signoff_spef,$(5),fast) \
	    SDC_FILE=constraints/$(1)/$$mode.sdc SDC_OUT=$(6)/$(1)_$$mode.sdc sta -no_init -exit $(CONSTRAINTS_SCRIPT) \
	    > $(6)/$$mode.log 2>&1 || { tail -20 $(6)/$$mode.log; exit 1; }; \
	  grep -h '^Wrote' $(6)/$$mode.log; \
	done
endef

$(ENGINE_CONSTRAINTS)/done: $(ENGINE_FINAL)/done
	$(call signoff_judged,$(ENGINE_LEVEL),$(ENGINE_FINAL)/$(ENGINE_LEVEL).gds)
	$(call write_constraints,$(ENGINE_LEVEL),$(ENGINE_SLOW),$(ENGINE_FAST),$(ENGINE_FINAL)/$(ENGINE_LEVEL).v,$(ENGINE_LEVEL),$(@D))
	@touch $@

$(TOP_CONSTRAINTS)/done: $(TOP_FINAL)/done $(ENGINE_HANDOFF_VIEWS)/done
	$(call signoff_judged,$(TOP_LEVEL),$(TOP_FINAL)/$(TOP_LEVEL).gds)
	$(call write_constraints,$(TOP_LEVEL),$(TOP_HANDOFF_SLOW),$(TOP_HANDOFF_FAST),$(TOP_FINAL)/$(TOP_LEVEL).v,$(TOP_LEVEL),$(@D))
	@touch $@

# The hand-off's files, each as name=view=writer=source: the view, the script that wrote it (or
# sign-off, for its parasitics) and the stage folder or files that it is copied or made from, joined
# by +. The manifest lists them with checksums and the sign-off runs that they come from.
HANDOFF_COPIED = \
  $(TOP_LEVEL).gds=stream=scripts/layout_gds.py=$(TOP_FINAL)/$(TOP_LEVEL).gds \
  $(TOP_LEVEL).lef=abstract=$(call top_flow,abstract.tcl)=$(TOP_HANDOFF_VIEWS)/slow/$(TOP_LEVEL).lef \
  $(foreach corner,slow fast typ,$(TOP_LEVEL)_$(corner).lib=timing-$(corner)=$(call top_flow,abstract.tcl)=$(TOP_HANDOFF_VIEWS)/$(corner)/$(TOP_LEVEL)_$(corner).lib+$(call signoff_spef,$(TOP_LEVEL),$(corner))+$(call handoff_engine_lib,$(corner))) \
  $(TOP_LEVEL).v=netlist=$(TOP_LAYOUT_SCRIPT)=$(TOP_FINAL)/$(TOP_LEVEL).v \
  $(foreach corner,slow fast typ,$(TOP_LEVEL)_$(corner).spef=parasitics-$(corner)=sign-off=$(call signoff_spef,$(TOP_LEVEL),$(corner))) \
  $(TOP_LEVEL).def=layout=$(TOP_LAYOUT_SCRIPT)=$(TOP_FINAL)/$(TOP_LEVEL).def \
  $(foreach mode,$(HANDOFF_MODES),$(TOP_LEVEL)_$(mode).sdc=constraints-$(mode)=$(CONSTRAINTS_SCRIPT)=$(TOP_CONSTRAINTS)/$(TOP_LEVEL)_$(mode).sdc+$(call signoff_spef,$(TOP_LEVEL),slow)+$(call signoff_spef,$(TOP_LEVEL),fast)) \
  $(foreach file,$(wildcard $(TOP_SDC_DIR)/*.sdc),sdc/$(TOP_LEVEL)/$(notdir $(file))=constraints-source=committed=$(file)) \
  $(ENGINE_LEVEL).gds=stream=scripts/layout_gds.py=$(ENGINE_FINAL)/$(ENGINE_LEVEL).gds \
  $(ENGINE_LEVEL).lef=abstract=$(call engine_flow,abstract.tcl)=$(ENGINE_HANDOFF_VIEWS)/slow/$(ENGINE_LEVEL).lef \
  $(foreach corner,slow fast typ,$(ENGINE_LEVEL)_$(corner).lib=timing-$(corner)=$(call engine_flow,abstract.tcl)=$(call handoff_engine_lib,$(corner))+$(call signoff_spef,$(ENGINE_LEVEL),$(corner))) \
  $(ENGINE_LEVEL).v=netlist=$(call engine_flow,eco.tcl)=$(ENGINE_FINAL)/$(ENGINE_LEVEL).v \
  $(foreach corner,slow fast typ,$(ENGINE_LEVEL)_$(corner).spef=parasitics-$(corner)=sign-off=$(call signoff_spef,$(ENGINE_LEVEL),$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(ENGINE_LEVEL)_$(mode).sdc=constraints-$(mode)=$(CONSTRAINTS_SCRIPT)=$(ENGINE_CONSTRAINTS)/$(ENGINE_LEVEL)_$(mode).sdc+$(call signoff_spef,$(ENGINE_LEVEL),slow)+$(call signoff_spef,$(ENGINE_LEVEL),fast)) \
  $(foreach file,$(wildcard $(ENGINE_SDC_DIR)/*.sdc),sdc/$(ENGINE_LEVEL)/$(notdir $(file))=constraints-source=committed=$(file))
HANDOFF_MADE = \
  $(TOP_LEVEL)_pins.csv=pin-order=scripts/pin_order.py=$(TOP_FINAL)/$(TOP_LEVEL).def \
  $(ENGINE_LEVEL)_pins.csv=pin-order=scripts/pin_order.py=$(ENGINE_FINAL)/$(ENGINE_LEVEL).def \
  $(TOP_LEVEL)_grid.rst=power-grid=scripts/grid_description.py=$(TOP_FINAL)/$(TOP_LEVEL).def+$(ENGINE_FINAL)/$(ENGINE_LEVEL).def+$(TOP_GRID)+$(ENGINE_GRID) \
  $(TOP_LEVEL)_spares.csv=spares=scripts/spare_list.py=$(TOP_FINAL)/$(TOP_LEVEL).def+$(ENGINE_FINAL)/$(ENGINE_LEVEL).def
handoff_field = $(word 1,$(subst +, ,$(word $(1),$(subst =, ,$(2)))))
HANDOFF_RUNS := $(ENGINE_LEVEL)=$(SIGNOFF_OUT)/$(ENGINE_LEVEL)=$(ENGINE_FINAL)/$(ENGINE_LEVEL).gds \
  $(TOP_LEVEL)=$(SIGNOFF_OUT)/$(TOP_LEVEL)=$(TOP_FINAL)/$(TOP_LEVEL).gds

# Collect the hand-off: stream, abstract and timing views of both levels, netlists, sign-off's
# parasitics, the top's layout, each mode's constraints as read with their sources, pin orders, the
# grid description, the spare cells of both levels and the manifest. The grid analyses are defined
# further down, so they are made from the recipe.
handoff: $(TOP_FINAL)/done $(ENGINE_FINAL)/done $(TOP_HANDOFF_VIEWS)/done $(ENGINE_HANDOFF_VIEWS)/done $(TOP_CONSTRAINTS)/done \
  $(ENGINE_CONSTRAINTS)/done
	$(MAKE) --no-print-directory $(ENGINE_GRID)/done $(TOP_GRID)/done
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sdc/$(TOP_LEVEL) $(HANDOFF)/sdc/$(ENGINE_LEVEL)
	@$(foreach entry,$(HANDOFF_COPIED),cp $(call handoff_field,4,$(entry)) $(HANDOFF)/$(call handoff_field,1,$(entry)) &&) true
	python3 scripts/pin_order.py $(TOP_FINAL)/$(TOP_LEVEL).def > $(HANDOFF)/$(TOP_LEVEL)_pins.csv
	python3 scripts/pin_order.py $(ENGINE_FINAL)/$(ENGINE_LEVEL).def > $(HANDOFF)/$(ENGINE_LEVEL)_pins.csv
	python3 scripts/spare_list.py $(TOP_LEVEL)=$(TOP_FINAL)/$(TOP_LEVEL).def $(ENGINE_LEVEL)=$(ENGINE_FINAL)/$(ENGINE_LEVEL).def \
	  > $(HANDOFF)/$(TOP_LEVEL)_spares.csv
	python3 scripts/grid_description.py --top-def $(TOP_FINAL)/$(TOP_LEVEL).def --top-lef $(TOP_HANDOFF_VIEWS)/slow/$(TOP_LEVEL).lef \
	  --top-ir $(TOP_GRID) --engine-def $(ENGINE_FINAL)/$(ENGINE_LEVEL).def --engine-lef $(ENGINE_HANDOFF_VIEWS)/slow/$(ENGINE_LEVEL).lef \
	  --engine-ir $(ENGINE_GRID) --tech-lef $(TECH_LEF) > $(HANDOFF)/$(TOP_LEVEL)_grid.rst
	python3 scripts/handoff_manifest.py $(HANDOFF) $(addprefix --run ,$(HANDOFF_RUNS)) $(HANDOFF_COPIED) $(HANDOFF_MADE)
	@ls $(HANDOFF)

# ---------------------------------------------------------------------------
# Agreement of the hand-off's views
# ---------------------------------------------------------------------------

.PHONY: handoff-check handoff-check-spoiled

# A copy of the hand-off is read as the chip reads it, with the kit's cell and memory views, and its
# views are compared: the abstracts' pins against the streams' pin shapes and labels and against
# the pin orders, the timing views' and abstracts' pins against the netlists' ports, every mode's
# constraints read on the netlists, and the timing views' interface arcs against the netlists with
# their extracted wires, at the slow, typical and fast corners, where every driver with loads must be
# annotated by the level's SPEF. Each arc may be 10 ps optimistic or 50 ps pessimistic. Each SPEF
# must be the file of the sign-off run that the manifest names, and that run must have judged the
# stream that is handed off.
HANDOFF_CHECK := $(BUILD)/handoff-check$(PRODUCT_SUFFIX)
HANDOFF_KIT = --map $(GDS_MAP) --kit-slow $(CELLS_SLOW) $(call sram_slow,$(TOP_MACROS)) \
  --kit-typ $(CELLS_TYP) $(call sram_typ,$(TOP_MACROS)) --kit-fast $(CELLS_FAST) $(call sram_fast,$(TOP_MACROS)) \
  --engine-kit-slow $(ENGINE_SLOW) --engine-kit-typ $(ENGINE_TYP) --engine-kit-fast $(ENGINE_FAST) \
  --jobs $(TIMING_CORES)

handoff-check: handoff
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	cp -r $(HANDOFF) $(HANDOFF_CHECK)/handoff
	python3 scripts/compare_views.py $(HANDOFF_CHECK)/handoff --work $(HANDOFF_CHECK)/work $(HANDOFF_KIT) \
	  2>&1 | tee $(HANDOFF_CHECK)/compare.log; test $${PIPESTATUS[0]} -eq 0

# Spoil copies of the hand-off on purpose, one fault each, and expect the check to fail on each in
# the comparison that the fault belongs to
HANDOFF_SPOILED := $(BUILD)/handoff-spoiled$(PRODUCT_SUFFIX)

handoff-check-spoiled: handoff
	@rm -rf $(HANDOFF_SPOILED) && mkdir -p $(HANDOFF_SPOILED)
	python3 scripts/spoil_views.py $(HANDOFF) $(HANDOFF_SPOILED) $(ENGINE_FINAL)/$(ENGINE_LEVEL)_slow.spef -- $(HANDOFF_KIT) 2>&1 \
	  | tee $(HANDOFF_SPOILED)/spoil.log; \
	  test $${PIPESTATUS[0]} -eq 0

# ---------------------------------------------------------------------------
# Equivalence of the placed engine with its RTL
# ---------------------------------------------------------------------------

ENGINE_EQUIV := $(ENGINE_BUILD)/equiv-$(call content_key,$(ENGINE_RTL) $(TOOL_FILES),$(ENGINE_PLACE_KEY))

engine-equiv: $(ENGINE_EQUIV)/done

$(ENGINE_EQUIV)/done: $(ENGINE_PLACE)/done
	$(call prove_equal,$(ENGINE_LEVEL),$(@D),$(addprefix $(ENGINE_SYNTH)/rtl/,$(ENGINE_RTL)),$(ENGINE_PLACE)/place.v,$(ENGINE_SLOW),core_clk,$(ENGINE_SYNTH)/stages,scan_en,scan_out)
	@touch $@

# ---------------------------------------------------------------------------
# The standard levels against release 1.8
# ---------------------------------------------------------------------------

# Both products share the units, whose sizes are parameters with the standard's values as defaults.
# Release 1.8's sources are taken from its commit and synthesized with the same constraints and
# libraries as the standard levels now, and each pair of netlists is compared byte for byte and
# proved equal register by register. The check needs the repository's history.
RELEASE_BASE := df1b58a
RELEASE_BASE_DIR := $(BUILD)/release-base
RELEASE_BASE_SRC := $(RELEASE_BASE_DIR)/src
release_base_files = $(addprefix $(RELEASE_BASE_SRC)/,$(shell git show $(RELEASE_BASE):$(1) | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'))

.PHONY: standard-equiv

standard-equiv: $(ENGINE_SYNTH)/done $(TOP_SYNTH)/done
	@test "$(PRODUCT)" = standard || { echo "standard-equiv compares the standard product only"; exit 1; }
	@rm -rf $(RELEASE_BASE_DIR) && mkdir -p $(RELEASE_BASE_SRC)
	git archive $(RELEASE_BASE) rtl design.json designs | tar -x -C $(RELEASE_BASE_SRC)
	$(call synthesize,trk_engine,$(RELEASE_BASE_DIR)/engine,$(call release_base_files,designs/trk_engine.json),$(ENGINE_SDC),,$(ENGINE_SLOW),core_rst_n)
	$(call synthesize,bracken_trk,$(RELEASE_BASE_DIR)/top,$(call release_base_files,design.json),$(TOP_SDC),trk_engine,$(TOP_SLOW),core_rst_n link_rst_n trst_n)
	cmp $(RELEASE_BASE_DIR)/engine/trk_engine.v $(ENGINE_SYNTH)/trk_engine.v && echo "trk_engine: netlist equal to release 1.8's byte for byte"
	cmp $(RELEASE_BASE_DIR)/top/bracken_trk.v $(TOP_SYNTH)/bracken_trk.v && echo "bracken_trk: netlist equal to release 1.8's byte for byte"
	$(call prove_netlists_equal,trk_engine,$(RELEASE_BASE_DIR)/engine-proof,$(RELEASE_BASE_DIR)/engine/trk_engine.v,$(ENGINE_SYNTH)/trk_engine.v,$(ENGINE_SLOW),core_clk)
	$(call prove_netlists_equal,bracken_trk,$(RELEASE_BASE_DIR)/top-proof,$(RELEASE_BASE_DIR)/top/bracken_trk.v,$(TOP_SYNTH)/bracken_trk.v,$(TOP_SLOW),core_clk link_clk tck)

# ---------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ---------------------------------------------------------------------------

floorplan-check: $(ENGINE_PLACE)/done
	python3 scripts/floorplan_check.py $(ENGINE_LEVEL) $(ENGINE_PLACE)/place.def $(ENGINE_SYNTH)/$(ENGINE_LEVEL).v \
	  $(SC_LEF) $(call sram_lef,$(ENGINE_MACROS))

floorplan-check-top: $(TOP_PLACE)/done
	python3 scripts/floorplan_check.py $(TOP_LEVEL) $(TOP_PLACE)/place.def $(TOP_SYNTH)/$(TOP_LEVEL).v \
	  $(SC_LEF) $(call sram_lef,$(TOP_MACROS)) $(ENGINE_LEF)

# Spoil copies of the standard engine's netlist on purpose and expect the floorplan check to fail on
# each at the starting utilization alone: 100 NAND2 gates a size up (denser, +363 um2) and 200
# buffers a size down (looser, -363 um2). The HD engine is held to a wider band, which these miss.
FLOORPLAN_SPOILED := $(BUILD)/floorplan-spoiled

floorplan-check-spoiled: $(ENGINE_PLACE)/done
	@test "$(ENGINE_LEVEL)" = trk_engine || { echo "FAIL: the spoiled netlists are sized for trk_engine"; exit 1; }
	@rm -rf $(FLOORPLAN_SPOILED) && mkdir -p $(FLOORPLAN_SPOILED)
	awk '/^  sg13g2_nand2_1 / && n++ < 100 {sub(/sg13g2_nand2_1/, "sg13g2_nand2_2")} {print}' \
	  $(ENGINE_SYNTH)/$(ENGINE_LEVEL).v > $(FLOORPLAN_SPOILED)/denser.v
	awk '/^  sg13g2_buf_2 / && n++ < 200 {sub(/sg13g2_buf_2/, "sg13g2_buf_1")} {print}' \
	  $(ENGINE_SYNTH)/$(ENGINE_LEVEL).v > $(FLOORPLAN_SPOILED)/looser.v
	@for spoil in denser looser; do \
	  python3 scripts/floorplan_check.py $(ENGINE_LEVEL) $(ENGINE_PLACE)/place.def $(FLOORPLAN_SPOILED)/$$spoil.v \
	    $(SC_LEF) $(call sram_lef,$(ENGINE_MACROS)) > $(FLOORPLAN_SPOILED)/$$spoil.txt; status=$$?; \
	  echo "$$spoil: exit $$status"; grep -e '^MISS' -e '^FAIL' $(FLOORPLAN_SPOILED)/$$spoil.txt; \
	  if [ $$status -ne 1 ] || [ "$$(grep -c '^MISS' $(FLOORPLAN_SPOILED)/$$spoil.txt)" -ne 1 ] \
	    || ! grep -q '^MISS engine core holds the netlist at' $(FLOORPLAN_SPOILED)/$$spoil.txt; then \
	    echo "FAIL: the check did not stop on the $$spoil netlist at the utilization alone"; exit 1; fi; \
	done
	@echo "PASS: the floorplan check stopped on the denser and the looser netlist"

# The engine's flow through placement, its equivalence and its floorplan targets
flow-check: engine-place engine-equiv floorplan-check

# ---------------------------------------------------------------------------
# Scan shift through every chain of the netlists, and four-state runs from reset
# ---------------------------------------------------------------------------

# The top's netlist holds the engine as an instance, so its runs take the engine's netlist of the
# stage the engine's views came from. Chain lengths are those printed when placement stitched them.
SIM_BUILD := $(BUILD)/sim
ENGINE_NETLIST = $(ENGINE_VIEWS_DB:.odb=.v)

engine-scan-shift: $(ENGINE_PLACE)/done
	$(call scan_shift,$(ENGINE_LEVEL),$(SIM_BUILD)/$(ENGINE_LEVEL).place,$(ENGINE_PLACE)/place.v,$(ENGINE_PLACE)/place.log,4,$(ENGINE_MACROS))

top-scan-shift: $(TOP_PLACE)/done
	$(call scan_shift,$(TOP_LEVEL),$(SIM_BUILD)/$(TOP_LEVEL).place,$(TOP_PLACE)/place.v $(ENGINE_NETLIST),$(TOP_PLACE)/place.log,8,$(TOP_MACROS) $(ENGINE_MACROS))

engine-scan-shift-final: $(ENGINE_FINAL)/done
	$(call scan_shift,$(ENGINE_LEVEL),$(SIM_BUILD)/$(ENGINE_LEVEL).final,$(ENGINE_FINAL)/$(ENGINE_LEVEL).v,$(ENGINE_PLACE)/place.log,4,$(ENGINE_MACROS))

top-scan-shift-final: $(TOP_FINAL)/done
	$(call scan_shift,$(TOP_LEVEL),$(SIM_BUILD)/$(TOP_LEVEL).final,$(TOP_FINAL)/$(TOP_LEVEL).v $(ENGINE_FINAL)/$(ENGINE_LEVEL).v,$(TOP_CHAINS_LOG),8,$(TOP_MACROS) $(ENGINE_MACROS))

four-state:
	$(call four_state,tb_four_state$(PRODUCT_SUFFIX),$(SIM_BUILD)/$(TOP_LEVEL).four_state,$(TOP_RTL),$(TOP_MACROS) $(ENGINE_MACROS))
	$(call four_state,tb_four_state_engine$(PRODUCT_SUFFIX),$(SIM_BUILD)/$(ENGINE_LEVEL).four_state,$(ENGINE_RTL),$(ENGINE_MACROS))

# Memory reads that no output uses: each level's testbench runs again with its surviving mutant's
# extra reads forced (the engine's candidate macro enabled in every cycle, the top's track buffer
# reading through every write), and every output must change as it did without them.
unused-reads:
	$(call unused_reads,$(ENGINE_DESIGN),$(SIM_BUILD)/$(ENGINE_LEVEL).unused_reads,,$(BENCH_DIR)/$(ENGINE_BENCH).sv $(ENGINE_RTL),$(ENGINE_MACROS))
	$(call unused_reads,$(TOP_DESIGN),$(SIM_BUILD)/$(TOP_LEVEL).unused_reads,-D UNUSED_READS_TOP,$(BENCH_DIR)/$(TOP_BENCH).sv $(TOP_RTL),$(TOP_MACROS) $(ENGINE_MACROS))

# The slice close rule of the interface page at the engines' close ports: every top testbench run
# under tb_close_rule, which checks the rule in every cycle, and the closes computed again by the
# model from the run's trace
close-rule:
	$(call close_rule,$(SIM_BUILD)/$(TOP_LEVEL).close_rule,$(BENCH_DIR)/$(TOP_BENCH).sv $(TOP_RTL),$(TOP_MACROS) $(ENGINE_MACROS))

# Run memory BIST with one read-data bit of one macro stuck, on the RTL and on the final netlists
mbist-stuck:
	$(call mbist_stuck,$(SIM_BUILD)/$(TOP_LEVEL).mbist_stuck,$(TOP_RTL),$(TOP_MACROS) $(ENGINE_MACROS))

mbist-stuck-final: $(TOP_FINAL)/done $(ENGINE_FINAL)/done
	$(call mbist_stuck,$(SIM_BUILD)/$(TOP_LEVEL).mbist_stuck_final,$(TOP_FINAL)/$(TOP_LEVEL).v $(ENGINE_FINAL)/$(ENGINE_LEVEL).v,$(TOP_MACROS) $(ENGINE_MACROS),-D NETLIST)

# ---------------------------------------------------------------------------
# SDF of the final layouts, and runs of the final netlists with those delays
# ---------------------------------------------------------------------------

.PHONY: sdf gate-delays gate-delays-slow gate-delays-typ gate-delays-fast

# Write each corner's SDF flat across the hierarchy: the timer links each engine instance to the
# engine's netlist and reads sign-off's parasitics of the engine under it and of the top around it,
# as flat timing does, with the corner's
# cell and macro Liberty and the functional constraints. The SDF is then fitted to the kit's memory
# models, and the synchronizers' first flops lose the checks of their asynchronous pins. Wires of
# zero delay into the top's ports, which delay nothing, are left out and listed beside the SDF in
# bracken_trk_CORNER.left_out.txt, which the gate-delay runs report.
SDF_SCRIPTS := scripts/write_sdf.tcl scripts/hier_timing.tcl scripts/sdf_models.py
SDF_KEY := $(call content_key,$(SDF_SCRIPTS) $(TOP_SDC_FILES) $(ENGINE_SIGNOFF_SPEFS) $(TOP_SIGNOFF_SPEFS),$(ENGINE_FINAL_KEY) \
  $(TOP_FINAL_KEY) $(ENGINE_MACROS) $(TOP_MACROS))
SDF := $(TOP_BUILD)/sdf-$(SDF_KEY)
SDF_CORES := 3
sdf_libs = $(if $(filter slow,$(1)),$(CELLS_SLOW) $(call sram_slow,$(ENGINE_MACROS) $(TOP_MACROS)),$(if $(filter typ,$(1)),$(CELLS_TYP) \
  $(call sram_typ,$(ENGINE_MACROS) $(TOP_MACROS)),$(CELLS_FAST) $(call sram_fast,$(ENGINE_MACROS) $(TOP_MACROS))))

sdf: $(SDF)/slow/done $(SDF)/typ/done $(SDF)/fast/done
	@ln -sfn $(notdir $(SDF)) $(TOP_BUILD)/sdf

$(SDF)/%/done: $(TOP_FINAL)/done $(ENGINE_FINAL)/done
	$(call signoff_judged,$(ENGINE_LEVEL),$(ENGINE_FINAL)/$(ENGINE_LEVEL).gds)
	$(call signoff_judged,$(TOP_LEVEL),$(TOP_FINAL)/$(TOP_LEVEL).gds)
	@echo "Writing the SDF of the final levels at the $* corner into $(@D)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@env DESIGN_NAME=$(TOP_LEVEL) BLOCK_INSTANCES="$(BLOCK_INSTANCES)" NUM_CORES=$(SDF_CORES) \
	  NETLISTS="$(ENGINE_FINAL)/$(ENGINE_LEVEL).v $(TOP_FINAL)/$(TOP_LEVEL).v" TOP_SPEF=$(call signoff_spef,$(TOP_LEVEL),$*) \
	  BLOCK_SPEF=$(call signoff_spef,$(ENGINE_LEVEL),$*) LIB_FILES="$(call sdf_libs,$*)" SDC_FILE=$(TOP_SDC) SDF_CORNER=$* \
	  RESULTS_DIR=$(@D) sta -no_init -threads $(SDF_CORES) -exit scripts/write_sdf.tcl > $(@D)/write_sdf.log 2>&1 \
	  || { tail -20 $(@D)/write_sdf.log; exit 1; }
	@python3 scripts/sdf_models.py $(@D)/$(TOP_LEVEL)_$*.timer.sdf.gz $(@D)/crossings.txt $(@D)/$(TOP_LEVEL)_$*.sdf \
	  $(@D)/$(TOP_LEVEL)_$*.left_out.txt > $(@D)/sdf_models.log 2>&1 || { cat $(@D)/sdf_models.log; exit 1; }
	@grep -h '^Linked\|^Parasitics\|^worst slack\|^Crossing' $(@D)/write_sdf.log
	@grep -h '^Memories\|^Synchronizer\|^Wires' $(@D)/sdf_models.log
	@touch $@

# Run memory BIST through the test access port and the port's instructions on the final netlists
# with each corner's delays, first with every macro good and then with one read-data bit of macro 9
# stuck, which must fail that macro alone
GATE_DELAY_NETLISTS = $(TOP_FINAL)/$(TOP_LEVEL).v $(ENGINE_FINAL)/$(ENGINE_LEVEL).v

gate-delays: gate-delays-slow gate-delays-typ gate-delays-fast

gate-delays-slow gate-delays-typ gate-delays-fast: gate-delays-%: $(SDF)/%/done
	$(call gate_delays,$(SIM_BUILD)/$(TOP_LEVEL).gate_delays_$*,$*,$(SDF)/$*/$(TOP_LEVEL)_$*.sdf,$(GATE_DELAY_NETLISTS),$(TOP_MACROS) $(ENGINE_MACROS),)
	$(call gate_delays,$(SIM_BUILD)/$(TOP_LEVEL).gate_delays_stuck_$*,$*,$(SDF)/$*/$(TOP_LEVEL)_$*.sdf,$(GATE_DELAY_NETLISTS),$(TOP_MACROS) $(ENGINE_MACROS),-D STUCK_MACRO=9)

# ---------------------------------------------------------------------------
# Flat timing and clock insertion across the hierarchy
# ---------------------------------------------------------------------------

# Both scripts link the engines to their own netlist, one corner per session on four threads
TIMING_CORES := 4
TIMING_MODES := func shift mbist
BLOCK_INSTANCES := u_engine0 u_engine1 u_engine2 u_engine3
HIER_MACROS := $(ENGINE_MACROS) $(TOP_MACROS)
HIER_SCRIPTS := scripts/hier_timing.tcl scripts/flat_timing.tcl scripts/clock_insertion.tcl
HIER_ENV := DESIGN_NAME=$(TOP_LEVEL) BLOCK_INSTANCES="$(BLOCK_INSTANCES)" ADDITIONAL_LEFS="$(call sram_lef,$(HIER_MACROS))" \
  NUM_CORES=$(TIMING_CORES)
hier_libs = $(if $(filter slow,$(1)),$(CELLS_SLOW) $(call sram_slow,$(HIER_MACROS)),$(if $(filter typ,$(1)),$(CELLS_TYP) \
  $(call sram_typ,$(HIER_MACROS)),$(CELLS_FAST) $(call sram_fast,$(HIER_MACROS))))
CLOCK_LIMITS := MACRO_CELLS="$(HIER_MACROS)" LIMITED_CLOCK=core_clk OTHER_CLOCKS="link_clk tck" INSERTION_LIMIT=5.1 SKEW_LIMIT=0.6
flat_runs = $(foreach corner,slow fast,$(foreach mode,$(TIMING_MODES),$(1)/$(corner)-$(mode)/done))

# Time the routed levels with the parasitics that sign-off extracted from each level's final layout
# for the corner timed, as it times that corner: make signoff writes them before it runs these
# scripts, and a script stops where they are missing.
hier_routed = NETLISTS="$(ENGINE_FINAL)/$(ENGINE_LEVEL).v $(TOP_FINAL)/$(TOP_LEVEL).v" TOP_SPEF=$(call signoff_spef,$(TOP_LEVEL),$(1)) \
  BLOCK_SPEF=$(call signoff_spef,$(ENGINE_LEVEL),$(1))
HIER_ROUTED_KEY := $(call content_key,$(HIER_SCRIPTS) $(wildcard $(TOP_SDC_DIR)/*.sdc),$(ENGINE_FINAL_KEY) $(TOP_FINAL_KEY) $(HIER_MACROS))
FLAT_TIMING := $(TOP_BUILD)/flat-$(HIER_ROUTED_KEY)
CLOCK_INSERTION := $(TOP_BUILD)/insertion-$(HIER_ROUTED_KEY)

flat-timing: $(call flat_runs,$(FLAT_TIMING))
	@ln -sfn $(notdir $(FLAT_TIMING)) $(TOP_BUILD)/flat

clock-insertion: $(CLOCK_INSERTION)/slow/done $(CLOCK_INSERTION)/typ/done $(CLOCK_INSERTION)/fast/done
	@ln -sfn $(notdir $(CLOCK_INSERTION)) $(TOP_BUILD)/insertion

$(FLAT_TIMING)/%/done: $(TOP_FINAL)/done
	$(call run_layout,scripts/flat_timing.tcl,$(@D),$(HIER_ENV) $(call hier_routed,$(word 1,$(subst -, ,$*))) TIMING_CORNER=$(word 1,$(subst -, ,$*)) \
	  LIB_FILES="$(call hier_libs,$(word 1,$(subst -, ,$*)))" SDC_FILE=$(TOP_SDC_DIR)/$(word 2,$(subst -, ,$*)).sdc)
	@grep -h '^Flat ' $(@D)/flat_timing.log
	@touch $@

$(CLOCK_INSERTION)/%/done: $(TOP_FINAL)/done
	$(call run_layout,scripts/clock_insertion.tcl,$(@D),$(HIER_ENV) $(call hier_routed,$*) $(CLOCK_LIMITS) TIMING_CORNER=$* \
	  LIB_FILES="$(call hier_libs,$*)" SDC_FILE=$(TOP_SDC_DIR)/func.sdc)
	@grep -h '^core_clk\|^link_clk\|^tck ' $(@D)/clock_insertion.log
	@touch $@

# Time the placed levels on placement estimates, for development only
# Without a clock tree the propagated clocks give latencies that mean nothing.
ENGINE_PLACED_RC := $(ENGINE_BUILD)/placed-rc-$(call content_key,scripts/placed_parasitics.tcl,$(ENGINE_PLACE_KEY))
TOP_PLACED_RC := $(TOP_BUILD)/placed-rc-$(call content_key,scripts/placed_parasitics.tcl,$(TOP_PLACE_KEY))
HIER_PLACED := NETLISTS="$(ENGINE_PLACE)/place.v $(TOP_PLACE)/place.v" TOP_SPEF=$(TOP_PLACED_RC)/place.spef \
  BLOCK_SPEF=$(ENGINE_PLACED_RC)/place.spef PARASITICS_ESTIMATED=1
HIER_PLACED_KEY := $(call content_key,$(HIER_SCRIPTS) $(wildcard $(TOP_SDC_DIR)/*.sdc),$(ENGINE_PLACE_KEY) $(TOP_PLACE_KEY) $(HIER_MACROS))
FLAT_TIMING_PLACED := $(TOP_BUILD)/flat-placed-$(HIER_PLACED_KEY)
CLOCK_INSERTION_PLACED := $(TOP_BUILD)/insertion-placed-$(HIER_PLACED_KEY)

flat-timing-placed: $(call flat_runs,$(FLAT_TIMING_PLACED))

clock-insertion-placed: $(CLOCK_INSERTION_PLACED)/slow/done $(CLOCK_INSERTION_PLACED)/fast/done

$(ENGINE_PLACED_RC)/done: $(ENGINE_PLACE)/done
	$(call run_layout,scripts/placed_parasitics.tcl,$(@D),$(ENGINE_ENV) VIEW_CORNER=slow NUM_CORES=$(TIMING_CORES) \
	  INPUT_DB=$(ENGINE_PLACE)/place.odb SPEF_FILE=$(@D)/place.spef)
	@touch $@

$(TOP_PLACED_RC)/done: $(TOP_PLACE)/done
	$(call run_layout,scripts/placed_parasitics.tcl,$(@D),$(TOP_ENV) VIEW_CORNER=slow NUM_CORES=$(TIMING_CORES) \
	  INPUT_DB=$(TOP_PLACE)/place.odb SPEF_FILE=$(@D)/place.spef)
	@touch $@

$(FLAT_TIMING_PLACED)/%/done: $(ENGINE_PLACED_RC)/done $(TOP_PLACED_RC)/done
	$(call run_layout,scripts/flat_timing.tcl,$(@D),$(HIER_ENV) $(HIER_PLACED) TIMING_CORNER=$(word 1,$(subst -, ,$*)) \
	  LIB_FILES="$(call hier_libs,$(word 1,$(subst -, ,$*)))" SDC_FILE=$(TOP_SDC_DIR)/$(word 2,$(subst -, ,$*)).sdc)
	@grep -h '^Flat ' $(@D)/flat_timing.log
	@touch $@

$(CLOCK_INSERTION_PLACED)/%/done: $(ENGINE_PLACED_RC)/done $(TOP_PLACED_RC)/done
	$(call run_layout,scripts/clock_insertion.tcl,$(@D),$(HIER_ENV) $(HIER_PLACED) $(CLOCK_LIMITS) TIMING_CORNER=$* \
	  LIB_FILES="$(call hier_libs,$*)" SDC_FILE=$(TOP_SDC_DIR)/func.sdc)
	@grep -h '^core_clk\|^link_clk\|^tck ' $(@D)/clock_insertion.log
	@touch $@

# ---------------------------------------------------------------------------
# The flow's endpoint slacks against sign-off's
# ---------------------------------------------------------------------------

.PHONY: timing-correlation timing-correlation-spoiled

# Time every endpoint of each finished level in the flow's own session, once on the flow's own
# extracted wires of each corner and once on sign-off's, and compare the worst 200 setup endpoints at
# the slow corner and the worst 200 hold endpoints at the fast corner with sign-off's tables of its
# main mode (make signoff writes them first). The comparison lists every difference over 20 ps with
# its class, and fails where the wires' part of one is over 20 ps. Endpoints that sign-off's main
# mode does not time, since it holds the memory BIST select, the collars' enables and the scan enable
# that the flow leaves free, are counted apart, and so are those whose worst flow path starts at the
# select's own register (a scan hop from it, for one). Each level's extraction is also compared with
# sign-off's net by net at both corners: every net within 2% or 0.1 fF.
# Output ports whose budgets count from a register's clock arrival read 45 to 240 ps apart in the
# session part, all on the flow's pessimistic side: the router's timer takes the reference register's
# early arrival for setup and its late one for hold, with credit for the shared clock tree, where
# sign-off takes the late and the early one with none (record R27). They are listed, not failed.
CORRELATION := $(BUILD)/correlation$(PRODUCT_SUFFIX)
CORRELATION_ARGS := --count 200 --limit-ps 20 --wires-fail-ps 20 --mode-only '*/?_BIST_*' --mode-only '*/scan_en' --mode-only '*/SCE' \
  --mode-start '*collar*.mem_bist_*_en*/Q' --mode-start 'u_mbist.bist_en*/Q'
# $(1) level, $(2) session name, $(3) environment, $(4) database, $(5) wires of the slow corner,
# $(6) wires of the fast corner
correlation_session = $(call run_layout,scripts/timing_correlation.tcl,$(CORRELATION)/$(1)-$(2),$(3) \
  NUM_CORES=$(TIMING_CORES) INPUT_DB=$(4) CORRELATION_SPEF_SLOW=$(5) CORRELATION_SPEF_FAST=$(6) \
  CORRELATION_OUT=$(abspath $(CORRELATION))/$(1)-$(2).tsv)
signoff_table = $(SIGNOFF_OUT)/$(1)/timing/func/$(SIGNOFF_CORNER_$(2))/sta.tsv
# $(1) level, $(2) sign-off's slow table, $(3) output name
correlation_compare = python3 scripts/timing_correlation.py --level $(1) --flow $(CORRELATION)/$(1)-flow.tsv \
  --flow-on-signoff-wires $(CORRELATION)/$(1)-signoff-wires.tsv --signoff-slow $(2) \
  --signoff-fast $(call signoff_table,$(1),fast) --csv $(CORRELATION)/$(3).csv $(CORRELATION_ARGS)

# $(1) level, $(2) the flow's extraction without its corner, $(3) corner
compare_wires = python3 scripts/compare_spef.py $(2)_$(3).spef $(call signoff_spef,$(1),$(3)) --label "$(1) $(3)" \
  | tee $(CORRELATION)/$(1)-wires-$(3).txt; test $${PIPESTATUS[0]} -eq 0

timing-correlation: $(ENGINE_FINAL)/done $(TOP_FINAL)/done
	@rm -rf $(CORRELATION) && mkdir -p $(CORRELATION)
	$(call correlation_session,$(ENGINE_LEVEL),flow,$(ENGINE_ENV),$(ENGINE_ECO)/eco.odb,$(ENGINE_ECO)/eco_slow.spef,$(ENGINE_ECO)/eco_fast.spef)
	$(call correlation_session,$(ENGINE_LEVEL),signoff-wires,$(ENGINE_ENV),$(ENGINE_ECO)/eco.odb,$(call signoff_spef,$(ENGINE_LEVEL),slow),$(call signoff_spef,$(ENGINE_LEVEL),fast))
	$(call correlation_session,$(TOP_LEVEL),flow,$(TOP_ENV),$(TOP_ECO)/eco.odb,$(TOP_ECO)/eco_slow.spef,$(TOP_ECO)/eco_fast.spef)
	$(call correlation_session,$(TOP_LEVEL),signoff-wires,$(TOP_ENV),$(TOP_ECO)/eco.odb,$(call signoff_spef,$(TOP_LEVEL),slow),$(call signoff_spef,$(TOP_LEVEL),fast))
	$(call correlation_compare,$(ENGINE_LEVEL),$(call signoff_table,$(ENGINE_LEVEL),slow),$(ENGINE_LEVEL)) | tee $(CORRELATION)/$(ENGINE_LEVEL).txt; \
	  test $${PIPESTATUS[0]} -eq 0
	$(call correlation_compare,$(TOP_LEVEL),$(call signoff_table,$(TOP_LEVEL),slow),$(TOP_LEVEL)) | tee $(CORRELATION)/$(TOP_LEVEL).txt; \
	  test $${PIPESTATUS[0]} -eq 0
	$(call compare_wires,$(ENGINE_LEVEL),$(ENGINE_ECO)/eco,slow)
	$(call compare_wires,$(ENGINE_LEVEL),$(ENGINE_ECO)/eco,fast)
	$(call compare_wires,$(TOP_LEVEL),$(TOP_ECO)/eco,slow)
	$(call compare_wires,$(TOP_LEVEL),$(TOP_ECO)/eco,fast)

# Spoil copies of the engine's slow table, one fault each, and expect the comparison to stop on each
# (exit 2): a slack that is no number, and the row of the flow's worst setup endpoint left out. Then
# spoil a copy of sign-off's slow SPEF of the engine, with one net's capacitance 3% higher, and
# expect the net by net comparison to fail on that net (exit 1).
timing-correlation-spoiled: timing-correlation
	@rm -rf $(CORRELATION)/spoiled && mkdir -p $(CORRELATION)/spoiled
	sed '0,/^slack\tmax\tsetup\t[01]\t[^\t]*/s//&x/' $(call signoff_table,$(ENGINE_LEVEL),slow) > $(CORRELATION)/spoiled/garbled.tsv
	end=$$(awk -F, '$$2 == "setup" && $$4 == 1 {print $$5}' $(CORRELATION)/$(ENGINE_LEVEL).csv); test -n "$$end"; \
	  awk -F'\t' -v end="$$end" '!($$1 == "slack" && $$2 == "max" && $$6 == end)' $(call signoff_table,$(ENGINE_LEVEL),slow) \
	  > $(CORRELATION)/spoiled/missing.tsv
	$(call correlation_compare,$(ENGINE_LEVEL),$(CORRELATION)/spoiled/garbled.tsv,spoiled/garbled); test $$? -eq 2
	$(call correlation_compare,$(ENGINE_LEVEL),$(CORRELATION)/spoiled/missing.tsv,spoiled/missing); test $$? -eq 2
	@echo "Both spoiled tables were caught"
	awk '!done && /^\*D_NET / && $$3 > 0.01 {printf "%s %s %.9g\n", $$1, $$2, $$3 * 1.03; done = 1; next} {print}' \
	  $(call signoff_spef,$(ENGINE_LEVEL),slow) > $(CORRELATION)/spoiled/heavier.spef
	python3 scripts/compare_spef.py $(CORRELATION)/spoiled/heavier.spef $(call signoff_spef,$(ENGINE_LEVEL),slow) \
	  --label "spoiled" > $(CORRELATION)/spoiled/heavier.txt; test $$? -eq 1
	@grep -m1 '^FAIL: spoiled: ' $(CORRELATION)/spoiled/heavier.txt
	@echo "The heavier net was caught"

# ---------------------------------------------------------------------------
# The kit's rules between macros
# ---------------------------------------------------------------------------

# Sign-off takes the kit's memories and the engines as black boxes, so shapes that two macros make
# together are not judged there. Run the kit's main deck and its extra rules on the window between
# each pair of macros within 20 um of each other, at both levels: the engine's memories, and at the
# top the engines and the memories in them and in the top (scripts/macro_pair_drc.py).
MACRO_PAIRS := $(BUILD)/macro-pairs$(PRODUCT_SUFFIX)

macro-pair-drc: $(ENGINE_FINAL)/done $(TOP_FINAL)/done
	@rm -rf $(MACRO_PAIRS)
	$(LAYOUT_PYTHON) scripts/macro_pair_drc.py $(ENGINE_FINAL)/$(ENGINE_LEVEL).gds --macro $(ENGINE_MACROS) \
	  --out $(MACRO_PAIRS)/$(ENGINE_LEVEL) --jobs $(NUM_CORES)
	$(LAYOUT_PYTHON) scripts/macro_pair_drc.py $(TOP_FINAL)/$(TOP_LEVEL).gds --macro $(sort $(ENGINE_MACROS) $(TOP_MACROS)) \
	  --partition $(ENGINE_LEVEL) --out $(MACRO_PAIRS)/$(TOP_LEVEL) --jobs $(NUM_CORES)

# ---------------------------------------------------------------------------
# Power grid: wide TopMetal2 spacing, static IR drop and current density
# ---------------------------------------------------------------------------

# Measure the finished top's TopMetal2 against the kit's spacing for wide lines (TM2.bR)
topmetal2-spacing: $(TOP_FINAL)/done
	$(LAYOUT_PYTHON) scripts/topmetal2_spacing.py $(TOP_FINAL)/$(TOP_LEVEL).def $(TECH_LEF) $(SC_LEF) \
	  $(call sram_lef,$(TOP_MACROS)) $(ENGINE_LEF)

# Solve both rails of each finished level at 1.25 times peak power, with the activity of each
# level's workload run on its final netlist and the extracted wire loads, every cell of the layout in.
# The layout script writes each instance's power and each rail's grid; the project's grid model
# (scripts/power_grid_model.py) solves them. The engine goes first, since the top takes each engine's
# power and grid from the engine's own run. The engine alone is fed every 60 um along its TopMetal1
# pins, where the top's TopMetal2 straps cross them, and once more over its whole pins as sign-off
# feeds a block; the top alone is fed at its five taps of each rail with the engines drawing their
# power on their pins, and the chip solve puts each engine's own grid at its placement under the
# top's. Each level is also solved with the decap cells left out, fed where the router's solver was
# fed, and compared with that solver's currents at every place the model lists.
IR_INPUTS := scripts/power_grid_ir.tcl $(BENCH_DIR)/$(ENGINE_BENCH).sv $(BENCH_DIR)/$(TOP_BENCH).sv $(ENGINE_WORKLOAD_CASE) \
  $(TOP_WORKLOAD_CASE)
ENGINE_WORKLOAD := +case=$(ENGINE_WORKLOAD_CASE) +test=workload +seed=1
TOP_WORKLOAD := +case=$(TOP_WORKLOAD_CASE) +test=workload +seed=1
ENGINE_IR := $(ENGINE_BUILD)/ir-$(call content_key,$(IR_INPUTS) $(ENGINE_SDC_FILES) $(wildcard $(call signoff_spef,$(ENGINE_LEVEL),typ)),$(ENGINE_FINAL_KEY))
TOP_IR := $(TOP_BUILD)/ir-$(call content_key,$(IR_INPUTS) $(TOP_SDC_FILES) $(wildcard $(call signoff_spef,$(TOP_LEVEL),typ)),$(TOP_FINAL_KEY) $(ENGINE_IR))
TOP_TYP := $(CELLS_TYP) $(call sram_typ,$(TOP_MACROS)) $(ENGINE_VIEWS)/typ/$(ENGINE_LEVEL)_typ.lib
GRID_MODEL := python3 scripts/power_grid_model.py
# The model's solves, each keyed on the model and the level's grid
ENGINE_GRID := $(ENGINE_IR)-model-$(call content_key,scripts/power_grid_model.py,$(ENGINE_IR))
TOP_GRID := $(TOP_IR)-model-$(call content_key,scripts/power_grid_model.py,$(TOP_IR) $(ENGINE_IR))
TOP_TAPS := 5

.PHONY: top-ir-spoiled

# Judge each level: the drop of the level alone (engine 0.75%, top 1.25%), the chip's drop (2%),
# the current density of every strap and via array (70% of the LEF's limit), the taps' currents
# against the power analysed, and the drop against sign-off's of the same layout (make signoff runs
# sign-off first)
engine-ir: $(ENGINE_GRID)/done
	$(GRID_MODEL) judge $(ENGINE_GRID) --drop-limit 0.75 --density-limit 70 --signoff $(SIGNOFF_OUT)/$(ENGINE_LEVEL)

top-ir: $(TOP_GRID)/done
	$(GRID_MODEL) judge $(TOP_GRID) --drop-limit 1.25 --total-limit 2.0 --density-limit 70 \
	  --signoff $(SIGNOFF_OUT)/$(TOP_LEVEL)

$(ENGINE_GRID)/done: $(ENGINE_IR)/done
	@rm -rf $(@D) && mkdir -p $(@D)
	$(GRID_MODEL) solve $(ENGINE_IR) $(TECH_LEF) --out $(@D) --feed-pitch 60 --signoff-feed > $(@D)/model.log 2>&1 \
	  || { tail -20 $(@D)/model.log; exit 1; }
	@touch $@

$(TOP_GRID)/done: $(TOP_IR)/done $(ENGINE_IR)/done
	@rm -rf $(@D) && mkdir -p $(@D)
	$(GRID_MODEL) solve $(TOP_IR) $(TECH_LEF) --out $(@D) --engine $(ENGINE_IR) --taps $(TOP_TAPS) > $(@D)/model.log 2>&1 \
	  || { tail -20 $(@D)/model.log; exit 1; }
	@touch $@

$(ENGINE_IR)/done: $(ENGINE_FINAL)/done
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call workload_activity,$(ENGINE_BENCH),$(@D)/workload,$(ENGINE_FINAL)/$(ENGINE_LEVEL).v,$(ENGINE_MACROS),$(ENGINE_WORKLOAD))
	$(call signoff_judged,$(ENGINE_LEVEL),$(ENGINE_FINAL)/$(ENGINE_LEVEL).gds)
	env $(ENGINE_ENV) IR_DEF=$(ENGINE_FINAL)/$(ENGINE_LEVEL).def IR_SPEF=$(call signoff_spef,$(ENGINE_LEVEL),typ) IR_FEED_PITCH=60 \
	  IR_ACTIVITY=$(@D)/workload/activity.saif IR_ACTIVITY_SCOPE=$(ENGINE_BENCH)/dut RESULTS_DIR=$(@D) \
	  openroad -threads $(NUM_CORES) -exit scripts/power_grid_ir.tcl > $(@D)/power_grid_ir.log 2>&1 \
	  || { tail -20 $(@D)/power_grid_ir.log; exit 1; }
	@grep -h '^Workload activity\|^Peak power\|^Percentage drop' $(@D)/power_grid_ir.log
	@touch $@

$(TOP_IR)/done: $(TOP_FINAL)/done $(ENGINE_IR)/done
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call workload_activity,$(TOP_BENCH),$(@D)/workload,$(TOP_FINAL)/$(TOP_LEVEL).v $(ENGINE_FINAL)/$(ENGINE_LEVEL).v,$(TOP_MACROS) $(ENGINE_MACROS),$(TOP_WORKLOAD))
	$(call signoff_judged,$(TOP_LEVEL),$(TOP_FINAL)/$(TOP_LEVEL).gds)
	env $(TOP_ENV) TYP_LIB_FILES="$(TOP_TYP)" IR_DEF=$(TOP_FINAL)/$(TOP_LEVEL).def IR_SPEF=$(call signoff_spef,$(TOP_LEVEL),typ) \
	  IR_BLOCK_POWER=$(ENGINE_IR)/power.txt IR_ACTIVITY=$(@D)/workload/activity.saif IR_ACTIVITY_SCOPE=$(TOP_BENCH)/dut \
	  RESULTS_DIR=$(@D) openroad -threads $(NUM_CORES) -exit scripts/power_grid_ir.tcl > $(@D)/power_grid_ir.log 2>&1 \
	  || { tail -20 $(@D)/power_grid_ir.log; exit 1; }
	@grep -h '^Workload activity\|^Block\|^Peak power\|^Percentage drop' $(@D)/power_grid_ir.log
	@touch $@

# Power of a stage at the workload: the stage's netlist is simulated on the workload, and the
# timer reads its power with that activity on wires estimated from the placement, as the grid
# model's power is read on the finished layout. $(1) testbench, $(2) folder, $(3) the stage's DEF,
# $(4) netlists of the blocks inside, $(5) memory macros, $(6) workload, $(7) the level's settings,
# $(8) more settings of the power script
define stage_power
	@rm -rf $(2) && mkdir -p $(2)
	env $(7) STAGE_DEF=$(3) RESULTS_DIR=$(2) openroad -exit scripts/write_netlist.tcl > $(2)/netlist.log 2>&1 \
	  || { tail -20 $(2)/netlist.log; exit 1; }
	$(call workload_activity,$(1),$(2)/workload,$(2)/netlist.v $(4),$(5),$(6))
	env $(7) IR_DEF=$(3) IR_ACTIVITY=$(2)/workload/activity.saif IR_ACTIVITY_SCOPE=$(1)/dut IR_POWER_ONLY=1 \
	  RESULTS_DIR=$(2) $(8) openroad -threads $(NUM_CORES) -exit scripts/power_grid_ir.tcl > $(2)/power.log 2>&1 \
	  || { tail -20 $(2)/power.log; exit 1; }
	@grep -h '^Workload activity\|^Block\|^Peak power' $(2)/power.log
endef

STAGE_POWER_FILES := scripts/write_netlist.tcl scripts/power_grid_ir.tcl tools/sim.mk
ENGINE_STAGE_POWER := $(ENGINE_BUILD)/stage-power-$(call content_key,$(STAGE_POWER_FILES),$(ENGINE_CLOCK_KEY))
TOP_STAGE_POWER := $(TOP_BUILD)/stage-power-$(call content_key,$(STAGE_POWER_FILES),$(TOP_CLOCK_KEY) $(ENGINE_FINAL_KEY))

.PHONY: engine-power-stages top-power-stages

engine-power-stages: $(ENGINE_STAGE_POWER)/place/done $(ENGINE_STAGE_POWER)/clock/done

top-power-stages: $(TOP_STAGE_POWER)/place/done $(TOP_STAGE_POWER)/clock/done

$(ENGINE_STAGE_POWER)/place/done: $(ENGINE_PLACE)/done
	$(call stage_power,$(ENGINE_BENCH),$(@D),$(ENGINE_PLACE)/place.def,,$(ENGINE_MACROS),$(ENGINE_WORKLOAD),$(ENGINE_ENV))
	@touch $@

$(ENGINE_STAGE_POWER)/clock/done: $(ENGINE_CLOCK)/done
	$(call stage_power,$(ENGINE_BENCH),$(@D),$(ENGINE_CLOCK)/clock.def,,$(ENGINE_MACROS),$(ENGINE_WORKLOAD),$(ENGINE_ENV))
	@touch $@

$(TOP_STAGE_POWER)/place/done: $(TOP_PLACE)/done $(ENGINE_IR)/done
	$(call stage_power,$(TOP_BENCH),$(@D),$(TOP_PLACE)/place.def,$(ENGINE_FINAL)/$(ENGINE_LEVEL).v,$(TOP_MACROS) $(ENGINE_MACROS),$(TOP_WORKLOAD),$(TOP_ENV) TYP_LIB_FILES="$(TOP_TYP)",IR_BLOCK_POWER=$(ENGINE_IR)/power.txt)
	@touch $@

$(TOP_STAGE_POWER)/clock/done: $(TOP_CLOCK)/done $(ENGINE_IR)/done
	$(call stage_power,$(TOP_BENCH),$(@D),$(TOP_CLOCK)/clock.def,$(ENGINE_FINAL)/$(ENGINE_LEVEL).v,$(TOP_MACROS) $(ENGINE_MACROS),$(TOP_WORKLOAD),$(TOP_ENV) TYP_LIB_FILES="$(TOP_TYP)",IR_BLOCK_POWER=$(ENGINE_IR)/power.txt)
	@touch $@

# Spoil copies of the top's grid, one fault each, and expect the model to stop on each with its
# message: a TopVia2 array taken out under a strap, a line that names no layer, a cell's supply pin
# half a row off its rail, and a tap taken out
GRID_SPOILED := $(BUILD)/grid-spoiled$(PRODUCT_SUFFIX)
GRID_SPOILS := via:cross.with.no.TopVia2 line:unread.line cell:meets.no.rail tap:has.4.taps

top-ir-spoiled: $(TOP_IR)/done
	@rm -rf $(GRID_SPOILED) && mkdir -p $(GRID_SPOILED)
	@for spoil in $(GRID_SPOILS); do fault=$${spoil%%:*}; expect=$$(echo $${spoil#*:} | tr . ' '); \
	  python3 scripts/spoil_grid.py $$fault $(TOP_IR) $(GRID_SPOILED)/$$fault || exit 1; \
	  if $(GRID_MODEL) solve $(GRID_SPOILED)/$$fault $(TECH_LEF) --out $(GRID_SPOILED)/$$fault.out --taps $(TOP_TAPS) \
	    > $(GRID_SPOILED)/$$fault.log 2>&1; then \
	    echo "FAIL: the model passed the spoiled grid '$$fault'"; exit 1; fi; \
	  grep -q "$$expect" $(GRID_SPOILED)/$$fault.log || { echo "FAIL: the model stopped on '$$fault' without '$$expect'"; \
	    tail -3 $(GRID_SPOILED)/$$fault.log; exit 1; }; \
	  echo "Spoiled grid '$$fault': the model stopped: $$(grep -m1 "$$expect" $(GRID_SPOILED)/$$fault.log)"; done
	@echo "PASS: the grid model stopped on each spoiled grid"

# ---------------------------------------------------------------------------
# Decoupling: the decap cells' capacitance, and how much of it each finished level holds and where
# ---------------------------------------------------------------------------

# The capacitance of each decap cell between its supplies comes from the kit's transistor netlist
# in a circuit simulation at each corner; the levels' figures take the typical corner's.
DECAP_CAP := $(BUILD)/decap-$(call content_key,scripts/decap_capacitance.py,typ slow fast)
DECAP_ARGS = $$(sed -n 's/^Decap \(sg13g2_decap_[0-9]*\) typ: \([0-9.]*\) fF.*/--cap \1=\2/p' $(DECAP_CAP)/decap.txt)

.PHONY: decoupling

$(DECAP_CAP)/done:
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/decap_capacitance.py > $(@D)/decap.txt 2>&1 || { cat $(@D)/decap.txt; exit 1; }
	@grep '^Decap ' $(@D)/decap.txt
	@touch $@

decoupling: $(DECAP_CAP)/done $(ENGINE_FINAL)/done $(TOP_FINAL)/done
	@test "$$(grep -c '^Decap sg13g2_decap_[48] typ:' $(DECAP_CAP)/decap.txt)" -eq 2 || { echo "decap capacitance missing"; exit 1; }
	python3 scripts/decoupling.py $(ENGINE_FINAL)/$(ENGINE_LEVEL).def $(DECAP_ARGS) $(addprefix --lef ,$(call sram_lef,$(ENGINE_MACROS)))
	python3 scripts/decoupling.py $(TOP_FINAL)/$(TOP_LEVEL).def $(DECAP_ARGS) $(addprefix --lef ,$(call sram_lef,$(TOP_MACROS)) $(ENGINE_LEF))

# ---------------------------------------------------------------------------
# Layout pictures of the finished levels, committed in doc/images
# ---------------------------------------------------------------------------

# Each level gets two pictures: macro and block outlines with their names and the placed logic
# cells (the README's), and its supply grid alone (for the integration notes). The engine also gets
# its worst setup path drawn on the die, which needs the engine's sign-off run (make signoff-engine):
# it reads the worst setup path of sign-off's report at the slow corner. The viewer runs offscreen and
# needs a runtime folder of its own. It exits with 0 even where the script stops, so each old picture
# goes first and a new one must follow.
PICTURE_ENV := QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/pictures
draw_picture = rm -f $(4) && env $(PICTURE_ENV) $(1) PICTURE_DEF=$(2) PICTURE_STYLE=$(3) PICTURE_FILE=$(4) \
  PICTURE_RESOLUTION=$(5) openroad -no_splash -gui -exit scripts/layout_picture.tcl && test -s $(4) \
  || { echo "no picture was written to $(4)"; exit 1; }

pictures: $(ENGINE_FINAL)/done $(TOP_FINAL)/done
	@mkdir -p doc/images && mkdir -p -m 700 $(BUILD)/pictures
	$(call draw_picture,$(ENGINE_ENV),$(ENGINE_FINAL)/$(ENGINE_LEVEL).def,cells,doc/images/$(ENGINE_LEVEL).png,2)
	$(call draw_picture,$(ENGINE_ENV),$(ENGINE_FINAL)/$(ENGINE_LEVEL).def,grid,doc/images/$(ENGINE_LEVEL)_grid.png,2)
	$(call draw_picture,$(TOP_ENV),$(TOP_FINAL)/$(TOP_LEVEL).def,cells,doc/images/$(TOP_LEVEL).png,2)
	$(call draw_picture,$(TOP_ENV),$(TOP_FINAL)/$(TOP_LEVEL).def,grid,doc/images/$(TOP_LEVEL)_grid.png,4)
	python3 scripts/worst_path.py $(SIGNOFF_OUT)/$(ENGINE_LEVEL)/timing/func/$(SIGNOFF_CORNER_slow)/setup.rpt \
	  $(BUILD)/pictures/$(ENGINE_LEVEL)_worst_path.txt
	$(call draw_picture,$(ENGINE_ENV) PICTURE_PATH=$(BUILD)/pictures/$(ENGINE_LEVEL)_worst_path.txt,$(ENGINE_FINAL)/$(ENGINE_LEVEL).def,path,doc/images/$(ENGINE_LEVEL)_worst_path.png,2)

# The router's solver at the stack next to the north VSS tap, as it read the top with the decap cells
# in (as the project's analysis first ran it) and out: both rails solved again on the top's final
# layout with the solver's netlist kept, and VSS drawn with its pieces and their currents
GRID_PLACE := $(BUILD)/grid-place$(PRODUCT_SUFFIX)
GRID_PLACE_WINDOW := 1721.2 2810.4 1751.2 2825.4
# (a make variable, since a comma would split the call's arguments)
GRID_PLACE_TITLE := VSS next to the north tap: layout shapes and the router's solver's pieces and currents,
grid_place_run = env $(TOP_ENV) TYP_LIB_FILES="$(TOP_TYP)" IR_DEF=$(TOP_FINAL)/$(TOP_LEVEL).def \
  IR_SPEF=$(call signoff_spef,$(TOP_LEVEL),typ) IR_BLOCK_POWER=$(ENGINE_IR)/power.txt IR_ACTIVITY=$(TOP_IR)/workload/activity.saif \
  IR_ACTIVITY_SCOPE=$(TOP_BENCH)/dut IR_KEEP_NETLIST=1 $(2) RESULTS_DIR=$(GRID_PLACE)/$(1) \
  openroad -threads $(NUM_CORES) -exit scripts/power_grid_ir.tcl > $(GRID_PLACE)/$(1)/power_grid_ir.log 2>&1 \
  || { tail -20 $(GRID_PLACE)/$(1)/power_grid_ir.log; exit 1; }
grid_place_draw = python3 scripts/grid_place_picture.py --def $(TOP_FINAL)/$(TOP_LEVEL).def --lef $(TECH_LEF) --lef $(SC_LEF) \
  $(foreach lef,$(call sram_lef,$(TOP_MACROS)) $(ENGINE_LEF),--lef $(lef)) --grid $(GRID_PLACE)/$(1)/VSS.grid.sp \
  --em $(GRID_PLACE)/$(1)/VSS.em.csv --window $(GRID_PLACE_WINDOW) --title $(2) --out $(3)

.PHONY: grid-place-picture

grid-place-picture: $(TOP_IR)/done
	@rm -rf $(GRID_PLACE) && mkdir -p $(GRID_PLACE)/decaps-in $(GRID_PLACE)/decaps-out doc/images
	$(call grid_place_run,decaps-in,IR_ROUTER_DECAPS=1)
	$(call grid_place_run,decaps-out,)
	$(call grid_place_draw,decaps-in,"$(GRID_PLACE_TITLE) decap cells in",doc/images/grid_north_vss_tap_decaps_in.png)
	$(call grid_place_draw,decaps-out,"$(GRID_PLACE_TITLE) decap cells out",doc/images/grid_north_vss_tap_decaps_out.png)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Each sign-off run gets a folder of its own, since a run empties its folder first.
CI_OUT := $(BUILD)/ci

# The top's early check reads the placed engine's views, so integration needs no engine routing. Both
# products run: the standard's own checks first, then the HD levels' function, flow and early checks.
ci:
	$(MAKE) ci-function unused-reads close-rule flow-check floorplan-check-spoiled ci-early ENGINE_VIEWS_FROM=place
	$(MAKE) PRODUCT=hd ci-function flow-check ci-early ENGINE_VIEWS_FROM=place

ci-function:
	signoff run signoff/$(ENGINE_LEVEL).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$(ENGINE_LEVEL)
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$(TOP_LEVEL)

ci-early: $(ENGINE_PLACE)/done $(TOP_SYNTH)/done
	signoff run signoff/$(ENGINE_LEVEL).toml --early $(ENGINE_PLACE)/place.def --out $(CI_OUT)/$(ENGINE_LEVEL).early
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_SYNTH)/$(TOP_LEVEL).v -D engine_views=$(ENGINE_VIEWS_LINK) \
	  --out $(CI_OUT)/$(TOP_LEVEL).early

# ---------------------------------------------------------------------------
# Sign-off of both levels from their final layouts
# ---------------------------------------------------------------------------

# Each level's run keeps going after a failure, so both verdicts are seen; the target then fails
# where either level did not pass.
# Extra options of both levels' runs: --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_ARGS ?=

# The project's own checks of the finished levels: scan shift through every chain, the four-state
# runs, memory reads that no output uses, the slice close rule, memory BIST with a stuck bit, memory
# BIST and the test access port with the layouts' delays, flat timing, clock insertion and skew,
# TopMetal2 spacing, the kit's rules between macros, IR drop and current density with the grid model seen to stop on spoiled grids,
# the decoupling capacitance, and the flow's endpoint
# slacks against sign-off's at both levels, with the comparison seen to fail on spoiled reports.
SIGNOFF_SCRIPTS := engine-scan-shift-final top-scan-shift-final four-state unused-reads close-rule mbist-stuck-final \
  gate-delays flat-timing clock-insertion topmetal2-spacing macro-pair-drc engine-ir top-ir top-ir-spoiled decoupling \
  timing-correlation timing-correlation-spoiled
# The HD product has no benches yet for extra memory reads, the slice close rule at the engines'
# ports or gate delays, so its run leaves those three checks out; the README lists them as open.
ifeq ($(PRODUCT),hd)
SIGNOFF_SCRIPTS := $(filter-out unused-reads close-rule gate-delays,$(SIGNOFF_SCRIPTS))
endif

# The standard's summary is compared with run S4's figures; the HD levels have no earlier run
SIGNOFF_COMPARE := $(if $(PRODUCT_SUFFIX),,--compare runs/figures-s4.csv --before-name S4 --after-name "this run")
# The HD summary names its levels and its own log, and the three checks that it has no bench for
SIGNOFF_SUMMARY_LEVELS := $(if $(PRODUCT_SUFFIX),--levels $(ENGINE_LEVEL) $(TOP_LEVEL) --scripts-log scripts$(PRODUCT_SUFFIX).log \
  --not-run unused-reads close-rule gate-delays)

signoff: signoff-engine signoff-top
	$(MAKE) -k $(SIGNOFF_SCRIPTS) 2>&1 | tee $(SIGNOFF_OUT)/scripts$(PRODUCT_SUFFIX).log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/signoff_summary.py --signoff $(SIGNOFF_OUT) --flow $(FLOW_BUILD) --csv $(SIGNOFF_OUT)/figures$(PRODUCT_SUFFIX).csv \
	  $(SIGNOFF_COMPARE) $(SIGNOFF_SUMMARY_LEVELS) > $(SIGNOFF_OUT)/summary$(PRODUCT_SUFFIX).rst
	@grep -h "^SIGNOFF" $(SIGNOFF_OUT)/$(ENGINE_LEVEL).log $(SIGNOFF_OUT)/$(TOP_LEVEL).log
	@test "$$(grep -h '^SIGNOFF PASS' $(SIGNOFF_OUT)/$(ENGINE_LEVEL).log $(SIGNOFF_OUT)/$(TOP_LEVEL).log | wc -l)" -eq 2

signoff-engine: $(ENGINE_FINAL)/done
	@mkdir -p $(SIGNOFF_OUT)
	-signoff run signoff/$(ENGINE_LEVEL).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(ENGINE_LEVEL) 2>&1 | tee $(SIGNOFF_OUT)/$(ENGINE_LEVEL).log

# The top's levels check reads the engine's report, so the engine's run comes first; with make -j2
# it runs while the top is built.
signoff-top: $(TOP_FINAL)/done $(TOP_SYNTH)/done | signoff-engine
	@mkdir -p $(SIGNOFF_OUT)
	-signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(TOP_LEVEL) 2>&1 | tee $(SIGNOFF_OUT)/$(TOP_LEVEL).log

# The release bars of both levels on the same layouts, each level in a folder of its own. The top's
# levels check reads the engine's report of make signoff, so both may run side by side after it.
RELEASE_OUT := $(BUILD)/release

release-signoff: release-engine release-top
	@grep -h "^SIGNOFF" $(RELEASE_OUT)/$(ENGINE_LEVEL).log $(RELEASE_OUT)/$(TOP_LEVEL).log
	@test "$$(grep -h '^SIGNOFF PASS' $(RELEASE_OUT)/$(ENGINE_LEVEL).log $(RELEASE_OUT)/$(TOP_LEVEL).log | wc -l)" -eq 2

release-engine: $(ENGINE_FINAL)/done
	@mkdir -p $(RELEASE_OUT)
	-signoff run signoff/$(ENGINE_LEVEL).toml --release --out $(RELEASE_OUT)/$(ENGINE_LEVEL) > $(RELEASE_OUT)/$(ENGINE_LEVEL).log 2>&1

release-top: $(TOP_FINAL)/done $(TOP_SYNTH)/done
	@mkdir -p $(RELEASE_OUT)
	-signoff run signoff/$(TOP_LEVEL).toml --release --out $(RELEASE_OUT)/$(TOP_LEVEL) > $(RELEASE_OUT)/$(TOP_LEVEL).log 2>&1

# ---------------------------------------------------------------------------
# Where the power goes, from both levels' sign-off runs
# ---------------------------------------------------------------------------

# The sign-off folders are only read. The RTL's workload waveform gives each register group's
# loads, and the timer splits each flop's power at its clock pin.
POWER_REPORT := $(BUILD)/power-report$(PRODUCT_SUFFIX)
ENGINE_POWER_SIGNOFF ?= $(SIGNOFF_OUT)/$(ENGINE_LEVEL)
TOP_POWER_SIGNOFF ?= $(SIGNOFF_OUT)/$(TOP_LEVEL)
POWER_WAVEFORM_PERIOD := +period_ns=8.333

# Break a level's power down: $(1) level, $(2) sign-off folder, $(3) testbench top, $(4) more options
define power_breakdown
	@echo "Breaking down the power of $(2) into $(POWER_REPORT)/$(1)"
	@test -f $(2)/report.json || { echo "No sign-off report in $(2)"; exit 1; }
	@rm -rf $(POWER_REPORT)/$(1)/timer && mkdir -p $(POWER_REPORT)/$(1)/timer
	env POWER_SIGNOFF=$(abspath $(2)) POWER_OUT=$(POWER_REPORT)/$(1)/timer openroad -no_splash -exit scripts/power_breakdown.tcl
	python3 scripts/power_report.py --signoff $(2) --timer $(POWER_REPORT)/$(1)/timer \
	  --waveform $(POWER_REPORT)/$(1)/waveform/workload.vcd --scope $(3).dut $(4) --out $(POWER_REPORT)/$(1)
endef

.PHONY: power-report power-report-engine power-report-top

power-report: power-report-engine power-report-top

power-report-engine: $(POWER_REPORT)/$(ENGINE_LEVEL)/waveform/done
	$(call power_breakdown,$(ENGINE_LEVEL),$(ENGINE_POWER_SIGNOFF),$(ENGINE_BENCH),)

power-report-top: $(POWER_REPORT)/$(TOP_LEVEL)/waveform/done
	$(call power_breakdown,$(TOP_LEVEL),$(TOP_POWER_SIGNOFF),$(TOP_BENCH),--engine-signoff $(ENGINE_POWER_SIGNOFF))

$(POWER_REPORT)/$(ENGINE_LEVEL)/waveform/done: $(ENGINE_RTL) $(BENCH_DIR)/$(ENGINE_BENCH).sv tools/sim.mk
	$(call workload_waveform,$(ENGINE_BENCH),$(@D),$(ENGINE_RTL),$(ENGINE_MACROS),$(ENGINE_WORKLOAD) $(POWER_WAVEFORM_PERIOD))
	@touch $@

$(POWER_REPORT)/$(TOP_LEVEL)/waveform/done: $(TOP_RTL) $(BENCH_DIR)/$(TOP_BENCH).sv tools/sim.mk
	$(call workload_waveform,$(TOP_BENCH),$(@D),$(TOP_RTL),$(TOP_MACROS) $(ENGINE_MACROS),$(TOP_WORKLOAD) $(POWER_WAVEFORM_PERIOD))
	@touch $@

# ---------------------------------------------------------------------------
# Repairs of each layout stage
# ---------------------------------------------------------------------------

.PHONY: repair-edits

# Count each level's repairs at placement, clock tree, routing and ECO from the stages' logs:
# buffers inserted, cells resized, and the cell area that each stage added; each repair on its own
# (LEVEL-commands.csv); and each stage's cells by what put them in, from its DEF (LEVEL-classes.csv)
REPAIR_EDITS := $(BUILD)/repair-edits$(PRODUCT_SUFFIX)

repair-edits: $(ENGINE_ECO)/done $(TOP_ECO)/done
	@mkdir -p $(REPAIR_EDITS)
	python3 scripts/repair_edits.py --csv $(REPAIR_EDITS)/$(ENGINE_LEVEL).csv --commands $(REPAIR_EDITS)/$(ENGINE_LEVEL)-commands.csv \
	  place=$(ENGINE_PLACE)/place.log clock=$(ENGINE_CLOCK)/clock.log route=$(ENGINE_ROUTE)/route.log eco=$(ENGINE_ECO)/eco.log
	python3 scripts/repair_edits.py --csv $(REPAIR_EDITS)/$(TOP_LEVEL).csv --commands $(REPAIR_EDITS)/$(TOP_LEVEL)-commands.csv \
	  place=$(TOP_PLACE)/place.log clock=$(TOP_CLOCK)/clock.log route=$(TOP_ROUTE)/route.log eco=$(TOP_ECO)/eco.log
	python3 scripts/repair_classes.py --lef $(SC_LEF) --csv $(REPAIR_EDITS)/$(ENGINE_LEVEL)-classes.csv \
	  place=$(ENGINE_PLACE)/place.def clock=$(ENGINE_CLOCK)/clock.def route=$(ENGINE_ROUTE)/route.def eco=$(ENGINE_ECO)/eco.def
	python3 scripts/repair_classes.py --lef $(SC_LEF) --csv $(REPAIR_EDITS)/$(TOP_LEVEL)-classes.csv \
	  place=$(TOP_PLACE)/place.def clock=$(TOP_CLOCK)/clock.def route=$(TOP_ROUTE)/route.def eco=$(TOP_ECO)/eco.def

.PHONY: stage-slacks hold-cells unit-area scan-hops

# Measure each level's scan hops on its ECO database, from each scan input's driver to the pin
SCAN_HOPS := $(BUILD)/scan-hops$(PRODUCT_SUFFIX)

scan-hops: $(ENGINE_ECO)/done $(TOP_ECO)/done
	@rm -rf $(SCAN_HOPS) && mkdir -p $(SCAN_HOPS)
	$(call run_layout,scripts/scan_hops.tcl,$(SCAN_HOPS)/$(ENGINE_LEVEL),$(ENGINE_ENV) INPUT_DB=$(ENGINE_ECO)/eco.odb \
	  SCAN_HOPS_OUT=$(abspath $(SCAN_HOPS))/$(ENGINE_LEVEL).tsv)
	$(call run_layout,scripts/scan_hops.tcl,$(SCAN_HOPS)/$(TOP_LEVEL),$(TOP_ENV) INPUT_DB=$(TOP_ECO)/eco.odb \
	  SCAN_HOPS_OUT=$(abspath $(SCAN_HOPS))/$(TOP_LEVEL).tsv)
	@grep -h "^Scan hops:" $(SCAN_HOPS)/*/scan_hops.log


# Split each level's synthesized netlist by RTL unit: registers, cells and cell area, each
# combinational cell given to the unit of the first register, gate, macro or port that it feeds
UNIT_AREA := $(BUILD)/unit-area$(PRODUCT_SUFFIX)

unit-area: $(ENGINE_SYNTH)/done $(TOP_SYNTH)/done
	@mkdir -p $(UNIT_AREA)
	python3 scripts/unit_area.py --lef $(SC_LEF) --csv $(UNIT_AREA)/$(ENGINE_LEVEL).csv $(ENGINE_SYNTH)/$(ENGINE_LEVEL).v
	python3 scripts/unit_area.py --lef $(SC_LEF) --csv $(UNIT_AREA)/$(TOP_LEVEL).csv $(TOP_SYNTH)/$(TOP_LEVEL).v


# Count each level's hold cells in its final layout with their area, and the hold slack that they
# buy on the worst hold path of each endpoint that they serve at the fast corner (LEVEL.tsv)
HOLD_CELLS := $(BUILD)/hold-cells$(PRODUCT_SUFFIX)
hold_cells_session = $(call run_layout,scripts/hold_cells.tcl,$(HOLD_CELLS)/$(1),$(2) NUM_CORES=$(TIMING_CORES) \
  INPUT_DB=$(3)/eco.odb HOLD_SPEF_SLOW=$(3)/eco_slow.spef HOLD_SPEF_FAST=$(3)/eco_fast.spef \
  HOLD_OUT=$(abspath $(HOLD_CELLS))/$(1).tsv) && grep -h '^Hold cells' $(HOLD_CELLS)/$(1)/hold_cells.log

hold-cells: $(ENGINE_ECO)/done $(TOP_ECO)/done
	@rm -rf $(HOLD_CELLS) && mkdir -p $(HOLD_CELLS)
	$(call hold_cells_session,$(ENGINE_LEVEL),$(ENGINE_ENV),$(ENGINE_ECO))
	$(call hold_cells_session,$(TOP_LEVEL),$(TOP_ENV),$(TOP_ECO))


# Time every endpoint of each layout stage as the stage read it (the placement's estimates up to the
# clock tree, extracted wires after routing) and compare each stage with the routed reading on the
# 200 worst routed endpoints of setup and hold (LEVEL.csv)
STAGE_SLACKS := $(BUILD)/stage-slacks$(PRODUCT_SUFFIX)
# $(1) level, $(2) stage, $(3) environment, $(4) database, $(5) more environment
stage_slacks_session = $(call run_layout,scripts/stage_slacks.tcl,$(STAGE_SLACKS)/$(1)-$(2),$(3) \
  NUM_CORES=$(TIMING_CORES) INPUT_DB=$(4) $(5) STAGE_OUT=$(abspath $(STAGE_SLACKS))/$(1)-$(2).tsv)
# $(1) level, $(2) stage folder of the route stage, $(3) of the ECO
stage_spefs = STAGE_SPEF_SLOW=$(2)/$(3)_slow.spef STAGE_SPEF_FAST=$(2)/$(3)_fast.spef CLOCK_TREE_BUILT=1

stage-slacks: $(ENGINE_ECO)/done $(TOP_ECO)/done
	@rm -rf $(STAGE_SLACKS) && mkdir -p $(STAGE_SLACKS)
	$(call stage_slacks_session,$(ENGINE_LEVEL),place,$(ENGINE_ENV),$(ENGINE_PLACE)/place.odb,)
	$(call stage_slacks_session,$(ENGINE_LEVEL),clock,$(ENGINE_ENV),$(ENGINE_CLOCK)/clock.odb,CLOCK_TREE_BUILT=1)
	$(call stage_slacks_session,$(ENGINE_LEVEL),route,$(ENGINE_ENV),$(ENGINE_ROUTE)/route.odb,$(call stage_spefs,$(ENGINE_LEVEL),$(ENGINE_ROUTE),route))
	$(call stage_slacks_session,$(ENGINE_LEVEL),eco,$(ENGINE_ENV),$(ENGINE_ECO)/eco.odb,$(call stage_spefs,$(ENGINE_LEVEL),$(ENGINE_ECO),eco))
	$(call stage_slacks_session,$(TOP_LEVEL),place,$(TOP_ENV),$(TOP_PLACE)/place.odb,)
	$(call stage_slacks_session,$(TOP_LEVEL),clock,$(TOP_ENV),$(TOP_CLOCK)/clock.odb,CLOCK_TREE_BUILT=1)
	$(call stage_slacks_session,$(TOP_LEVEL),route,$(TOP_ENV),$(TOP_ROUTE)/route.odb,$(call stage_spefs,$(TOP_LEVEL),$(TOP_ROUTE),route))
	$(call stage_slacks_session,$(TOP_LEVEL),eco,$(TOP_ENV),$(TOP_ECO)/eco.odb,$(call stage_spefs,$(TOP_LEVEL),$(TOP_ECO),eco))
	@for level in $(ENGINE_LEVEL) $(TOP_LEVEL); do \
	  python3 scripts/stage_slacks.py --csv $(STAGE_SLACKS)/$$level.csv $(foreach stage,place clock route,$(stage)=$(STAGE_SLACKS)/$$level-$(stage).tsv) \
	    | tee $(STAGE_SLACKS)/$$level.txt; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  python3 scripts/stage_slacks.py --csv $(STAGE_SLACKS)/$$level-eco.csv route=$(STAGE_SLACKS)/$$level-route.tsv eco=$(STAGE_SLACKS)/$$level-eco.tsv \
	    | tee -a $(STAGE_SLACKS)/$$level.txt; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

clean-flow:
	rm -rf $(FLOW_BUILD)/$(ENGINE_LEVEL) $(FLOW_BUILD)/$(TOP_LEVEL)

# Bracken-TRK build

.DELETE_ON_ERROR:
.PHONY: all pictures ci ci-function ci-early engine-synth engine-floorplan engine-pdn engine-place engine-clock engine-route engine-equiv \
  engine-views top-synth top-floorplan top-pdn top-place top-clock top-route floorplan-check floorplan-check-top flow-check clean-flow

BUILD := build
FLOW_BUILD := $(BUILD)/flow
NUM_CORES ?= 8

all: engine-place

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

# Each level's sources, in order, from its design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# A stage's folder is named by a key over the content of its inputs and settings, so a stage
# reruns when what it reads changes, and never for a date alone.
content_key = $(shell { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-12)

# ---------------------------------------------------------------------------
# Engine: synthesis, floorplan, grid and placement of trk_engine
# ---------------------------------------------------------------------------

ENGINE_BUILD := $(FLOW_BUILD)/trk_engine
ENGINE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
ENGINE_RTL ?= $(call design_files,designs/trk_engine.json)
ENGINE_SDC := constraints/trk_engine/func.sdc
ENGINE_SDC_FILES := $(ENGINE_SDC) constraints/trk_engine/engine.sdc
ENGINE_SLOW := $(CELLS_SLOW) $(call sram_slow,$(ENGINE_MACROS))
ENGINE_FAST := $(CELLS_FAST) $(call sram_fast,$(ENGINE_MACROS))
ENGINE_TYP := $(CELLS_TYP) $(call sram_typ,$(ENGINE_MACROS))
ENGINE_ENV := DESIGN_NAME=trk_engine ADDITIONAL_LEFS="$(call sram_lef,$(ENGINE_MACROS))" SLOW_LIB_FILES="$(ENGINE_SLOW)" \
  FAST_LIB_FILES="$(ENGINE_FAST)" TYP_LIB_FILES="$(ENGINE_TYP)" SDC_FILE=$(ENGINE_SDC)
ENGINE_FLOW_LIB := flow/lib/flow.tcl flow/lib/scan.tcl flow/trk_engine/setup.tcl

ENGINE_SYNTH_KEY := $(call content_key,$(ENGINE_RTL) $(ENGINE_SDC_FILES) $(TOOL_FILES),$(ENGINE_RTL))
ENGINE_SYNTH := $(ENGINE_BUILD)/synth-$(ENGINE_SYNTH_KEY)
ENGINE_FLOORPLAN_KEY := $(call content_key,$(ENGINE_FLOW_LIB) flow/trk_engine/floorplan.tcl,$(ENGINE_SYNTH_KEY) $(ENGINE_ENV))
ENGINE_FLOORPLAN := $(ENGINE_BUILD)/floorplan-$(ENGINE_FLOORPLAN_KEY)
ENGINE_PDN_KEY := $(call content_key,$(ENGINE_FLOW_LIB) flow/trk_engine/pdn.tcl,$(ENGINE_FLOORPLAN_KEY))
ENGINE_PDN := $(ENGINE_BUILD)/pdn-$(ENGINE_PDN_KEY)
ENGINE_PLACE_KEY := $(call content_key,$(ENGINE_FLOW_LIB) flow/trk_engine/place.tcl,$(ENGINE_PDN_KEY))
ENGINE_PLACE := $(ENGINE_BUILD)/place-$(ENGINE_PLACE_KEY)

engine-synth: $(ENGINE_SYNTH)/done
engine-floorplan: $(ENGINE_FLOORPLAN)/done
engine-pdn: $(ENGINE_PDN)/done
engine-place: $(ENGINE_PLACE)/done

$(ENGINE_SYNTH)/done:
	$(call synthesize,trk_engine,$(@D),$(ENGINE_RTL),$(ENGINE_SDC),,$(ENGINE_SLOW),core_rst_n)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/synth
	@touch $@

$(ENGINE_FLOORPLAN)/done: $(ENGINE_SYNTH)/done
	$(call run_layout,flow/trk_engine/floorplan.tcl,$(@D),$(ENGINE_ENV) NETLIST=$(ENGINE_SYNTH)/trk_engine.v)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/floorplan
	@touch $@

$(ENGINE_PDN)/done: $(ENGINE_FLOORPLAN)/done
	$(call run_layout,flow/trk_engine/pdn.tcl,$(@D),$(ENGINE_ENV) INPUT_DB=$(ENGINE_FLOORPLAN)/floorplan.odb)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/pdn
	@touch $@

$(ENGINE_PLACE)/done: $(ENGINE_PDN)/done
	$(call run_layout,flow/trk_engine/place.tcl,$(@D),$(ENGINE_ENV) INPUT_DB=$(ENGINE_PDN)/pdn.odb)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/place
	@touch $@

# Build the engine's clock tree and route it
ENGINE_CLOCK_KEY := $(call content_key,$(ENGINE_FLOW_LIB) flow/trk_engine/clock.tcl,$(ENGINE_PLACE_KEY))
ENGINE_CLOCK := $(ENGINE_BUILD)/clock-$(ENGINE_CLOCK_KEY)
ENGINE_ROUTE_KEY := $(call content_key,$(ENGINE_FLOW_LIB) flow/trk_engine/route.tcl,$(ENGINE_CLOCK_KEY))
ENGINE_ROUTE := $(ENGINE_BUILD)/route-$(ENGINE_ROUTE_KEY)

engine-clock: $(ENGINE_CLOCK)/done
engine-route: $(ENGINE_ROUTE)/done

$(ENGINE_CLOCK)/done: $(ENGINE_PLACE)/done
	$(call run_layout,flow/trk_engine/clock.tcl,$(@D),$(ENGINE_ENV) INPUT_DB=$(ENGINE_PLACE)/place.odb)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/clock
	@touch $@

$(ENGINE_ROUTE)/done: $(ENGINE_CLOCK)/done
	$(call run_layout,flow/trk_engine/route.tcl,$(@D),$(ENGINE_ENV) INPUT_DB=$(ENGINE_CLOCK)/clock.odb)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/route
	@touch $@

# Write the placed engine's abstract and timing views, each corner in a session of its own
ENGINE_VIEWS_KEY := $(call content_key,$(ENGINE_FLOW_LIB) flow/trk_engine/abstract.tcl,$(ENGINE_PLACE_KEY) slow fast typ)
ENGINE_VIEWS := $(ENGINE_BUILD)/views-$(ENGINE_VIEWS_KEY)
ENGINE_LEF := $(ENGINE_VIEWS)/slow/trk_engine.lef
ENGINE_LIB_SLOW := $(ENGINE_VIEWS)/slow/trk_engine_slow.lib
ENGINE_LIB_FAST := $(ENGINE_VIEWS)/fast/trk_engine_fast.lib

engine-views: $(ENGINE_VIEWS)/done

$(ENGINE_VIEWS)/done: $(ENGINE_PLACE)/done
	$(call run_layout,flow/trk_engine/abstract.tcl,$(@D)/slow,$(ENGINE_ENV) VIEW_CORNER=slow INPUT_DB=$(ENGINE_PLACE)/place.odb)
	$(call run_layout,flow/trk_engine/abstract.tcl,$(@D)/fast,$(ENGINE_ENV) VIEW_CORNER=fast INPUT_DB=$(ENGINE_PLACE)/place.odb)
	$(call run_layout,flow/trk_engine/abstract.tcl,$(@D)/typ,$(ENGINE_ENV) VIEW_CORNER=typ INPUT_DB=$(ENGINE_PLACE)/place.odb)
	@ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/views
	@touch $@

# ---------------------------------------------------------------------------
# Top: synthesis, floorplan, grid and placement of bracken_trk on the engine's views
# ---------------------------------------------------------------------------

TOP_BUILD := $(FLOW_BUILD)/bracken_trk
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_RTL ?= $(call design_files,design.json)
TOP_SDC := constraints/bracken_trk/func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/bracken_trk/top.sdc
TOP_SLOW := $(CELLS_SLOW) $(call sram_slow,$(TOP_MACROS)) $(ENGINE_LIB_SLOW)
TOP_FAST := $(CELLS_FAST) $(call sram_fast,$(TOP_MACROS)) $(ENGINE_LIB_FAST)
TOP_ENV := DESIGN_NAME=bracken_trk ADDITIONAL_LEFS="$(call sram_lef,$(TOP_MACROS)) $(ENGINE_LEF)" \
  SLOW_LIB_FILES="$(TOP_SLOW)" FAST_LIB_FILES="$(TOP_FAST)" SDC_FILE=$(TOP_SDC)
TOP_FLOW_LIB := flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/taps.tcl flow/bracken_trk/setup.tcl

# The engine stays an instance, timed by its placed view; its sources only declare it
TOP_SYNTH_KEY := $(call content_key,$(TOP_RTL) $(TOP_SDC_FILES) $(TOOL_FILES),$(TOP_RTL) $(ENGINE_VIEWS_KEY))
TOP_SYNTH := $(TOP_BUILD)/synth-$(TOP_SYNTH_KEY)
TOP_FLOORPLAN_KEY := $(call content_key,$(TOP_FLOW_LIB) flow/bracken_trk/floorplan.tcl,$(TOP_SYNTH_KEY) $(TOP_ENV))
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan-$(TOP_FLOORPLAN_KEY)
TOP_PDN_KEY := $(call content_key,$(TOP_FLOW_LIB) flow/bracken_trk/pdn.tcl,$(TOP_FLOORPLAN_KEY))
TOP_PDN := $(TOP_BUILD)/pdn-$(TOP_PDN_KEY)
TOP_PLACE_KEY := $(call content_key,$(TOP_FLOW_LIB) flow/bracken_trk/place.tcl,$(TOP_PDN_KEY))
TOP_PLACE := $(TOP_BUILD)/place-$(TOP_PLACE_KEY)

top-synth: $(TOP_SYNTH)/done
top-floorplan: $(TOP_FLOORPLAN)/done
top-pdn: $(TOP_PDN)/done
top-place: $(TOP_PLACE)/done

$(TOP_SYNTH)/done: $(ENGINE_VIEWS)/done
	$(call synthesize,bracken_trk,$(@D),$(TOP_RTL),$(TOP_SDC),trk_engine,$(TOP_SLOW),core_rst_n link_rst_n trst_n)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/synth
	@touch $@

$(TOP_FLOORPLAN)/done: $(TOP_SYNTH)/done
	$(call run_layout,flow/bracken_trk/floorplan.tcl,$(@D),$(TOP_ENV) NETLIST=$(TOP_SYNTH)/bracken_trk.v)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/floorplan
	@touch $@

$(TOP_PDN)/done: $(TOP_FLOORPLAN)/done
	$(call run_layout,flow/bracken_trk/pdn.tcl,$(@D),$(TOP_ENV) INPUT_DB=$(TOP_FLOORPLAN)/floorplan.odb)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/pdn
	@touch $@

$(TOP_PLACE)/done: $(TOP_PDN)/done
	$(call run_layout,flow/bracken_trk/place.tcl,$(@D),$(TOP_ENV) INPUT_DB=$(TOP_PDN)/pdn.odb \
	  ENGINE_CHAIN_LENGTH=$$(( $$(grep -c 'sg13g2_sdf' $(ENGINE_PLACE)/place.v) / 4 )))
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/place
	@touch $@

# Build the top's clock tree and route it
TOP_CLOCK_KEY := $(call content_key,$(TOP_FLOW_LIB) flow/bracken_trk/clock.tcl,$(TOP_PLACE_KEY))
TOP_CLOCK := $(TOP_BUILD)/clock-$(TOP_CLOCK_KEY)
TOP_ROUTE_KEY := $(call content_key,$(TOP_FLOW_LIB) flow/bracken_trk/route.tcl,$(TOP_CLOCK_KEY))
TOP_ROUTE := $(TOP_BUILD)/route-$(TOP_ROUTE_KEY)

top-clock: $(TOP_CLOCK)/done
top-route: $(TOP_ROUTE)/done

$(TOP_CLOCK)/done: $(TOP_PLACE)/done
	$(call run_layout,flow/bracken_trk/clock.tcl,$(@D),$(TOP_ENV) INPUT_DB=$(TOP_PLACE)/place.odb)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/clock
	@touch $@

$(TOP_ROUTE)/done: $(TOP_CLOCK)/done
	$(call run_layout,flow/bracken_trk/route.tcl,$(@D),$(TOP_ENV) INPUT_DB=$(TOP_CLOCK)/clock.odb)
	@ln -sfn $(notdir $(@D)) $(TOP_BUILD)/route
	@touch $@

# ---------------------------------------------------------------------------
# Equivalence of the placed engine with its RTL
# ---------------------------------------------------------------------------

ENGINE_EQUIV := $(ENGINE_BUILD)/equiv-$(call content_key,$(ENGINE_RTL) $(TOOL_FILES),$(ENGINE_PLACE_KEY))

engine-equiv: $(ENGINE_EQUIV)/done

$(ENGINE_EQUIV)/done: $(ENGINE_PLACE)/done
	$(call prove_equal,trk_engine,$(@D),$(addprefix $(ENGINE_SYNTH)/rtl/,$(ENGINE_RTL)),$(ENGINE_PLACE)/place.v,$(ENGINE_SLOW),core_clk,$(ENGINE_SYNTH)/stages,scan_en,scan_out)
	@touch $@

# ---------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ---------------------------------------------------------------------------

floorplan-check: $(ENGINE_PLACE)/done
	python3 scripts/floorplan_check.py trk_engine $(ENGINE_PLACE)/place.def $(ENGINE_SYNTH)/trk_engine.v \
	  $(SC_LEF) $(call sram_lef,$(ENGINE_MACROS))

floorplan-check-top: $(TOP_PLACE)/done
	python3 scripts/floorplan_check.py bracken_trk $(TOP_PLACE)/place.def $(TOP_SYNTH)/bracken_trk.v \
	  $(SC_LEF) $(call sram_lef,$(TOP_MACROS)) $(ENGINE_LEF)

# The engine's flow through placement, its equivalence and its floorplan targets
flow-check: engine-place engine-equiv floorplan-check

# ---------------------------------------------------------------------------
# Layout pictures of the placed levels, committed in doc/images
# ---------------------------------------------------------------------------

pictures: $(ENGINE_PLACE)/done $(TOP_PLACE)/done
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen $(ENGINE_ENV) PICTURE_DEF=$(ENGINE_PLACE)/place.def \
	  PICTURE_FILE=doc/images/trk_engine_placed.png PICTURE_RESOLUTION=4 openroad -exit scripts/layout_picture.tcl
	env QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$(TOP_PLACE)/place.def \
	  PICTURE_FILE=doc/images/bracken_trk_placed.png PICTURE_RESOLUTION=5 openroad -exit scripts/layout_picture.tcl

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Each sign-off run gets a folder of its own, since a run empties its folder first.
CI_OUT := $(BUILD)/ci

ci: ci-function flow-check ci-early

ci-function:
	signoff run signoff/trk_engine.toml --only lock,design,bench,mutants --out $(CI_OUT)/trk_engine
	signoff run signoff/bracken_trk.toml --only lock,design,bench,mutants --out $(CI_OUT)/bracken_trk

ci-early: $(ENGINE_PLACE)/done $(TOP_SYNTH)/done
	signoff run signoff/trk_engine.toml --early $(ENGINE_PLACE)/place.def --out $(CI_OUT)/trk_engine.early
	signoff run signoff/bracken_trk.toml --early $(TOP_SYNTH)/bracken_trk.v --out $(CI_OUT)/bracken_trk.early

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

clean-flow:
	rm -rf $(FLOW_BUILD)/trk_engine $(FLOW_BUILD)/bracken_trk

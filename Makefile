# Bracken-TRK build

.DELETE_ON_ERROR:
.PHONY: all engine-synth engine-floorplan engine-pdn engine-place engine-equiv floorplan-check clean-flow

BUILD := build
FLOW_BUILD := $(BUILD)/flow
NUM_CORES ?= 8

all: engine-place

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SC_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELLS_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELLS_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
sram_lef = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lef/$(macro).lef)
sram_slow = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
sram_fast = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

export PLATFORM_DIR TECH_LEF SC_LEF NUM_CORES

include tools/tools.mk

# A stage's folder is named by a key over the content of its inputs and settings, so a stage
# reruns when what it reads changes, and never for a date alone.
content_key = $(shell { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-12)

# ---------------------------------------------------------------------------
# Engine: synthesis, floorplan, grid and placement of trk_engine
# ---------------------------------------------------------------------------

ENGINE_BUILD := $(FLOW_BUILD)/trk_engine
ENGINE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
ENGINE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*_pkg.sv)) \
  $(sort $(filter-out %_pkg.sv,$(wildcard rtl/engine/*.sv)))
ENGINE_SDC := constraints/trk_engine/func.sdc
ENGINE_SDC_FILES := $(ENGINE_SDC) constraints/trk_engine/engine.sdc
ENGINE_SLOW := $(CELLS_SLOW) $(call sram_slow,$(ENGINE_MACROS))
ENGINE_FAST := $(CELLS_FAST) $(call sram_fast,$(ENGINE_MACROS))
ENGINE_ENV := ADDITIONAL_LEFS="$(call sram_lef,$(ENGINE_MACROS))" SLOW_LIB_FILES="$(ENGINE_SLOW)" \
  FAST_LIB_FILES="$(ENGINE_FAST)" SDC_FILE=$(ENGINE_SDC)
ENGINE_FLOW_LIB := flow/lib/flow.tcl flow/lib/scan.tcl flow/trk_engine/setup.tcl

ENGINE_SYNTH_KEY := $(call content_key,$(ENGINE_RTL) $(ENGINE_SDC_FILES) $(TOOL_FILES),$(ENGINE_RTL))
ENGINE_SYNTH := $(ENGINE_BUILD)/synth-$(ENGINE_SYNTH_KEY)
ENGINE_FLOORPLAN_KEY := $(call content_key,$(ENGINE_FLOW_LIB) flow/trk_engine/floorplan.tcl,$(ENGINE_SYNTH_KEY))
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
	ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/synth
	touch $@

$(ENGINE_FLOORPLAN)/done: $(ENGINE_SYNTH)/done
	$(call run_layout,flow/trk_engine/floorplan.tcl,$(@D),$(ENGINE_ENV) NETLIST=$(ENGINE_SYNTH)/trk_engine.v)
	ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/floorplan
	touch $@

$(ENGINE_PDN)/done: $(ENGINE_FLOORPLAN)/done
	$(call run_layout,flow/trk_engine/pdn.tcl,$(@D),$(ENGINE_ENV) INPUT_DB=$(ENGINE_FLOORPLAN)/floorplan.odb)
	ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/pdn
	touch $@

$(ENGINE_PLACE)/done: $(ENGINE_PDN)/done
	$(call run_layout,flow/trk_engine/place.tcl,$(@D),$(ENGINE_ENV) INPUT_DB=$(ENGINE_PDN)/pdn.odb)
	ln -sfn $(notdir $(@D)) $(ENGINE_BUILD)/place
	touch $@

# ---------------------------------------------------------------------------
# Equivalence of the placed engine with its RTL
# ---------------------------------------------------------------------------

ENGINE_EQUIV := $(ENGINE_BUILD)/equiv-$(call content_key,$(ENGINE_RTL) $(TOOL_FILES),$(ENGINE_PLACE_KEY))

engine-equiv: $(ENGINE_EQUIV)/done

$(ENGINE_EQUIV)/done: $(ENGINE_PLACE)/done
	$(call prove_equal,trk_engine,$(@D),$(ENGINE_RTL),$(ENGINE_PLACE)/place.v,$(ENGINE_SLOW),core_clk,$(ENGINE_SYNTH)/stages,scan_en,scan_out)
	touch $@

# ---------------------------------------------------------------------------
# Floorplan and scan targets of the placed engine
# ---------------------------------------------------------------------------

floorplan-check: $(ENGINE_PLACE)/done
	python3 scripts/floorplan_check.py trk_engine $(ENGINE_PLACE)/place.def $(ENGINE_SYNTH)/trk_engine.v \
	  $(SC_LEF) $(call sram_lef,$(ENGINE_MACROS))

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

clean-flow:
	rm -rf $(FLOW_BUILD)/trk_engine $(FLOW_BUILD)/bracken_trk

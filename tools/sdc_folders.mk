# Constraint folders that synthesis may read
#
# The Makefile includes this file after tools.mk. Synthesis lets an SDC file read only below its own
# folder, the platform, /opt/signoff (synth.tcl's -read_dir) and DESIGN_HOME of the environment. The
# HD levels' constraints source the standard levels' shared files (constraints/trk_engine/engine.sdc,
# constraints/bracken_trk/top.sdc), so their synthesis runs with DESIGN_HOME at constraints/, and
# this file keys it. The standard levels read only their own folders and run as before.
ifeq ($(PRODUCT),hd)
TOOL_FILES += tools/sdc_folders.mk
$(FLOW_BUILD)/$(ENGINE_LEVEL)/synth-%/done $(FLOW_BUILD)/$(TOP_LEVEL)/synth-%/done: export DESIGN_HOME := $(abspath constraints)
endif

# Engine constraints, mbist mode
# The functional constraints at the core clock, with the memory BIST select held at 1, so that the
# macros are timed as the BIST drives them (bist_select.sdc).

set ::sdc_mode mbist
source constraints/trk_engine/engine.sdc
source constraints/trk_engine/bist_select.sdc

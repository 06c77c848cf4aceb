# HD engine constraints, mbist mode
# The functional constraints at the core clock, with the memory BIST select held at 1, so that the
# five macros are timed as the BIST drives them (bist_select.sdc).

set ::sdc_mode mbist
source constraints/trk_engine/engine.sdc
source constraints/trk_engine_hd/bist_select.sdc

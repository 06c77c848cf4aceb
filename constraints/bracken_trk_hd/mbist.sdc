# HD top constraints, mbist mode
# The functional constraints at their clocks, with the memory BIST select held at 1, so that the
# macros are timed as the BIST drives them (bist_select.sdc).

set ::sdc_mode mbist
source constraints/bracken_trk/top.sdc
source constraints/bracken_trk_hd/bist_select.sdc

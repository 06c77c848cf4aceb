# HD engine constraints, shift mode

set ::sdc_mode shift
source constraints/trk_engine/engine.sdc

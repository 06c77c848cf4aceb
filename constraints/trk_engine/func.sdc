# Engine constraints, func mode

set ::sdc_mode func
source constraints/trk_engine/engine.sdc

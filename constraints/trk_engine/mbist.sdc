# Engine constraints, mbist mode

set ::sdc_mode mbist
source constraints/trk_engine/engine.sdc

# HD engine constraints, func mode
# The HD engine has the standard engine's clock, port names and budgets, and the standard's port
# patterns also cover its wider tk_overlap and bist_fail, so it reads the standard's file.

set ::sdc_mode func
source constraints/trk_engine/engine.sdc

# HD top constraints, func mode
# The HD top has the standard top's ports, clocks and budgets, so it reads the standard's file.

set ::sdc_mode func
source constraints/bracken_trk/top.sdc

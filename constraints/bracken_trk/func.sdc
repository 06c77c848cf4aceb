# Top constraints, func mode

set ::sdc_mode func
source constraints/bracken_trk/top.sdc

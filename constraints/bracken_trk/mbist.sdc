# Top constraints, mbist mode

set ::sdc_mode mbist
source constraints/bracken_trk/top.sdc

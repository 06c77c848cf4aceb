# HD top constraints, shift mode

set ::sdc_mode shift
source constraints/bracken_trk/top.sdc

# Top level in functional mode

set mode func
source constraints/cst_top.sdc

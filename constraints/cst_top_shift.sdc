# Top level in scan shift mode

set mode shift
source constraints/cst_top.sdc

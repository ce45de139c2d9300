# Bank group partition in functional mode

set mode func
source constraints/cst_bank_group.sdc

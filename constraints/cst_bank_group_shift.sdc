# Bank group partition in scan shift mode

set mode shift
source constraints/cst_bank_group.sdc

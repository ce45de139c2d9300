# Routability of a placed level

# Judge a routed copy first, for the tightest places and their demand
check_routability -report_file $::results/5_1_grt.crowding.rpt

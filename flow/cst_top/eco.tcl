# Top timing repair

repair_timing -setup -setup_margin 0 -skip_pin_swap

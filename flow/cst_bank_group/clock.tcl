# Bank group clock tree

# Price clock wires as routed on M5, not by the kit's slower average
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the net while the tree is built, so that
# the builder puts no separate macro tree ahead of the registers
set macro_clocks [detach_macro_clocks $macro_masters]

# Take the router's own limits on skew from the tool settings
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  {*}$::env(FLOW_CTS_FLAGS)

# Hang each macro clock pin on the register tree through a buffer of its own
attach_to_leaves $macro_clocks

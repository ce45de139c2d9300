# Layers of the top's bus nets

# Give each family's nets its layer range, which the router and the repair
# keep to, and nets behind new buffers take over
dict for {layers names} $::layer_nets {
  set_net_routing -layers $layers [get_nets $names]
}

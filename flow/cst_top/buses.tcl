# Planned repeaters of the band's buses

source $flow_dir/cst_top/bus_families.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
mark_bus_families $block

# Lay repeaters along every bus net that reaches beyond its stage length
set planned 0
set long_nets 0
set layer_nets {}
foreach net [$block getNets] {
  if {![info exists net_family([$net getId])]} {
    continue
  }
  lassign [dict get $bus_plan $net_family([$net getId])] layers spacing
  set from [driver_point $net]
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set reach [expr {max($reach, [distance $from [pin_point $iterm]])}]
    }
  }
  if {$reach < $bus_min_length} {
    continue
  }
  incr long_nets
  set repeaters [plan_repeaters $net $from $spacing $bus_repeater]
  incr planned [llength $repeaters]
  dict lappend layer_nets $layers [$net getName]
  foreach repeater $repeaters {
    dict lappend layer_nets $layers [[[$repeater findITerm Y] getNet] getName]
  }
}
puts "Bus plan: $planned repeaters on $long_nets bus nets of $bus_min_length um or more"

# Hold each family to its layers
source $::env(FLOW_HOOKS)/bus_layers.tcl

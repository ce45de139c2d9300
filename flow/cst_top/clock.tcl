# Top clock trees

# Price clock wires as routed on M5, not by the kit's slower average
set_wire_rc -clock -layer M5

# Note where each queue clock pin is clocked from before the trees
set queue_clocks {}
foreach inst [find_macros fakeregfile_64x64] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set root [clock_root $net]
    set enable ""
    if {[lindex $root 0] eq "cell"} {
      set enable [[[[ord::get_db_block] findInst [lindex $root 1]] findITerm ENA] getNet]
    }
    lappend queue_clocks [list $iterm $root $enable [net_clock_source $net]]
  }
}

# Take off the net only the queue clock pins that hang on a clock port
# itself, so that the builder puts no separate macro tree ahead of the
# registers. A pin behind one of the strip's clock gates stays on the
# gate, or it would lose its enable. The partitions stay on the tree,
# which balances them by the insertion delay that their timing views give.
set macro_clocks {}
foreach item $queue_clocks {
  lassign $item iterm root
  if {[lindex $root 0] eq "port"} {
    lappend macro_clocks [list $iterm [$iterm getNet] $root]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_clocks] of [llength $queue_clocks] queue clock pins taken off a clock port, the others stay on their gates"

# Take the router's own limits on skew from the tool settings
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  {*}$::env(FLOW_CTS_FLAGS)

# Hang each detached pin on the register tree through a buffer of its own
attach_to_leaves $macro_clocks

# Check that every queue clock pin is still clocked from its own port, or
# from its own gate or a copy of it with the same enable
foreach item $queue_clocks {
  lassign $item iterm root enable source
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    flow_fail "queue clock pin $name is not connected after the tree"
    continue
  }
  set now [clock_root $net]
  if {[lindex $now 0] ne [lindex $root 0] || [lindex $now 2] % 2 != [lindex $root 2] % 2} {
    flow_fail "queue clock pin $name is clocked from $now after the tree, from $root before it"
  } elseif {[lindex $root 0] eq "port" && [lindex $now 1] ne [lindex $root 1]} {
    flow_fail "queue clock pin $name is clocked from port [lindex $now 1], not [lindex $root 1]"
  } elseif {[lindex $root 0] eq "cell"} {
    set gate [[ord::get_db_block] findInst [lindex $now 1]]
    if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm ENA] getNet] ne $enable} {
      flow_fail "queue clock pin $name hangs on [lindex $now 1], not on its gate [lindex $root 1]"
    }
  }
  if {[net_clock_source $net] ne $source} {
    flow_fail "queue clock pin $name comes from [net_clock_source $net], not $source"
  }
  puts "Clock tree: $name on [lrange $now 0 1], from [net_clock_source $net]"
}

# Drive the trunk, every clock net whose loads are only the tree's own
# buffers and gates, with a large buffer, whose delay moves less with the
# coupled load of the wires that cross the trunk
set trunk_buffers 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    replace_cell [get_cells [$driver getName]] $clock_trunk_buffer
    incr trunk_buffers
  }
}
puts "Clock tree: $trunk_buffers trunk buffers take $clock_trunk_buffer"

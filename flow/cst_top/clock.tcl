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

# Clock the gates of the request entry one trunk stage early. The ingress
# registers capture the sub-core inputs, whose hold counts from the
# register nearest the mean arrival, and the ownership stage captures the
# ingress registers a few microns away but through the other half of the
# tree. Each gate keeps a buffer of its own right ahead of it, fed from the
# net above the trunk buffer that fed its old one, so that its clock edge
# stays sharp. The gates and the leaf buffers behind them take SLVT.
# Section Coupling of the plan gives the figures.
set entry_gate_pattern {^(g_ingress\\\[[0-3]\\\]\.u_ingress\.u_(main|skid)_gate|u_ownership\.g_port\\\[[0-3]\\\]\.u_gate)\.u_icg$}
set entry_gate_count 12
set block [ord::get_db_block]
set entry_gates {}
foreach inst [$block getInsts] {
  if {[regexp $entry_gate_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend entry_gates $inst
  }
}
if {[llength $entry_gates] != $entry_gate_count} {
  flow_fail "[llength $entry_gates] gates of the request entry found, $entry_gate_count expected"
}

# Find the buffer that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set entry_buffers 0
set entry_swaps 0
foreach gate $entry_gates {
  set clock_pin [$gate findITerm CLK]
  set leaf [net_driver [$clock_pin getNet]]
  set trunk [expr {$leaf eq "" ? "" : [net_driver [[$leaf findITerm A] getNet]]}]
  if {$trunk eq "" || ![string match BUF* [[$leaf getMaster] getName]] || ![string match BUF* [[$trunk getMaster] getName]]} {
    flow_fail "gate [$gate getName] is not behind two clock buffers"
    continue
  }
  set feed [[$trunk findITerm A] getNet]

  # Feed the gate's own buffer from above the trunk buffer, or give it one
  if {[llength [[$clock_pin getNet] getITerms]] == 2} {
    set buffer $leaf
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
  } else {
    set name entry_clock_[incr entry_buffers]
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
  }
  puts "Clock tree: [$gate getName] behind [$buffer getName], fed from [$feed getName] above [$trunk getName]"

  # Take SLVT for the gate and its leaf buffers
  set cells [list $gate]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    set slvt [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
    if {$slvt ne $master} {
      replace_cell [get_cells [$cell getName]] $slvt
      incr entry_swaps
    }
  }
}
global_connect
puts "Clock tree: [llength $entry_gates] gates of the request entry one trunk stage early, $entry_buffers buffers added ahead of them, $entry_swaps gates and leaf buffers in SLVT"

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

# Coupling census helpers

# Sort a clock net into trunk or leaves: a trunk net drives only the tree's
# own buffers and gates
proc clock_net_class {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return "clock leaves"
    }
  }
  return "clock trunk"
}

# Wire of a net by layer, in um
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  return [dict map {layer length} $lengths {expr {$length / double($::dbu)}}]
}

proc main_layer {lengths} {
  if {[dict size $lengths] == 0} {
    return -
  }
  return [lindex [lsort -stride 2 -index 1 -real -decreasing $lengths] 0]
}

# Find the net of a SPEF node: a net's own node, a cell's pin or a port
proc node_net {names node} {
  if {[info exists ::node_nets($node)]} {
    return $::node_nets($node)
  }
  set parts [split $node :]
  if {[llength $parts] == 1} {
    set net [[[$::block findBTerm [string map {\\ {}} $node]] getNet] getName]
  } else {
    lassign $parts key suffix
    set name [dict get $names $key]
    if {[string is integer -strict $suffix]} {
      set net $name
    } else {
      set net [[[[$::block findInst $name] findITerm $suffix] getNet] getName]
    }
  }
  set ::node_nets($node) [string map {\\ {}} $net]
  return $::node_nets($node)
}

# Read every net's total and coupled capacitance, and the coupling of each
# pair of nets, from the SPEF, in fF
proc read_couplings {file} {
  set channel [open $file]
  set names [dict create]
  set scale ""
  set net ""
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set scale [expr {$value * [dict get {PF 1000.0 FF 1.0} $unit]}]
    } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name] && $net eq ""} {
      dict set names $key [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
      set net [dict get $names $key]
      set ::spef_total($net) [expr {$total * $scale}]
      set ::spef_coupled($net) 0.0
      set section ""
    } elseif {[regexp {^\*(CONN|CAP|RES|INDUC|END)\M} $line -> section]} {
      continue
    } elseif {$section eq "CAP" && [llength $line] == 4} {
      lassign $line index first second value
      set other [node_net $names $second]
      if {$other eq $net} {
        set other [node_net $names $first]
      }
      set value [expr {$value * $scale}]
      set ::spef_coupled($net) [expr {$::spef_coupled($net) + $value}]
      set key [lsort [list $net $other]]
      if {![info exists ::spef_pair($key)]} {
        set ::spef_pair($key) 0.0
      }
      set ::spef_pair($key) [expr {$::spef_pair($key) + $value / 2.0}]
    }
  }
  close $channel
  if {$scale eq ""} {
    error "no capacitance unit in $file"
  }
}

# Tally every routed signal and clock net by the class that the given
# command names and by its main layer, and print the table
proc report_wire_classes {report spef class_command} {
  array set tally {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$net getName]]
    set class [{*}$class_command $net]
    set lengths [layer_lengths $net]
    set layer [main_layer $lengths]
    if {![info exists ::spef_total($name)]} {
      error "net $name has no parasitics in $spef"
    }
    set total $::spef_total($name)
    set coupled $::spef_coupled($name)
    set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set key [list $class $layer]
    if {![info exists tally($key)]} {
      set tally($key) {0 0.0 0.0 0.0}
    }
    lassign $tally($key) count sum_length sum_total sum_coupled
    set tally($key) [list [incr count] [expr {$sum_length + $length}] [expr {$sum_total + $total}] [expr {$sum_coupled + $coupled}]]
    set ::net_class_of($name) $class
    set ::net_layer_of($name) $layer
  }

  puts $report ""
  puts $report "Wires by class and main layer: count, length, wire capacitance and its coupled part"
  puts $report [format "%-24s %-5s %7s %11s %11s %11s %7s" class layer nets "length um" "total fF" "coupled fF" share]
  foreach key [lsort -dictionary [array names tally]] {
    lassign $key class layer
    lassign $tally($key) count length total coupled
    puts $report [format "%-24s %-5s %7d %11.0f %11.1f %11.1f %6.1f%%" $class $layer $count $length $total $coupled \
      [expr {$total > 0 ? 100.0 * $coupled / $total : 0.0}]]
  }
}

# The pairs that couple most, which run beside each other over the longest
# stretches
proc report_coupled_pairs {report} {
  set pairs {}
  foreach key [array names ::spef_pair] {
    lassign $key first second
    if {$::spef_pair($key) >= 0.5 && [info exists ::net_class_of($first)] && [info exists ::net_class_of($second)]} {
      lappend pairs [list $first $second $::spef_pair($key)]
    }
  }
  puts $report ""
  puts $report "Pairs of nets coupled by 0.5 fF or more, the 40 largest, with the count by pair of classes"
  set by_classes [dict create]
  foreach pair $pairs {
    lassign $pair first second value
    set classes [lsort [list $::net_class_of($first) $::net_class_of($second)]]
    dict incr by_classes [join $classes " / "]
  }
  foreach pair [lrange [lsort -real -decreasing -index 2 $pairs] 0 39] {
    lassign $pair first second value
    puts $report [format "  %7.3f fF  %-28s %-22s %-4s  %-28s %-22s %-4s" $value $first $::net_class_of($first) $::net_layer_of($first) \
      $second $::net_class_of($second) $::net_layer_of($second)]
  }
  dict for {classes count} $by_classes {
    puts $report [format "  %5d pairs  %s" $count $classes]
  }
}

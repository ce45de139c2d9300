# Coupling census of the top: neighbours by family and layer, clock trunk
# and leaves, and top wires over the partition copies

source [file join [file dirname [file dirname [file normalize [info script]]]] common init.tcl]
source $flow_dir/common/util.tcl

read_db $::env(FLOW_CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/cst_top/bus_families.tcl
mark_bus_families $block
set report [open $::env(FLOW_CENSUS_REPORT) w]
puts $report "Coupling census of $::env(FLOW_CENSUS_DB) with $::env(FLOW_CENSUS_SPEF)"

# Sort the clock nets into trunk and leaves: a trunk net drives only the
# tree's own buffers and gates
proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        return "clock leaves"
      }
    }
    return "clock trunk"
  }
  set root [root_net $net]
  if {[info exists ::net_family([$root getId])]} {
    return $::net_family([$root getId])
  }
  return "other logic"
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
read_couplings $::env(FLOW_CENSUS_SPEF)

# Tally every routed signal and clock net by class and main layer
array set tally {}
set pairs {}
set classes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  set class [net_class $net]
  set lengths [layer_lengths $net]
  set layer [main_layer $lengths]
  if {![info exists spef_total($name)]} {
    error "net $name has no parasitics in $::env(FLOW_CENSUS_SPEF)"
  }
  set total $spef_total($name)
  set coupled $spef_coupled($name)
  set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  set key [list $class $layer]
  if {![info exists tally($key)]} {
    set tally($key) {0 0.0 0.0 0.0}
  }
  lassign $tally($key) count sum_length sum_total sum_coupled
  set tally($key) [list [incr count] [expr {$sum_length + $length}] [expr {$sum_total + $total}] [expr {$sum_coupled + $coupled}]]
  set net_class_of($name) $class
  set net_layer_of($name) $layer
}
foreach key [array names spef_pair] {
  lassign $key first second
  if {$spef_pair($key) >= 0.5 && [info exists net_class_of($first)] && [info exists net_class_of($second)]} {
    lappend pairs [list $first $second $spef_pair($key)]
  }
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

# The pairs that couple most, which run beside each other over the longest
# stretches
puts $report ""
puts $report "Pairs of nets coupled by 0.5 fF or more, the 40 largest, with the count by pair of classes"
set by_classes [dict create]
foreach pair $pairs {
  lassign $pair first second value
  set classes [lsort [list $net_class_of($first) $net_class_of($second)]]
  dict incr by_classes [join $classes " / "]
}
foreach pair [lrange [lsort -real -decreasing -index 2 $pairs] 0 39] {
  lassign $pair first second value
  puts $report [format "  %7.3f fF  %-28s %-22s %-4s  %-28s %-22s %-4s" $value $first $net_class_of($first) $net_layer_of($first) \
    $second $net_class_of($second) $net_layer_of($second)]
}
dict for {classes count} $by_classes {
  puts $report [format "  %5d pairs  %s" $count $classes]
}

# Clock wires across the band's cuts, by class and layer: the tracks that
# a rule of wider spacing on them would take
set cuts $::env(FLOW_CENSUS_CUTS)
set band_low [expr {round($::env(FLOW_CENSUS_BAND_LOW) * $dbu)}]
set band_high [expr {round($::env(FLOW_CENSUS_BAND_HIGH) * $dbu)}]
array set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set class [net_class $net]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getDX] <= [$shape getDY]} {
      continue
    }
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$y < $band_low || $y > $band_high} {
      continue
    }
    foreach cut $cuts {
      set x [expr {round($cut * $dbu)}]
      if {[$shape xMin] < $x && [$shape xMax] > $x} {
        set crossing($class,[[$shape getTechLayer] getName],$cut,[$net getId]) 1
      }
    }
  }
}
puts $report ""
puts $report "Clock wires across the band's cuts, nets by class and layer"
puts $report [format "%-14s %-5s %s" class layer [join [lmap cut $cuts {format %8s $cut}] ""]]
foreach class {{clock trunk} {clock leaves}} {
  foreach layer {M2 M4 M6} {
    set row {}
    foreach cut $cuts {
      lappend row [llength [array names crossing "$class,$layer,$cut,*"]]
    }
    puts $report [format "%-14s %-5s %s" $class $layer [join [lmap count $row {format %8d $count}] ""]]
  }
}

# Top wires over the partition copies: every signal or clock shape inside a
# copy's outline, beyond the reach of its pins
puts $report ""
puts $report "Top wires inside the copies' outlines, by layer (um), pin shapes and the 1 um around them left out"
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "cst_bank_group"} {
    lappend copies $inst
  }
}
set over [dict create]
set over_nets [dict create]
set reach [expr {round(1.0 * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    foreach copy $copies {
      set box [$copy getBBox]
      set x1 [expr {max([$shape xMin], [$box xMin] + $reach)}]
      set x2 [expr {min([$shape xMax], [$box xMax] - $reach)}]
      set y1 [expr {max([$shape yMin], [$box yMin] + $reach)}]
      set y2 [expr {min([$shape yMax], [$box yMax] - $reach)}]
      if {$x1 < $x2 && $y1 < $y2} {
        set layer [[$shape getTechLayer] getName]
        dict incr over $layer [expr {max($x2 - $x1, $y2 - $y1)}]
        dict set over_nets [$net getName] 1
      }
    }
  }
}
if {[dict size $over] == 0} {
  puts $report "  none"
} else {
  dict for {layer length} $over {
    puts $report [format "  %-4s %9.1f um" $layer [expr {$length / double($dbu)}]]
  }
  puts $report "  nets: [lrange [lsort [dict keys $over_nets]] 0 19]"
}

# The copy's abstract: the layers that its obstructions cover, as a share
# of its outline
set master [[lindex $copies 0] getMaster]
set area [expr {double([$master getWidth]) * [$master getHeight]}]
set covered [dict create]
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getType] ne "ROUTING"} {
    continue
  }
  set layer [[$obstruction getTechLayer] getName]
  set sum [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
  dict set covered $layer [expr {$sum + double([$obstruction getDX]) * [$obstruction getDY]}]
}
puts $report "Routing obstructions of [$master getName] by layer, share of its outline:"
dict for {layer sum} $covered {
  puts $report [format "  %-4s %6.1f%%" $layer [expr {100.0 * $sum / $area}]]
}
close $report
puts "census: coupling census in $::env(FLOW_CENSUS_REPORT)"

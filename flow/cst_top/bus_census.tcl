# Bus families of the top: buffers, wire, slew and slack

source [file join [file dirname [file dirname [file normalize [info script]]]] common init.tcl]
source $flow_dir/common/util.tcl

read_db $::env(FLOW_CENSUS_DB)
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
read_spef $::env(FLOW_CENSUS_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

source $flow_dir/cst_top/bus_families.tcl

mark_bus_families $block

# Wire of a net by routing layer, in um, and the cuts across the band that
# its horizontal segments cross
set cuts {}
if {[info exists ::env(FLOW_CENSUS_CUTS)]} {
  set cuts $::env(FLOW_CENSUS_CUTS)
}
set band_low [expr {round($::env(FLOW_CENSUS_BAND_LOW) * $dbu)}]
set band_high [expr {round($::env(FLOW_CENSUS_BAND_HIGH) * $dbu)}]
proc add_wire_by_layer {net lengths_name {crossings_name ""}} {
  upvar $lengths_name lengths
  if {$crossings_name ne ""} {
    upvar $crossings_name crossings
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set decoder [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $decoder begin $wire
  while {[$decoder next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY]) / double($::dbu)}]
    if {$crossings_name ne "" && [$shape getDX] > [$shape getDY]} {
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$y >= $::band_low && $y <= $::band_high} {
        foreach cut $::cuts {
          set x [expr {round($cut * $::dbu)}]
          if {[$shape xMin] < $x && [$shape xMax] > $x} {
            set crossings($cut,$layer,[$net getId]) 1
          }
        }
      }
    }
    if {![info exists lengths($layer)]} {
      set lengths($layer) 0.0
    }
    set lengths($layer) [expr {$lengths($layer) + $length}]
  }
}

# Place of a port or a pin's cell, in um
proc inst_point {end} {
  lassign $end type object
  if {$type eq "port"} {
    set box [$object getBBox]
  } elseif {$type eq "pin"} {
    set box [[$object getInst] getBBox]
  } else {
    return {0 0}
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Collect every logical wire of the four families
set min_reach $::env(FLOW_CENSUS_MIN_REACH)
set families {"FIFO reads" "request data in" "ownership stage" "crossbar request data"}
set layers {M2 M3 M4 M5 M6 M7}
foreach family $families {
  set wires($family) 0
  set reaches($family) {}
  set long_wires($family) 0
  foreach kind {repeater repair setup hold} {
    set buffer_count($family,$kind) 0
  }
  array set wire_$family {}
  array set cross_$family {}
  set worst_slew($family) 0.0
  set worst_slew_pin($family) ""
  set worst_slack($family) 1e9
  set worst_slack_pin($family) ""
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver [net_driver $net]
  lassign $driver type object
  if {$type eq "none" || ($type eq "pin" && [is_added_buffer [$object getInst]])} {
    continue
  }
  lassign [logical_wire $net] nets buffers loads
  set family ""
  if {[info exists net_family([$net getId])]} {
    set family $net_family([$net getId])
  }

  # Count a family's bus wires alone: those that reach the plan's least
  # length, which the reach table also gives for the family's short wires
  set reach 0.0
  if {$family ne ""} {
    set from [inst_point $driver]
    foreach load $loads {
      set reach [expr {max($reach, [manhattan $from [inst_point $load]])}]
    }
    lappend reaches($family) $reach
  }
  if {$family eq "" || $reach < $min_reach} {
    foreach member $nets {
      array set other_lengths {}
      add_wire_by_layer $member other_lengths other_crossings
    }
    continue
  }
  incr wires($family)
  foreach buffer $buffers {
    incr buffer_count($family,[buffer_kind $buffer])
  }
  foreach member $nets {
    upvar 0 wire_$family lengths
    upvar 0 cross_$family crossings
    add_wire_by_layer $member lengths crossings
    foreach iterm [$member getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst_slew($family)} {
        set worst_slew($family) $slew
        set worst_slew_pin($family) $name
      }
      if {[$iterm isInputSignal] && ![is_added_buffer [$iterm getInst]]} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst_slack($family)} {
          set worst_slack($family) $slack
          set worst_slack_pin($family) $name
        }
      }
    }
  }
}

# Report each family
set report [open $::env(FLOW_CENSUS_REPORT) w]
puts $report [format "%-22s %6s %8s %6s %6s %5s %9s %8s %8s %8s %8s %8s %8s %9s %9s" \
  family wires repeater repair setup hold "wire um" M2 M3 M4 M5 M6 M7 "slew ps" "slack ps"]
set total_buffers 0
foreach family $families {
  upvar 0 wire_$family lengths
  set total 0.0
  set row {}
  foreach layer $layers {
    set length [expr {[info exists lengths($layer)] ? $lengths($layer) : 0.0}]
    set total [expr {$total + $length}]
    lappend row [format %.0f $length]
  }
  puts $report [format "%-22s %6d %8d %6d %6d %5d %9.0f %8s %8s %8s %8s %8s %8s %9.1f %9.1f" \
    $family $wires($family) $buffer_count($family,repeater) $buffer_count($family,repair) \
    $buffer_count($family,setup) $buffer_count($family,hold) $total {*}$row $worst_slew($family) $worst_slack($family)]
}
puts $report ""
puts $report "Reach of each family's logical wires, driver to farthest load (um), and the wires that reach a length or more"
set reach_steps {60 110 125 140 220 250 280}
puts $report [format "%-22s %8s %8s %8s %s" family median "90%" longest [join [lmap length $reach_steps {format "%6s" "$length+"}] " "]]
foreach family $families {
  set sorted [lsort -real $reaches($family)]
  set count [llength $sorted]
  set row {}
  foreach length $reach_steps {
    set over 0
    foreach reach $sorted {
      if {$reach >= $length} {
        incr over
      }
    }
    lappend row [format "%6d" $over]
  }
  puts $report [format "%-22s %8.1f %8.1f %8.1f %s" $family [lindex $sorted [expr {$count / 2}]] \
    [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end] [join $row " "]]
}

puts $report ""
puts $report "Horizontal wires across the band's cuts, by family and layer"
puts $report [format "%-10s %-22s %6s %6s %6s" "cut x um" family M2 M4 M6]
foreach cut $cuts {
  foreach family [concat $families [list other]] {
    if {$family eq "other"} {
      upvar 0 other_crossings crossings
    } else {
      upvar 0 cross_$family crossings
    }
    set row {}
    foreach layer {M2 M4 M6} {
      lappend row [llength [array names crossings $cut,$layer,*]]
    }
    puts $report [format "%-10s %-22s %6d %6d %6d" $cut $family {*}$row]
  }
}
puts $report ""
foreach family $families {
  puts $report "$family: worst slew at $worst_slew_pin($family), worst slack at $worst_slack_pin($family)"
}

# Count every added buffer of the top by kind
array set all_count {repeater 0 repair 0 setup 0 hold 0}
foreach inst [$block getInsts] {
  if {[is_added_buffer $inst]} {
    incr all_count([buffer_kind $inst])
  }
}
set counted [expr {$all_count(repeater) + $all_count(repair) + $all_count(setup) + $all_count(hold)}]
puts $report ""
puts $report "Buffers of the top: $all_count(repeater) planned repeaters, $all_count(repair) electrical repair, $all_count(setup) setup repair, $all_count(hold) hold, $counted together"
close $report
puts "census: buses of [file tail [file dirname $::env(FLOW_CENSUS_DB)]], $counted buffers counted, report in $::env(FLOW_CENSUS_REPORT)"

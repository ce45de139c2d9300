# Coupling census of the top: neighbours by family and layer, clock trunk
# and leaves, and top wires over the partition copies

source [file join [file dirname [file dirname [file normalize [info script]]]] common init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/coupling.tcl

read_db $::env(FLOW_CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/cst_top/bus_families.tcl
mark_bus_families $block
set report [open $::env(FLOW_CENSUS_REPORT) w]
puts $report "Coupling census of $::env(FLOW_CENSUS_DB) with $::env(FLOW_CENSUS_SPEF)"

# Class of a net: the clock tree's trunk or leaves, a bus family or other
# logic
proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return [clock_net_class $net]
  }
  set root [root_net $net]
  if {[info exists ::net_family([$root getId])]} {
    return $::net_family([$root getId])
  }
  return "other logic"
}

read_couplings $::env(FLOW_CENSUS_SPEF)
report_wire_classes $report $::env(FLOW_CENSUS_SPEF) net_class
report_coupled_pairs $report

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

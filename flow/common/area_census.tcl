# Area census of one level

read_db $::env(FLOW_CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_CENSUS_REPORT) w]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
puts "Census of $::env(FLOW_CENSUS_DB)"

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc cell_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# Add a cell to a count and an area under a key of an array
proc tally {table key area} {
  upvar 1 $table counts
  if {![info exists counts($key)]} {
    set counts($key) {0 0.0}
  }
  lassign $counts($key) count sum
  set counts($key) [list [incr count] [expr {$sum + $area}]]
}

proc figure {table key} {
  upvar 1 $table counts
  if {![info exists counts($key)]} {
    return {0 0.0}
  }
  return $counts($key)
}

# Read one value of a settings file
proc setting {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set $name (\[0-9.\]+)\$" $text -> value]} {
    error "no setting $name in $file"
  }
  return $value
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set row_pair [expr {2 * $row_height}]

# Sort the cells by kind, and by the unit that their names give. Repair
# buffers and spare cells are known by the names that the repair and the
# placement give them, and spares form a unit of their own.
set kinds {registers {clock gates} {combinational logic} {clock tree buffers} {hold buffers}
  {setup buffers} {port buffers} {electrical repair buffers} {spare cells} {spare ties} taps}
set repair_kinds {hold {hold buffers} rebuffer {setup buffers} split {setup buffers} input {port buffers}
  output {port buffers} max_length {electrical repair buffers} fanout {electrical repair buffers}
  wire {electrical repair buffers} load_slew {electrical repair buffers}}
array set by_kind {}
array set by_unit {}
array set cell_kind {}
array set cell_unit {}
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match FILLER* $master_name]} {
    continue
  }
  if {[string match TAPCELL* $master_name]} {
    set kind taps
  } elseif {[regexp {^spare_[0-9]+_tie$} $name]} {
    set kind {spare ties}
  } elseif {[string match spare_* $name]} {
    set kind {spare cells}
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    set kind registers
  } elseif {[string match ICG* $master_name]} {
    set kind {clock gates}
  } elseif {[string match clkbuf_* $name]} {
    set kind {clock tree buffers}
  } elseif {[regexp {^(hold|rebuffer|split|input|output|max_length|fanout|wire|load_slew)[0-9]+$} $name -> prefix]
            && [regexp {^(BUF|HB|INV)} $master_name]} {
    set kind [dict get $repair_kinds $prefix]
  } else {
    set kind {combinational logic}
  }
  set unit "no module path"
  if {$kind in {{spare cells} {spare ties}}} {
    set unit "spare cells"
  } elseif {[regexp {^([A-Za-z][A-Za-z0-9_]*)(\\?\[[0-9]+\\?\])*\.} $name -> module]} {
    set unit $module
  } elseif {[string first {$_} $name] >= 0} {
    set unit "level's own module"
  }
  set area [cell_area $master]
  tally by_kind $kind $area
  tally by_unit [list $unit $kind] $area
  set cell_kind($inst) $kind
  set cell_unit($inst) $unit
  if {$kind ne "taps" && ![$inst isPlaced]} {
    incr unplaced
  }
}
set placed [expr {$unplaced == 0}]

# Report the cells by kind
puts $report "Census of $::env(FLOW_CENSUS_DB), block [$block getName]"
puts $report [expr {$placed ? "Placed cells" : "Cells not yet placed, as synthesized with the scan flops swapped in"}]
puts $report ""
puts $report [format "%-28s %8s %10s" kind cells "area um2"]
set total_count 0
set total_area 0.0
foreach kind $kinds {
  lassign [figure by_kind $kind] count area
  puts $report [format "%-28s %8d %10.1f" $kind $count $area]
  if {$kind ne "taps"} {
    incr total_count $count
    set total_area [expr {$total_area + $area}]
  }
}
lassign [figure by_kind taps] tap_count tap_area
puts $report [format "%-28s %8d %10.1f" "all but taps" $total_count $total_area]
puts $report [format "%-28s %8d %10.1f" "all with taps" [expr {$total_count + $tap_count}] [expr {$total_area + $tap_area}]]
foreach inst $macros {
  puts $report [format "macro %-22s %s, %.1f um2" [$inst getName] [[$inst getMaster] getName] [cell_area [$inst getMaster]]]
}

# Report the cells by unit, registers and clock gates apart
set units {}
foreach key [array names by_unit] {
  lassign $key unit
  if {[lsearch -exact $units $unit] < 0} {
    lappend units $unit
  }
}
puts $report ""
puts $report [format "%-22s %18s %18s %18s %18s" unit registers "clock gates" "other cells" all]
foreach unit [lsort -dictionary $units] {
  set row {}
  set others {0 0.0}
  set all {0 0.0}
  foreach kind $kinds {
    lassign [figure by_unit [list $unit $kind]] count area
    if {$kind eq "taps"} {
      continue
    }
    lassign $all all_count all_area
    set all [list [expr {$all_count + $count}] [expr {$all_area + $area}]]
    if {$kind ni {registers {clock gates}}} {
      lassign $others other_count other_area
      set others [list [expr {$other_count + $count}] [expr {$other_area + $area}]]
    }
  }
  foreach pair [list [figure by_unit [list $unit registers]] [figure by_unit [list $unit {clock gates}]] $others $all] {
    lappend row [format "%7d %9.1f" {*}$pair]
  }
  puts $report [format "%-22s %18s %18s %18s %18s" $unit {*}$row]
}
puts $report ""
puts $report "Cells without a module path in their names, by kind"
foreach kind $kinds {
  lassign [figure by_unit [list "no module path" $kind]] count area
  if {$count > 0} {
    puts $report [format "  %-26s %8d %10.1f" $kind $count $area]
  }
}
puts "Cells: $total_count and $tap_count taps, in [llength $units] units"

# Compare the partition's fixed outline with what its unplaced cells would
# size, and report its bank stacks and the rows south of them
set partition_setup $flow_dir/cst_bank_group/setup.tcl
set core [$block getCoreArea]
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks $inst
  }
}
if {[llength $banks] > 0 && !$placed} {
  set growth [setting $partition_setup cell_growth]
  set utilization [setting $partition_setup target_utilization]
  set aspect [setting $partition_setup target_aspect]
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [cell_area [$inst getMaster]]}]
  }
  set area [expr {($total_area * (1.0 + $growth) + $macro_area) / $utilization}]
  set height [expr {2 * ceil(sqrt($area / $aspect) / $row_pair - 1e-9) * $row_height}]
  set width [expr {ceil($area / $height / $site_width - 1e-9) * $site_width}]
  puts $report ""
  puts $report [format "sizing cells %.3f macros %.3f core %.3f %.3f" $total_area $macro_area $width $height]
  if {abs($width - [um [$core dx]]) > 1e-3 || abs($height - [um [$core dy]]) > 1e-3} {
    puts [format "Sizing: cells of %.1f um2 would give a core of %.3f x %.3f um; the flow keeps %.3f x %.3f" \
      $total_area $width $height [um [$core dx]] [um [$core dy]]]
  } else {
    puts "Sizing: cells of $total_area um2 give the core of the database"
  }
}
if {[llength $banks] > 0 && $placed} {
  set stack_low [$core yMax]
  set stack_high [$core yMin]
  set west_edge [$core xMin]
  set east_edge [$core xMax]
  foreach inst $banks {
    set box [$inst getBBox]
    set stack_low [expr {min($stack_low, [$box yMin])}]
    set stack_high [expr {max($stack_high, [$box yMax])}]
    if {[$box xMin] == [$core xMin]} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }

  # Name the rows that hold a point
  proc partition_zone {x y} {
    if {$y < $::stack_low} {
      return "rows south of the stacks"
    } elseif {$x > $::west_edge && $x < $::east_edge} {
      return "rows between the stacks"
    }
    return "rows beside the stacks"
  }

  # Measure how full the rows are south of the stacks and between them
  array set zone {}
  foreach inst [array names cell_kind] {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    tally zone [partition_zone $x $y] [cell_area [$inst getMaster]]
  }
  set south_area [expr {[um [$core dx]] * [um [expr {$stack_low - [$core yMin]}]]}]
  set middle_area [expr {[um [expr {$east_edge - $west_edge}]] * [um [expr {[$core yMax] - $stack_low}]]}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge} {
      set middle_area [expr {$middle_area - [cell_area [$inst getMaster]]}]
    }
  }
  puts $report ""
  puts $report [format "Core %.3f x %.3f um; bank stacks from y %.3f to %.3f um (%.3f um), between x %.3f and %.3f um" \
    [um [$core dx]] [um [$core dy]] [um [expr {$stack_low - [$core yMin]}]] [um [expr {$stack_high - [$core yMin]}]] \
    [um [expr {$stack_high - $stack_low}]] [um [expr {$west_edge - [$core xMin]}]] [um [expr {$east_edge - [$core xMin]}]]]
  foreach {label free} [list "rows south of the stacks" $south_area "rows between the stacks" $middle_area] {
    lassign [figure zone $label] count area
    puts $report [format "%-26s %9.1f um2 of rows and halos, %6d cells and taps, %7.1f um2, %4.1f%% full" \
      $label $free $count $area [expr {100.0 * $area / $free}]]
  }
}

# Find the top's partitions, the band between their rows and the columns
set partitions {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "cst_bank_group"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 4 && $placed} {
  set die [$block getDieArea]
  set west [$die xMax]
  set east [$die xMin]
  set band_low [$die yMin]
  set band_high [$die yMax]
  set south [$die yMax]
  set north [$die yMin]
  foreach inst $partitions {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    if {[$inst getOrient] eq "MX"} {
      set south [expr {min($south, [$box yMin])}]
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set north [expr {max($north, [$box yMax])}]
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
  set west_column_end $east
  set east_column_start $west
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box xMin] == $west} {
      set west_column_end [expr {min($west_column_end, [$box xMax])}]
    } else {
      set east_column_start [expr {max($east_column_start, [$box xMin])}]
    }
  }
  set partition_width [um [[[lindex $partitions 0] getMaster] getWidth]]
  set partition_height [um [[[lindex $partitions 0] getMaster] getHeight]]

  # Tile the die, with the channels and the band across its whole width and
  # the strips and the middle channel beside the rows of partitions
  set rows_height [expr {2 * [um [expr {$band_low - $south}]]}]
  set regions [list \
    partitions [expr {4 * $partition_width * $partition_height}] \
    band [expr {[um [$die dx]] * [um [expr {$band_high - $band_low}]]}] \
    "strips, south row" [expr {([um [expr {$west - [$die xMin]}]] + [um [expr {[$die xMax] - $east}]]) * $rows_height / 2}] \
    "strips, north row" [expr {([um [expr {$west - [$die xMin]}]] + [um [expr {[$die xMax] - $east}]]) * $rows_height / 2}] \
    "south channel" [expr {[um [$die dx]] * [um [expr {$south - [$die yMin]}]]}] \
    "middle channel" [expr {[um [expr {$east_column_start - $west_column_end}]] * $rows_height}] \
    "north channel" [expr {[um [$die dx]] * [um [expr {[$die yMax] - $north}]]}]]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]

  # Name the region that holds a point
  proc top_region {x y} {
    if {$y < $::south} {
      return "south channel"
    } elseif {$y > $::north} {
      return "north channel"
    } elseif {$y >= $::band_low && $y <= $::band_high} {
      return band
    } elseif {$x > $::west_column_end && $x < $::east_column_start} {
      return "middle channel"
    } elseif {$x < $::west || $x > $::east} {
      return [expr {$y < $::band_low ? "strips, south row" : "strips, north row"}]
    }
    return partitions
  }

  array set in_region {}
  foreach inst [array names cell_kind] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set region [top_region $x $y]
    set area [cell_area [$inst getMaster]]
    tally in_region $region $area
    if {$cell_kind($inst) ne "taps"} {
      tally in_region [list $region $cell_unit($inst)] $area
    }
  }
  puts $report ""
  puts $report [format "Die %.3f x %.3f um, %.1f um2, %.3f:1" [um [$die dx]] [um [$die dy]] $die_area [expr {double([$die dx]) / [$die dy]}]]
  puts $report [format "South channel %.3f um, band %.3f um, north channel %.3f um, middle channel %.3f um, strips %.3f and %.3f um" \
    [um [expr {$south - [$die yMin]}]] [um [expr {$band_high - $band_low}]] [um [expr {[$die yMax] - $north}]] \
    [um [expr {$east_column_start - $west_column_end}]] [um [expr {$west - [$die xMin]}]] [um [expr {[$die xMax] - $east}]]]
  puts $report ""
  puts $report [format "%-20s %10s %7s %8s %10s  %s" region "area um2" share cells "cell um2" "cells by unit, taps left out"]
  set sum 0.0
  foreach {region area} $regions {
    set sum [expr {$sum + $area}]
    set named {}
    foreach key [lsort [array names in_region [list $region *]]] {
      lappend named "[lindex $key 1] [lindex $in_region($key) 0]"
    }
    lassign [figure in_region $region] count cells
    puts $report [format "%-20s %10.1f %6.2f%% %8d %10.1f  %s" $region $area [expr {100.0 * $area / $die_area}] $count $cells [join $named ", "]]
  }
  if {abs($sum - $die_area) > 0.5} {
    error [format "regions add up to %.1f um2, the die is %.1f" $sum $die_area]
  }

  # Gather the horizontal wire segments in the band on M2, M4 and M6, each
  # as its centre line, so that a wire that ends on a cut does not cross it
  puts "Band: reading the routed wires"
  set layers {M2 M4 M6}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  array set segments {}
  array set pieces {}
  foreach layer $layers {
    set segments($layer) {}
    set pieces($layer) {}
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers || [$shape getDX] <= [$shape getDY]} {
        continue
      }
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$y > $band_low && $y < $band_high} {
        set half [expr {[$shape getDY] / 2}]
        dict lappend pieces($layer) "[$net getId] $y" [list [expr {[$shape xMin] + $half}] [expr {[$shape xMax] - $half}]]
      }
    }
  }

  # Join the pieces of one net on one track, which overlap at vias and
  # would otherwise count twice
  foreach layer $layers {
    dict for {key spans} $pieces($layer) {
      set joined {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {[llength $joined] > 0 && $x1 <= [lindex $joined end 1]} {
          lset joined end 1 [expr {max($x2, [lindex $joined end 1])}]
        } else {
          lappend joined $span
        }
      }
      lappend segments($layer) {*}$joined
    }
  }

  # Find the tracks of each layer in the band, and the supply straps and
  # rails on the same layers
  array set band_tracks {}
  array set straps {}
  foreach layer $layers {
    set band_tracks($layer) {}
    set straps($layer) {}
  }
  foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    foreach y [$grid getGridY] {
      if {$y > $band_low && $y < $band_high} {
        lappend band_tracks($layer) $y
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
          lappend straps([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Count the tracks of a layer that a strap or rail takes at a given x
  proc taken_tracks {layer x} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
    set crossing {}
    foreach box $::straps($layer) {
      lassign $box x1 y1 x2 y2
      if {$x1 < $x && $x2 > $x && $y2 > $::band_low - $reach && $y1 < $::band_high + $reach} {
        lappend crossing $box
      }
    }
    set taken 0
    foreach y $::band_tracks($layer) {
      foreach box $crossing {
        lassign $box x1 y1 x2 y2
        if {$y + $reach > $y1 && $y - $reach < $y2} {
          incr taken
          break
        }
      }
    }
    return $taken
  }

  # Count the wires across the die centre, any cut asked for and the busiest
  # cut of each layer, found on a micron grid between the outer edges of the
  # columns
  set cuts [list "die centre" [expr {([$die xMin] + [$die xMax]) / 2}]]
  if {[info exists ::env(FLOW_CENSUS_CUTS)]} {
    foreach x $::env(FLOW_CENSUS_CUTS) {
      lappend cuts "cut asked for" [expr {round($x * $dbu)}]
    }
  }
  set bins [expr {int([um [$die dx]]) + 2}]
  foreach layer $layers {
    set steps [lrepeat $bins 0]
    foreach segment $segments($layer) {
      lassign $segment x1 x2
      set first [expr {int(ceil(($x1 - $dbu / 2 + 1) / double($dbu)))}]
      set last [expr {int(floor(($x2 - $dbu / 2 - 1) / double($dbu)))}]
      if {$last >= $first} {
        lset steps $first [expr {[lindex $steps $first] + 1}]
        lset steps [expr {$last + 1}] [expr {[lindex $steps [expr {$last + 1}]] - 1}]
      }
    }
    set wires 0
    set peak 0
    set peak_x 0
    for {set bin 0} {$bin < $bins} {incr bin} {
      incr wires [lindex $steps $bin]
      set x [expr {$bin * $dbu + $dbu / 2}]
      if {$x > $west && $x < $east && $wires > $peak} {
        set peak $wires
        set peak_x $x
      }
    }
    lappend cuts "busiest on $layer" $peak_x
  }
  puts $report ""
  puts $report [format "Band from y %.3f to %.3f um: tracks, tracks free of supply straps and rails, wires across, wires x pitch (um)" \
    [um $band_low] [um $band_high]]
  puts $report [format "%-22s %9s  %-26s %-26s %-26s" cut "x um" M2 M4 M6]
  foreach {label x} $cuts {
    set row {}
    foreach layer $layers {
      set wires 0
      foreach segment $segments($layer) {
        if {[lindex $segment 0] < $x && [lindex $segment 1] > $x} {
          incr wires
        }
      }
      set tracks [llength $band_tracks($layer)]
      set free [expr {$tracks - [taken_tracks $layer $x]}]
      set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
      lappend row [format "%4d %4d %4d %5.1f%% %5.1f" $tracks $free $wires [expr {100.0 * $wires / $free}] [expr {$wires * $pitch}]]
      if {$label eq "busiest on $layer"} {
        set busiest($layer) [list $wires $free]
      }
    }
    puts $report [format "%-22s %9.3f  %-26s %-26s %-26s" $label [um $x] {*}$row]
  }
  puts "Band: [llength $cuts] cuts counted"

  # Work out the die that each candidate saving gives, as the top's
  # floorplan sizes it from its settings and the partition's outline
  set top_setup $flow_dir/cst_top/setup.tcl
  set top_floorplan $flow_dir/cst_top/floorplan.tcl
  proc top_die {south band north partition_width partition_height} {
    set aspect [setting $::top_setup target_aspect]
    set strip_min [setting $::top_setup strip_width_min]
    set middle [setting $::top_setup middle_channel]
    set margin_x [setting $::top_setup core_margin_x]
    set margin_y [setting $::top_setup core_margin_y]
    set grid_x [setting $::top_floorplan origin_grid_x]
    set south_y [snap_down $south $::row_pair]
    set north_y [snap_up [expr {$south_y + $partition_height + $band}] $::row_pair]
    set height [snap_down [expr {$north_y + $partition_height + $north}] $::row_pair]
    set strip [expr {max($strip_min, ($aspect * $height - 2 * $partition_width - $middle) / 2.0)}]
    set west_x [snap_up [expr {$margin_x + $strip}] $grid_x]
    set east_x [snap_down [expr {$west_x + $partition_width + $middle}] $grid_x]
    set core_width [snap_up [expr {$east_x + $partition_width + $strip - $margin_x}] $grid_x]
    set width [expr {round($core_width / $::site_width) * $::site_width + 2 * $margin_x}]
    return [list $width $height $south_y [expr {$north_y - $south_y - $partition_height}] \
      [expr {$height - $north_y - $partition_height}] [expr {$east_x - $west_x - $partition_width}] $west_x]
  }

  # Size the partition as its floorplan does, at an aspect, and give the
  # synthesized cell area that it must lose (or may gain, for negative
  # pairs) to end a given number of row pairs lower
  set partition_sizing [open $::env(FLOW_CENSUS_PARTITION)]
  set sizing_text [read $partition_sizing]
  close $partition_sizing
  if {![regexp -line {^sizing cells ([0-9.]+) macros ([0-9.]+) core} $sizing_text -> partition_cells partition_macros]} {
    error "no sizing line in $::env(FLOW_CENSUS_PARTITION)"
  }
  proc partition_die {aspect pairs} {
    set growth [setting $::partition_setup cell_growth]
    set utilization [setting $::partition_setup target_utilization]
    set margin_x [setting $::partition_setup core_margin_x]
    set margin_y [setting $::partition_setup core_margin_y]
    set area [expr {($::partition_cells * (1.0 + $growth) + $::partition_macros) / $utilization}]
    set height [expr {2 * ceil(sqrt($area / $aspect) / $::row_pair - 1e-9) * $::row_height - $pairs * $::row_pair}]
    if {$pairs != 0} {
      set area [expr {$aspect * $height * $height}]
    }
    set cells [expr {($area * $utilization - $::partition_macros) / (1.0 + $growth)}]
    set width [expr {ceil($area / $height / $::site_width - 1e-9) * $::site_width}]
    return [list [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}] [expr {$::partition_cells - $cells}] [expr {$width / $height}]]
  }
  set south_setting [setting $top_setup south_channel]
  set band_setting [setting $top_setup band_height]
  set north_setting [setting $top_setup north_channel]
  set partition_aspect [setting $partition_setup target_aspect]
  lassign [partition_die $partition_aspect 0] width height
  if {abs($width - $partition_width) > 1e-3 || abs($height - $partition_height) > 1e-3} {
    error [format "partition sizing gives %.3f x %.3f um, the top holds %.3f x %.3f" $width $height $partition_width $partition_height]
  }
  lassign [top_die $south_setting $band_setting $north_setting $partition_width $partition_height] width height
  if {abs($width - [um [$die dx]]) > 1e-3 || abs($height - [um [$die dy]]) > 1e-3} {
    error [format "top sizing gives %.3f x %.3f um, the database has %.3f x %.3f" $width $height [um [$die dx]] [um [$die dy]]]
  }

  # List the candidates, each as south channel setting, band setting,
  # partition aspect and row pairs of partition content taken out. The
  # specification allows the partition an aspect up to 1.4:1.
  set candidates [list \
    "as built" $south_setting $band_setting $partition_aspect 0 \
    "south channel as the north" $north_setting $band_setting $partition_aspect 0 \
    "partition aspect 1.40" $south_setting $band_setting 1.40 0 \
    "partition, 1 pair less content" $south_setting $band_setting 1.40 1 \
    "partition, 2 pairs less content" $south_setting $band_setting 1.40 2 \
    "band 2.16 um lower" $south_setting [expr {$band_setting - 2.16}] $partition_aspect 0 \
    "band 5.40 um lower" $south_setting [expr {$band_setting - 5.40}] $partition_aspect 0 \
    "south channel, aspect 1.40" $north_setting $band_setting 1.40 0 \
    "south channel, aspect, 1 pair" $north_setting $band_setting 1.40 1 \
    "south channel, band 2.16" $north_setting [expr {$band_setting - 2.16}] $partition_aspect 0 \
    "south channel, 1 pair more" $north_setting $band_setting $partition_aspect -1 \
    "south channel, aspect, 1 more" $north_setting $band_setting 1.40 -1 \
    "south channel, aspect, 2 more" $north_setting $band_setting 1.40 -2]
  puts $report ""
  puts $report "Candidates, each sized as the floorplans size the partition and the top; content is the synthesized cell area after the scan swap"
  puts $report "that the partition must lose (negative: may gain) for its outline, the last row pair counted in full,"
  puts $report "and the use of the free M4 and M6 tracks at their busiest cuts, the tracks taken in proportion to the band's height"
  puts $report [format "%-32s %16s %7s %8s %17s %7s %6s %6s %6s %6s %6s %6s %6s %10s %8s" \
    candidate partition aspect content die ratio south band north middle strips M4 M6 "area um2" saving]
  set release_area $die_area
  set release_band [um [expr {$band_high - $band_low}]]
  foreach {label south_value band_value aspect pairs} $candidates {
    lassign [partition_die $aspect $pairs] width height content core_aspect
    lassign [top_die $south_value $band_value $north_setting $width $height] die_width die_height south_y band north_gap middle strip
    set area [expr {$die_width * $die_height}]
    set uses {}
    foreach layer {M4 M6} {
      lassign $busiest($layer) wires free
      lappend uses [expr {100.0 * $wires / ($free * $band / $release_band)}]
    }
    puts $report [format "%-32s %7.3f x %7.3f %6.3f %8.1f %7.3f x %7.3f %7.3f %6.2f %6.2f %6.2f %6.3f %6.2f %5.1f%% %5.1f%% %10.1f %8.1f" \
      $label $width $height $core_aspect $content $die_width $die_height [expr {$die_width / $die_height}] \
      $south_y $band $north_gap $middle $strip {*}$uses $area [expr {$release_area - $area}]]
  }
  puts "Candidates: [expr {[llength $candidates] / 5}] sized"
}

# Decide whether the level must hold spare groups. Placement lays them at
# every level whose setup gives them a share, so a placed database without
# them is older than the spare cells or has lost them.
set level_setup $flow_dir/[$block getName]/setup.tcl
set spare_share 0.0
set spare_reach 0.0
if {[file exists $level_setup]} {
  catch {set spare_share [setting $level_setup spare_fraction]}
  catch {set spare_reach [setting $level_setup spare_distance]}
  catch {set spare_reach [setting $level_setup spare_reach]}
}
lassign [figure by_kind {spare cells}] spare_count spare_area
lassign [figure by_kind {spare ties}] spare_tie_count spare_tie_area
if {$placed && $spare_share > 0 && $spare_count == 0} {
  error "no spare cells in $::env(FLOW_CENSUS_DB): placement of [$block getName] lays spare groups\
    (spare_fraction $spare_share in its setup), so every placed database of the level must hold them"
}

if {$spare_count > 0} {
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Gather the groups, each spare by the kind that its name gives
  set spare_kinds {inv buf nand2 nor2 aoi21 oai21 xor2 flop}
  array set group_members {}
  array set group_tie {}
  array set spare_kind {}
  foreach inst [array names cell_kind] {
    if {$cell_unit($inst) ne "spare cells"} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^spare_([0-9]+)_tie$} $name -> group]} {
      set group_tie($group) $inst
    } elseif {[regexp {^spare_([0-9]+)_flop[0-9]+_reset$} $name -> group]} {
      set spare_kind($inst) reset
    } elseif {[regexp {^spare_([0-9]+)_(inv|buf|nand2|nor2|aoi21|oai21|xor2|flop)[0-9]+$} $name -> group kind]} {
      set spare_kind($inst) $kind
    } else {
      error "spare cell $name is of no kind that the census knows"
    }
    lappend group_members($group) $inst
  }
  set groups [lsort -dictionary [array names group_members]]
  foreach group $groups {
    if {![info exists group_tie($group)]} {
      error "spare group $group has no tie cell"
    }
  }

  # Find the pin-field fences, which the top's floorplan lays in its band
  set fences {}
  foreach region [$block getRegions] {
    if {[regexp {^pin_field_[0-9]+$} [$region getName]]} {
      foreach box [$region getBoundaries] {
        lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set fences [lsort -dictionary -index 0 $fences]
  if {[info exists band_low] && [llength $fences] == 0} {
    error "no pin-field fences (regions named pin_field_N) in $::env(FLOW_CENSUS_DB)"
  }

  # Name the region of a point, a fence before the region around it
  proc spare_region {x y} {
    foreach fence $::fences {
      lassign $fence name x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        return $name
      }
    }
    if {[info exists ::band_low]} {
      return [top_region $x $y]
    } elseif {[info exists ::stack_low]} {
      return [partition_zone $x $y]
    }
    return "core"
  }

  # Tell whether a net feeds only scan inputs and scan outputs, through
  # buffers and inverters
  proc feeds_chain_only {net} {
    set todo [list $net]
    while {[llength $todo] > 0} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
          return 0
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
          return 0
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend todo $output
        }
      }
    }
    return 1
  }

  # Return why a spare counts as taken, or nothing while it is free. A
  # spare flop stays on its clock, scan enable and chain, so its CLK, SE
  # and SI pins, and a QN that feeds only the chain, do not count.
  proc spare_use {inst kind tie_net} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$kind eq "flop" && $pin in {CLK SE SI}} {
          continue
        }
        if {$net eq "NULL" || [$net getId] != [$tie_net getId]} {
          return "$pin off the tie net"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {$kind eq "flop" && [feeds_chain_only $net]} {
          continue
        }
        if {[llength [$net getBTerms]] + [llength [$net getITerms]] > 1} {
          return "$pin drives [$net getName]"
        }
      }
    }
    return ""
  }

  # Locate, class and check every spare, and find each group's centre as
  # the mean of its members' centres
  array set spare_at {}
  array set spare_taken {}
  array set group_centre {}
  array set group_free {}
  set taken {}
  foreach group $groups {
    set tie_net ""
    foreach iterm [$group_tie($group) getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    if {$tie_net eq "" || $tie_net eq "NULL"} {
      error "the tie cell of spare group $group drives no net"
    }
    set sum_x 0
    set sum_y 0
    set group_free($group) {}
    foreach inst $group_members($group) {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      if {$inst eq $group_tie($group)} {
        continue
      }
      set spare_at($inst) [spare_region $x $y]
      set spare_taken($inst) [spare_use $inst $spare_kind($inst) $tie_net]
      if {$spare_taken($inst) ne ""} {
        lappend taken [list [$inst getName] $spare_taken($inst)]
      } elseif {$spare_kind($inst) in $spare_kinds && $spare_kind($inst) ni $group_free($group)} {
        lappend group_free($group) $spare_kind($inst)
      }
    }
    set count [llength $group_members($group)]
    set group_centre($group) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # Count the spares by kind and master
  array set by_spare {}
  foreach inst [array names spare_kind] {
    set key [list [lsearch -exact [concat $spare_kinds reset] $spare_kind($inst)] $spare_kind($inst) [[$inst getMaster] getName]]
    tally by_spare $key [cell_area [$inst getMaster]]
    if {$spare_taken($inst) ne ""} {
      tally by_spare [concat $key taken] 0.0
    }
  }
  puts $report ""
  puts $report "Spare cells"
  puts $report ""
  puts $report [format "%-8s %-22s %7s %10s %7s" kind master cells "area um2" "in use"]
  foreach key [lsort -integer -index 0 [lsort -index 2 [array names by_spare]]] {
    if {[llength $key] > 3} {
      continue
    }
    lassign $key order kind master
    lassign $by_spare($key) count area
    lassign [figure by_spare [concat $key taken]] used
    puts $report [format "%-8s %-22s %7d %10.1f %7d" $kind $master $count $area $used]
  }
  set tie_masters [lsort -unique [lmap group $groups {[$group_tie($group) getMaster] getName}]]
  puts $report [format "%-8s %-22s %7d %10.1f %7s" tie [join $tie_masters ", "] $spare_tie_count $spare_tie_area -]
  puts $report [format "%-8s %-22s %7d %10.1f %7d" all "" [expr {$spare_count + $spare_tie_count}] \
    [expr {$spare_area + $spare_tie_area}] [llength $taken]]

  # Count the spares and groups by region
  set region_order {}
  if {[info exists band_low]} {
    set region_order [concat [lsort -unique [lmap fence $fences {lindex $fence 0}]] \
      band {{strips, south row}} {{strips, north row}} {{middle channel}} {{south channel}} {{north channel}} partitions]
  } elseif {[info exists stack_low]} {
    set region_order {{rows south of the stacks} {rows between the stacks} {rows beside the stacks}}
  }
  array set by_region {}
  foreach inst [array names spare_kind] {
    tally by_region [list $spare_at($inst) $spare_kind($inst)] 0.0
    tally by_region [list $spare_at($inst) all] 0.0
    if {$spare_taken($inst) ne ""} {
      tally by_region [list $spare_at($inst) taken] 0.0
    }
  }
  foreach group $groups {
    tally by_region [list [spare_region {*}$group_centre($group)] groups] 0.0
  }
  foreach key [array names by_region] {
    if {[lindex $key 0] ni $region_order} {
      lappend region_order [lindex $key 0]
    }
  }
  puts $report ""
  puts $report [format "%-24s %6s %6s %6s  %s" region groups spares "in use" \
    [join [lmap kind [concat $spare_kinds reset] {format %6s $kind}] " "]]
  foreach region [concat $region_order [list [expr {[info exists band_low] ? "whole die" : "whole core"}]]] {
    set row {}
    foreach column [concat groups all taken $spare_kinds reset] {
      if {[string match whole* $region]} {
        set sum 0
        foreach name $region_order {
          incr sum [lindex [figure by_region [list $name $column]] 0]
        }
        lappend row $sum
      } else {
        lappend row [lindex [figure by_region [list $region $column]] 0]
      }
    }
    if {$region eq "rows beside the stacks" && [lindex $row 1] == 0} {
      continue
    }
    puts $report [format "%-24s %6d %6d %6d  %s" $region {*}[lrange $row 0 2] \
      [join [lmap value [lrange $row 3 end] {format %6d $value}] " "]]
  }
  if {[llength $fences] > 0} {
    puts $report "The band's row leaves out the pin-field fences that lie in it."
  }

  # List every group with its members, a taken member marked with a star
  puts $report ""
  puts $report "Groups, each centred on the mean of its members' centres. Free members are not in use, and a full group"
  puts $report "holds a free spare of every kind."
  puts $report ""
  puts $report [format "%-6s %19s %-22s %15s %5s %4s  %s" group "centre x, y um" region "spread um" free full members]
  foreach group $groups {
    lassign $group_centre($group) x y
    set x1 {}
    set names {}
    foreach inst $group_members($group) {
      set box [$inst getBBox]
      if {$x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
      set kind [expr {[info exists spare_kind($inst)] ? $spare_kind($inst) : "tie"}]
      set mark [expr {[info exists spare_taken($inst)] && $spare_taken($inst) ne "" ? "*" : ""}]
      lappend names [list [lsearch -exact [concat $spare_kinds reset tie] $kind] [regsub {^spare_[0-9]+_} [$inst getName] {}]$mark]
    }
    set free 0
    foreach inst $group_members($group) {
      if {[info exists spare_taken($inst)] && $spare_taken($inst) eq ""} {
        incr free
      }
    }
    set full [expr {[llength $group_free($group)] == [llength $spare_kinds] ? "yes" : "no"}]
    set members [lmap pair [lsort -integer -index 0 [lsort -dictionary -index 1 $names]] {lindex $pair 1}]
    puts $report [format "%-6s %9.3f %9.3f %-22s %7.3f x %5.3f %5d %4s  %s" spare_$group [um $x] [um $y] \
      [spare_region $x $y] [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] $free $full [join $members " "]]
  }

  # Find the cell farthest from a group that still holds a free spare of
  # every kind, by Manhattan distance to the group's centre
  set full_centres {}
  foreach group $groups {
    if {[llength $group_free($group)] == [llength $spare_kinds]} {
      lappend full_centres $group {*}$group_centre($group)
    }
  }
  if {[llength $full_centres] == 0} {
    error "no spare group in $::env(FLOW_CENSUS_DB) holds a free spare of every kind"
  }
  set farthest ""
  set farthest_distance -1
  set beyond 0
  set measured 0
  foreach inst [array names cell_kind] {
    if {$cell_kind($inst) eq "taps"} {
      continue
    }
    lassign [centre $inst] x y
    set nearest -1
    foreach {group group_x group_y} $full_centres {
      set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    incr measured
    if {$nearest > $spare_reach * $dbu} {
      incr beyond
    }
    if {$nearest > $farthest_distance} {
      set farthest $inst
      set farthest_distance $nearest
      set farthest_group $nearest_group
    }
  }
  lassign [centre $farthest] x y
  puts $report ""
  puts $report [format "Groups holding a free spare of every kind: %d of %d" [expr {[llength $full_centres] / 3}] [llength $groups]]
  puts $report [format "Farthest of %d cells (taps and fill left out) from such a group: %.1f um, %s (%s) at %.3f, %.3f um, nearest spare_%s" \
    $measured [um $farthest_distance] [$farthest getName] [[$farthest getMaster] getName] [um $x] [um $y] $farthest_group]
  puts $report [format "Cells beyond the %.1f um reach: %d" $spare_reach $beyond]

  # List the spares in use
  puts $report ""
  puts $report "Spares in use (an input off the tie net, or an output that drives a pin): [llength $taken]"
  foreach entry [lsort -dictionary -index 0 $taken] {
    puts $report [format "  %-24s %s" {*}$entry]
  }

  # Give the utilization as the flow's figures give it (design_figures in
  # report.tcl): cells and taps, fill left out, and macros, over the core
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [cell_area [$inst getMaster]]}]
  }
  set used_area [expr {$total_area + $tap_area + $macro_area}]
  set utilization [expr {100.0 * $used_area / $core_area}]
  set utilization_without_spares [expr {100.0 * ($used_area - $spare_area - $spare_tie_area) / $core_area}]
  puts $report ""
  puts $report [format "Utilization of the %.1f um2 core: %.2f%% with the spare cells and ties, %.2f%% without them" \
    $core_area $utilization $utilization_without_spares]
  puts $report [format "  cells and taps %.1f um2, macros %.1f um2, spare cells %.1f um2, spare ties %.1f um2" \
    [expr {$total_area + $tap_area}] $macro_area $spare_area $spare_tie_area]
  set figures_file [file rootname $::env(FLOW_CENSUS_DB)].figures
  if {[file exists $figures_file]} {
    set channel [open $figures_file]
    set figures_text [read $channel]
    close $channel
    if {[regexp -line {^utilization ([0-9.eE+-]+)$} $figures_text -> flow_utilization]} {
      puts $report [format "  the flow's [file tail $figures_file] gives %.2f%%" [expr {100.0 * $flow_utilization}]]
    }
  }

  set summary [format "%d spares in %d groups, %d in use, farthest cell %.1f um from a full group, utilization %.2f%% (%.2f%% without spares)" \
    $spare_count [llength $groups] [llength $taken] [um $farthest_distance] $utilization $utilization_without_spares]
  puts $report ""
  puts $report "Summary: $summary"
  puts "Spare cells: $summary"
}

close $report
puts "Census written to $::env(FLOW_CENSUS_REPORT)"

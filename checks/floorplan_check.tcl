# Floorplan and scan targets

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set corner SS
source $flow_dir/$level/setup.tcl
source $flow_dir/common/util.tcl

# Targets of each level. Utilization is held at placement, where repair and
# the clock tree still have to come, so it may lie 2 points either side.
set targets {
  cst_bank_group {
    die {142.128 102.060}
    core {141.264 100.980}
    core_grid {374 2616}
    pin_table cst_bank_group_pins.txt
    utilization {0.54 0.58}
    aspect {1.0 1.4}
    signal_layers M2-M6
    pin_sides {south}
    pin_layers {M5}
    power_pin_layers {M6}
    macro_orientations {fakeram_256x64 {R0 MY} fakeregfile_32x46 {R0 MY}}
    tap_reach 30.0
  }
  cst_top {
    aspect {1.19 1.21}
    signal_layers M2-M7
    channel 8.0
    power_pin_layers {M9}
    macro_orientations {fakeregfile_64x64 {R0 MY} cst_bank_group {R0 MX}}
    tap_reach 30.0
  }
}
set target [dict get $targets $level]

set passed 0
set failed 0
proc result {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

# Load the placed design, or a DEF given in its place
if {[info exists ::env(FLOW_CHECK_DEF)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $::env(FLOW_CHECK_DEF)
  puts "Checking $level in $::env(FLOW_CHECK_DEF)"
} else {
  read_db $results/3_place.odb
  puts "Checking $level in $results/3_place.odb"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# List a pin's shapes as layer and box in um
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return [lsort $shapes]
}

proc is_supply {bterm} {
  return [expr {[$bterm getSigType] in {POWER GROUND}}]
}

# Write the pin table from this layout and stop, when asked to. The first
# line, given by the make target, names the layout and its release.
if {[info exists ::env(FLOW_WRITE_PIN_TABLE)]} {
  set table_file [file join [file dirname [info script]] [dict get $target pin_table]]
  set channel [open $table_file w]
  puts $channel "# $::env(FLOW_WRITE_PIN_TABLE)"
  puts $channel "# pin layer x1 y1 x2 y2 (um)"
  set written 0
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    if {[is_supply $bterm]} {
      continue
    }
    foreach shape [pin_shapes $bterm] {
      puts $channel "$name $shape"
    }
    incr written
  }
  close $channel
  puts "Pin table: $written signal pins of $level written to $table_file"
  exit [expr {$written > 0 ? 0 : 1}]
}

# Settings of the flow
result [expr {$signal_layers eq [dict get $target signal_layers]}] routing_layers \
  "flow routes signals on $signal_layers, target [dict get $target signal_layers]"
if {[dict exists $target core_grid]} {
  lassign [dict get $target core_grid] target_rows target_sites
  if {[info exists core_rows] && [info exists core_sites]} {
    result [expr {$core_rows == $target_rows && $core_sites == $target_sites}] core_setting \
      "flow fixes the core at $core_rows rows of $core_sites sites, target $target_rows rows of $target_sites sites"
  } else {
    result 0 core_setting "flow sets no core_rows or core_sites, target $target_rows rows of $target_sites sites"
  }
}

# Die and core of the partition, which the top's floorplan and port budgets
# are built on
if {[dict exists $target die]} {
  lassign [dict get $target die] die_width die_height
  result [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == round($die_width * $dbu) && [$die dy] == round($die_height * $dbu)}] die \
    [format "die %.3f x %.3f um from (%.3f, %.3f), target %.3f x %.3f from the origin" \
      [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]] $die_width $die_height]
  lassign [dict get $target core] core_width core_height
  lassign [dict get $target core_grid] target_rows target_sites
  set row_heights {}
  set row_site_width 0
  foreach row [$block getRows] {
    dict set row_heights [[$row getBBox] yMin] 1
    set row_site_width [[$row getSite] getWidth]
  }
  set grid_rows [dict size $row_heights]
  set grid_sites [expr {$row_site_width > 0 && [$core dx] % $row_site_width == 0 ? [$core dx] / $row_site_width : "no whole number of"}]
  result [expr {[$core dx] == round($core_width * $dbu) && [$core dy] == round($core_height * $dbu) &&
      $grid_rows == $target_rows && $grid_sites eq $target_sites}] core \
    [format "core %.3f x %.3f um from (%.3f, %.3f), %d rows of %s sites, target %.3f x %.3f um, %d rows of %d sites" \
      [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] $grid_rows $grid_sites \
      $core_width $core_height $target_rows $target_sites]
}

# Outline
set width [um [$core dx]]
set height [um [$core dy]]
lassign [dict get $target aspect] aspect_low aspect_high
set aspect [expr {$width / $height}]
result [expr {$aspect >= $aspect_low - 1e-6 && $aspect <= $aspect_high + 1e-6}] aspect \
  [format "core %.3f x %.3f um, %.3f:1, target %.2f to %.2f" $width $height $aspect $aspect_low $aspect_high]
set site_width [expr {54 * $dbu / 1000}]
set row_pair [expr {2 * 270 * $dbu / 1000}]
result [expr {[$core dy] % $row_pair == 0}] row_pairs \
  [format "height %.3f um is %s row pairs" $height [expr {[$core dy] % $row_pair == 0 ? [expr {[$core dy] / $row_pair}] : "no whole number of"}]]

# Utilization of the core by cells, taps and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  result [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), target %.0f%% to %.0f%%" \
      [expr {$utilization * 100}] $cell_area $macro_area [expr {$low * 100}] [expr {$high * 100}]]
} else {
  puts [format "NOTE utilization: %.1f%% of the core" [expr {$utilization * 100}]]
}

# Macros: orientation, inside the core, and free of cells within their halos
set orientations [dict get $target macro_orientations]
foreach inst [sort_by_name [find_macros]] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $orientations $master]} {
    set allowed [dict get $orientations $master]
    result [expr {[lsearch -exact $allowed [$inst getOrient]] >= 0}] orientation/$name \
      "$master turned [$inst getOrient], allowed $allowed"
  }
  set box [$inst getBBox]
  result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    inside/$name [format "at (%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]]]
}
set halo_cells 0
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro [find_macros] {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr halo_cells
    }
  }
}
result [expr {$halo_cells == 0}] keep_out "$halo_cells cells within $macro_halo um of a macro"

# Taps within reach along every row
set reach [dict get $target tap_reach]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set far_rows 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set taps {}
  if {[dict exists $taps_by_row [$row_box yMin]]} {
    foreach x [dict get $taps_by_row [$row_box yMin]] {
      if {$x >= [$row_box xMin] && $x <= [$row_box xMax]} {
        lappend taps $x
      }
    }
  }
  if {[llength $taps] == 0} {
    incr far_rows
    continue
  }
  set taps [lsort -integer $taps]
  set gaps [list [expr {[lindex $taps 0] - [$row_box xMin]}] [expr {[$row_box xMax] - [lindex $taps end]}]]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    lappend gaps [expr {($right - $left) / 2}]
  }
  if {[um [tcl::mathfunc::max {*}$gaps]] > $reach} {
    incr far_rows
  }
}
result [expr {$far_rows == 0}] taps "$far_rows of [llength [$block getRows]] rows have a site over $reach um from a tap"

# Pins: edge and layer of every signal pin, layer of the supply pins
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list west $layer] }
      if {[$box xMax] >= [$die xMax]} { return [list east $layer] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer] }
      return [list inside $layer]
    }
  }
  return {unplaced none}
}

proc expected_side {name} {
  global level target
  if {$level eq "cst_bank_group"} {
    return [list south [dict get $target pin_layers]]
  }
  if {[regexp {^sc[01]_} $name]} {
    return {west {M4 M6}}
  }
  if {[regexp {^sc[23]_} $name]} {
    return {east {M4 M6}}
  }
  return {south {M5 M7}}
}

set misplaced {}
set signal_pins 0
set power_pins {}
foreach bterm [$block getBTerms] {
  lassign [pin_side $bterm] side layer
  if {[is_supply $bterm]} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set power_pins [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  incr signal_pins
  lassign [expected_side [$bterm getName]] want_side want_layers
  if {$side ne $want_side || [lsearch -exact $want_layers $layer] < 0} {
    lappend misplaced "[$bterm getName] ($side $layer, wants $want_side $want_layers)"
  }
}
result [expr {$signal_pins > 0 && [llength $misplaced] == 0}] pin_sides \
  "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins on their edge and layer [lrange $misplaced 0 4]"
result [expr {[lsort [dict keys $power_pins]] eq [dict get $target power_pin_layers]}] power_pins \
  "supply pins on [lsort [dict keys $power_pins]], target [dict get $target power_pin_layers]"

# Pins held where the pin table puts them. A pin that is not in the table,
# a table pin that the layout lacks and a moved pin each fail by name.
if {[dict exists $target pin_table]} {
  set table_file [file join [file dirname [info script]] [dict get $target pin_table]]
  set table_pins {}
  set release ""
  set unparsed 0
  if {[file exists $table_file]} {
    set channel [open $table_file]
    regexp {of release ([^ ,]+)} [gets $channel] -> release
    while {[gets $channel line] >= 0} {
      if {[string match "#*" $line]} {
        continue
      }
      if {[regexp {^(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> name shape_layer x1 y1 x2 y2]} {
        dict lappend table_pins $name [format "%s %.3f %.3f %.3f %.3f" $shape_layer $x1 $y1 $x2 $y2]
      } else {
        incr unparsed
        puts "FAIL pin_table: unparsed line in [file tail $table_file]: $line"
      }
    }
    close $channel
  }

  # Compare every signal pin's shapes with the table's, both ways
  set layout_pins {}
  foreach bterm [$block getBTerms] {
    if {![is_supply $bterm]} {
      dict set layout_pins [$bterm getName] [pin_shapes $bterm]
    }
  }
  set held 0
  set moved 0
  set untabled 0
  set missing 0
  if {[dict size $table_pins] > 0} {
    foreach name [lsort -dictionary [dict keys $layout_pins]] {
      set shapes [dict get $layout_pins $name]
      if {![dict exists $table_pins $name]} {
        incr untabled
        result 0 pin/$name "not in the pin table, at [join $shapes ", "]"
      } elseif {[lsort [dict get $table_pins $name]] ne $shapes} {
        incr moved
        result 0 pin/$name "moved to [join $shapes ", "], table [join [lsort [dict get $table_pins $name]] ", "]"
      } else {
        incr held
      }
    }
    foreach name [lsort -dictionary [dict keys $table_pins]] {
      if {![dict exists $layout_pins $name]} {
        incr missing
        result 0 pin/$name "in the pin table at [join [dict get $table_pins $name] ", "], missing from the layout"
      }
    }
  }
  set table_size [dict size $table_pins]
  if {$table_size == 0} {
    result 0 pin_table "no pins read from [file tail $table_file]"
  } else {
    result [expr {$release ne "" && $unparsed == 0 && $held == $table_size && $held == [dict size $layout_pins]}] pin_table \
      [format "%d of %d table pins where release %s put them (%s), %d moved, %d missing, %d not in the table, %d unparsed lines" \
        $held $table_size [expr {$release eq "" ? "(not named)" : $release}] [file tail $table_file] $moved $missing $untabled $unparsed]
  }
}

# Scan chains: follow each from its input through buffers to the scan
# inputs of registers, and on from their outputs to the chain's output
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list register $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block_pin $iterm]
      }
    }
  }
  return $found
}

proc trace_chain {scan_in} {
  set bterm [[ord::get_db_block] findBTerm $scan_in]
  if {$bterm eq "NULL"} {
    return [list {} "no port $scan_in"]
  }
  set net [$bterm getNet]
  set registers {}
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      return [list $registers "[llength $loads] scan loads after [llength $registers] registers"]
    }
    lassign [lindex $loads 0] kind item
    switch $kind {
      port {
        return [list $registers $item]
      }
      register {
        lappend registers $item
        set net [[$item findITerm QN] getNet]
      }
      block_pin {
        # A partition's chain is held to its own check; go on from the
        # partition output of the same chain position
        lappend registers [$item getInst]
        regexp {\[(\d+)\]} [[$item getMTerm] getName] -> bit
        set net [[[$item getInst] findITerm "scan_out\[$bit\]"] getNet]
      }
    }
  }
  return [list $registers "no end"]
}

set chained {}
foreach {domain chains} $scan_chains {
  foreach chain $chains {
    lassign $chain scan_in scan_out
    lassign [trace_chain $scan_in] registers end
    result [expr {$end eq $scan_out && [llength $registers] > 0}] chain/$scan_in \
      "[llength $registers] registers, ends at $end, target $scan_out"
    foreach inst $registers {
      dict incr chained [$inst getName]
    }
  }
}
if {[info exists scan_partition_chains]} {
  foreach {name ports} $scan_partition_chains {
    lassign $ports scan_in scan_out
    lassign [trace_chain $scan_in] registers end
    set through [lmap inst $registers {$inst getName}]
    result [expr {$end eq $scan_out && [lsort -unique $through] eq [list $name]}] chain/$scan_in \
      "through [lsort -unique $through], ends at $end, target $name to $scan_out"
  }
}
set unchained 0
set twice 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![dict exists $chained [$inst getName]]} {
      incr unchained
    } elseif {[dict get $chained [$inst getName]] > 1} {
      incr twice
    }
  }
}
result [expr {$unchained == 0 && $twice == 0 && [dict size $chained] > 0}] chains_complete \
  "[dict size $chained] registers chained, $unchained left out, $twice in two chains"

# Partition: banks stacked flush with the west and east edges, pins facing
# the centre, and the table's register file flush with the north edge
set track [expr {round(0.048 * $dbu)}]
if {$level eq "cst_bank_group"} {
  set west {}
  set east {}
  foreach bank [find_macros fakeram_256x64] {
    set box [$bank getBBox]
    if {[$box xMin] == [$core xMin] && [$bank getOrient] eq "MY"} {
      lappend west $bank
    } elseif {[$box xMax] == [$core xMax] && [$bank getOrient] eq "R0"} {
      lappend east $bank
    }
  }
  result [expr {[llength $west] == 2 && [llength $east] == 2}] bank_columns \
    "[llength $west] banks flush west turned MY, [llength $east] flush east turned R0, pins facing the centre"
  foreach side {west east} {
    set column [set $side]
    if {[llength $column] != 2} {
      continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column] lower upper
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
    result [expr {$gap >= 0 && $gap <= round($bank_gap * $dbu) && [$core yMax] - [$upper_box yMax] < $track}] stack/$side \
      [format "banks from %.3f to %.3f um, %.3f um apart, core top %.3f um" [um [$lower_box yMin]] [um [$upper_box yMax]] [um $gap] [um [$core yMax]]]
  }
  foreach table [find_macros fakeregfile_32x46] {
    set box [$table getBBox]
    result [expr {[$core yMax] - [$box yMax] < $track}] table_north \
      [format "%s top at %.3f um, core top %.3f um" [$table getName] [um [$box yMax]] [um [$core yMax]]]
  }
}

# Top: partitions in the four corners facing the band, narrow channels,
# origins on the row and track grid, queue macros in the port strips
if {$level eq "cst_top"} {
  set partitions [sort_by_name [find_macros cst_bank_group]]
  set places {NW R0 NE R0 SW MX SE MX}
  set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set boxes {}
  foreach inst $partitions {place orientation} $places {
    set box [$inst getBBox]
    set at [expr {[$box yMin] > $mid_y ? "N" : "S"}][expr {[$box xMax] < $mid_x ? "W" : "E"}]
    dict set boxes $place $box
    result [expr {$at eq $place && [$inst getOrient] eq $orientation}] partition/[$inst getName] \
      "$at turned [$inst getOrient], target $place $orientation"
    set dx [expr {[$box xMin] - [$core xMin]}]
    set dy [expr {[$box yMin] - [$core yMin]}]
    result [expr {$dx % $site_width == 0 && $dx % $track == 0 && $dy % $row_pair == 0}] grid/[$inst getName] \
      [format "origin (%.3f, %.3f) um from the core's corner" [um $dx] [um $dy]]
  }
  if {[dict size $boxes] == 4} {
    set channel [expr {round([dict get $target channel] * $dbu)}]
    set gaps [list \
      north_west_east [expr {[[dict get $boxes NE] xMin] - [[dict get $boxes NW] xMax]}] \
      south_west_east [expr {[[dict get $boxes SE] xMin] - [[dict get $boxes SW] xMax]}] \
      north_edge [expr {[$die yMax] - [[dict get $boxes NW] yMax]}] \
      south_edge [expr {[[dict get $boxes SW] yMin] - [$die yMin]}]]
    foreach {name gap} $gaps {
      result [expr {$gap >= 0 && $gap <= $channel}] channel/$name [format "%.3f um, at most %.1f" [um $gap] [dict get $target channel]]
    }
    set strips 0
    foreach queue [find_macros fakeregfile_64x64] {
      set box [$queue getBBox]
      if {[$box xMax] <= [[dict get $boxes NW] xMin] || [$box xMin] >= [[dict get $boxes NE] xMax]} {
        incr strips
      }
    }
    result [expr {$strips == 2}] queues_in_strips "$strips of 2 queue macros in the port strips"
  }
}

puts "Floorplan check of $level: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}

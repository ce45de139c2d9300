# Targets that sign-off does not measure

package require json

set platform $::env(PLATFORM_DIR)
set partition_def $::env(TARGET_PARTITION_DEF)
set top_def $::env(TARGET_TOP_DEF)
set latency_log $::env(TARGET_LATENCY_LOG)
set reports [dict create cst_bank_group $::env(TARGET_PARTITION_REPORT) cst_top $::env(TARGET_TOP_REPORT)]
set defs [dict create cst_bank_group $partition_def cst_top $top_def]
set partition_census $::env(TARGET_PARTITION_CENSUS)
set buffer_census $::env(TARGET_BUFFER_CENSUS)

# Release caps whose miss the pending list may hold open, by its key. A run
# without a pending list fails on every miss.
set open_keys {buffers/cst_top buffer_cap_top power/cst_top_own top_power_cap power/unit unit_power_cap}
set pending_keys {}
if {[info exists ::env(TARGET_PENDING)] && $::env(TARGET_PENDING) ne ""} {
  set channel [open $::env(TARGET_PENDING)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $channel
}

set passed 0
set failed 0
set opened 0
proc result {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } elseif {[dict exists $::open_keys $item] && [dict get $::open_keys $item] in $::pending_keys} {
    incr ::opened
    set key [dict get $::open_keys $item]
    puts "OPEN $item: $detail; listed in the pending list under $key"
    set channel [open $::env(TARGET_OPEN) a]
    puts $channel "$key: $item, $detail"
    close $channel
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

# Return the components of a DEF as master and count, with its core box
# from the rows of the kit's one site
set row_height 0.27
proc read_def_cells {file} {
  set masters {}
  set core {}
  set channel [open $file]
  set in_components 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^DESIGN (\S+)} $line -> design]} {
      continue
    }
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
      continue
    }
    if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y columns rows step_x step_y]} {
      set x2 [expr {$x + $columns * $step_x}]
      set y2 [expr {$y + max($rows * $step_y, round($::row_height * $dbu))}]
      if {$core eq ""} {
        set core [list $x $y $x2 $y2]
      } else {
        lassign $core a b c d
        set core [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]]
      }
      continue
    }
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
      continue
    }
    if {$in_components && [string match "END COMPONENTS*" $line]} {
      break
    }
    if {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master]} {
      dict incr masters $master
    }
  }
  close $channel
  return [dict create design $design dbu $dbu core $core masters $masters]
}

# Return the sizes of the macros in LEF files, in square microns
proc read_lef_areas {files} {
  set areas {}
  foreach file $files {
    set channel [open $file]
    set name ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        continue
      }
      if {$name ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        dict set areas $name [expr {$width * $height}]
        set name ""
      }
    }
    close $channel
  }
  return $areas
}

proc physical_only {master} {
  return [regexp {^(FILLER|TAPCELL|DECAP)} $master]
}

# Read the routed layouts
set layouts {}
dict for {level def} $defs {
  if {![file exists $def]} {
    result 0 layout/$level "no routed layout $def"
    continue
  }
  puts "targets: reading $def"
  dict set layouts $level [read_def_cells $def]
}

# Partition utilization on the routed layout. The outline is sized at 56%
# with 5% of cell growth for taps, the clock tree, hold buffers and repair.
# Two points either side allow a growth of about -1% to 11% over the scan
# netlist; outside that band the outline no longer meets the 56% target.
if {[dict exists $layouts cst_bank_group]} {
  set layout [dict get $layouts cst_bank_group]
  set lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_32x46.lef]
  foreach vt {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set areas [read_lef_areas $lefs]
  set cell_area 0.0
  set unknown {}
  dict for {master count} [dict get $layout masters] {
    if {[string match FILLER* $master]} {
      continue
    }
    if {![dict exists $areas $master]} {
      lappend unknown $master
      continue
    }
    set cell_area [expr {$cell_area + $count * [dict get $areas $master]}]
  }
  lassign [dict get $layout core] x1 y1 x2 y2
  set dbu [dict get $layout dbu]
  set core_area [expr {($x2 - $x1) * ($y2 - $y1) / double($dbu * $dbu)}]
  set utilization [expr {$cell_area / $core_area * 100}]
  result [expr {[llength $unknown] == 0 && $utilization >= 54.0 && $utilization <= 58.0}] routed_utilization/cst_bank_group \
    [format "%.1f%% of the %.1f um2 core (cells, taps and macros %.1f um2), target 56%% within 2 points%s" \
      $utilization $core_area $cell_area [expr {[llength $unknown] ? ", masters without a size: $unknown" : ""}]]
}

# Partition utilization without its spare cells, from the Summary line of
# the area census of its routed layout. Release 1.4's cap is the limit in
# Specification of tipperary-cst, section Inside the partition (README,
# section Targets and results).
set partition_utilization_cap 57.2
set item utilization_without_spares/cst_bank_group
if {![file exists $partition_census]} {
  result 0 $item "no area census $partition_census"
} else {
  set channel [open $partition_census]
  set lines [split [read $channel] \n]
  close $channel
  set summaries [lsearch -all -inline -regexp $lines {^Summary: }]
  if {![regexp {^Census of \S+, block cst_bank_group$} [lindex $lines 0]]} {
    result 0 $item "$partition_census is no area census of cst_bank_group"
  } elseif {[llength $summaries] != 1} {
    result 0 $item "[llength $summaries] Summary lines in $partition_census, 1 expected"
  } elseif {![regexp {utilization ([0-9]+\.[0-9]+)% \(([0-9]+\.[0-9]+)% without spares\)} [lindex $summaries 0] -> with without]} {
    result 0 $item "no utilization without spares in the Summary line of $partition_census: [lindex $summaries 0]"
  } else {
    result [expr {$without > 0 && $without <= $partition_utilization_cap}] $item \
      [format "%.2f%% of the routed core without the spare cells, %.2f%% with them, at most %.1f%%" \
        $without $with $partition_utilization_cap]
  }
}

# SLVT share of the logic cells of each level, and of the whole unit with
# four partition copies
set copies {cst_bank_group 4 cst_top 1}
set total_cells 0
set total_slvt 0
dict for {level layout} $layouts {
  set cells 0
  set slvt 0
  dict for {master count} [dict get $layout masters] {
    if {[physical_only $master] || ![string match *_ASAP7_75t_* $master]} {
      continue
    }
    incr cells $count
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt $count
    }
  }
  set share [expr {100.0 * $slvt / max(1, $cells)}]
  result [expr {$cells > 0 && $share <= 35.0}] slvt/$level [format "%d of %d cells, %.1f%%, at most 35%%" $slvt $cells $share]
  incr total_cells [expr {$cells * [dict get $copies $level]}]
  incr total_slvt [expr {$slvt * [dict get $copies $level]}]
}
if {[dict size $layouts] == 2} {
  set share [expr {100.0 * $total_slvt / $total_cells}]
  result [expr {$share <= 35.0}] slvt/overall [format "%d of %d cells with four partition copies, %.1f%%, at most 35%%" $total_slvt $total_cells $share]
} else {
  result 0 slvt/overall "needs the routed layouts of both levels"
}

# The top's buffers from the buffer census of its routed layout: the totals
# of its kinds, planned repeaters, electrical repair, setup repair and hold
# (the delay cells among them), with the port buffers outside the count.
# Release 1.4's cap is release 1.2's 9,123 less a tenth, as the record
# Buses of the band sets it (README, section Targets and results).
set top_buffer_cap 8210
set buffer_groups {repeater repeaters max_length {electrical repair} fanout {electrical repair}
  wire {electrical repair} load_slew {electrical repair} rebuffer {setup repair} split {setup repair}
  hold hold input {port buffers} output {port buffers}}
set item buffers/cst_top
if {![file exists $buffer_census]} {
  result 0 $item "no buffer census $buffer_census"
} else {
  set channel [open $buffer_census]
  set lines [split [read $channel] \n]
  close $channel
  # The table of kinds and classes runs from its header to the first blank
  # line; each kind's classes must add up to its total line
  set problems {}
  set totals {}
  set classes {}
  if {![regexp {^kind\s+class\s+cells\s+area um2$} [lindex $lines 0]]} {
    lappend problems "no table of kinds at its head"
  }
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} {
      break
    }
    if {![regexp {^(\S+)\s+(.*\S)\s+(\d+)\s+\d+\.\d+$} $line -> kind class cells]} {
      lappend problems "unparsed line '$line'"
    } elseif {![dict exists $buffer_groups $kind]} {
      lappend problems "kind $kind, which the count does not class"
    } elseif {$class eq "total"} {
      if {[dict exists $totals $kind]} {
        lappend problems "two total lines of $kind"
      }
      dict set totals $kind $cells
    } else {
      dict incr classes $kind $cells
    }
  }
  foreach kind [lsort -unique [concat [dict keys $totals] [dict keys $classes]]] {
    set total [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : "none"}]
    set sum [expr {[dict exists $classes $kind] ? [dict get $classes $kind] : 0}]
    if {$total ne $sum} {
      lappend problems "the classes of $kind add up to $sum, its total line gives $total"
    }
  }
  if {[lsearch -regexp $lines {^Summary: }] < 0} {
    lappend problems "no Summary line, so the census did not finish"
  }
  set groups {repeaters 0 {electrical repair} 0 {setup repair} 0 hold 0 {port buffers} 0}
  dict for {kind cells} $totals {
    dict incr groups [dict get $buffer_groups $kind] $cells
  }
  set counted [expr {[dict get $groups repeaters] + [dict get $groups {electrical repair}] + [dict get $groups {setup repair}] + [dict get $groups hold]}]
  if {[llength $problems] == 0 && $counted == 0} {
    lappend problems "no repeaters, repair or hold buffers counted"
  }
  if {[llength $problems] > 0} {
    result 0 $item "$buffer_census: [join $problems {; }]"
  } else {
    result [expr {$counted <= $top_buffer_cap}] $item \
      [format "%d repeaters, repair and hold buffers (%d repeaters, %d electrical repair, %d setup repair, %d hold), at most %d; port buffers, outside the count, %d" \
        $counted [dict get $groups repeaters] [dict get $groups {electrical repair}] [dict get $groups {setup repair}] \
        [dict get $groups hold] $top_buffer_cap [dict get $groups {port buffers}]]
  }
}

# Return the checksum of a layout, or none where it is missing
set def_hashes {}
proc def_hash {def} {
  if {![dict exists $::def_hashes $def]} {
    dict set ::def_hashes $def [expr {[file exists $def] ? [lindex [exec sha256sum $def] 0] : "none"}]
  }
  return [dict get $::def_hashes $def]
}

# Static IR drop of each level from its sign-off report, on the layout it
# was run on. The drops add, so the requirement's 3% is split between the levels.
set shares {cst_bank_group 1.0 cst_top 2.0}
set drops {}
dict for {level report} $reports {
  set limit [dict get $shares $level]
  if {![file exists $report]} {
    result 0 ir/$level "no sign-off report $report"
    continue
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} data] || [catch {dict get $data not_run}]} {
    result 0 ir/$level "$report does not parse as a sign-off report"
    continue
  }
  set def [dict get $defs $level]
  set run_hash ""
  if {[dict exists $data inputs $def]} {
    set run_hash [dict get $data inputs $def]
  }
  set def_hash [def_hash $def]
  if {[lsearch -exact [dict get $data not_run] ir] >= 0 || ![dict exists $data figures ir_drop_pct]} {
    result 0 ir/$level "$report has no ir_drop_pct, since its run left the ir check out"
  } elseif {$run_hash ne $def_hash} {
    result 0 ir/$level "$report is of another layout than $def"
  } else {
    set drop [dict get $data figures ir_drop_pct]
    dict set drops $level $drop
    result [expr {$drop <= $limit}] ir/$level [format "%.2f%% static drop, share at most %.1f%%" $drop $limit]
  }
}
if {[dict size $drops] == 2} {
  set total [expr {[dict get $drops cst_bank_group] + [dict get $drops cst_top]}]
  result [expr {$total <= 3.0}] ir/total [format "%.2f%% through both levels, at most 3%%" $total]
} else {
  result 0 ir/total "needs the ir_drop_pct of both levels"
}

# Power on the workload at TT from the sign-off reports, each of the layout
# it was run on. The unit's figure is the top's, whose run holds the four
# partition copies, and the top's own is the unit's less four times the
# partition's. The unit is capped at 169.3 mW (Design review of
# tipperary-cst, row PM-4). The top's own cap is release 1.4's 16.0 mW and
# the 0.5 mW that release 1.5 gives the repair of the top's own paths under
# the coupling estimate (row TC-3).
set unit_power_cap 169.3
set top_own_power_cap 16.5
set powers {}
set power_problems {}
dict for {level report} $reports {
  if {![file exists $report]} {
    dict set power_problems $level "no sign-off report $report"
    continue
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set def [dict get $defs $level]
  if {[catch {json::json2dict $text} data] || [catch {dict get $data not_run} not_run]} {
    dict set power_problems $level "$report does not parse as a sign-off report"
  } elseif {[catch {dict get $data checks power figures power_mw value} power]} {
    dict set power_problems $level "$report has no power_mw in its power check[expr {[lsearch -exact $not_run power] >= 0 ? ", since its run left the power check out" : ""}]"
  } elseif {![string is double -strict $power] || $power <= 0} {
    dict set power_problems $level "$report gives power_mw '$power'"
  } elseif {[catch {dict get $data inputs $def} run_hash] || $run_hash ne [def_hash $def]} {
    dict set power_problems $level "$report is of another layout than $def"
  } else {
    dict set powers $level $power
  }
}
if {[dict exists $powers cst_top]} {
  set unit [dict get $powers cst_top]
  result [expr {$unit <= $unit_power_cap}] power/unit \
    [format "%.1f mW on the workload at TT, the top's sign-off figure with its four partition copies, at most %.1f mW" $unit $unit_power_cap]
} else {
  result 0 power/unit [dict get $power_problems cst_top]
}
if {[dict size $powers] == 2} {
  set partition [dict get $powers cst_bank_group]
  set own [expr {$unit - 4 * $partition}]
  result [expr {$own > 0 && $own <= $top_own_power_cap}] power/cst_top_own \
    [format "%.1f mW on the workload at TT, the unit's %.1f mW less four times the partition's %.1f mW, at most %.1f mW" \
      $own $unit $partition $top_own_power_cap]
} else {
  result 0 power/cst_top_own "needs the power of both levels: [join [dict values $power_problems] {; }]"
}

# Return latency from every port to every bank group, from the testbench's latency run
if {![file exists $latency_log]} {
  result 0 latency "no latency run $latency_log"
} else {
  set channel [open $latency_log]
  set lines [split [read $channel] \n]
  close $channel
  set table {}
  set figure ""
  set verdict ""
  foreach line $lines {
    if {[regexp {^\s*(?:port |sc)(\d)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> port g0 g1 g2 g3]} {
      dict set table $port [list $g0 $g1 $g2 $g3]
    }
    regexp {^FIGURE return_latency_max (\d+)} $line -> figure
    regexp {^BENCH (PASS|FAIL)} $line -> verdict
  }
  set worst 0
  set over {}
  dict for {port row} $table {
    foreach cycles $row group {0 1 2 3} {
      set worst [expr {max($worst, $cycles)}]
      if {$cycles > 24} {
        lappend over "port $port to group $group: $cycles"
      }
    }
  }
  if {$verdict ne "PASS"} {
    result 0 latency "the latency run did not pass, see $latency_log"
  } elseif {[lsort [dict keys $table]] ne {0 1 2 3}} {
    result 0 latency "the latency run gave rows for ports [lsort [dict keys $table]], not 0 to 3"
  } elseif {$figure ne $worst} {
    result 0 latency "the table's largest value $worst differs from the run's figure '$figure'"
  } else {
    result [expr {[llength $over] == 0}] latency \
      "largest of 16 port and bank group pairs $worst cycles, at most 24[expr {[llength $over] ? "; over: [join $over {, }]" : ""}]"
  }
}

puts "Target checks: $passed passed, $opened open, $failed failed"
exit [expr {$failed > 0}]

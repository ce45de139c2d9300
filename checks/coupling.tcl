# Coupling estimate of one level

source [file join [file dirname [info script]] coupling_paths.tcl]

set level $::env(COUPLING_LEVEL)
set mode $::env(COUPLING_MODE)
set corner $::env(COUPLING_CORNER)
set report_dir $::env(COUPLING_REPORT_DIR)
set platform $::env(PLATFORM_DIR)
set database $::env(COUPLING_DB)
set spef $::env(COUPLING_SPEF)
set miller $::env(COUPLING_MILLER)
set reach $::env(COUPLING_REACH)
set sdc constraints/${level}_$mode.sdc
set extra_sdc [expr {[info exists ::env(COUPLING_EXTRA_SDC)] ? $::env(COUPLING_EXTRA_SDC) : ""}]
set session [expr {$level eq "cst_top" ? "$mode $corner" : "partition $mode $corner"}]
file mkdir $report_dir

# The top times its copies by their views and sorts its nets into the bus
# plan's families; the partition has neither
set inputs [list $database $spef $sdc]
if {$extra_sdc ne ""} {
  lappend inputs $extra_sdc
}
if {$level eq "cst_top"} {
  set partition_lib $::env(COUPLING_PARTITION_LIB)
  set families_script $::env(COUPLING_FAMILIES)
  lappend inputs $partition_lib $families_script
} elseif {$level ne "cst_bank_group"} {
  puts "FAIL coupling $session: unknown level '$level'"
  exit 1
}

# Stop plainly on any missing input
set missing {}
foreach file $inputs {
  if {$file eq "" || ![file exists $file]} {
    lappend missing '$file'
  }
}
if {[llength $missing] > 0} {
  puts "FAIL coupling $session: missing [join $missing {, }]"
  exit 1
}
if {![string is double -strict $miller] || $miller < 1} {
  puts "FAIL coupling $session: Miller factor '$miller' is not a number of 1 or more"
  exit 1
}
if {![string is double -strict $reach] || $reach <= 0} {
  puts "FAIL coupling $session: reach '$reach' is not a positive number of ps"
  exit 1
}

# Count the coupling capacitors of the SPEF, which the estimate scales
if {[catch {exec awk {
  /^\*CAP/ { inside = 1; next }
  /^\*(RES|END|CONN|INDUC)/ { inside = 0 }
  inside && NF == 4 { coupling++ }
  inside && NF == 3 { ground++ }
  END { printf "%d %d\n", coupling, ground }
} $spef} counts]} {
  puts "FAIL coupling $session: $spef cannot be read: $counts"
  exit 1
}
lassign $counts coupling_caps ground_caps
if {![string is integer -strict $coupling_caps] || $coupling_caps == 0} {
  puts "FAIL coupling $session: $spef holds no coupling capacitance ($ground_caps capacitors to ground)"
  exit 1
}
puts "coupling $session: $coupling_caps coupling and $ground_caps ground capacitors in $spef"

# Read the cells, the macros and, at the top, the partition view at this corner
foreach vt {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "cst_top"} {
  read_liberty $partition_lib
}
read_db $database
set block [ord::get_db_block]

# Nominal wires first, so that the constraints' reference pins are chosen
# on the same times as in sign-off
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set clock_tree_built 1
read_sdc $sdc
if {$extra_sdc ne ""} {
  puts "coupling $session: adding constraints from $extra_sdc"
  read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]
if {![sta::crpr_enabled]} {
  puts "FAIL coupling $session: clock reconvergence pessimism removal is off"
  exit 1
}

# Give each net a family, a main layer and a kind
if {$level eq "cst_top"} {
  source $families_script
  mark_bus_families $block
}
proc net_family {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  if {$::level ne "cst_top"} {
    return other
  }
  set root [root_net $net]
  if {[info exists ::net_family([$root getId])]} {
    return $::net_family([$root getId])
  }
  return other
}
proc main_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -
  }
  set lengths [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  if {[dict size $lengths] == 0} {
    return -
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $lengths] 0]
}

# Stage delay of every driven net, late and early: the driver's worst cell
# arc and the worst wire to a load
proc stage_delays {} {
  set delays [dict create]
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
      continue
    }
    set late 0.0
    set early 1e30
    set cell_late 0.0
    set cell_early 1e30
    foreach edge [get_timing_edges -of_objects [get_cells -of_objects $drivers]] {
      if {[get_property [get_property $edge to_pin] full_name] ne [get_full_name $drivers]} {
        continue
      }
      foreach edge_kind {rise fall} {
        set value [get_property $edge delay_max_$edge_kind]
        if {[string is double -strict $value]} {
          set cell_late [expr {max($cell_late, $value)}]
        }
        set value [get_property $edge delay_min_$edge_kind]
        if {[string is double -strict $value]} {
          set cell_early [expr {min($cell_early, $value)}]
        }
      }
    }
    if {$cell_early == 1e30} {
      set cell_early 0.0
    }
    set wire_late 0.0
    set wire_early 1e30
    foreach load $loads {
      foreach edge [get_timing_edges -from $drivers -to $load] {
        foreach edge_kind {rise fall} {
          set value [get_property $edge delay_max_$edge_kind]
          if {[string is double -strict $value]} {
            set wire_late [expr {max($wire_late, $value)}]
          }
          set value [get_property $edge delay_min_$edge_kind]
          if {[string is double -strict $value]} {
            set wire_early [expr {min($wire_early, $value)}]
          }
        }
      }
    }
    if {$wire_early == 1e30} {
      set wire_early 0.0
    }
    dict set delays [get_full_name $net] [list [expr {$cell_late + $wire_late}] [expr {$cell_early + $wire_early}]]
  }
  return $delays
}

# Times on nominal wires
set nominal_setup [worst_slack -max]
set nominal_hold [worst_slack -min]
set nominal [stage_delays]
puts [format "coupling %s: nominal wires, worst setup %.1f ps, worst hold %.1f ps, %d stages" \
  $session $nominal_setup $nominal_hold [dict size $nominal]]

# The estimate: coupling counted at the Miller factor on late paths and
# dropped on early ones, clock branches included
read_spef -max -coupling_reduction_factor $miller $spef
read_spef -min -coupling_reduction_factor 0 $spef
set estimate [stage_delays]

# Nets whose delay moves most
set moves {}
dict for {name times} $estimate {
  if {![dict exists $nominal $name]} {
    puts "FAIL coupling $session: net $name has no nominal stage delay"
    exit 1
  }
  lassign [dict get $nominal $name] nominal_late nominal_early
  lassign $times late early
  set late_move [expr {$late - $nominal_late}]
  set early_move [expr {$early - $nominal_early}]
  lappend moves [list $name [expr {max(abs($late_move), abs($early_move))}] $late_move $early_move]
}
set moves [lsort -real -decreasing -index 1 $moves]
set channel [open $report_dir/nets.rpt w]
puts $channel [format "%-60s %-24s %-5s %-5s %9s %9s" net family layer kind late early]
set listed 0
foreach move $moves {
  lassign $move name size late_move early_move
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    puts "FAIL coupling $session: net $name is not in $database"
    exit 1
  }
  set family [net_family $net]
  set kind [expr {$family eq "clock" ? "clock" : "data"}]
  set line [format "%-60s %-24s %-5s %-5s %+9.1f %+9.1f" $name $family [main_layer $net] $kind $late_move $early_move]
  puts $channel $line
  if {$listed < 20} {
    puts "coupling $session net: $line"
  }
  incr listed
  if {$listed >= 200} {
    break
  }
}
close $channel

# Read the input delays back, check that every reference pin has a clock
# path, and keep the paths from inputs apart by their reference pins
if {[catch {
  set delays [input_delays $report_dir/constraints.sdc]
  set references [check_references $delays]
  set groups [group_paths $delays {}]
} message]} {
  puts "FAIL coupling $session: $message"
  exit 1
}
puts "coupling $session: [dict size $delays] inputs with delays in $groups path groups, $references reference pins of the hold side, each with a clock path"

# Sort a path by where it starts and ends. The partition's port paths end
# at the top's registers, so the flat run judges them.
proc classify {end} {
  set finish [$end endpoint]
  set ends [expr {[get_property $finish is_port] ? "port" : "register"}]
  if {$::level eq "cst_top"} {
    return [list top $ends]
  }
  if {$ends eq "port" || [get_property [$end startpoint] is_port]} {
    return [list ports $ends]
  }
  return [list registers $ends]
}

# Judge the estimate. The exit status covers the inputs; make judges the
# verdict lines. Hold paths from inputs are judged with their credit.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/hold.rpt
foreach {kind side} {setup max hold min} {
  if {[catch {gather_paths $side $reach $delays classify} records]} {
    puts "FAIL coupling $session: $records"
    exit 1
  }
  write_ends $report_dir/$kind.ends $records $reach
  set ends_words [format "ends within %.1f ps in %s/%s.ends" $reach $report_dir $kind]

  # The top has one class, whose worst slack the timer gives beyond the reach
  if {$level eq "cst_top"} {
    set summary [sum_class $records top]
    lassign $summary endpoints worst_timed worst_judged failing_timed failing_judged
    set figures [class_figures $kind $summary $reach]
    if {$endpoints == 0} {
      set figures [format "worst slack %.1f ps%s, 0 failing endpoints, total negative 0.0 ps" \
        [worst_slack -$side] [expr {$kind eq "hold" ? " as timed and no less with credit" : ""}]]
    }
    set verdict [expr {$failing_judged > 0 ? "FAIL" : "PASS"}]
    puts [format "%s coupling %s %s: %s (nominal %.1f ps), Miller factor %s, paths in %s/%s.rpt, %s" \
      $verdict $kind $session $figures [set nominal_$kind] $miller $report_dir $kind $ends_words]
  } else {
    foreach class {registers ports} {
      set summary [sum_class $records $class]
      lassign $summary endpoints worst_timed worst_judged failing_timed failing_judged
      set worst_record [lindex $summary end]
      set path_words ""
      if {$worst_record ne ""} {
        lassign $worst_record record_class ends group timed credit judged start finish
        report_checks -path_delay $side -from [terminal $start] -to [terminal $finish] -format full_clock_expanded \
          -fields {slew cap fanout} -digits 1 > $report_dir/${kind}_$class.rpt
        set path_words ", worst path in $report_dir/${kind}_$class.rpt"
      }
      set line [format "coupling %s %s %s: %s, Miller factor %s%s, %s" \
        $kind $session $class [class_figures $kind $summary $reach] $miller $path_words $ends_words]
      if {$class eq "ports"} {
        puts "$line; for information, since the far ends of these paths are the top's registers"
      } else {
        puts "[expr {$failing_judged > 0 ? "FAIL" : "PASS"}] $line"
      }
    }
  }
  if {$side eq "min"} {
    report_credit "coupling $kind $session" $records $report_dir/hold_credit.rpt
  }
}
exit 0

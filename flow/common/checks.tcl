# Stage checks

set flow_failures {}

proc flow_fail {message} {
  lappend ::flow_failures $message
  puts "Check failed: $message"
}

# Fail on constraints that name nothing
proc check_constraints_matched {} {
  foreach query $::flow_unmatched {
    flow_fail "constraint matches nothing: $query"
  }
  puts "Check: [llength $::flow_unmatched] constraint queries match nothing"
}

# Fail on endpoints that no constraint times. The timer also lists inputs
# that drive nothing, and register inputs that only a set_max_delay from an
# unclocked port bounds; neither is left open, so both are passed over.
proc check_endpoints_constrained {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set open {}
  set passed 0

  # Pins fed by the scan controls alone are held constant in both modes
  set held_names {}
  foreach port [get_ports -quiet {scan_en test_mode}] {
    lappend held_names [get_full_name $port]
  }
  set held 0
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[string first / $name] < 0} {
      set port [get_ports -quiet $name]
      if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        incr passed
        continue
      }
    } else {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
        incr passed
        continue
      }
      if {[llength $pin] == 1 && [llength $held_names] > 0} {
        set sources [lsort -unique [lmap start [get_fanin -to $pin -flat -startpoints_only] {get_full_name $start}]]
        if {[llength $sources] > 0 && [llength [lmap source $sources {expr {$source in $held_names ? [continue] : $source}}]] == 0} {
          incr held
          continue
        }
      }
    }
    lappend open $name
  }
  if {[llength $open] > 0} {
    flow_fail "[llength $open] unconstrained endpoints, such as [lrange $open 0 2], listed in $report"
  }
  puts "Check: [llength $open] unconstrained endpoints, $passed more bounded by set_max_delay alone or driving nothing, $held fed by the scan controls alone"
}

# Fail on a macro that is unplaced, outside the core, turned so that its
# pins leave their vertical edge, overlapping another or standing on rows
proc check_macros_legal {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [find_macros]
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[lsearch -exact {PLACED FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      flow_fail "macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
      incr faults
    }
    if {[lsearch -exact $orientations [$inst getOrient]] < 0} {
      flow_fail "macro $name is turned [$inst getOrient], not one of $orientations"
      incr faults
    }
    foreach other $macros {
      if {[string compare $name [$other getName]] >= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        flow_fail "macros $name and [$other getName] overlap"
        incr faults
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box xMax] > [$row_box xMin] && [$row_box xMax] > [$box xMin] && [$box yMax] > [$row_box yMin] && [$row_box yMax] > [$box yMin]} {
        flow_fail "macro $name stands on row [$row getName]"
        incr faults
        break
      }
    }
  }
  puts "Check: [llength $macros] macros, $faults faults"
}

# Fail on a supply pin off its net, or a supply net with loose parts
proc check_supplies_connected {stage_placed} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$loose < 10} {
          flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr loose
      }
    }
  }
  if {$loose >= 10} {
    flow_fail "$loose supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    set options [list -net $net]
    if {!$stage_placed} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      flow_fail "supply net $net is not whole: $message"
    }
  }
  puts "Check: $loose supply pins off their nets"
}

# Stop with an error once the stage's checks have failed
proc finish_checks {stage} {
  set report $::results/$stage.failures
  file delete $report
  if {[llength $::flow_failures] == 0} {
    puts "Checks of $stage passed"
    return
  }
  set file [open $report w]
  puts $file [join $::flow_failures \n]
  close $file
  puts "Checks of $stage failed: [llength $::flow_failures], listed in $report"
  exit 1
}

# Fail on a row with sites that no cell covers
proc check_rows_filled {} {
  set block [ord::get_db_block]
  set row_width [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [$box dx]
  }
  set covered [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict incr covered [$box yMin] [$box dx]
  }
  set open 0
  dict for {y width} $row_width {
    set filled [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
    if {$filled != $width} {
      incr open
    }
  }
  if {$open > 0} {
    flow_fail "$open of [dict size $row_width] row lines are not filled"
  }
  puts "Check: $open of [dict size $row_width] row lines not filled"
}

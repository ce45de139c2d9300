# Procs of the view checks

# Read the kit's cells at one corner, then the macros' views
proc read_cells {platform corner macro_libs} {
  foreach vt {L R SL} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Stop plainly on a missing input
proc require_files {check session files} {
  foreach file $files {
    if {$file eq "" || ![file exists $file]} {
      puts "FAIL $check $session: missing '$file'"
      exit 1
    }
  }
}

proc slack_value {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.2f $slack]
}

# Take each port's worst setup and hold slack as {direction setup hold}. A
# port without a timed path reads as none, and so does one that connects
# to nothing in a netlist, whose slack the timer still counts from its
# port delay.
proc port_slacks {netlist} {
  set slacks {}
  set ::unconnected_ports 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$netlist && ([llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0)} {
      dict set slacks $name [list [get_property $port direction] none none]
      incr ::unconnected_ports
      continue
    }
    dict set slacks $name [list [get_property $port direction] \
      [slack_value [get_property $port slack_max]] [slack_value [get_property $port slack_min]]]
  }
  return $slacks
}

proc write_slacks {file slacks} {
  set channel [open $file w]
  dict for {name values} $slacks {
    puts $channel [list $name {*}$values]
  }
  close $channel
}

proc read_slacks {file} {
  set channel [open $file]
  set slacks {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set slacks [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $slacks
}

# Compare two sessions' slacks row by row, print the worst of each kind and
# the largest difference, and return the number of faults
proc compare_slacks {prefix reference slacks labels tolerance skipped} {
  lassign $labels first second
  set faults 0
  set tighter 0
  set apart_max 0.0
  set apart_row none
  set worst {}
  foreach name [lsort -unique [concat [dict keys $reference] [dict keys $slacks]]] {
    if {$name in $skipped} {
      continue
    }
    if {![dict exists $reference $name] || ![dict exists $slacks $name]} {
      incr faults
      if {$faults <= 10} {
        puts "FAIL $prefix: $name is missing in the [expr {[dict exists $slacks $name] ? $first : $second}]"
      }
      continue
    }
    lassign [dict get $reference $name] direction first_setup first_hold
    lassign [dict get $slacks $name] other_direction second_setup second_hold
    foreach side {setup hold} first_slack [list $first_setup $first_hold] second_slack [list $second_setup $second_hold] {
      set key ${side}_$direction
      if {$first_slack eq "none" || $second_slack eq "none"} {
        if {$first_slack ne $second_slack} {
          incr faults
          if {$faults <= 10} {
            puts "FAIL $prefix: $side of $name is $first_slack in the $first and $second_slack in the $second"
          }
        }
        continue
      }
      set apart [expr {$second_slack - $first_slack}]
      if {abs($apart) > abs($apart_max)} {
        set apart_max $apart
        set apart_row "$side of $name"
      }
      if {abs($apart) > $tolerance} {
        incr faults
        if {$apart < 0} {
          incr tighter
        }
        if {$faults <= 10} {
          puts [format "FAIL %s: %s of %s is %.1f ps in the %s and %.1f ps in the %s, the %s %s" \
            $prefix $side $name $second_slack $second $first_slack $first $second [expr {$apart < 0 ? "tighter" : "looser"}]]
        }
      }
      if {![dict exists $worst $key] || $first_slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $first_slack $second_slack $name]
      }
    }
  }
  if {$faults > 10} {
    puts "FAIL $prefix: [expr {$faults - 10}] more faults"
  }
  puts [format "%s: %-12s %9s %9s  %s" $prefix worst $first $second where]
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] first_slack second_slack name
    puts [format "%s: %-12s %9.1f %9.1f  %s" $prefix $key $first_slack $second_slack $name]
  }
  puts [format "%s: %d rows, largest difference %.1f ps (%s), %d figures tighter and %d looser by more than %.1f ps in the %s" \
    $prefix [dict size $slacks] $apart_max $apart_row $tighter [expr {$faults - $tighter}] $tolerance $second]
  return $faults
}

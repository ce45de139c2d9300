# Paths of the coupling estimate

# Find a pin or port by the name that a report printed
proc terminal {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  return $object
}

# Read back the input delays that the timer holds: for each port a list of
# {clock edge side reference}, with an empty reference where the delay
# counts from the clock alone
proc input_delays {file} {
  write_sdc $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set delays [dict create]
  foreach line [split $text \n] {
    if {![string match "set_input_delay *" $line]} {
      continue
    }
    if {![regexp {^set_input_delay \S+ -clock \[get_clocks \{([^\}]+)\}\]((?: -[a-z_]+)*)(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
        $line -> clock options reference ports]} {
      error "unread line in $file: $line"
    }
    set edge [expr {"-clock_fall" in $options ? "fall" : "rise"}]
    set sides {}
    foreach side {min max} {
      if {"-$side" in $options || ("-min" ni $options && "-max" ni $options)} {
        lappend sides $side
      }
    }
    foreach port $ports {
      foreach side $sides {
        dict lappend delays $port [list $clock $edge $side $reference]
      }
    }
  }
  return $delays
}

# Give the inputs that share their reference pins a path group of their
# own, so that an endpoint keeps its worst path from them apart from its
# worst other path, which gets no credit. Paths through a pin of the
# boundary get a group of their own as well. The timer lists a path in
# every group that it matches, so the groups may share paths.
proc group_paths {delays boundary} {
  set sets [dict create]
  dict for {port entries} $delays {
    set references [lsort -unique [lmap entry $entries {lindex $entry 3}]]
    dict lappend sets $references $port
  }
  set index 0
  dict for {references ports} $sets {
    incr index
    group_path -name inputs_$index -from [get_ports $ports]
  }
  if {[llength $boundary] > 0} {
    group_path -name boundary -through $boundary
  }
  return $index
}

# Read the clock, its edge and the transition at the pin from a path's tag
proc path_tag {path} {
  if {![regexp {^\S+ \S+ ([v^])(?:min|max) (\S+) ([v^])( \(clock (?:prop|ideal)\))?} [$path tag] -> at clock edge network]} {
    error "unread path tag '[$path tag]'"
  }
  return [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $at [expr {$network ne ""}]]
}

# Find the clock paths of one edge of a clock at a pin, early (min) or
# late (max): {transition arrival pins}, the pins from the clock's source on
proc clock_paths {pin clock edge side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [path_tag $path] name from at network
        if {$network && $name eq $clock && $from eq $edge} {
          lappend found [list $at [sta::time_sta_ui [$path arrival]] [lreverse [$path pins]]]
        }
      }
      $paths finish
    }
  }
  return $found
}

# Take the one clock path of an edge at a pin, or stop
proc clock_path {pin clock edge side} {
  set found [clock_paths $pin $clock $edge $side]
  if {[llength $found] == 0} {
    error "no $side clock path of $clock ($edge) reaches [get_full_name $pin]"
  }
  if {[llength [lsort -unique [lmap item $found {lindex $item 0}]]] > 1} {
    error "the $side clock path of $clock ($edge) reaches [get_full_name $pin] rising and falling"
  }
  return [lindex [lsort -real -index 1 [expr {$side eq "max" ? "-decreasing" : "-increasing"}] $found] 0]
}

# Check every reference pin of the hold side before any path is judged, so
# that one without a clock path fails even where no path is within reach
proc check_references {delays} {
  set checked {}
  dict for {port entries} $delays {
    foreach entry $entries {
      lassign $entry clock edge side reference
      if {$side ne "min" || $reference eq "" || [list $reference $clock $edge] in $checked} {
        continue
      }
      set pin [get_pins -quiet $reference]
      if {[llength $pin] != 1} {
        error "reference pin $reference of input $port is not in the design"
      }
      clock_path $pin $clock $edge min
      lappend checked [list $reference $clock $edge]
    }
  }
  return [llength $checked]
}

# Credit of a hold path from an input whose delay counts from a reference
# pin. The timer removes no reconvergence pessimism there, so take the late
# minus the early arrival at the last pin that the reference pin's clock
# path and the capture clock path share: a hold check compares one clock
# edge with itself, and a shared wire cannot be both quick and slow.
# Returns {credit reference shared early late}, with the credit 0 and the
# shared pin empty where the two paths share no pin.
proc hold_credit {end delays} {
  set port [get_full_name [$end startpoint]]
  lassign [path_tag [$end path]] clock edge
  set reference ""
  set matched 0
  foreach entry [dict get $delays $port] {
    lassign $entry delay_clock delay_edge side delay_reference
    if {$side eq "min" && $delay_clock eq $clock && $delay_edge eq $edge} {
      set reference $delay_reference
      incr matched
    }
  }
  if {$matched != 1} {
    error "input $port has $matched early delays of $clock ($edge), 1 expected"
  }
  if {$reference eq ""} {
    return [list 0.0 "" "" "" ""]
  }

  set capture [$end target_clk_path]
  if {$capture eq "" || $capture eq "NULL"} {
    error "no capture clock path at [get_full_name [$end endpoint]]"
  }
  lassign [path_tag $capture] capture_clock capture_edge capture_at network
  if {!$network} {
    error "the capture clock of [get_full_name [$end endpoint]] is not propagated"
  }
  set capture_pins [lmap pin [lreverse [$capture pins]] {get_full_name $pin}]
  if {[llength $capture_pins] == 0} {
    error "the capture clock path of [get_full_name [$end endpoint]] holds no pin"
  }
  if {$capture_clock ne $clock || $capture_edge ne $edge} {
    return [list 0.0 $reference "" "" ""]
  }

  set key [list $reference $clock $edge [lindex $capture_pins end]]
  if {[info exists ::hold_credits($key)]} {
    return $::hold_credits($key)
  }
  lassign [clock_path [get_pins $reference] $clock $edge min] at early_arrival launch_pins
  set shared ""
  set shared_pin ""
  foreach launch_pin $launch_pins capture_pin $capture_pins {
    if {$launch_pin eq "" || [get_full_name $launch_pin] ne $capture_pin} {
      break
    }
    set shared $capture_pin
    set shared_pin $launch_pin
  }
  if {$shared eq ""} {
    set ::hold_credits($key) [list 0.0 $reference "" "" ""]
    return $::hold_credits($key)
  }
  set early [lindex [clock_path $shared_pin $clock $edge min] 1]
  set late [lindex [clock_path $shared_pin $clock $edge max] 1]
  set credit [expr {$late - $early}]
  if {$credit < -0.001} {
    error "the late clock arrives before the early one at $shared ($late against $early ps)"
  }
  set ::hold_credits($key) [list $credit $reference $shared $early $late]
  return $::hold_credits($key)
}

# Gather the worst path of each path group at each endpoint within reach:
# {class ends group timed credit judged start finish details}. The classify
# proc gives the class and the place where the path ends. Hold paths from
# inputs take the credit.
proc gather_paths {side reach delays classify} {
  set records {}
  set seen [dict create]
  set found [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max $reach]
  foreach end $found {
    set start [get_full_name [$end startpoint]]
    set finish [get_full_name [$end endpoint]]
    set timed [get_property $end slack]
    if {![string is double -strict $timed]} {
      error "no slack at $finish"
    }
    lassign [$classify $end] class ends
    set key [list $class $start $finish $timed]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    set details [list 0.0 "" "" "" ""]
    if {$side eq "min" && [dict exists $delays $start] && [get_property [$end startpoint] is_port]} {
      set details [hold_credit $end $delays]
    }
    set credit [lindex $details 0]
    lappend records [list $class $ends [$end path_group_name] $timed $credit [expr {$timed + $credit}] $start $finish $details]
  }
  return $records
}

# Write the endpoint list of one kind
proc write_ends {file records reach} {
  set channel [open $file w]
  puts $channel [format "# Worst path of each path group at each endpoint within %.1f ps, slack in ps; the credit is the clock reconvergence credit of hold paths from inputs with reference pins" $reach]
  puts $channel [format "# %-9s %-14s %9s %7s %9s  %s  %s" class ends timed credit judged startpoint endpoint]
  foreach record [lsort -real -index 5 $records] {
    lassign $record class ends group timed credit judged start finish
    puts $channel [format "%-11s %-14s %9.2f %7.2f %9.2f  %s  %s" $class $ends $timed $credit $judged $start $finish]
  }
  close $channel
}

# Sum up the records of one class by endpoint: {endpoints worst_timed
# worst_judged failing_timed failing_judged negative_timed negative_judged
# worst_record}, the worst figures empty where no path is within reach
proc sum_class {records class} {
  set timed [dict create]
  set judged [dict create]
  set worst_record ""
  foreach record $records {
    lassign $record record_class ends group timed_slack credit judged_slack start finish
    if {$record_class ne $class} {
      continue
    }
    if {![dict exists $timed $finish] || $timed_slack < [dict get $timed $finish]} {
      dict set timed $finish $timed_slack
    }
    if {![dict exists $judged $finish] || $judged_slack < [dict get $judged $finish]} {
      dict set judged $finish $judged_slack
    }
    if {$worst_record eq "" || $judged_slack < [lindex $worst_record 5]} {
      set worst_record $record
    }
  }
  set summary [list [dict size $timed]]
  foreach slacks [list $timed $judged] {
    set values [dict values $slacks]
    lappend summary [expr {[llength $values] > 0 ? [tcl::mathfunc::min {*}$values] : ""}]
  }
  set negatives {}
  foreach slacks [list $timed $judged] {
    set failing [lmap value [dict values $slacks] {expr {$value < 0 ? $value : [continue]}}]
    lappend summary [llength $failing]
    lappend negatives [expr {[llength $failing] > 0 ? [tcl::mathop::+ {*}$failing] : 0.0}]
  }
  return [concat $summary $negatives [list $worst_record]]
}

# Give the figures of a class as a verdict line's words. Hold gives them as
# timed and with the credit; setup gets no credit.
proc class_figures {kind summary reach} {
  lassign $summary endpoints worst_timed worst_judged failing_timed failing_judged negative_timed negative_judged
  if {$kind eq "setup"} {
    if {$worst_timed eq ""} {
      return [format "worst slack above %.1f ps" $reach]
    }
    return [format "worst slack %.1f ps, %d failing endpoints, total negative %.1f ps" $worst_timed $failing_timed $negative_timed]
  }
  if {$worst_timed eq ""} {
    return [format "worst slack above %.1f ps as timed and with credit" $reach]
  }
  set judged_words [format "%.1f ps" $worst_judged]
  if {$worst_judged >= $reach} {
    set judged_words [format "above %.1f ps" $reach]
  }
  return [format "worst slack %.1f ps as timed and %s with credit, %d and %d failing endpoints, total negative %.1f and %.1f ps" \
    $worst_timed $judged_words $failing_timed $failing_judged $negative_timed $negative_judged]
}

# Report the worst credited hold path with its figures, so that the credit
# can be worked through by hand
proc report_credit {label records report} {
  set credited [lmap record $records {expr {[lindex $record 8 2] ne "" ? $record : [continue]}}]
  set plain [lmap record $records {expr {[lindex $record 8 1] ne "" && [lindex $record 8 2] eq "" ? $record : [continue]}}]
  puts [format "%s credit: %d hold paths from inputs with reference pins credited, %d whose clock paths share no pin" \
    $label [llength $credited] [llength $plain]]
  if {[llength $credited] == 0} {
    return
  }
  set worst [lindex [lsort -real -index 5 $credited] 0]
  lassign $worst class ends group timed credit judged start finish details
  lassign $details credit reference shared early late
  report_checks -path_delay min -from [terminal $start] -to [terminal $finish] -format full_clock_expanded \
    -fields {input_pins slew} -digits 1 > $report
  puts [format "%s credit: worst path with credit from %s to %s, reference pin %s, last shared clock pin %s, early arrival %.1f ps, late arrival %.1f ps, credit %.1f ps, slack %.1f ps as timed and %.1f ps with credit, path in %s" \
    $label $start $finish $reference $shared $early $late $credit $timed $judged $report]
}

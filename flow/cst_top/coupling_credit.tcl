# Hold credit of the top's inputs under the coupling estimate

# Read a corner's estimate session on this layout: its delays of the core
# clock's inputs as {port {side value reference}}, and the least credit of
# each input's hold paths within the estimate's reach as {port credit}
proc read_session {folder} {
  set delays [dict create]
  set channel [open $folder/constraints.sdc]
  foreach line [split [read $channel] \n] {
    if {![string match "set_input_delay *core_clk*" $line]} {
      continue
    }
    if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{core_clk\}\] -(min|max)( -add_delay)? -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
        $line -> value side more reference ports]} {
      flow_fail "unread line of $folder/constraints.sdc: $line"
      continue
    }
    foreach port $ports {
      dict lappend delays $port [list $side $value $reference]
    }
  }
  close $channel
  set credits [dict create]
  set channel [open $folder/hold.ends]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 7 || ![string is double -strict [lindex $line 3]]} {
      flow_fail "unread line $number of $folder/hold.ends: $line"
      continue
    }
    lassign $line class ends timed credit judged start finish
    if {$credit > 0 && (![dict exists $credits $start] || $credit < [dict get $credits $start])} {
      dict set credits $start $credit
    }
  }
  close $channel
  return [list $delays $credits]
}

# Read the early arrival of the core clock at a pin at one corner
source $::env(FLOW_HOOKS)/clock_arrival.tcl

# Take each input's delays from the estimate's own sessions, which read the
# constraints one corner at a time as the check does: the late delay from
# the slow corner's reference pin, the early one from the fast corner's,
# with its credit in it. A delay counts from one pin at every corner, so the
# slow corner's credit is brought to the fast corner's pin, and the smaller
# of the two stands. That is exact at the fast corner, and at the slow
# corner where it is the smaller; elsewhere the slow corner's hold reads
# worse here than in the check.
proc take_credits {slow fast} {
  lassign [read_session $::env(FLOW_ESTIMATE_SLOW)] slow_delays slow_credits
  lassign [read_session $::env(FLOW_ESTIMATE_FAST)] fast_delays fast_credits
  set taken 0
  set credited 0
  set slow_bound 0
  dict for {port fast_entries} $fast_delays {
    if {![dict exists $slow_delays $port] || [llength $fast_entries] != 2 || [llength [dict get $slow_delays $port]] != 2} {
      continue
    }
    set late [lsearch -inline -index 0 [dict get $slow_delays $port] max]
    set early [lsearch -inline -index 0 $fast_entries min]
    if {$late eq "" || $early eq ""} {
      flow_fail "input $port lacks a late delay at $slow or an early one at $fast"
      continue
    }
    lassign $late side late_value late_reference
    lassign $early side early_value early_reference
    set early_value [expr {$early_value + ([dict exists $fast_credits $port] ? [dict get $fast_credits $port] : 0.0)}]
    if {$slow ne $fast && [dict exists $slow_credits $port]} {
      set slow_reference [lindex [lsearch -inline -index 0 [dict get $slow_delays $port] min] 2]
      set slow_value [expr {[early_arrival $slow_reference $slow] - [early_arrival $early_reference $slow] + [dict get $slow_credits $port]}]
      if {$slow_value < $early_value} {
        set early_value $slow_value
        incr slow_bound
      }
    }
    set_input_delay -max $late_value -clock core_clk -reference_pin [get_pins $late_reference] [get_ports $port]
    set_input_delay -min $early_value -clock core_clk -reference_pin [get_pins $early_reference] [get_ports $port]
    incr taken
    if {[dict exists $fast_credits $port]} {
      incr credited
    }
  }
  if {$taken == 0} {
    flow_fail "no input took its delays from the estimate's sessions"
  }
  puts "Coupling repair: $taken inputs take the estimate sessions' reference pins, $credited with a credit, $slow_bound of those bound by $slow"
}

# Time each corner's worst credited hold path of the estimate as the repair sees it
proc report_credited {slow fast} {
  foreach {corner folder} [list $slow $::env(FLOW_ESTIMATE_SLOW) $fast $::env(FLOW_ESTIMATE_FAST)] {
    set channel [open $folder/hold.ends]
    set worst ""
    foreach line [split [read $channel] \n] {
      if {$line ne "" && ![string match #* $line] && [lindex $line 3] > 0} {
        set worst $line
        break
      }
    }
    close $channel
    if {$worst ne ""} {
      lassign $worst class ends timed credit judged start finish
      set corner_option [expr {$slow ne $fast ? [list -corner $corner] : {}}]
      set paths [sta::find_timing_paths -path_delay min -from [get_ports $start] -to [get_pins $finish] {*}$corner_option]
      puts [format "Coupling repair: worst credited hold path at %s, %s to %s, %.1f ps as timed and %.1f ps with the credit in the check, %.1f ps here" \
        $corner $start $finish $timed $judged [get_property [lindex $paths 0] slack]]
    }
  }
}

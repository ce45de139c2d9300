# Hold groups of the top under the coupling estimate

source [file join [file dirname [info script]] coupling_paths.tcl]

# Read the settings
foreach name {COUPLING_MODE COUPLING_CORNER COUPLING_DB COUPLING_SPEF COUPLING_PARTITION_LIB COUPLING_MILLER
              COUPLING_GROUPS_WIRES COUPLING_GROUPS_LIMIT COUPLING_GROUPS_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL coupling groups: $name is not set"
    exit 1
  }
}
set mode $::env(COUPLING_MODE)
set corner $::env(COUPLING_CORNER)
set platform $::env(PLATFORM_DIR)
set database $::env(COUPLING_DB)
set spef $::env(COUPLING_SPEF)
set partition_lib $::env(COUPLING_PARTITION_LIB)
set miller $::env(COUPLING_MILLER)
set wires $::env(COUPLING_GROUPS_WIRES)
set limit $::env(COUPLING_GROUPS_LIMIT)
set report $::env(COUPLING_GROUPS_REPORT)
set sdc constraints/cst_top_$mode.sdc
set session "$mode $corner"

# Stop plainly on any missing input
set missing {}
foreach file [list $database $spef $sdc $partition_lib] {
  if {![file exists $file]} {
    lappend missing '$file'
  }
}
if {[llength $missing] > 0} {
  puts "FAIL coupling groups $session: missing [join $missing {, }]"
  exit 1
}
if {$wires ni {estimate nominal}} {
  puts "FAIL coupling groups $session: wires '$wires' are neither estimate nor nominal"
  exit 1
}
if {![string is double -strict $miller] || $miller < 1} {
  puts "FAIL coupling groups $session: Miller factor '$miller' is not a number of 1 or more"
  exit 1
}
if {![string is double -strict $limit]} {
  puts "FAIL coupling groups $session: limit '$limit' is not a number of ps"
  exit 1
}
file mkdir [file dirname $report]

# Read the session as the coupling check does, so that the constraints
# pick the same reference pins on nominal wires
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
read_liberty $partition_lib
read_db $database
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![sta::crpr_enabled]} {
  puts "FAIL coupling groups $session: clock reconvergence pessimism removal is off"
  exit 1
}
set nominal_hold [worst_slack -min]
puts [format "coupling groups %s: nominal wires, worst hold %.1f ps" $session $nominal_hold]

# Late wires at the Miller factor, early ones without coupling
if {$wires eq "estimate"} {
  read_spef -max -coupling_reduction_factor $miller $spef
  read_spef -min -coupling_reduction_factor 0 $spef
  set wire_words "late wires at a Miller factor of $miller, early wires without coupling"
} else {
  set wire_words "nominal wires"
}

# Path groups as the check sets them
if {[catch {
  set delays [input_delays [file rootname $report].sdc]
  check_references $delays
  group_paths $delays {}
} message]} {
  puts "FAIL coupling groups $session: $message"
  exit 1
}

# Arrival of the one clock path of an edge at a pin
proc arrival_at {pin clock edge side} {
  set key [list [get_full_name $pin] $clock $edge $side]
  if {![info exists ::arrivals($key)]} {
    set ::arrivals($key) [lindex [clock_path $pin $clock $edge $side] 1]
  }
  return $::arrivals($key)
}

proc is_clock_gate {cell} {
  if {![info exists ::gates($cell)]} {
    set ::gates($cell) [get_property [lindex [get_lib_cells */$cell] 0] is_clock_gate]
  }
  return $::gates($cell)
}

# Split a clock path below one of its pins into stages: {from stages leaf
# end}, each stage {instance cell wire delay arrival}, the leaf being the
# net into the register's clock pin. An empty pin takes the whole path.
proc stages_below {pins from clock edge side} {
  set names [lmap pin $pins {get_full_name $pin}]
  set index [expr {$from eq "" ? 0 : [lsearch -exact $names $from]}]
  if {$index < 0} {
    error "$from is not on the clock path of [lindex $names end]"
  }
  set start [arrival_at [lindex $pins $index] $clock $edge $side]
  set previous $start
  set input $start
  set stages {}
  foreach pin [lrange $pins [expr {$index + 1}] end] {
    set at [arrival_at $pin $clock $edge $side]
    if {[$pin is_driver]} {
      set cell [[[$pin instance] cell] name]
      lappend stages [list [get_full_name [$pin instance]] $cell [expr {$input - $previous}] [expr {$at - $input}] $at]
      set previous $at
    } else {
      set input $at
    }
  }
  return [list $start $stages [expr {$input - $previous}] $input]
}

# The branch of a clock path below a pin: its first clock gate, or else
# its last buffer
proc branch_of {stages from} {
  foreach stage $stages {
    if {[is_clock_gate [lindex $stage 1]]} {
      return [lindex $stage 0]
    }
  }
  if {[llength $stages] == 0} {
    return "at [regsub {/[^/]+$} $from {}]"
  }
  return [lindex $stages end 0]
}

proc last_shared {first second} {
  set shared ""
  foreach one $first two $second {
    if {$one eq "" || $two eq "" || [get_full_name $one] ne [get_full_name $two]} {
      break
    }
    set shared [get_full_name $one]
  }
  return $shared
}

# Gather every failing end within the limit. An endpoint counts once in
# the total, by its worst path, and once in each class that it fails in.
set found [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -slack_max $limit]
puts "coupling groups $session: [llength $found] hold paths of $wire_words within $limit ps as timed"
set worst_timed ""
set worst_judged ""
set judged_by_end [dict create]
set by_class [dict create inputs {} registers {} outputs {}]
foreach end $found {
  set start [get_full_name [$end startpoint]]
  set finish [get_full_name [$end endpoint]]
  set timed [get_property $end slack]
  if {![string is double -strict $timed]} {
    puts "FAIL coupling groups $session: no slack at $finish"
    exit 1
  }
  set class registers
  set details [list 0.0 "" "" "" ""]
  if {[get_property [$end startpoint] is_port]} {
    set class inputs
    if {[dict exists $delays $start]} {
      if {[catch {hold_credit $end $delays} details]} {
        puts "FAIL coupling groups $session: $details"
        exit 1
      }
    }
  } elseif {[get_property [$end endpoint] is_port]} {
    set class outputs
  }
  set judged [expr {$timed + [lindex $details 0]}]
  if {$worst_timed eq "" || $timed < $worst_timed} {
    set worst_timed $timed
  }
  if {$judged >= $limit} {
    continue
  }
  if {$worst_judged eq "" || $judged < $worst_judged} {
    set worst_judged $judged
  }
  if {![dict exists $judged_by_end $finish] || $judged < [dict get $judged_by_end $finish]} {
    dict set judged_by_end $finish $judged
  }
  set key [list $class $finish]
  if {![info exists kept($key)] || $judged < [lindex $kept($key) 1]} {
    set kept($key) [list $end $judged $timed $details]
  }
}
foreach key [lsort [array names kept]] {
  dict lappend by_class [lindex $key 0] $kept($key)
}
if {$worst_timed eq ""} {
  set worst_timed [worst_slack -min]
}
set counts [lmap class {inputs registers outputs} {llength [dict get $by_class $class]}]
puts [format "coupling groups %s: %d ends below %s ps with the credit, %d from inputs, %d between registers, %d at outputs" \
  $session [dict size $judged_by_end] $limit {*}$counts]

# Terms of a hold path from an input below the last shared pin: {launch
# capture data at_port hold uncertainty sum}, the stages as stages_below
# gives them
proc input_terms {end details} {
  lassign $details credit reference shared early late
  if {$reference eq ""} {
    error "input [get_full_name [$end startpoint]] has no reference pin, so its hold cannot be split"
  }
  lassign [path_tag [$end target_clk_path]] clock edge
  set capture [stages_below [lreverse [[$end target_clk_path] pins]] $shared $clock $edge max]
  set launch [stages_below [lindex [clock_path [get_pins $reference] $clock $edge min] 2] $shared $clock $edge min]
  set reference_early [lindex $launch 3]
  set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $reference_early}]
  set at_port [expr {[sta::time_sta_ui [[[$end path] start_path] arrival]] - $reference_early}]
  set hold [sta::time_sta_ui [$end margin]]
  set capture_late [sta::time_sta_ui [$end target_clk_arrival]]
  set uncertainty [expr {[sta::time_sta_ui [$end required]] - $capture_late - $hold}]
  if {abs([lindex $capture 3] - $capture_late) > 0.05} {
    error [format "the capture clock of %s arrives at %.2f ps, its stages give %.2f ps" \
      [get_full_name [$end endpoint]] $capture_late [lindex $capture 3]]
  }
  set sum [expr {[lindex $launch 3] - [lindex $launch 0] + $data - [lindex $capture 3] + [lindex $capture 0] - $hold - $uncertainty}]
  if {abs($sum - [get_property $end slack] - $credit) > 0.05} {
    error [format "the terms of %s add up to %.2f ps against a credited slack of %.2f ps" \
      [get_full_name [$end endpoint]] $sum [expr {[get_property $end slack] + $credit}]]
  }
  return [list $launch $capture $data $at_port $hold $uncertainty $sum]
}

# Terms of a register path below the common pin of its clock paths:
# {common launch capture data hold uncertainty pessimism sum}
proc register_terms {end} {
  set path [$end path]
  lassign [path_tag $path] launch_clock launch_edge
  lassign [path_tag [$end target_clk_path]] clock edge
  set data_pins [lreverse [$path pins]]
  set start_index [lsearch -exact [lmap pin $data_pins {get_full_name $pin}] [get_full_name [$end startpoint]]]
  set launch_pins [lrange $data_pins 0 [expr {$start_index - 1}]]
  set capture_pins [lreverse [[$end target_clk_path] pins]]
  set common ""
  if {$launch_clock eq $clock && $launch_edge eq $edge} {
    set common [last_shared $launch_pins $capture_pins]
  }
  set launch [stages_below $launch_pins $common $launch_clock $launch_edge min]
  set capture [stages_below $capture_pins $common $clock $edge max]
  set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [lindex $launch 3]}]
  set hold [sta::time_sta_ui [$end margin]]
  set pessimism [expr {abs([sta::time_sta_ui [$end crpr]])}]
  set uncertainty [expr {[sta::time_sta_ui [$end required]] + $pessimism - [sta::time_sta_ui [$end target_clk_arrival]] - $hold}]
  set sum [expr {[lindex $launch 3] - [lindex $launch 0] + $data - [lindex $capture 3] + [lindex $capture 0] - $hold - $uncertainty}]
  return [list $common $launch $capture $data $hold $uncertainty $pessimism $sum]
}

# Print two clock branches side by side, stage by stage, with the
# difference of each stage pair and, where given, that of a second timing
proc write_stages {channel first_label first second_label second {other_label ""} {other ""}} {
  lassign $first first_from first_stages first_leaf first_end
  lassign $second second_from second_stages second_leaf second_end
  set other_stages {}
  if {$other ne ""} {
    lassign $other other_first other_second
    foreach one [lindex $other_first 1] two [lindex $other_second 1] {
      lappend other_stages [expr {$one ne "" && $two ne "" ? [lindex $two 2] + [lindex $two 3] - [lindex $one 2] - [lindex $one 3] : ""}]
    }
  }
  set blank [format "%-62s %6s %6s %7s" "" "" "" ""]
  puts $channel [format "    %-62s %6s %6s %7s   %-62s %6s %6s %7s %10s %10s" \
    $first_label wire cell arrival $second_label wire cell arrival difference $other_label]
  foreach one $first_stages two $second_stages compared $other_stages {
    set left $blank
    set right $blank
    set difference ""
    if {$one ne ""} {
      lassign $one instance cell wire delay at
      set left [format "%-62s %6.1f %6.1f %7.1f" "$instance ([regsub {_ASAP7_75t} $cell {}])" $wire $delay $at]
    }
    if {$two ne ""} {
      lassign $two instance cell wire delay at
      set right [format "%-62s %6.1f %6.1f %7.1f" "$instance ([regsub {_ASAP7_75t} $cell {}])" $wire $delay $at]
    }
    if {$one ne "" && $two ne ""} {
      set difference [format "%+.1f" [expr {[lindex $two 2] + [lindex $two 3] - [lindex $one 2] - [lindex $one 3]}]]
    }
    if {$compared ne ""} {
      set compared [format "%+.1f" $compared]
    }
    puts $channel [format "    %s   %s %10s %10s" $left $right $difference $compared]
  }
  set leaf_words ""
  set below_words ""
  if {$other ne ""} {
    set leaf_words [format "%+.1f" [expr {[lindex $other_second 2] - [lindex $other_first 2]}]]
    set below_words [format "%+.1f" [expr {[lindex $other_second 3] - [lindex $other_second 0] - [lindex $other_first 3] + [lindex $other_first 0]}]]
  }
  puts $channel [format "    %-62s %6.1f %6s %7.1f   %-62s %6.1f %6s %7.1f %+10.1f %10s" \
    "leaf net" $first_leaf "" $first_end "leaf net" $second_leaf "" $second_end [expr {$second_leaf - $first_leaf}] $leaf_words]
  puts $channel [format "    %-62s %13s %7.1f   %-62s %13s %7.1f %+10.1f %10s" "below the shared pin" "" [expr {$first_end - $first_from}] \
    "below the shared pin" "" [expr {$second_end - $second_from}] [expr {$second_end - $second_from - $first_end + $first_from}] $below_words]
}

proc sorted_groups {groups} {
  set rows {}
  dict for {key items} $groups {
    set items [lsort -real -index 0 $items]
    lappend rows [list [lindex $items 0 0] $key $items]
  }
  return [lsort -real -index 0 $rows]
}

set channel [open $report w]
puts $channel "Hold of the top, $session, $wire_words"
puts $channel "Database $database"
puts $channel "Parasitics $spef"
puts $channel ""
puts $channel [format "Worst slack %.1f ps as timed and %s with the credit (nominal wires %.1f ps as timed)" \
  $worst_timed [expr {$worst_judged eq "" ? "above $limit ps" : [format "%.1f ps" $worst_judged]}] $nominal_hold]
puts $channel [format "Ends below %s ps with the credit: %d (from inputs %d, between registers %d, at outputs %d)" \
  $limit [dict size $judged_by_end] {*}$counts]
puts $channel "All figures in ps. Arrivals count from the clock port; each stage gives the wire into the cell, then the cell."

# Group the inputs by capture branch, reference and shared pin
set groups [dict create]
foreach record [dict get $by_class inputs] {
  lassign $record end judged timed details
  lassign $details credit reference shared
  lassign [path_tag [$end target_clk_path]] clock edge
  set capture [stages_below [lreverse [[$end target_clk_path] pins]] $shared $clock $edge max]
  dict lappend groups [list [branch_of [lindex $capture 1] $shared] $reference $shared] \
    [list $judged $timed $end $details [lindex $capture 1 end 0]]
}
set input_rows [sorted_groups $groups]
puts $channel ""
puts $channel "Ends from inputs, by capture branch below the last pin shared with the reference pin's clock path"
puts $channel ""
puts $channel [format "  %-5s %-48s %5s %9s %9s %8s  %s" group "capture branch" ends credited timed credit "last shared pin"]
set index 0
foreach row $input_rows {
  lassign $row worst key items
  lassign $key branch reference shared
  lassign [lindex $items 0] judged timed end details
  puts $channel [format "  I%-4d %-48s %5d %9.1f %9.1f %8.1f  %s" [incr index] $branch [llength $items] $judged \
    [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]] [lindex $details 0] $shared]
}

# Take each input group's worst end apart
set input_terms {}
set index 0
foreach row $input_rows {
  lassign $row worst key items
  lassign $key branch reference shared
  lassign [lindex $items 0] judged timed end details
  lassign $details credit reference shared early late
  if {[catch {input_terms $end $details} terms]} {
    puts "FAIL coupling groups $session: $terms"
    exit 1
  }
  lappend input_terms $terms
  lassign $terms launch capture data at_port hold uncertainty sum
  puts $channel ""
  puts $channel [format "I%d  %s: %d ends, worst %.1f ps with the credit, %.1f ps as timed" [incr index] $branch [llength $items] $judged $timed]
  puts $channel "    worst end       [get_full_name [$end startpoint]] to [get_full_name [$end endpoint]]"
  puts $channel "    reference pin   $reference"
  puts $channel [format "    last shared pin %s, early %.1f, late %.1f, credit %.1f" $shared $early $late $credit]
  write_stages $channel "reference, early" $launch "capture, late" $capture
  puts $channel [format "    data early %.1f (%.1f at the port, input delay and driving cell, then %.1f to the register), hold %.1f, uncertainty %.1f" \
    $data $at_port [expr {$data - $at_port}] $hold $uncertainty]
  puts $channel [format "    credited slack %.1f + %.1f - %.1f - %.1f - %.1f = %.1f" [expr {[lindex $launch 3] - [lindex $launch 0]}] \
    $data [expr {[lindex $capture 3] - [lindex $capture 0]}] $hold $uncertainty $sum]
  set leaves [dict create]
  foreach item $items {
    lassign $item item_judged item_timed item_end item_details leaf
    if {![dict exists $leaves $leaf]} {
      dict set leaves $leaf [list 0 $item_judged]
    }
    lassign [dict get $leaves $leaf] count leaf_worst
    dict set leaves $leaf [list [incr count] [expr {min($leaf_worst, $item_judged)}]]
  }
  puts $channel "    leaf buffers:[join [lmap {leaf figures} $leaves {format { %s %d ends %.1f} $leaf {*}$figures}] ,]"
}
puts "coupling groups $session: [llength $input_rows] groups of ends from inputs"

# Group the register paths by both branches below their common pin
set groups [dict create]
foreach record [dict get $by_class registers] {
  lassign $record end judged timed details
  set terms [register_terms $end]
  lassign $terms common launch capture
  set key [list [branch_of [lindex $capture 1] $common] [branch_of [lindex $launch 1] $common] $common]
  dict lappend groups $key [list $judged $end $terms]
}
set register_rows [sorted_groups $groups]
puts $channel ""
puts $channel "Ends between registers, by capture and launch branch below their common pin (the timer removes the pessimism above it)"
puts $channel ""
puts $channel [format "  %-5s %-48s %-48s %5s %9s  %s" group "capture branch" "launch branch" ends slack "common pin"]
set index 0
foreach row $register_rows {
  lassign $row worst key items
  puts $channel [format "  R%-4d %-48s %-48s %5d %9.1f  %s" [incr index] [lindex $key 0] [lindex $key 1] [llength $items] $worst [lindex $key 2]]
}

# Take each register group's worst end apart
set register_terms {}
set index 0
foreach row $register_rows {
  lassign $row worst key items
  lassign $key capture_branch launch_branch
  lassign [lindex $items 0] slack end terms
  lappend register_terms $terms
  lassign $terms common launch capture data hold uncertainty pessimism sum
  set spread [expr {[lindex $capture 0] - [lindex $launch 0]}]
  puts $channel ""
  puts $channel [format "R%d  %s from %s: %d ends, worst %.1f ps" [incr index] $capture_branch $launch_branch [llength $items] $slack]
  puts $channel "    worst end       [get_full_name [$end startpoint]] to [get_full_name [$end endpoint]]"
  puts $channel [format "    common pin      %s, early %.1f, late %.1f, pessimism removed %.1f" \
    [expr {$common eq "" ? "(none)" : $common}] [lindex $launch 0] [lindex $capture 0] $pessimism]
  write_stages $channel "launch, early" $launch "capture, late" $capture
  puts $channel [format "    data early %.1f (clock pin to data pin), hold %.1f, uncertainty %.1f" $data $hold $uncertainty]
  puts $channel [format "    slack %.1f + %.1f - %.1f - %.1f - %.1f = %.1f" [expr {[lindex $launch 3] - [lindex $launch 0]}] \
    $data [expr {[lindex $capture 3] - [lindex $capture 0]}] $hold $uncertainty $sum]
  if {abs($spread - $pessimism) > 0.05} {
    puts $channel [format "    the timer removes %.1f ps of pessimism against a spread of %.1f ps at the common pin, so the terms do not add up to the slack" \
      $pessimism $spread]
  } elseif {abs($sum - $slack) > 0.05} {
    puts [format "FAIL coupling groups %s: the terms of %s add up to %.2f ps against a slack of %.2f ps" \
      $session [get_full_name [$end endpoint]] $sum $slack]
    exit 1
  }
}
puts "coupling groups $session: [llength $register_rows] groups of ends between registers"

# Group the outputs by launch branch
set groups [dict create]
foreach record [dict get $by_class outputs] {
  lassign $record end judged timed details
  set path [$end path]
  lassign [path_tag $path] clock edge
  set data_pins [lreverse [$path pins]]
  set start_index [lsearch -exact [lmap pin $data_pins {get_full_name $pin}] [get_full_name [$end startpoint]]]
  set launch [stages_below [lrange $data_pins 0 [expr {$start_index - 1}]] "" $clock $edge min]
  dict lappend groups [branch_of [lindex $launch 1] ""] [list $judged $end $launch]
}
set output_rows [sorted_groups $groups]
puts $channel ""
puts $channel "Ends at outputs, by launch branch (no credit)"
puts $channel ""
puts $channel [format "  %-48s %5s %9s %8s %8s %8s  %s" "launch branch" ends slack launch data required "worst end"]
foreach row $output_rows {
  lassign $row worst branch items
  lassign [lindex $items 0] slack end launch
  set launch_early [lindex $launch 3]
  puts $channel [format "  %-48s %5d %9.1f %8.1f %8.1f %8.1f  %s to %s" $branch [llength $items] $slack $launch_early \
    [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch_early}] [sta::time_sta_ui [$end required]] \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
}
puts "coupling groups $session: [llength $output_rows] groups of ends at outputs"

# Time the worst end of each group again on nominal wires, so that each
# term and stage shows what the estimate moved
if {$wires eq "estimate" && [llength $input_rows] + [llength $register_rows] > 0} {
  read_spef $spef
  array unset ::arrivals
  array unset ::hold_credits
  set again [worst_slack -min]
  if {abs($again - $nominal_hold) > 0.05} {
    puts [format "FAIL coupling groups %s: nominal wires read again give %.2f ps of hold against %.2f ps" $session $again $nominal_hold]
    exit 1
  }
  puts $channel ""
  puts $channel "Worst ends of the groups on nominal wires; the last column gives each difference under the estimate"
  set index 0
  foreach row $input_rows estimate $input_terms {
    lassign $row worst key items
    lassign [lindex $items 0] judged timed end
    set start [get_full_name [$end startpoint]]
    set finish [get_full_name [$end endpoint]]
    set nominal_end [lindex [sta::find_timing_paths -path_delay min -from [get_ports $start] -to [get_pins $finish] \
      -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] 0]
    if {$nominal_end eq "" || [catch {input_terms $nominal_end [hold_credit $nominal_end $delays]} terms]} {
      puts "FAIL coupling groups $session: no nominal path from $start to $finish"
      exit 1
    }
    lassign $terms launch capture data at_port hold uncertainty sum
    lassign $estimate estimate_launch estimate_capture estimate_data estimate_port estimate_hold estimate_uncertainty estimate_sum
    puts $channel ""
    puts $channel [format "I%d  %s to %s: %.1f ps with the credit, %.1f ps under the estimate" [incr index] $start $finish $sum $estimate_sum]
    write_stages $channel "reference, early" $launch "capture, late" $capture estimate [list $estimate_launch $estimate_capture]
    puts $channel [format "    data early %.1f (%.1f under the estimate), hold %.1f (%.1f), uncertainty %.1f" \
      $data $estimate_data $hold $estimate_hold $uncertainty]
  }
  set index 0
  foreach row $register_rows estimate $register_terms {
    lassign $row worst key items
    lassign [lindex $items 0] slack end
    set start [get_full_name [$end startpoint]]
    set finish [get_full_name [$end endpoint]]
    set nominal_end [lindex [sta::find_timing_paths -path_delay min -from [get_pins $start] -to [get_pins $finish] \
      -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] 0]
    if {$nominal_end eq ""} {
      puts "FAIL coupling groups $session: no nominal path from $start to $finish"
      exit 1
    }
    lassign [register_terms $nominal_end] common launch capture data hold uncertainty pessimism sum
    lassign $estimate estimate_common estimate_launch estimate_capture estimate_data estimate_hold
    puts $channel ""
    puts $channel [format "R%d  %s to %s: %.1f ps, %.1f ps under the estimate" [incr index] $start $finish \
      [get_property $nominal_end slack] $slack]
    write_stages $channel "launch, early" $launch "capture, late" $capture estimate [list $estimate_launch $estimate_capture]
    puts $channel [format "    data early %.1f (%.1f under the estimate), hold %.1f (%.1f), uncertainty %.1f, pessimism removed %.1f" \
      $data $estimate_data $hold $estimate_hold $uncertainty $pessimism]
  }
}
close $channel

puts [format "coupling groups %s: worst slack %.1f ps as timed and %s with the credit, %d ends below %s ps, report in %s" \
  $session $worst_timed [expr {$worst_judged eq "" ? "above $limit ps" : [format "%.1f ps" $worst_judged]}] \
  [dict size $judged_by_end] $limit $report]
exit 0

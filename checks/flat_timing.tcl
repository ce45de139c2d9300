# Flat timing of the top and its partitions

source [file join [file dirname [info script]] coupling_paths.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set platform $::env(PLATFORM_DIR)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set partition_config $::env(FLAT_PARTITION_CONFIG)
set partition_sdc $::env(FLAT_PARTITION_SDC)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set miller ""
if {[info exists ::env(FLAT_MILLER)]} {
  set miller $::env(FLAT_MILLER)
}
set session "$mode $corner"
set prefix [expr {$trial ? "TRIAL " : ""}]
set check [expr {$miller eq "" ? "flat" : "flat coupling"}]
file mkdir $report_dir

# Stop plainly on any missing view; a trial may leave the top unextracted
set inputs [list $top_netlist $partition_netlist $partition_spef $partition_config $partition_sdc]
if {!$trial || $top_spef ne ""} {
  lappend inputs $top_spef
}
set missing {}
foreach file $inputs {
  if {$file eq "" || ![file exists $file]} {
    lappend missing '$file'
  }
}
if {[llength $missing] > 0} {
  puts "FAIL flat timing $session: missing [join $missing {, }]"
  exit 1
}
if {$trial} {
  puts "TRIAL flat timing $session: not a sign-off result[expr {$top_spef eq "" ? "; the top's wires are not extracted" : ""}]"
}

# Read the partition's port budgets, included files after the file's own
# entries. The first entry whose name matches a port binds it.
set budget_reader {
import sys, tomllib
def entries(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    found = data.get("timing", {}).get("port", [])
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found += entries(name)
    return found
def pair(entry, key):
    value = entry.get(key)
    if value is None:
        return "- -"
    if len(value) != 2:
        sys.exit(f"{key} of {entry['name']} holds {len(value)} values, 2 expected")
    return f"{value[0] * 1000:.3f} {value[1] * 1000:.3f}"
for entry in entries(sys.argv[1]):
    names = entry["name"]
    names = [names] if isinstance(names, str) else names
    print(",".join(names), pair(entry, "input_ns"), pair(entry, "output_ns"))
}
if {[catch {exec python3 -c $budget_reader $partition_config} text]} {
  puts "FAIL flat timing $session: the port budgets of $partition_config cannot be read: $text"
  exit 1
}
set budgets {}
foreach line [split [string trim $text] \n] {
  if {[llength $line] != 5} {
    puts "FAIL flat timing $session: unread budget line '$line' from $partition_config"
    exit 1
  }
  lappend budgets $line
}
puts "flat timing $session: [llength $budgets] port budget entries from $partition_config"

# Take the partition's own uncertainties, which its output budgets sit beside
set channel [open $partition_sdc]
set sdc_text [read $channel]
close $channel
foreach kind {setup hold} {
  set values [regexp -all -inline -line "^\\s*set_clock_uncertainty\\s+-$kind\\s+(\[0-9.\]+)\\s" $sdc_text]
  if {[llength $values] != 2} {
    puts "FAIL flat timing $session: [expr {[llength $values] / 2}] $kind uncertainties in $partition_sdc, 1 expected"
    exit 1
  }
  set uncertainty($kind) [lindex $values 1]
}

# Read the cells and macros at this corner
set cell_vts {L R SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt $cell_vts {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the top with every partition copy as its own netlist
puts "flat timing $session: linking $top_netlist with $partition_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier cst_top
set channel [open $top_netlist]
set partitions [lsort [lmap {whole name} [regexp -all -inline {\mcst_bank_group\s+(\S+)\s*\(} [read $channel]] {set name}]]
close $channel
if {[llength $partitions] != 4} {
  puts "FAIL flat timing $session: [llength $partitions] partition copies found, 4 expected"
  exit 1
}

# The estimate scales the coupling capacitors, so each file must hold some
if {$miller ne ""} {
  if {$trial || ![string is double -strict $miller] || $miller < 1} {
    puts "FAIL flat coupling $session: Miller factor '$miller' on a trial or below 1"
    exit 1
  }
  set reach [expr {[info exists ::env(FLAT_REACH)] ? $::env(FLAT_REACH) : ""}]
  if {![string is double -strict $reach] || $reach <= 0} {
    puts "FAIL flat coupling $session: reach '$reach' is not a positive number of ps"
    exit 1
  }
  foreach file [list $top_spef $partition_spef] {
    if {[catch {exec awk {
      /^\*CAP/ { inside = 1; next }
      /^\*(RES|END|CONN|INDUC)/ { inside = 0 }
      inside && NF == 4 { coupling++ }
      END { printf "%d\n", coupling }
    } $file} count] || ![string is integer -strict $count]} {
      puts "FAIL flat coupling $session: $file cannot be read: $count"
      exit 1
    }
    if {$count == 0} {
      puts "FAIL flat coupling $session: $file holds no coupling capacitance"
      exit 1
    }
    puts "flat coupling $session: $count coupling capacitors in $file"
  }
  set_operating_conditions -analysis_type on_chip_variation
}

# Read the extracted wires, each partition copy's under its instance. A net
# that crosses a partition pin is in both files, and the timer adds the two
# parts at the pin.
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}
puts "flat timing $session: parasitics of the top[expr {$top_spef eq "" ? " missing" : ""}] and of [join $partitions {, }]"

# Cut each copy's clock tree at its root while the top's constraints are
# read. The top's port delays then count from the mean clock arrival at the
# top's own registers, as in the top's sign-off, where every partition is a
# macro and none of its registers count.
set clock_roots {}
foreach instance $partitions {
  set found 0
  foreach root [get_pins -quiet -of_objects [get_nets -quiet $instance/core_clk] -filter "direction == input"] {
    if {![get_property $root is_hierarchical]} {
      lappend clock_roots $root
      incr found
    }
  }
  if {$found == 0} {
    puts "FAIL flat timing $session: no clock tree root inside $instance"
    exit 1
  }
}
set_disable_timing $clock_roots

# Constraints of the mode, counted from the built trees
set clock_tree_built 1
read_sdc constraints/cst_top_$mode.sdc
unset_disable_timing $clock_roots
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  puts "flat timing $session: adding constraints from $::env(FLAT_EXTRA_SDC)"
  read_sdc $::env(FLAT_EXTRA_SDC)
}

# The partition's banks and table have a typical view only, so they get the
# same doubled derate as in the partition's own constraints, which the top's
# constraints leave out because the top sees them inside the partition view
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# The coupling estimate: every file again, its coupling counted at the
# Miller factor for late paths and dropped for early ones, clocks included.
# The constraints' reference pins stay those of the nominal wires.
if {$miller ne ""} {
  foreach side [list [list -max $miller] [list -min 0]] {
    lassign $side option factor
    read_spef $option -coupling_reduction_factor $factor $top_spef
    foreach instance $partitions {
      read_spef -path $instance $option -coupling_reduction_factor $factor $partition_spef
    }
  }
  puts "flat coupling $session: coupling at $miller times on late paths and dropped on early ones, in every file"
}

set failed 0

# Split a net report into its driver and load pins or ports
proc net_ends {net} {
  with_output_to_variable text { report_net $net }
  set ends [dict create drivers {} loads {}]
  set section ""
  foreach line [split $text \n] {
    switch -glob -- $line {
      "Driver pins*" { set section drivers }
      "Load pins*" { set section loads }
      "Hierarchical pins*" { set section "" }
      " *" {
        if {$section ne ""} {
          set name [lindex [string trim $line] 0]
          set object [terminal $name]
          if {$object eq ""} {
            error "report_net of $net names $name, which is not in the design"
          }
          dict lappend ends $section $object
        }
      }
      default { set section "" }
    }
  }
  return $ends
}

# List the driver pins that have no parasitics
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set channel [open $report_dir/annotation.rpt]
set annotation [split [read $channel] \n]
close $channel
set counts {}
set listed [dict create unannotated {} partial {}]
set section ""
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    dict lappend listed $section $name
  } elseif {[string trim $line] ne ""} {
    puts "FAIL flat parasitics $session: unread line '$line' in $report_dir/annotation.rpt"
    exit 1
  }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $listed $section]]} {
    puts "FAIL flat parasitics $session: the $section drivers in $report_dir/annotation.rpt do not match their count"
    exit 1
  }
}

# Sort them by whether they drive a load. A driver pin with no net, such as
# a buffer whose output was left open, drives none.
set loaded {}
set unloaded {}
foreach name [dict get $listed unannotated] {
  set object [terminal $name]
  if {$object eq ""} {
    puts "FAIL flat parasitics $session: driver $name of $report_dir/annotation.rpt is not in the design"
    exit 1
  }
  set net [get_nets -quiet -of_objects $object]
  set loads 0
  if {$net ne ""} {
    set loads [llength [dict get [net_ends [get_full_name $net]] loads]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    lappend loaded "$name $loads"
  } else {
    lappend unloaded $name
  }
}
set channel [open $report_dir/unannotated_loaded.rpt w]
puts $channel [join $loaded \n]
close $channel
set channel [open $report_dir/unannotated_unloaded.rpt w]
puts $channel [join $unloaded \n]
close $channel
set partial [dict get $listed partial]
if {[llength $loaded] > 0 || [llength $partial] > 0} {
  if {!$trial} {
    set failed 1
  }
  set examples [lrange [concat [lmap item $loaded {lindex $item 0}] $partial] 0 3]
  puts "${prefix}FAIL flat parasitics $session: [llength $loaded] loaded drivers without parasitics and [llength $partial] with them in part, in $report_dir/unannotated_loaded.rpt and annotation.rpt ([join $examples {, }])"
} else {
  puts "${prefix}PASS flat parasitics $session: every loaded driver has parasitics; [llength $unloaded] drivers without them drive no load, listed in $report_dir/unannotated_unloaded.rpt"
}

# Read the early and late times that a timing report gives a pin for the
# core clock's rising edge, rise and fall together
proc edge_times {command pin} {
  with_output_to_variable text { $command -digits 3 $pin }
  set early {}
  set late {}
  set others {}
  foreach {whole clock edge rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {$clock eq "core_clk" && $edge eq "^"} {
      lappend early $rise_early $fall_early
      lappend late $rise_late $fall_late
    } else {
      lappend others "$clock $edge"
    }
  }
  return [list $early $late $others]
}

# Pick the worst finite time of a list
proc worst {side values} {
  set finite [lsearch -all -inline -regexp $values {^-?[0-9.]+$}]
  if {[llength $finite] == 0} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$finite]
}

# Judge the estimate by slack alone, since the nominal run holds the budgets.
# A path is classed by the pins that its data path passes: one that passes
# a pin of a copy's boundary is a boundary path, scan links from a copy
# back into itself included. Hold paths from inputs get the credit of their
# reference pins. The exit status covers the inputs; make judges the
# verdict lines.
if {$miller ne ""} {
  set boundary {}
  foreach instance $partitions {
    lappend boundary {*}[get_pins $instance/*]
  }
  if {[catch {
    set delays [input_delays $report_dir/constraints.sdc]
    set references [check_references $delays]
    set groups [group_paths $delays $boundary]
  } message]} {
    puts "FAIL flat coupling $session: $message"
    exit 1
  }
  puts "flat coupling $session: [llength $boundary] boundary pins of the copies, [dict size $delays] inputs with delays in $groups groups, $references reference pins of the hold side, each with a clock path"

  # Name the copy that holds a pin, or the top
  proc pin_scope {name} {
    foreach instance $::partitions {
      if {[string match $instance/* $name]} {
        return $instance
      }
    }
    return top
  }

  # Class a path by its data path's pins. A wire from a driver to a load
  # whose nets differ passes a boundary pin.
  proc classify {end} {
    set scopes {}
    set crossings 0
    set previous ""
    foreach point [get_property $end points] {
      set pin [$point pin]
      set scope [pin_scope [get_full_name $pin]]
      if {$scope ni $scopes} {
        lappend scopes $scope
      }
      if {$previous ne "" && [get_property $previous instance] ne [get_property $pin instance]} {
        set from [get_full_name [get_nets -quiet -of_objects $previous]]
        set to [get_full_name [get_nets -quiet -of_objects $pin]]
        if {$from ne $to} {
          incr crossings
        }
      }
      set previous $pin
    }
    if {$crossings > 0 || [llength $scopes] > 1} {
      set class boundary
    } elseif {$scopes eq "top"} {
      set class top
    } else {
      set class copy
    }
    set finish [$end endpoint]
    set ends [expr {[get_property $finish is_port] ? "port" : [pin_scope [get_full_name $finish]]}]
    if {[$end path_group_name] eq "boundary" && $class ne "boundary"} {
      error "[get_full_name [$end startpoint]] to [get_full_name $finish] passes a boundary pin, but its data path's pins make it a $class path"
    }
    return [list $class $ends]
  }

  # Gather both kinds before the boundary list is read, so that the lists
  # of ends stand even where it is missing
  foreach {kind side} {setup max hold min} {
    if {[catch {gather_paths $side $reach $delays classify} records]} {
      puts "FAIL flat coupling $session: $records"
      exit 1
    }
    set gathered($kind) $records
    write_ends $report_dir/$kind.ends $records $reach
  }

  # Read the boundary endpoints at top registers that may stay listed, with
  # the worst slack that each had on the layout that the list was made from
  set list_file [expr {[info exists ::env(FLAT_BOUNDARY_LIST)] ? $::env(FLAT_BOUNDARY_LIST) : ""}]
  if {$list_file eq "" || ![file exists $list_file]} {
    puts "FAIL flat coupling $session: missing list of boundary endpoints '$list_file'"
    exit 1
  }
  set channel [open $list_file]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  if {![string match "# *" [lindex $lines 0]]} {
    puts "FAIL flat coupling $session: $list_file does not begin with a line that says how it was made"
    exit 1
  }
  set listed [dict create]
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]} {
      puts "FAIL flat coupling $session: unread line '$line' in $list_file"
      exit 1
    }
    lassign $line list_session kind slack finish
    if {$list_session eq "${mode}_$corner"} {
      dict set listed $kind $finish $slack
    }
  }
  puts "flat coupling $session: [tcl::mathop::+ 0 {*}[lmap kind [dict keys $listed] {dict size [dict get $listed $kind]}]] boundary endpoints listed for this session in $list_file"

  # Allow 0.05 ps for the rounding of the listed figures
  set rounding 0.05
  set labels {copy "inside one copy" boundary boundary top "top only"}
  foreach {kind side} {setup max hold min} {
    set records $gathered($kind)
    foreach class {copy boundary top} {
      set summary [sum_class $records $class]
      lassign $summary endpoints worst_timed worst_judged failing_timed failing_judged
      set worst_record [lindex $summary end]
      set label "$kind $session [dict get $labels $class]"
      if {$worst_record eq ""} {
        puts [format "PASS flat coupling %s: worst slack above %.1f ps, Miller factor %s" $label $reach $miller]
        continue
      }
      lassign $worst_record record_class ends group timed credit judged start finish
      report_checks -path_delay $side -from [terminal $start] -to [terminal $finish] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/${kind}_$class.rpt

      # A failing boundary endpoint may stay only at a top register that is
      # listed, with a slack no worse than its listed one
      set held_words ""
      if {$class eq "boundary"} {
        set worst_by_end [dict create]
        foreach record $records {
          lassign $record record_class ends group timed credit judged start finish
          if {$record_class eq "boundary" && (![dict exists $worst_by_end $finish] || $judged < [lindex [dict get $worst_by_end $finish] 0])} {
            dict set worst_by_end $finish [list $judged $ends]
          }
        }
        set held 0
        set others 0
        dict for {finish figures} $worst_by_end {
          lassign $figures judged ends
          if {$judged >= 0} {
            continue
          }
          if {$ends eq "top" && [dict exists $listed $kind $finish] && $judged >= [dict get $listed $kind $finish] - $rounding} {
            incr held
          } else {
            incr others
          }
        }
        set held_words [format ", %d of the failing endpoints listed in %s at no worse a slack, %d others" $held $list_file $others]
      }
      set verdict [expr {$failing_judged > 0 ? "FAIL" : "PASS"}]
      puts [format "%s flat coupling %s: %s%s, Miller factor %s, worst path in %s/%s_%s.rpt, ends within %.1f ps in %s/%s.ends" \
        $verdict $label [class_figures $kind $summary $reach] $held_words $miller $report_dir $kind $class $reach $report_dir $kind]
    }
    if {$side eq "min"} {
      report_credit "flat coupling $kind $session" $records $report_dir/hold_credit.rpt
    }
  }
  exit $failed
}

# Mean clock arrival at each copy's registers, midway between early and
# late, with macros and clock gates left out as the budgets count it
set core_clock [get_clocks core_clk]
set period [get_property $core_clock period]
set arrivals [dict create]
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  if {$instance ni $partitions} continue
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "FAIL flat budgets $session: no clock arrival at $name"
    exit 1
  }
  dict lappend arrivals $instance [expr {($early + $late) / 2}]
}
foreach instance $partitions {
  if {![dict exists $arrivals $instance]} {
    puts "FAIL flat budgets $session: no registers of core_clk in $instance"
    exit 1
  }
  set values [dict get $arrivals $instance]
  set mean($instance) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "flat budgets %s: mean clock arrival %.1f ps over %d registers of %s" \
    $session $mean($instance) [llength $values] $instance]
}

# SS holds the latest arrivals to the maximum budgets and FF the earliest to
# the minimum ones. The maximum budgets are shares of the functional cycle,
# so shift mode, with its 10 ns cycle, is held to the minimum ones only. Each figure counts from the copy's mean clock arrival.
# The timer has times only at a net's driver and loads, so each figure takes
# the end of the pin's net that is worse for the budget, and the wire of
# that net counts against it.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set channel [open $report_dir/budgets.rpt w]
puts $channel [format "%-14s %-28s %-6s %-4s %9s %9s  %s" copy port way side figure budget "timed at"]
set results [dict create]
set budget_failures 0
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $instance/] end]
    set base [regsub {\[\d+\]$} $port ""]
    set way [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]

    # Bind the port to its first matching budget entry
    set group ""
    foreach entry $budgets {
      lassign $entry names input_min input_max output_min output_max
      foreach pattern [split $names ,] {
        if {[string match $pattern $base] || [string match $pattern $port]} {
          set group $names
          break
        }
      }
      if {$group ne ""} break
    }
    if {$group eq ""} continue
    set limit [expr {$way eq "input" ? [set input_$side] : [set output_$side]}]
    if {$limit eq "-"} continue

    # Find the net's far ends across the pin
    set inner [get_nets -quiet $name]
    if {$inner eq ""} {
      puts "FAIL flat budgets $session: no net inside $instance for its pin $port"
      exit 1
    }
    set inside_loads {}
    set inside_drivers {}
    foreach leaf [get_pins -of_objects $inner] {
      if {[get_property $leaf is_hierarchical]} continue
      if {[get_property $leaf direction] eq "input"} {
        lappend inside_loads $leaf
      } else {
        lappend inside_drivers $leaf
      }
    }
    set inside_names [lmap leaf $inside_loads {get_full_name $leaf}]
    set ends [net_ends [get_full_name $inner]]
    set outside_loads {}
    foreach load [dict get $ends loads] {
      if {[get_full_name $load] ni $inside_names} {
        lappend outside_loads $load
      }
    }
    with_output_to_variable text { report_constant $pin }
    set constant [lindex $text end]

    # Choose the pins and times that the figure comes from
    switch "$way $side" {
      "input max" { set timed_pins $inside_loads }
      "input min" { set timed_pins [dict get $ends drivers] }
      "output max" { set timed_pins $inside_drivers }
      "output min" { set timed_pins $outside_loads }
    }
    set command [expr {$way eq "input" ? "report_arrival" : "report_required"}]
    if {$constant in {0 1}} {
      set status "constant $constant"
    } elseif {$way eq "input" && [llength $inside_loads] == 0} {
      set status "read nowhere in the partition"
    } elseif {$way eq "output" && [llength $outside_loads] == 0} {
      set status "read nowhere outside the partition"
    } else {
      set status ""
    }

    # Take the worst time over those pins
    set figure ""
    set at ""
    foreach timed $timed_pins {
      lassign [edge_times $command $timed] early late others
      if {[llength $others] > 0} {
        puts "${prefix}FAIL flat budget $session $instance $port: reached from [join $others {, }], while the budget counts from core_clk"
        incr budget_failures
      }
      switch "$way $side" {
        "input max" { set value [worst max $late] }
        "input min" { set value [worst min $early] }
        "output max" { set value [worst min $late] }
        "output min" { set value [worst max $early] }
      }
      if {$value eq ""} continue
      switch "$way $side" {
        "input max" { set value [expr {$value - $mean($instance)}] }
        "input min" { set value [expr {$value - $mean($instance)}] }
        "output max" { set value [expr {$mean($instance) + $period - $uncertainty(setup) - $value}] }
        "output min" { set value [expr {$mean($instance) + $uncertainty(hold) - $value}] }
      }
      if {$figure eq "" || ($side eq "max" && $value > $figure) || ($side eq "min" && $value < $figure)} {
        set figure $value
        set at [get_full_name $timed]
      }
    }
    if {$figure eq ""} {
      if {$status eq ""} {
        puts "${prefix}FAIL flat budget $session $instance $port: no $side time at [join [lmap timed $timed_pins {get_full_name $timed}] {, }]"
        incr budget_failures
        set status "untimed"
      }
      puts $channel [format "%-14s %-28s %-6s %-4s %9s %9.1f  %s" $instance $port $way $side - $limit $status]
      dict lappend results [list $instance $group $way] [list "" "" $status]
      continue
    }
    puts $channel [format "%-14s %-28s %-6s %-4s %9.1f %9.1f  %s" $instance $port $way $side $figure $limit $at]
    dict lappend results [list $instance $group $way] [list $figure $port $limit]
  }
}
close $channel

# Judge the worst figure of each port group and copy
set groups 0
set untimed 0
set quiet_bits 0
dict for {key items} $results {
  lassign $key instance group way
  set figures {}
  foreach item $items {
    if {[lindex $item 0] ne ""} {
      lappend figures $item
    } else {
      incr quiet_bits
    }
  }
  set label "$instance [string map {, {, }} $group] $way $side"
  if {[llength $figures] == 0} {
    set reasons [lsort -unique [lmap item $items {lindex $item 2}]]
    puts "flat budget $session $label: not timed, [join $reasons {; }]"
    incr untimed
    continue
  }
  set order [expr {$side eq "max" ? "-decreasing" : "-increasing"}]
  lassign [lindex [lsort -real -index 0 $order $figures] 0] figure port limit
  set within [expr {$side eq "max" ? $figure <= $limit : $figure >= $limit}]
  set line [format "flat budget %s %s: %.1f ps at %s, budget %.1f ps" $session $label $figure $port $limit]
  if {$within} {
    puts $line
  } elseif {$mode eq "shift" && $side eq "max"} {
    puts "$line, not judged in shift mode"
  } else {
    puts "${prefix}FAIL $line"
    incr budget_failures
  }
  incr groups
}
if {$groups == 0} {
  puts "${prefix}FAIL flat budgets $session: no port group was timed"
  incr budget_failures
}
if {$budget_failures > 0} {
  set failed 1
  puts "${prefix}FAIL flat budgets $session: $budget_failures failures over $groups port groups of the copies, $untimed groups and $quiet_bits port bits not timed, figures in $report_dir/budgets.rpt"
} else {
  puts "${prefix}PASS flat budgets $session: $groups port groups of the copies within their $side budgets, $untimed groups and $quiet_bits port bits not timed, figures in $report_dir/budgets.rpt"
}

# Report the paths
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/hold.rpt

foreach {kind slack tns} [list setup $setup $setup_tns hold $hold $hold_tns] {
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "%s%s flat %s %s: worst slack %.1f ps, total negative %.1f ps, paths in %s/%s.rpt" \
    $prefix $verdict $kind $session $slack $tns $report_dir $kind]
}
exit $failed

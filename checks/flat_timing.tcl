# Flat timing of the top and its partitions

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set platform $::env(PLATFORM_DIR)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set session "$mode $corner"
set prefix [expr {$trial ? "TRIAL " : ""}]
file mkdir $report_dir

# Stop plainly on any missing view; a trial may leave the top unextracted
set inputs [list $top_netlist $partition_netlist $partition_spef]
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

set failed 0

# Find a pin or port by the name that a report printed
proc terminal {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  return $object
}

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

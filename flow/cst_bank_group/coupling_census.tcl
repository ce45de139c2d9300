# Coupling census of the bank group

source [file join [file dirname [file dirname [file normalize [info script]]]] common init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/coupling.tcl

set spef $::env(FLOW_CENSUS_SPEF)
set miller $::env(FLOW_CENSUS_MILLER)
set slack_limit $::env(FLOW_CENSUS_SLACK)

# Name a register's unit: its instance without bit indices or cell suffix
proc unit_of {pin} {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  regsub {\$_\w+_$} $name {} name
  regsub {\[\d+\]$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# Read the misses inside the copies from each list of the flat estimate's
# ends (kind:corner:file), before the layout, so that a bad list stops the
# census at once
set misses [dict create]
set listed 0
foreach item $::env(FLOW_CENSUS_MISSES) {
  if {![regexp {^(setup|hold):([A-Z]+):(.+)$} $item -> kind corner file]} {
    error "census: '$item' is not kind:corner:file"
  }
  if {$corner ni $corners} {
    error "census: corner $corner of $file is not among the census corners $corners"
  }
  if {![file exists $file]} {
    error "census: no $file"
  }
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^(\S+)\s+(-?[0-9]+\.[0-9]+)\s+(\S+)\s+(\S+)$} $line -> class slack start finish]} {
      error "census: unread line $number of $file: '$line'"
    }
    # A slack written as -0.0 was negative before it was rounded
    set below [expr {$slack < $slack_limit || ($slack == $slack_limit && [string index $slack 0] eq "-")}]
    if {$class ne "copies" || !$below} {
      continue
    }
    if {![regexp {^([^/]+)/(.+)$} $start -> copy start] || ![regexp {^([^/]+)/(.+)$} $finish -> other finish] || $copy ne $other} {
      error "census: line $number of $file does not start and end in one copy: '$line'"
    }
    set key [list $kind $corner $start $finish]
    if {![dict exists $misses $key]} {
      dict set misses $key [list $slack {}]
    }
    lassign [dict get $misses $key] worst copies
    dict set misses $key [list [expr {min($worst, $slack)}] [lsort -unique [concat $copies $copy]]]
    incr listed
  }
  close $channel
  puts "census: $number lines of $file read"
}
puts "census: $listed endpoints of the copies below $slack_limit ps, [dict size $misses] paths of the partition"

# Time the partition alone, each corner on its own extraction, then as the
# estimate reads it, so that each path is the one that the estimate found
read_db $::env(FLOW_CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef_dir [file dirname $spef]
proc corner_option {corner} {
  return [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
}
foreach corner $corners {
  read_spef {*}[corner_option $corner] $spef_dir/$corner.spef
}
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
foreach corner $corners {
  read_spef {*}[corner_option $corner] -max -coupling_reduction_factor $miller $spef_dir/$corner.spef
  read_spef {*}[corner_option $corner] -min -coupling_reduction_factor 0 $spef_dir/$corner.spef
}

# Find each net of the layout by the name that the timer and the SPEF give
foreach net [$block getNets] {
  set odb_net([string map {\\ {}} [$net getName]]) $net
}
proc timed_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set name [string map {\\ {}} [get_full_name $net]]
  if {![info exists ::odb_net($name)]} {
    error "census: net $name of [get_full_name $pin] is not in the layout"
  }
  return $name
}

# Trace each miss: the nets of its data path and of both clock paths
set path_nets [dict create]
set clock_nets [dict create]
set alone [dict create]
dict for {key value} $misses {
  lassign $key kind corner start finish
  set side [dict get {setup max hold min} $kind]
  set from [get_pins -quiet $start]
  set to [get_pins -quiet $finish]
  if {$from eq "" || $to eq ""} {
    error "census: $start or $finish is not a pin of the partition"
  }
  set found [find_timing_paths {*}[corner_option $corner] -path_delay $side -from $from -to $to]
  if {[llength $found] != 1} {
    error "census: no $kind path from $start to $finish at $corner"
  }
  set end [lindex $found 0]
  dict set alone $key [get_property $end slack]
  set nets {}
  foreach pin [lreverse [[$end path] pins]] {
    if {[llength $nets] == 0 && [get_full_name $pin] ne $start} {
      continue
    }
    set net [timed_net $pin]
    if {$net ne "" && [lindex $nets end] ne $net} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    error "census: the $kind path from $start to $finish holds no net"
  }
  dict set path_nets $key $nets
  set launch {}
  foreach pin [lreverse [[$end path] pins]] {
    if {[get_full_name $pin] eq $start} {
      break
    }
    set net [timed_net $pin]
    if {$net ne "" && $net ni $launch} {
      lappend launch $net
    }
  }
  set capture {}
  foreach pin [lreverse [[$end target_clk_path] pins]] {
    set net [timed_net $pin]
    if {$net ne "" && $net ni $capture} {
      lappend capture $net
    }
  }
  dict set clock_nets $key [list $launch $capture]
}
puts "census: [dict size $path_nets] paths traced"

# Read the coupling of every net
read_couplings $spef
set report [open $::env(FLOW_CENSUS_REPORT) w]
puts $report "Coupling census of $::env(FLOW_CENSUS_DB) with $spef"
proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return [clock_net_class $net]
  }
  return "other logic"
}
report_wire_classes $report $spef net_class
report_coupled_pairs $report

# Gather the neighbours of every net on the traced paths
set wanted [dict create]
dict for {key nets} $path_nets {
  foreach net $nets {
    dict lappend wanted $net $key
  }
  foreach net [concat {*}[dict get $clock_nets $key]] {
    if {![dict exists $wanted $net]} {
      dict set wanted $net {}
    }
  }
}
foreach key [array names spef_pair] {
  lassign $key first second
  if {[dict exists $wanted $first]} {
    lappend neighbours($first) [list $second $spef_pair($key)]
  }
  if {[dict exists $wanted $second]} {
    lappend neighbours($second) [list $first $spef_pair($key)]
  }
}

# Describe a net: layers, length, ground and coupled capacitance, and its
# largest neighbours with those that are clock nets marked
proc net_figures {name count} {
  if {![info exists ::spef_total($name)]} {
    error "census: net $name has no parasitics in $::spef"
  }
  set lengths [layer_lengths $::odb_net($name)]
  set layers [join [lmap {layer length} [lsort -stride 2 -dictionary $lengths] {format "%s %.1f" $layer $length}] ", "]
  set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  set coupled $::spef_coupled($name)
  set ground [expr {$::spef_total($name) - $coupled}]
  set listed {}
  set clock 0.0
  if {[info exists ::neighbours($name)]} {
    foreach pair [lsort -real -decreasing -index 1 $::neighbours($name)] {
      lassign $pair other value
      set is_clock [expr {[info exists ::odb_net($other)] && [$::odb_net($other) getSigType] eq "CLOCK"}]
      if {$is_clock} {
        set clock [expr {$clock + $value}]
      }
      if {[llength $listed] < $count} {
        lappend listed [format "%s %.2f%s" $other $value [expr {$is_clock ? " clock" : ""}]]
      }
    }
  }
  return [list $length $layers $ground $coupled $clock [join $listed ", "]]
}

# Group the misses by kind, start and end unit and end pin
set groups [dict create]
dict for {key value} $misses {
  lassign $key kind corner start finish
  set group [list $kind $corner [unit_of $start] [unit_of $finish] [file tail $finish]]
  dict lappend groups $group $key
}
puts $report ""
puts $report "Misses of the coupling estimate inside the copies, below $slack_limit ps, by start and end unit"
puts $report [format "%-5s %-6s %5s %6s %9s %9s  %s" kind corner paths copies "flat ps" "alone ps" "start unit -> end unit (pin)"]
set ordered {}
dict for {group keys} $groups {
  set worst [lsort -real -index 1 [lmap key $keys {list $key [lindex [dict get $misses $key] 0]}]]
  lappend ordered [list $group [lindex $worst 0 0] [lindex $worst 0 1] [llength $keys]]
}
set ordered [lsort -real -index 2 $ordered]
if {[llength $ordered] == 0} {
  puts $report "  none in the lists read"
}
foreach item $ordered {
  lassign $item group key worst count
  lassign $group kind corner from to pin
  set copies [llength [lindex [dict get $misses $key] 1]]
  puts $report [format "%-5s %-6s %5d %6d %9.1f %9.1f  %s -> %s (%s)" $kind $corner $count $copies $worst [dict get $alone $key] $from $to $pin]
}

# The worst path of each group, net by net in path order
set columns "%-8s %-40s %9s %9s %9s %9s  %-44s %s"
puts $report ""
puts $report "Worst path of each group: nets in path order, then the clock nets of its launch and capture"
foreach item $ordered {
  lassign $item group key worst count
  lassign $key kind corner start finish
  puts $report ""
  puts $report [format "%s %s, %.1f ps in the flat estimate, %.1f ps alone: %s -> %s" $kind $corner $worst [dict get $alone $key] $start $finish]
  puts $report [format $columns role net "length um" "ground fF" "coupled" "to clocks" layers "largest neighbours (fF)"]
  lassign [dict get $clock_nets $key] launch capture
  set roles {}
  foreach net [dict get $path_nets $key] {
    lappend roles data $net
  }
  foreach net $launch {
    lappend roles [expr {$net in $capture ? "shared" : "launch"}] $net
  }
  foreach net $capture {
    if {$net ni $launch} {
      lappend roles capture $net
    }
  }
  foreach {role net} $roles {
    lassign [net_figures $net [expr {$role eq "data" ? 3 : 2}]] length layers ground coupled clock listed
    puts $report [format $columns $role $net [format %.1f $length] [format %.2f $ground] [format %.2f $coupled] [format %.2f $clock] $layers $listed]
  }
}

# Every net on the traced data paths, the most coupled first
set rows {}
dict for {net keys} $wanted {
  if {[llength $keys] == 0} {
    continue
  }
  lappend rows [list $net [llength $keys] {*}[net_figures $net 4]]
}
puts $report ""
puts $report "Nets on the traced data paths ([llength $rows]), the most coupled first"
puts $report [format "%-40s %5s %9s %9s %9s %9s  %-44s %s" net paths "length um" "ground fF" "coupled" "to clocks" layers "largest neighbours (fF)"]
foreach row [lsort -real -decreasing -index 5 $rows] {
  lassign $row net count length layers ground coupled clock listed
  puts $report [format "%-40s %5d %9.1f %9.2f %9.2f %9.2f  %-44s %s" $net $count $length $ground $coupled $clock $layers $listed]
}
close $report
puts "census: coupling census in $::env(FLOW_CENSUS_REPORT)"

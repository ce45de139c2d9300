# Setup paths of the top under the coupling estimate

source [file join [file dirname [file dirname [file normalize [info script]]]] common init.tcl]
source $flow_dir/common/util.tcl
source $flow_dir/common/coupling.tcl

set spef $::env(FLOW_CENSUS_SPEF)
set miller $::env(FLOW_CENSUS_MILLER)
set paths_file $::env(FLOW_CENSUS_PATHS)
set period 1111.0

# Read the paths, a start and an end pin on each line
if {![file exists $paths_file]} {
  error "census: no $paths_file"
}
set pairs {}
set channel [open $paths_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 2} {
    error "census: unread line $number of $paths_file: '$line'"
  }
  lappend pairs $line
}
close $channel
puts "census: [llength $pairs] paths listed in $paths_file"

# Read the layout on nominal wires
read_db $::env(FLOW_CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $spef
set clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
foreach net [$block getNets] {
  set odb_net([string map {\\ {}} [$net getName]]) $net
}

# Time one path and take its figures from the full report: the clock
# arrivals at both registers, the pessimism removed, and each stage of the
# data path with its cell, fanout, load, slew and delay
proc time_path {start finish {through {}}} {
  set is_port [expr {[string first / $start] < 0}]
  set from [expr {$is_port ? [get_ports -quiet $start] : [get_pins -quiet $start]}]
  set to [get_pins -quiet $finish]
  if {$from eq "" || $to eq ""} {
    error "census: $start or $finish is not a pin of the top"
  }
  set pins {}
  foreach pin $through {
    lappend pins -through [get_pins $pin]
  }
  set found [find_timing_paths -path_delay max -from $from {*}$pins -to $to]
  if {[llength $found] != 1} {
    error "census: no setup path from $start to $finish"
  }
  sta::redirect_string_begin
  report_checks -path_delay max -from $from {*}$pins -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 1
  set text [sta::redirect_string_end]
  set start_cell [file dirname $start]
  set end_cell [file dirname $finish]
  set clock_pins {}
  set stages {}
  set in_data 0
  set crpr ""
  set slack ""
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields end-1] in [list $start_cell/CLK $end_cell/CLK]} {
      lappend clock_pins [lindex $fields end-3]
      continue
    }
    if {!$in_data && [lindex $fields end-1] eq $start && [lindex $fields end-2] in {^ v}} {
      set in_data 1
      set start_time [lindex $fields end-3]
    }
    if {$in_data && [llength $fields] == 8 && [lindex $fields 5] in {^ v}} {
      lassign $fields fanout cap slew delay time edge pin master
      lappend stages [list [file dirname $pin] [string trim $master ()] $fanout $cap $slew $delay $time $pin]
    } elseif {[string match "*data arrival time*" $line]} {
      set in_data 0
      if {![info exists arrival]} {
        set arrival [lindex $fields 0]
      }
    } elseif {[regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set crpr $value
    } elseif {[regexp {(-?[0-9.]+)\s+slack} $line -> value]} {
      set slack $value
    }
  }
  # An input's launch is its arrival at the port, from its reference pin
  if {$is_port} {
    set clock_pins [linsert $clock_pins 0 $start_time]
  }
  if {[llength $clock_pins] != 2 || $crpr eq "" || $slack eq "" || ![info exists arrival]} {
    error "census: unread report of the path from $start to $finish"
  }
  lassign $clock_pins launch capture
  set capture [expr {$capture - $::period}]
  set nets {}
  foreach pin [lreverse [[[lindex $found 0] path] pins]] {
    if {[llength $nets] == 0 && [get_full_name $pin] ne $start} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set name [string map {\\ {}} [get_full_name $net]]
      if {[lindex $nets end] ne $name} {
        lappend nets $name
      }
    }
  }
  return [dict create slack $slack launch $launch capture $capture crpr $crpr \
    data [expr {$arrival - $launch}] stages $stages nets $nets text $text]
}

# Find the worst FIFO read on nominal wires and as the estimate reads
# them, then time every path in both readings. The nominal wires are read
# again last, since the late and early wires stay until they are replaced.
set report [open $::env(FLOW_CENSUS_REPORT) w]
puts $report "Setup paths of $::env(FLOW_CENSUS_DB) at SS with $spef, in ps"
proc read_wires {reading} {
  if {$reading eq "nominal"} {
    read_spef $::spef
  } else {
    read_spef -max -coupling_reduction_factor $::miller $::spef
    read_spef -min -coupling_reduction_factor 0 $::spef
  }
}
foreach reading {nominal estimate} {
  if {$reading eq "estimate"} {
    read_wires estimate
  }
  set worst [lindex [find_timing_paths -path_delay max -to [get_pins *stage_value*/D] -group_path_count 1] 0]
  set worst_start [get_full_name [get_property $worst startpoint]]
  set worst_end [get_full_name [get_property $worst endpoint]]
  puts "census: worst FIFO read $reading [format %.1f [get_property $worst slack]] ps, $worst_start -> $worst_end"
  puts $report [format "Worst FIFO read, %s: %.1f ps from %s to %s" $reading [get_property $worst slack] $worst_start $worst_end]
  lappend pairs [list $worst_start $worst_end]
}
set pairs [lsort -unique $pairs]
foreach reading {estimate nominal} {
  if {$reading eq "nominal"} {
    read_wires nominal
  }
  # Hold the nominal path to the pins of the path under the estimate
  foreach pair $pairs {
    lassign $pair start finish
    set through {}
    if {$reading eq "nominal"} {
      set through [lmap stage [lrange [dict get $timing(estimate,$start,$finish) stages] 1 end] {lindex $stage 7}]
    }
    set timing($reading,$start,$finish) [time_path $start $finish $through]
  }
  puts "census: [llength $pairs] paths timed, $reading"
}

# Summary of each path in both readings
puts $report ""
puts $report "Paths: slack, data path, launch and capture clock at the register pins, pessimism removed (nominal / estimate)"
set columns "%-16s %-16s %-16s %-16s %-16s %-16s  %s -> %s"
puts $report [format $columns slack data launch capture crpr "data stages" start end]
foreach pair $pairs {
  lassign $pair start finish
  set nominal $timing(nominal,$start,$finish)
  set estimate $timing(estimate,$start,$finish)
  set row {}
  foreach key {slack data launch capture crpr} {
    lappend row [format "%.1f / %.1f" [dict get $nominal $key] [dict get $estimate $key]]
  }
  puts $report [format $columns {*}$row [llength [dict get $nominal stages]] $start $finish]
}

# Read the coupling of every net
read_couplings $spef
foreach key [array names spef_pair] {
  lassign $key first second
  lappend neighbours($first) [list $second $spef_pair($key)]
  lappend neighbours($second) [list $first $spef_pair($key)]
}
proc place_of {cell} {
  set inst [$::block findInst $cell]
  if {$inst eq "NULL"} {
    return {- -}
  }
  set box [$inst getBBox]
  return [list [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]]
}

# Each path stage by stage: the driving cell, its place and the distance
# from the cell before it, its net's wire by layer and coupling
set columns "%-34s %-22s %4s %6s %6s %6s %8s %8s %7s %7s %7s  %-30s %s"
foreach pair $pairs {
  lassign $pair start finish
  set nominal $timing(nominal,$start,$finish)
  set estimate $timing(estimate,$start,$finish)
  puts $report ""
  puts $report [format "Path %s -> %s: slack %.1f nominal, %.1f under the estimate" $start $finish [dict get $nominal slack] [dict get $estimate slack]]
  puts $report [format $columns cell master fan "x um" "y um" "step" "nominal" "estimate" "wire um" "total" "coupled" layers "largest neighbours (fF)"]
  set previous ""
  set index 0
  foreach other [dict get $nominal stages] stage [dict get $estimate stages] net [dict get $estimate nets] {
    if {$stage eq ""} {
      break
    }
    lassign $stage cell master fanout cap slew delay
    lassign [place_of $cell] x y
    set step -
    if {$previous ne "" && $x ne "-" && [lindex $previous 0] ne "-"} {
      set step [format %.1f [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]]
    }
    set previous [list $x $y]
    set layers ""
    set length 0.0
    set total 0.0
    set coupled 0.0
    set listed {}
    if {$net ne "" && [info exists odb_net($net)]} {
      set lengths [layer_lengths $odb_net($net)]
      set layers [join [lmap {layer value} [lsort -stride 2 -dictionary $lengths] {format "%s %.1f" $layer $value}] ", "]
      set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
      if {[info exists spef_total($net)]} {
        set total $spef_total($net)
        set coupled $spef_coupled($net)
      }
      if {[info exists neighbours($net)]} {
        foreach item [lrange [lsort -real -decreasing -index 1 $neighbours($net)] 0 2] {
          lappend listed [format "%s %.2f" {*}$item]
        }
      }
    }
    puts $report [format $columns $cell $master $fanout $x $y $step [lindex $other 5] $delay \
      [format %.1f $length] [format %.2f $total] [format %.2f $coupled] $layers [join $listed ", "]]
  }
}

# Full reports of each path under the estimate
puts $report ""
puts $report "Full reports under the estimate"
foreach pair $pairs {
  lassign $pair start finish
  puts $report [dict get $timing(estimate,$start,$finish) text]
}
close $report
puts "census: setup paths in $::env(FLOW_CENSUS_REPORT)"

# Timing and area report

proc inst_place {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Summarize one path: ends, slack, logic depth and where its cells sit
proc path_line {path} {
  set block [ord::get_db_block]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_property $pin instance]]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  set places {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend places [inst_place $inst]
    }
  }
  set depth [expr {max(0, [llength $cells] - 2)}]
  return [format "%8.1f  %-44s %-44s %3d  %s .. %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $depth [lindex $places 0] [lindex $places end]]
}

proc write_timing_report {stage {count 30}} {
  set report $::results/$stage.timing.rpt
  set file [open $report w]
  set setup [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  puts $file [format "Setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, scan controls free" $setup $tns $hold]
  puts $file "\nWorst setup paths: slack (ps), start, end, logic depth, start and end cells (um)"
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $file [path_line $path]
  }

  # Time the functional mode too, with the scan controls held low, because
  # the flow leaves them free and their paths bind only the slow shift mode
  set controls [get_ports -quiet {scan_en test_mode}]
  set_case_analysis 0 $controls
  set func_setup [worst_slack -max]
  set func_tns [total_negative_slack -max]
  puts $file [format "\nFunctional mode: setup WNS %.1f ps, TNS %.1f ps" $func_setup $func_tns]
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $file [path_line $path]
  }
  unset_case_analysis $controls
  set figures [list setup_wns $setup setup_tns $tns hold_wns $hold func_setup_wns $func_setup func_setup_tns $func_tns]

  # Give each corner its own figures where several are loaded
  if {[llength $::corners] > 1} {
    puts $file "\nBy corner: setup WNS, TNS, hold WNS, TNS (ps)"
    foreach corner_name $::corners {
      set lower [string tolower $corner_name]
      set corner_figures [list [worst_slack -max -corner $corner_name] [total_negative_slack -max -corner $corner_name] \
        [worst_slack -min -corner $corner_name] [total_negative_slack -min -corner $corner_name]]
      puts $file [format "%-4s %8.1f %10.1f %8.1f %10.1f" $corner_name {*}$corner_figures]
      foreach name {setup_wns setup_tns hold_wns hold_tns} value $corner_figures {
        lappend figures ${name}_$lower $value
      }
    }
    puts $file "\nWorst hold paths at each corner"
    foreach corner_name $::corners {
      foreach path [find_timing_paths -path_delay min -corner $corner_name -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        puts $file "$corner_name [path_line $path]"
      }
    }
  }
  close $file

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  puts [format "Timing of %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps; functional setup WNS %.1f ps, TNS %.1f ps; paths in %s" \
    $stage $setup $tns $hold $func_setup $func_tns $report]
  return $figures
}

# Measure cells, area and utilization, leaving out the fillers
proc design_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set die [$block getDieArea]
  return [list cells $cells cell_area_um2 $cell_area macro_area_um2 $macro_area \
    core_width_um [expr {[$core dx] / double($dbu)}] core_height_um [expr {[$core dy] / double($dbu)}] \
    die_width_um [expr {[$die dx] / double($dbu)}] die_height_um [expr {[$die dy] / double($dbu)}] \
    utilization [expr {($cell_area + $macro_area) / $core_area}] slvt_share [expr {double($slvt) / max(1, $cells)}]]
}

# Write a stage's figures as name and value lines
proc write_figures {stage figures} {
  set file [open $::results/$stage.figures w]
  dict for {name value} $figures {
    puts $file "$name $value"
  }
  close $file
  puts "Figures of $stage: $figures"
}

# Count the crowded places in a congestion report, none if it was not written
proc congestion_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

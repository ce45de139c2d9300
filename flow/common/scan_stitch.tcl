# Scan chain stitch by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the register or port that drives a net, through buffers and
# inverters, since a register with only an inverted output reaches its
# loads through an inverter
proc data_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        return [list register $driver]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set net [[$driver findITerm A] getNet]
        break
      }
      return [list logic $driver]
    }
  }
  return {}
}

# Tell whether a register is the first stage of a synchronizer
proc first_sync_stage {inst domain} {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {[lsearch -exact $::scan_async_ports $source] >= 0}]
  }
  if {$kind eq "register"} {
    return [expr {[clock_source $source] ne $domain}]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order registers in bands of rows, alternating direction, north or south
proc serpentine {insts band north} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {!$north} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc sort_by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] 0] [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# Connect a pin to the net of a port, making the net if needed
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no scan port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Drive an output port from a net, dropping the tie cell that held it
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

# Return the net on a register's output, making one if it has none
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Split each domain's registers into stripes, one a chain, and thread each
# stripe north along its west half and back south along its east half
set band [expr {4 * 270 * $dbu / 1000}]
set chain_report {}
foreach {domain chains} $scan_chains {
  set pool {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_source $inst] eq $domain} {
      lappend pool $inst
    }
  }
  set pool [sort_by_x $pool]
  set count [llength $chains]
  set total [llength $pool]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $pool $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat \
      [serpentine [lrange $stripe 0 [expr {$middle - 1}]] $band 1] \
      [serpentine [lrange $stripe $middle end] $band 0]]

    # Keep the chain from ending on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_sync_stage [lindex $order $end] $domain]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }

    set net [port_net $scan_in]
    set length 0
    set previous ""
    foreach inst $order {
      [$inst findITerm SI] connect $net
      if {$previous ne ""} {
        lassign [centre $previous] x1 y1
        lassign [centre $inst] x2 y2
        incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      }
      set net [output_net $inst]
      set previous $inst
    }
    drive_port $scan_out $net
    lappend chain_report [list $scan_in $scan_out [format "%d registers, %.0f um between them" [llength $order] [expr {$length / double($dbu)}]]]
  }
}
# Run each top chain through a partition's chains in series, from its first
# scan input to its last scan output
if {[info exists scan_partition_chains]} {
  foreach {name ports} $scan_partition_chains {
    lassign $ports scan_in scan_out
    set inst [$block findInst $name]
    set inputs [lsort -dictionary [lmap iterm [$inst getITerms] {
      expr {[string match scan_in* [[$iterm getMTerm] getName]] ? [[$iterm getMTerm] getName] : [continue]}
    }]]
    set count [llength $inputs]
    set first [$inst findITerm [lindex $inputs 0]]
    set net [port_net $scan_in]
    if {[$first getNet] ne $net} {
      $first disconnect
      $first connect $net
    }
    for {set chain 1} {$chain < $count} {incr chain} {
      set from [$inst findITerm "scan_out\[[expr {$chain - 1}]\]"]
      set to [$inst findITerm "scan_in\[$chain\]"]
      if {[$from getNet] eq "NULL" || [$to getNet] ne [$from getNet]} {
        error "$name: scan_out\[[expr {$chain - 1}]\] does not feed scan_in\[$chain\]"
      }
    }
    set last [$inst findITerm "scan_out\[[expr {$count - 1}]\]"]
    set net [$last getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_$name"]
      $last connect $net
    }
    drive_port $scan_out $net
    lappend chain_report [list $scan_in $scan_out "the $count chains of $name"]
  }
}

foreach chain $chain_report {
  lassign $chain scan_in scan_out description
  puts "Scan chain $scan_in to $scan_out: $description"
}

# Buffer count by kind and cause

# The repair names its cells by purpose: hold, rebuffer and split for timing,
# input and output for the port buffers, max_length, fanout and wire for the
# electrical repair, load_slew for the routed repair's slew buffers in
# front of hardened blocks, and the top's bus plan names its repeaters.
# Each is classed by where its chain of buffers starts and by the pins
# that it finally feeds.

read_db $::env(FLOW_CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_names {^(hold|rebuffer|split|input|output|wire|max_length|fanout|load_slew|repeater)}

proc is_repair_buffer {inst} {
  return [expr {[regexp $::buffer_names [$inst getName]] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}]
}

# Return the port or cell pin that a chain of repair buffers starts from
proc chain_source {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return "port [regsub {\[.*} [$bterm getName] {}]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    if {![is_repair_buffer $driver]} {
      return "cell"
    }
    set inst $driver
  }
  return "cell"
}

# Return the ports and cell pins that a buffer feeds through other repair
# buffers, each as its type and object
proc chain_ends {inst} {
  set ends {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repair_buffer $load]} {
        lappend todo $load
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  return $ends
}

# Return the same ends as port or master and pin names
proc chain_loads {inst} {
  set loads {}
  foreach end [chain_ends $inst] {
    lassign $end type object
    if {$type eq "port"} {
      lappend loads port
    } else {
      lappend loads "[[[$object getInst] getMaster] getName]/[[$object getMTerm] getName]"
    }
  }
  return $loads
}

# Hardened blocks other than the memories
set partition_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      lappend partition_masters [$master getName]
    }
  }
}

# Class every repair buffer
array set count {}
array set area {}
foreach inst [$block getInsts] {
  if {![is_repair_buffer $inst]} {
    continue
  }
  regexp $buffer_names [$inst getName] -> kind
  set source [chain_source $inst]
  set loads [chain_loads $inst]
  set scan_loads [llength [lsearch -all -regexp $loads {^SDFH.*/SI$}]]
  set enable_loads [llength [lsearch -all -regexp $loads {(/SE|/SE[A-Z]*)$}]]
  set partition_loads 0
  foreach load $loads {
    if {[lindex [split $load /] 0] in $partition_masters} {
      incr partition_loads
    }
  }
  if {[string match "port *" $source]} {
    set class "from $source"
  } elseif {[llength [lsearch -all -regexp $loads {^fake}]] > 0} {
    set class "macro inputs"
  } elseif {$partition_loads > 0} {
    set class "partition inputs"
  } elseif {[lsearch -exact $loads port] >= 0} {
    set class "output ports"
  } elseif {[llength $loads] > 0 && $scan_loads == [llength $loads]} {
    set class "scan links"
  } elseif {[llength $loads] > 0 && $enable_loads == [llength $loads]} {
    set class "scan enables"
  } else {
    set class "functional paths"
  }
  set key [list $kind $class]
  incr count($key)
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + $cell_area}]
}

# Report each class and the totals by kind
set report [open $::env(FLOW_CENSUS_REPORT) w]
puts $report [format "%-10s %-28s %7s %10s" kind class cells "area um2"]
array set kind_count {}
array set kind_area {}
foreach key [lsort [array names count]] {
  lassign $key kind class
  puts $report [format "%-10s %-28s %7d %10.1f" $kind $class $count($key) $area($key)]
  if {![info exists kind_count($kind)]} {
    set kind_count($kind) 0
    set kind_area($kind) 0.0
  }
  incr kind_count($kind) $count($key)
  set kind_area($kind) [expr {$kind_area($kind) + $area($key)}]
}
foreach kind [lsort [array names kind_count]] {
  puts $report [format "%-10s %-28s %7d %10.1f" $kind total $kind_count($kind) $kind_area($kind)]
}

# Name a signal family: drop the register suffix that synthesis adds and
# every bit and generate index
proc family_name {name} {
  regsub {\$_.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}

# Name the family of a port, with the sub-core number as N (sc0_req_data
# and sc3_req_data are one bus family)
proc port_family {name} {
  return [regsub {^([a-z]+)[0-9]+_} [family_name $name] {\1N_}]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# Return the kind of a port or pin at either end of a chain: a port, a
# partition or macro pin, a scan pin, a register by its top unit, a clock
# gate or other logic
proc end_kind {end} {
  lassign $end type object
  if {$type ne "pin"} {
    return $type
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[string match fake* [$master getName]] ? "macro pin" : "partition pin"}]
  }
  if {[is_register $master]} {
    if {[[$object getMTerm] getName] in {SI SE}} {
      return "scan pin"
    }
    if {[regexp {^([A-Za-z][A-Za-z0-9_]*)(\\?\[[0-9]+\\?\])*\.} [$inst getName] -> unit]} {
      return "$unit register"
    }
    return register
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate"
  }
  return logic
}

# Return the family that a named end gives, or nothing for logic
proc end_family {end} {
  lassign $end type object
  if {$type eq "port"} {
    return [port_family [$object getName]]
  }
  if {$type ne "pin"} {
    return ""
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set pin [family_name [[$object getMTerm] getName]]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    return "[family_name [$inst getName]]/$pin"
  } elseif {[$master isBlock]} {
    return "partition $pin"
  } elseif {[is_register $master] && $pin ni {SI SE}} {
    return [family_name [$inst getName]]
  }
  return ""
}

proc most_common {names} {
  set best ""
  set best_count 0
  foreach name [lsort -unique $names] {
    set count [llength [lsearch -all -exact $names $name]]
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  return $best
}

# Return the port or pin that drives a net
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

# Return the net that a chain of repair buffers hangs from and its driver
proc chain_root {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {NULL {none {}}}
    }
    set driver [net_driver $net]
    lassign $driver type object
    if {$type ne "pin" || ![is_repair_buffer [$object getInst]]} {
      break
    }
    set inst [$object getInst]
  }
  return [list $net $driver]
}

# Find the named ends nearest a net through logic, forward to the loads or
# back to the drivers, for chains that start and end in unnamed logic
proc cone_families {net direction} {
  set names {}
  set seen [list [$net getId]]
  set todo [list $net]
  for {set level 0} {$level < 8 && [llength $names] == 0 && [llength $todo] > 0} {incr level} {
    set next {}
    foreach net $todo {
      set ends {}
      if {$direction eq "forward"} {
        foreach bterm [$net getBTerms] {
          lappend ends [list port $bterm]
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend ends [list pin $iterm]
          }
        }
      } else {
        lappend ends [net_driver $net]
      }
      foreach end $ends {
        set name [end_family $end]
        if {$name ne ""} {
          lappend names $name
          continue
        }
        lassign $end type object
        if {$type ne "pin"} {
          continue
        }
        foreach iterm [[$object getInst] getITerms] {
          set other [$iterm getNet]
          if {$other eq "NULL" || [$other getSigType] ni {SIGNAL}} {
            continue
          }
          if {($direction eq "forward") == [$iterm isOutputSignal] && [$other getId] ni $seen} {
            lappend seen [$other getId]
            lappend next $other
          }
        }
      }
    }
    set todo [lrange $next 0 2000]
  }
  return $names
}

# Give a buffer its family: the scan chain where it feeds only scan
# inputs, else a partition pin, a port or a register at either end of its
# chain, the chain's net name where synthesis kept one, and last the
# registers and pins nearest through logic
proc buffer_family {root driver ends} {
  set scan 1
  foreach end $ends {
    lassign $end type object
    if {!(($type eq "pin" && [[$object getMTerm] getName] eq "SI") || ($type eq "port" && [string match scan_out* [$object getName]]))} {
      set scan 0
    }
  }
  if {$scan && [llength $ends] > 0} {
    return "scan chain"
  }
  foreach kind {{partition pin} port} {
    set names {}
    foreach end [concat [list $driver] $ends] {
      if {[end_kind $end] eq $kind} {
        lappend names [end_family $end]
      }
    }
    if {[llength $names] > 0} {
      return [most_common $names]
    }
  }
  set name [end_family $driver]
  if {$name ne ""} {
    return $name
  }
  if {$root ne "NULL" && ![regexp {^(_[0-9]+_|net[0-9]+)$} [$root getName]]} {
    return [family_name [$root getName]]
  }
  set names [lmap end $ends {end_family $end}]
  set names [lsearch -all -inline -not -exact $names ""]
  if {[llength $names] > 0} {
    return [most_common $names]
  }
  foreach direction {forward backward} {
    set names {}
    if {$direction eq "forward"} {
      foreach end $ends {
        lassign $end type object
        if {$type eq "pin"} {
          foreach iterm [[$object getInst] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              lappend names {*}[cone_families [$iterm getNet] forward]
            }
          }
        }
      }
    } elseif {$root ne "NULL"} {
      set names [cone_families $root backward]
    }
    if {[llength $names] > 0} {
      return "logic [expr {$direction eq "forward" ? "to" : "from"}] [most_common $names]"
    }
  }
  return "unnamed logic"
}

# Pick the kind of a chain's far end that matters most for its wires
proc load_kind {ends} {
  set kinds [lmap end $ends {end_kind $end}]
  foreach kind {{partition pin} port {macro pin}} {
    if {$kind in $kinds} {
      return $kind
    }
  }
  set registers [lsearch -all -inline -glob $kinds *register]
  if {[llength $registers] > 0} {
    return [most_common $registers]
  }
  if {[llength $kinds] == 0} {
    return none
  }
  return [most_common $kinds]
}

# Measure the routed wire of a net by layer, each segment along its centre
# line, so that a segment's end extensions are not counted
set wire_shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
proc wire_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  $::wire_shapes begin $wire
  while {[$::wire_shapes next $::wire_shape]} {
    if {[$::wire_shape isVia]} {
      continue
    }
    set dx [$::wire_shape getDX]
    set dy [$::wire_shape getDY]
    dict incr lengths [[$::wire_shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  return $lengths
}

# Class every electrical repair buffer by family and ends, with the wire
# of the net that it drives
set layers {M1 M2 M3 M4 M5 M6 M7}
set electrical {^(max_length|fanout|wire|load_slew)[0-9]+$}
set rows {}
set routed 0
foreach inst [$block getInsts] {
  if {![regexp $electrical [$inst getName]] || ![is_repair_buffer $inst]} {
    continue
  }
  lassign [chain_root $inst] root driver
  set ends [chain_ends $inst]
  set family [buffer_family $root $driver $ends]
  set net [[$inst findITerm Y] getNet]
  set lengths {}
  if {$net ne "NULL"} {
    set lengths [wire_lengths $net]
  }
  if {[dict size $lengths] > 0} {
    incr routed
  }
  set by_layer [lmap layer $layers {expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($dbu) : 0.0}}]
  set total 0.0
  dict for {layer length} $lengths {
    set total [expr {$total + $length / double($dbu)}]
  }
  lappend rows [list $family [end_kind $driver] [load_kind $ends] [$inst getName] [[$inst getMaster] getName] \
    [expr {$net eq "NULL" ? "-" : [$net getName]}] [expr {$root eq "NULL" ? "-" : [$root getName]}] $total $by_layer]
}
if {[llength $rows] > 0 && $routed == 0} {
  error "$::env(FLOW_CENSUS_DB) has [llength $rows] electrical repair buffers but no routed wire on the nets that they drive"
}
puts "Electrical repair: [llength $rows] buffers, $routed with routed nets"

# Sum a group of rows: buffers, chains, wire by layer and the longest net
proc sum_rows {rows} {
  set by_layer [lrepeat [llength $::layers] 0.0]
  set total 0.0
  set longest {0.0 - -}
  set roots {}
  foreach row $rows {
    lassign $row family source load name master net root length lengths
    set total [expr {$total + $length}]
    set by_layer [lmap sum $by_layer length_on_layer $lengths {expr {$sum + $length_on_layer}}]
    if {$length > [lindex $longest 0]} {
      set longest [list $length $net $name]
    }
    lappend roots $root
  }
  set high [expr {[lindex $by_layer 5] + [lindex $by_layer 6]}]
  set share [expr {$total > 0 ? 100.0 * $high / $total : 0.0}]
  return [list [llength $rows] [llength [lsort -unique $roots]] $total $by_layer $share $longest]
}

# Report the families, the longest wire first, then each family by its ends
puts $report ""
puts $report "Electrical repair buffers by the net family that their chain serves, with the routed net that each buffer drives"
puts $report "(chains: distinct nets that the chains hang from; layer columns in um; high: share on M6 and M7)"
puts $report ""
set header [format "%-52s %7s %6s %9s %s %6s  %s" family buffers chains "wire um" \
  [join [lmap layer [lrange $layers 1 end] {format %7s $layer}] " "] high "longest net um, buffer"]
puts $report $header
array set by_family {}
foreach row $rows {
  lappend by_family([lindex $row 0]) $row
}
set family_sums {}
foreach family [array names by_family] {
  lappend family_sums [list $family {*}[sum_rows $by_family($family)]]
}
foreach entry [concat [lsort -real -decreasing -index 3 $family_sums] [list [list all {*}[sum_rows $rows]]]] {
  lassign $entry family buffers chains total by_layer share longest
  lassign $longest longest_length longest_net longest_buffer
  puts $report [format "%-52s %7d %6d %9.1f %s %5.1f%%  %.1f %s" $family $buffers $chains $total \
    [join [lmap length [lrange $by_layer 1 end] {format %7.1f $length}] " "] $share $longest_length $longest_buffer]
}
puts $report ""
puts $report [format "%-52s %-26s %-26s %7s %9s %6s" family source load buffers "wire um" high]
foreach entry [lsort -real -decreasing -index 3 $family_sums] {
  set family [lindex $entry 0]
  array unset by_ends
  foreach row $by_family($family) {
    lappend by_ends([lrange $row 1 2]) $row
  }
  foreach ends [lsort [array names by_ends]] {
    lassign [sum_rows $by_ends($ends)] buffers chains total by_layer share
    puts $report [format "%-52s %-26s %-26s %7d %9.1f %5.1f%%" $family {*}$ends $buffers $total $share]
  }
}

# List every buffer where asked, for later study of the long nets
if {[info exists ::env(FLOW_CENSUS_NETS)]} {
  set listing [open $::env(FLOW_CENSUS_NETS) w]
  puts $listing [format "%-16s %-20s %-52s %-26s %-26s %-14s %-22s %9s %s" buffer master family source load net "chain net" "wire um" \
    [join [lmap layer $layers {format %7s $layer}] " "]]
  foreach row [lsort -index 0 $rows] {
    lassign $row family source load name master net root length lengths
    puts $listing [format "%-16s %-20s %-52s %-26s %-26s %-14s %-22s %9.1f %s" $name $master $family $source $load $net $root $length \
      [join [lmap length_on_layer $lengths {format %7.1f $length_on_layer}] " "]]
  }
  close $listing
  puts "Repair buffers listed in $::env(FLOW_CENSUS_NETS)"
}

lassign [sum_rows $rows] buffers chains total by_layer share
puts $report ""
set summary [format "%d electrical repair buffers in %d families, %.0f um driven, %.1f%% on M6 and M7" \
  $buffers [array size by_family] $total $share]
puts $report "Summary: $summary"
puts "Electrical repair: $summary"

close $report
puts "Buffer census of $::env(FLOW_CENSUS_DB) in $::env(FLOW_CENSUS_REPORT)"

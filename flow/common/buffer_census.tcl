# Buffer count by kind and cause

# The repair names its cells by purpose: hold, rebuffer and split for timing,
# input and output for the port buffers, max_length, fanout and wire for the
# electrical repair, and load_slew for the routed repair's slew buffers in
# front of hardened blocks. Each is classed by where its chain of buffers
# starts and by the pins that it finally feeds.

read_db $::env(FLOW_CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_names {^(hold|rebuffer|split|input|output|wire|max_length|fanout|load_slew)}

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

# Return the pins that a buffer feeds through other repair buffers
proc chain_loads {inst} {
  set loads {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend loads port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repair_buffer $load]} {
        lappend todo $load
      } else {
        lappend loads "[[$load getMaster] getName]/[[$iterm getMTerm] getName]"
      }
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
close $report
puts "Buffer census of $::env(FLOW_CENSUS_DB) in $::env(FLOW_CENSUS_REPORT)"

# Shared helpers

# Return the instances of the given masters, or every block instance
proc find_macros {{masters {}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[llength $masters] == 0 || [lsearch -exact $masters [$master getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

# Order instances by name, with numbers compared as numbers
proc sort_by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Return the scan flop that replaces a plain flop, or nothing
proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan flop for [$master getName]"
  }
  return $twin
}

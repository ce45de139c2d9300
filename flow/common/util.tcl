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

# Return the port that a clock net comes from, through clock gates and buffers
proc net_clock_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the port that clocks a register
proc clock_source {inst} {
  return [net_clock_source [[$inst findITerm CLK] getNet]]
}

# Take the clock pins of macros off their nets and return them
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [find_macros $masters] {
    foreach iterm [$inst getITerms] {
      if {[regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [net_clock_source [$iterm getNet]]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Join each detached clock pin to the nearest leaf buffer of its clock's tree
proc attach_to_leaves {detached} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net [$iterm getInst] [net_clock_source $net]]
      }
    }
  }
  foreach item $detached {
    lassign $item pin clock
    set macro_box [[$pin getInst] getBBox]
    set pin_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver source
      if {$source ne $clock} {
        continue
      }
      set box [$driver getBBox]
      set distance [expr {abs([$box xMin] - [$macro_box xMin]) + abs([$box yMin] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of the $clock tree for [[$pin getInst] getName]"
    }
    $pin connect $best
  }
  puts "Clock tree: [llength $detached] macro clock pins joined to the register tree"
}

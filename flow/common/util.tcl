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

# Return where a clock net comes from through buffers and inverters alone:
# a port or the output of another cell, such as a clock gate, with the count
# of inverters on the way
proc clock_root {net} {
  set inverters 0
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $inverters]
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
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list cell [$driver getName] $inverters]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Take the clock pins of macros off their nets and return each pin with its
# net and where that net comes from
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [find_macros $masters] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]] && $net ne "NULL"} {
        lappend detached [list $iterm $net [clock_root $net]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Hang each detached clock pin on the register tree. The pin gets a buffer
# of its own, a copy of the leaf buffer that clocks the register nearest to
# it, driven from that buffer's input, because a macro's clock pin loads a
# leaf like fifty registers and would slow its edges. Only leaves from the
# same port or clock gate as the pin's net serve, never the branch of another
# gate. A gate that clocked macros alone has no tree below it, so its pins go
# back to its own net.
proc attach_to_leaves {detached} {
  set block [ord::get_db_block]
  set sinks {}
  foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} {
      continue
    }
    set root ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" ||
          ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      if {$root eq ""} {
        set root [clock_root $net]
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $net $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set buffered 0
  foreach item $detached {
    lassign $item pin old_net root
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach sink $sinks {
      lassign $sink net sink_root x y
      if {$sink_root ne $root} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $sink
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      if {[lindex $root 0] ne "cell"} {
        error "no leaf of the tree from [lrange $root 0 1] for [[$pin getInst] getName]"
      }
      $pin connect $old_net
      continue
    }

    # Copy the leaf's buffer beside the nearest register
    lassign $best leaf_net leaf_root x y
    set leaf_buffer ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    set master [$leaf_buffer getMaster]
    set name "clkbuf_macro_$buffered"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_macro_$buffered"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  global_connect
  puts "Clock tree: [llength $detached] macro clock pins hung on the register tree, $buffered through buffers of their own"
}

# Count the instances whose master matches a pattern
proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Scan chain order by clock leaf

# The chains are stitched by location before the clock tree exists, so most
# links join registers on different leaves, and the skew between leaves
# gives them hold misses in shift mode. Once the tree is built, each chain
# keeps its registers, its first and its last, and takes the others leaf by
# leaf, so that only the few links between leaves see that skew.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Return the scan inputs that a net reaches through buffers and inverters,
# and whether it reaches the given port. The repair may have put an inverter
# pair on a link, and the new links take the register's own output, so a
# chain's polarity can change, which the scan shift check reads from the
# netlist.
proc chain_loads {net port} {
  set scan_inputs {}
  set reaches_port 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set reaches_port 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_inputs $inst
      } elseif {[reorder_is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return [list $scan_inputs $reaches_port]
}

# Walk a chain from its scan input port to its scan output port
proc walk_chain {scan_in scan_out} {
  set bterm [[ord::get_db_block] findBTerm $scan_in]
  set net [$bterm getNet]
  set order {}
  while {1} {
    lassign [chain_loads $net $scan_out] next reaches_port
    if {$reaches_port && [llength $next] == 0} {
      return $order
    }
    if {[llength $next] != 1} {
      error "chain $scan_in: [llength $next] scan inputs follow [expr {[llength $order] ? [[lindex $order end] getName] : $scan_in}]"
    }
    set inst [lindex $next 0]
    if {[llength $order] > 200000} {
      error "chain $scan_in does not end at $scan_out"
    }
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $scan_in: [$inst getName] drives nothing"
    }
  }
}

# Order points by nearest neighbour from a start point
proc nearest_order {insts x y} {
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[reorder_centre $inst]]
  }
  set ordered {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Remove buffers that feed nothing once their scan inputs have left them
proc remove_idle_buffers {} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![reorder_is_buffer $inst] || [$inst isFixed]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
  return $removed
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc link_figures {order} {
  set across 0
  set length 0
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      if {[leaf_of $inst] ne [leaf_of $previous]} {
        incr across
      }
      lassign [reorder_centre $previous] x1 y1
      lassign [reorder_centre $inst] x2 y2
      incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set previous $inst
  }
  return [list $across $length]
}

set reorder_band [expr {8 * 270 * $dbu / 1000}]
foreach {domain chains} $scan_chains {
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set order [walk_chain $scan_in $scan_out]
    if {[llength $order] < 3} {
      continue
    }
    lassign [link_figures $order] across_before length_before

    # Group the middle registers by leaf, and order the leaves in bands of
    # rows by their centres, alternating direction
    set first [lindex $order 0]
    set last [lindex $order end]
    array unset leaves
    foreach inst [lrange $order 1 end-1] {
      lappend leaves([leaf_of $inst]) $inst
    }
    set keyed {}
    foreach leaf [array names leaves] {
      set sum_x 0
      set sum_y 0
      foreach inst $leaves($leaf) {
        lassign [reorder_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $leaves($leaf)]
      set x [expr {$sum_x / $count}]
      set row [expr {($sum_y / $count) / $reorder_band}]
      lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $leaf]
    }

    # Take each leaf's registers by nearest neighbour from where the chain stands
    set new_order [list $first]
    lassign [reorder_centre $first] x y
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      foreach inst [nearest_order $leaves([lindex $item 2]) $x $y] {
        lappend new_order $inst
        lassign [reorder_centre $inst] x y
      }
    }
    lappend new_order $last

    # Connect each scan input to the output of the register before it
    foreach inst [lrange $new_order 1 end] {
      [$inst findITerm SI] disconnect
    }
    set previous $first
    foreach inst [lrange $new_order 1 end] {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      set previous $inst
    }
    lassign [link_figures $new_order] across_after length_after
    puts [format "Scan reorder %s to %s: %d registers, links between leaves %d before and %d after, %.0f um before and %.0f um after" \
      $scan_in $scan_out [llength $new_order] $across_before $across_after \
      [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]
  }
}
puts "Scan reorder: removed [remove_idle_buffers] buffers left without loads"

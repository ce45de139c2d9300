# Bus families of the top

# A buffer or inverter that the flow added carries its purpose in its name:
# planned repeaters, electrical repair, setup and hold repair. Inverter
# pairs that synthesis wrote stay logic.
set added_names {^(repeater|load_slew|max_length|wire|fanout|rebuffer|split|hold)}
proc is_added_buffer {inst} {
  return [expr {[regexp $::added_names [$inst getName]] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}]
}
proc buffer_kind {inst} {
  regexp $::added_names [$inst getName] -> kind
  if {$kind in {load_slew max_length wire fanout}} {
    return repair
  }
  if {$kind in {rebuffer split}} {
    return setup
  }
  return $kind
}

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

# Walk a logical wire: the net of a driver and every net behind the added
# buffers that it feeds, with the loads at its far ends
proc logical_wire {net} {
  set nets {}
  set buffers {}
  set loads {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_added_buffer $inst]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return [list $nets $buffers $loads]
}

# Trace a net back through the added buffers to the net of its logic driver
proc root_net {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    lassign [net_driver $net] type object
    if {$type ne "pin" || ![is_added_buffer [$object getInst]]} {
      return $net
    }
    set input [[$object getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

proc is_register_inst {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# Mark the root nets of the logic cone behind the given input pins, back
# to registers and ports, with a family, unless a family holds them already
proc mark_cone {pins family} {
  set todo {}
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      lappend todo [root_net [$iterm getNet]]
    }
  }
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[info exists ::net_family([$net getId])]} {
      continue
    }
    set ::net_family([$net getId]) $family
    lassign [net_driver $net] type object
    if {$type ne "pin" || [is_register_inst [$object getInst]]} {
      continue
    }
    foreach input [[$object getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend todo [root_net [$input getNet]]
      }
    }
  }
}

proc mark_bus_families {block} {
  set ::block $block
  set ::dbu [$block getDbUnitsPerMicron]
  # Give the families their nets: the ownership stage's outputs first, then
  # the cones in front of the stage and crossbar registers, and the ports
  array unset ::net_family
  array set ::net_family {}
  set stage_pins {}
  set crossbar_pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_register_inst $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^u_ownership\.g_port\\?\[[0-9]\\?\]\.op_inverted} $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set ::net_family([[$iterm getNet] getId]) "ownership stage"
        }
      }
    }
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
      continue
    }
    if {[regexp {^g_strip\\?\[[0-9]\\?\]\.u_strip\.g_port\\?\[[0-9]\\?\]\.stage_value} $name]} {
      lappend stage_pins $data
    } elseif {[regexp {^g_xbar\\?\[[0-9]\\?\]\.u_xbar\.req_data} $name]} {
      lappend crossbar_pins $data
    }
  }
  mark_cone $stage_pins "FIFO reads"
  mark_cone $crossbar_pins "crossbar request data"
  foreach bterm [$block getBTerms] {
    if {[regexp {^sc[0-9]_req_data} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      set ::net_family([[$bterm getNet] getId]) "request data in"
    }
  }
}

# Places and distances of the plan, in um
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver_point {net} {
  lassign [net_driver $net] type object
  if {$type eq "port"} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  return [pin_point $object]
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Return the point a given length along a bus route: from the driver to
# the repeater lane, along the lane, then to the load
proc route_point {from to length} {
  lassign $::bus_lane x_low y_low x_high y_high
  lassign $from x0 y0
  lassign $to x1 y1
  set lane_y [clamp $y0 $y_low $y_high]
  set corners [list [list $x0 $y0] [list $x0 $lane_y] [list $x1 $lane_y] [list $x1 $y1]]
  set point [lindex $corners end]
  for {set i 0} {$i < 3} {incr i} {
    set step [distance [lindex $corners $i] [lindex $corners [expr {$i + 1}]]]
    if {$length <= $step} {
      lassign [lindex $corners $i] xa ya
      lassign [lindex $corners [expr {$i + 1}]] xb yb
      set share [expr {$step > 0 ? $length / $step : 0.0}]
      set point [list [expr {$xa + ($xb - $xa) * $share}] [expr {$ya + ($yb - $ya) * $share}]]
      break
    }
    set length [expr {$length - $step}]
  }
  lassign $point x y
  return [list [clamp $x $x_low $x_high] [clamp $y $y_low $y_high]]
}

# Return the site of the repeater at a driver: beside a port in its strip,
# or on the lane where the driver stands in the band
proc driver_site {from} {
  lassign $::bus_lane x_low y_low x_high y_high
  lassign $from x y
  set core [$::block getCoreArea]
  set margin 2.0
  if {$x < $x_low} {
    return [list [expr {max($x, [$core xMin] / double($::dbu) + $margin)}] $y]
  }
  if {$x > $x_high} {
    return [list [expr {min($x, [$core xMax] / double($::dbu) - $margin)}] $y]
  }
  return [list $x [clamp $y $y_low $y_high]]
}

# Drive a net from a repeater at its driver, then cut it into repeater
# stages toward its farthest load until every load is within the stage
# length of its driver
proc plan_repeaters {net from spacing master} {
  set repeaters {}
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm [pin_point $iterm]]
      }
    }
    set far ""
    set far_distance 0
    foreach load $loads {
      set reach [distance $from [lindex $load 1]]
      if {$reach > $far_distance} {
        set far_distance $reach
        set far [lindex $load 1]
      }
    }
    if {[llength $repeaters] > 0 && $far_distance <= $spacing} {
      return $repeaters
    }
    if {[llength $repeaters] == 0} {
      set site [driver_site $from]
    } else {
      set site [route_point $from $far $spacing]
    }
    set moved {}
    foreach load $loads {
      lassign $load iterm point
      if {[llength $repeaters] == 0 || [distance $site $point] < [distance $from $point]} {
        lappend moved $iterm
      }
    }
    if {[llength $moved] == 0} {
      return $repeaters
    }
    set names [lmap iterm $moved {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set repeater [insert_buffer -buffer_cell $master -load_pins [get_pins $names] -location $site \
      -buffer_name repeater -net_name bus]
    set inst [$::block findInst [get_full_name $repeater]]
    lappend repeaters $inst
    set net [[$inst findITerm Y] getNet]
    set from $site
  }
}

# Sharpen every bus net whose edge at a load is slower than the plan's
# target: a repair buffer that drives it is sized up to the plan's
# repeater, a planned repeater gets another halfway to its loads, and any
# other driver gets a repeater beside it
proc sharpen_bus_edges {target estimate} {
  if {$estimate ne "extracted"} {
    estimate_parasitics $estimate
  }
  set sized 0
  set added 0
  set refused 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![info exists ::bus_wire([[root_net $net] getId])]} {
      continue
    }
    set worst 0.0
    set loads {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend loads $name
      lassign [pin_point $iterm] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    }
    if {$worst <= $target || [llength $loads] == 0} {
      continue
    }
    set centre [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
    lassign [net_driver $net] type object
    set from [driver_point $net]
    if {$type eq "pin" && [regexp {^repeater} [[$object getInst] getName]]} {
      lassign $from x0 y0
      lassign $centre x1 y1
      set site [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      lassign $::bus_lane x_low y_low x_high y_high
      set site [list [clamp [lindex $site 0] $x_low $x_high] [clamp [lindex $site 1] $y_low $y_high]]
    } elseif {$type eq "pin" && [regexp {^(BUF|HB)} [[[$object getInst] getMaster] getName]]} {
      replace_cell [get_cells [[$object getInst] getName]] $::bus_repeater
      incr sized
      continue
    } else {
      set site [driver_site $from]
    }
    if {[catch {insert_buffer -buffer_cell $::bus_repeater -load_pins [get_pins $loads] \
          -location $site -buffer_name repeater -net_name bus}]} {
      incr refused
      continue
    }
    incr added
  }
  puts "Bus plan: $sized drivers sized up and $added repeaters added for edges over $target ps, $refused nets left as they are"
}

# Mark the bus wires: the family's logical wires whose driver reaches a
# load at the given length or farther
proc mark_bus_wires {length} {
  array unset ::bus_wire
  array set ::bus_wire {}
  foreach id [array names ::net_family] {
    set net [odb::dbNet_getNet $::block $id]
    if {$net eq "NULL"} {
      continue
    }
    lassign [logical_wire $net] nets buffers loads
    set from [driver_point $net]
    foreach load $loads {
      lassign $load type object
      if {$type eq "pin" && [distance $from [pin_point $object]] >= $length} {
        set ::bus_wire($id) 1
        break
      }
    }
  }
}

# Spare cell edits

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_used {}
set eco_rewired {}

# Return a register by its RTL name, whatever suffix synthesis gave it
proc eco_register {name} {
  foreach inst [$::eco_block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z_]+_$} $plain {} plain
    if {$plain eq $name && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no register $name"
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Return the net that drives a pin of a cell
proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the output net of an inverter that a net feeds
proc eco_inverted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [[eco_output $inst] getNet]
    }
  }
  error "no inverter on [$net getName]"
}

# Return the output net of a cell of a kind whose inputs are exactly the nets given
proc eco_gate {pattern nets} {
  set wanted [lsort [lmap net $nets {$net getName}]]
  set first [lindex $nets 0]
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs [[$pin getNet] getName]
      }
    }
    if {[lsort $inputs] eq $wanted} {
      return [[eco_output $inst] getNet]
    }
  }
  error "no $pattern cell on $wanted"
}

# Return the net that an input port drives through its port buffer
proc eco_port_net {name} {
  set net [[$::eco_block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[eco_output $inst] getNet]
    }
  }
  error "no port buffer on $name"
}

proc eco_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    error "net $name exists"
  }
  return [odb::dbNet_create $::eco_block $name]
}

proc eco_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Tell whether a spare still stands as laid: every input on its group's tie
# net and its output unloaded
proc eco_spare_free {inst} {
  if {[lsearch -exact $::eco_used $inst] >= 0} {
    return 0
  }
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ($net eq "NULL" || [$net getName] ne "${group}_low")} {
      return 0
    }
    if {[$iterm isOutputSignal] && $pin ne "QN" && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Take the free spare of a cell nearest to the anchors; reset gates serve
# only their own flops
proc eco_spare {cell anchors {pattern {spare_*}}} {
  lassign [eco_centre $anchors] x y
  set best ""
  set best_distance -1
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || [string match *_reset $name] && $pattern eq {spare_*} ||
        ![string match ${cell}_ASAP7* [[$inst getMaster] getName]] || ![eco_spare_free $inst]} {
      continue
    }
    lassign [eco_centre [list $inst]] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $cell"
  }
  return $best
}

# Wire a spare gate: its inputs to the nets given, its output to a net
proc eco_use {inst inputs output} {
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  if {$output ne ""} {
    [eco_output $inst] connect $output
  }
  $inst setDoNotTouch 1
  lappend ::eco_used $inst
  puts [format "ECO: %-24s %-18s at %s, %s -> %s" [$inst getName] [[$inst getMaster] getName] [inst_place $inst] \
    [join [lmap {pin net} $inputs {format "%s=%s" $pin [$net getName]}] " "] \
    [expr {$output eq "" ? "-" : [$output getName]}]]
  return $inst
}

# Move an existing cell's input to another net
proc eco_rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend ::eco_rewired [list $inst $pin $old $net]
  puts "ECO: [$inst getName]/$pin from [$old getName] to [$net getName]"
}

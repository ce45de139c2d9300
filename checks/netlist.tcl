# Netlist reader and scan chain tracer

# Read a flat netlist written by the layout flow into a dictionary of its
# modules, each with its ports, vector widths, instances and net loads
proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set modules {}
  foreach part [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {[regexp {module\s+(\w+)} $part -> name]} {
      set header_end [string first ";" $part]
      dict set modules $name [parse_module [string range $part $header_end+1 end]]
    }
  }
  return $modules
}

proc parse_module {body} {
  set ports {}
  set ranges {}
  set insts {}
  set loads {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> kind msb lsb name]} {
      if {$msb ne ""} {
        dict set ranges $name [list $msb $lsb]
      }
      if {$kind ne "wire"} {
        dict set ports $name [list $kind $msb $lsb]
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst connections]} {
      continue
    }
    set pins {}
    foreach {whole pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
      set bits [expand_net [string trim $net] $ranges]
      if {[llength $bits] == 1} {
        dict set pins $pin [lindex $bits 0]
        dict lappend loads [lindex $bits 0] [list $inst $pin]
      } else {
        for {set bit 0} {$bit < [llength $bits]} {incr bit} {
          dict set pins "$pin\[$bit\]" [lindex $bits $bit]
          dict lappend loads [lindex $bits $bit] [list $inst "$pin\[$bit\]"]
        }
      }
    }
    dict set insts $inst [list $cell $pins]
  }
  return [dict create ports $ports ranges $ranges insts $insts loads $loads]
}

# Return the bit nets of a connection, least significant first
proc expand_net {net ranges} {
  if {[string index $net 0] eq "\{"} {
    set bits {}
    foreach part [lreverse [split [string range $net 1 end-1] ","]] {
      lappend bits {*}[expand_net [string trim $part] $ranges]
    }
    return $bits
  }
  if {[dict exists $ranges $net]} {
    lassign [dict get $ranges $net] msb lsb
    set bits {}
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend bits "$net\[$bit\]"
    }
    return $bits
  }
  return [list $net]
}

# Return the scan loads of a net, each as {kind instance pin inversions},
# following buffers and inverters
proc scan_loads {module net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[\d+\]$} $net] && [dict exists $module ports scan_out]} {
      lappend found [list port $net {} $inversions]
    }
    if {![dict exists $module loads $net]} {
      continue
    }
    foreach load [dict get $module loads $net] {
      lassign $load inst pin
      lassign [dict get $module insts $inst] cell pins
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell] && $pin eq "A" && [dict exists $pins Y]} {
        lappend queue [list [dict get $pins Y] [expr {$inversions + [string match *INV* $cell]}]]
      } elseif {[regexp {^SDF} $cell] && $pin eq "SI"} {
        lappend found [list register $inst {} $inversions]
      } elseif {[regexp {^scan_in\[\d+\]$} $pin] && [dict exists $::netlist_modules $cell]} {
        lappend found [list block $inst $pin $inversions]
      }
    }
  }
  return $found
}

# Follow a chain from a net to an output port. Return its registers, the
# number of inversions on the way, the port it ends at (or a fault), and the
# partition chains it passes through.
proc trace_chain {module_name net} {
  set module [dict get $::netlist_modules $module_name]
  set registers 0
  set inversions 0
  set through {}
  while 1 {
    set loads [scan_loads $module $net]
    if {[llength $loads] != 1} {
      return [list $registers $inversions "[llength $loads] scan loads on net $net after $registers registers" $through]
    }
    lassign [lindex $loads 0] kind inst pin path_inversions
    incr inversions $path_inversions
    switch $kind {
      port {
        return [list $registers $inversions $inst $through]
      }
      register {
        incr registers
        incr inversions
        lassign [dict get $module insts $inst] cell pins
        if {![dict exists $pins QN]} {
          return [list $registers $inversions "register $inst drives no net" $through]
        }
        set net [dict get $pins QN]
      }
      block {
        lassign [dict get $module insts $inst] cell pins
        lassign [trace_chain $cell $pin] inner_registers inner_inversions inner_end
        if {![regexp {^scan_out\[\d+\]$} $inner_end]} {
          return [list $registers $inversions "$inst $pin: $inner_end" $through]
        }
        incr registers $inner_registers
        incr inversions $inner_inversions
        lappend through "$inst $pin to $inner_end"
        if {![dict exists $pins $inner_end]} {
          return [list $registers $inversions "$inst $inner_end drives no net" $through]
        }
        set net [dict get $pins $inner_end]
      }
    }
  }
}

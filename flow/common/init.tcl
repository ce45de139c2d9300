# Session set-up

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner [string toupper $::env(FLOW_CORNER)]
}
set_thread_count $::env(FLOW_THREADS)
file mkdir $results

source $flow_dir/$level/setup.tcl

# Read the kit and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the cells and the macros' views at one corner, or at each corner
# that FLOW_CORNERS names, the first of them being the main one
set corners [list $corner]
if {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)] > 0} {
  set corners [string toupper $::env(FLOW_CORNERS)]
  set corner [lindex $corners 0]
  define_corners {*}$corners
}
foreach library_corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $library_corner]
  }
  foreach vt $cell_vts {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${library_corner}_nldm_${date}.lib.gz
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${library_corner}_nldm_220123.lib
  }
  # A view of a hardened level names its corner as @corner@
  foreach lib $macro_libs {
    read_liberty {*}$corner_option [string map [list @corner@ [string tolower $library_corner]] $lib]
  }
}
set_dont_use $dont_use

# Read constraints, counting every name or pattern in an object query that
# finds nothing, also where others in the same query do
proc read_flow_sdc {file} {
  set ::flow_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::flow_plain_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
          if {[llength [::flow_plain_COMMAND -quiet {*}$options $pattern]] == 0} {
            lappend ::flow_unmatched "COMMAND $options $pattern"
          }
        }
        if {[llength $patterns] == 0 && [llength [::flow_plain_COMMAND -quiet {*}$options]] == 0} {
          lappend ::flow_unmatched "COMMAND $options"
        }
      }
      return [::flow_plain_COMMAND {*}$args]
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach command $queries {
    rename ::$command {}
    rename ::flow_plain_$command ::$command
  }
  if {$status} {
    error $message
  }
  foreach query $::flow_unmatched {
    puts "Constraint matches nothing: $query"
  }
}

# Bank group floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells as they will be after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set scan_master [scan_twin $master]
  if {$scan_master ne ""} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Take the fixed core and report what the cells fill of it
set macros [find_macros $macro_masters]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set rows $core_rows
set sites $core_sites
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]
puts [format "Floorplan: cells %.1f um2 after the scan swap, macros %.1f um2, core %.2f x %.2f um (%d rows, %d sites), aspect %.3f, %.1f%% filled before the tree and repair" \
  $cell_area $macro_area $width $height $rows $sites [expr {$width / $height}] [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Keep the rails and straps off the die edge, so that only the M6 straps
# become supply pins
set core_right [format %.3f [expr {$core_margin_x + $sites * $site_width}]]
set core_top [format %.3f [expr {$core_margin_y + $rows * $row_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set core_box [$block getCoreArea]
set core_x [expr {[$core_box xMin] / double($dbu)}]
set core_y [expr {[$core_box yMin] / double($dbu)}]

# Place the banks at the west and east edges, pins facing the centre
set banks [sort_by_name [find_macros fakeram_256x64]]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set track_pitch 0.048

# Leave two M4 tracks between the banks of a stack. The upper bank's lowest
# pin lies 0.048 um above its edge, and M4 must keep 0.072 um from a wide
# shape, such as the obstruction of the bank below.
set upper_bottom [expr {floor(($core_top - $bank_height) / $track_pitch + 1e-6) * $track_pitch}]
set stack_bottom [expr {$upper_bottom - $bank_gap - $bank_height}]
set bank_sites [list \
  [list $core_x $stack_bottom MY] \
  [list $core_x $upper_bottom MY] \
  [list [expr {$core_x + $width - $bank_width}] $stack_bottom R0] \
  [list [expr {$core_x + $width - $bank_width}] $upper_bottom R0]]
foreach inst $banks bank_site $bank_sites {
  lassign $bank_site x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Place the table's register file against the north edge, in the middle
set table [find_macros fakeregfile_32x46]
set table_master [[lindex $table 0] getMaster]
set table_x [expr {$core_x + round(($width - [$table_master getWidth] / double($dbu)) / 2.0 / $site_width) * $site_width}]
set table_y [expr {floor(($core_top - [$table_master getHeight] / double($dbu)) / $track_pitch) * $track_pitch}]
place_macro -macro_name [[lindex $table 0] getName] -location [list $table_x $table_y] -orientation R0 -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Cut the rows around the macros and place the taps
tapcell -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep cells out of the halos
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max($core_x, [$box xMin] / double($dbu) - $macro_halo)}]
  set y1 [expr {max($core_y, [$box yMin] / double($dbu) - $macro_halo)}]
  set x2 [expr {min($core_x + $width, [$box xMax] / double($dbu) + $macro_halo)}]
  set y2 [expr {min($core_y + $height, [$box yMax] / double($dbu) + $macro_halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Align the M5 straps so that a pair stands just outside each side of the
# table's halo. The rows there end against the halo, and with the straps
# over it they reached their nearest strap 4 um away on rails of 0.018 um,
# with 7.4 mV of drop at a clock buffer.
set strap_pitch 5.4
set strap_offset [expr {fmod($table_x - $macro_halo - 0.3 - 0.192 - $core_x, $strap_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo $macro_halo
add_pdn_connect -grid banks -layers {M4 M5}

# Give the table's register file M5 straps of its own at a fine pitch. It
# draws about 6 mW through eleven M4 pins of 6 um, and the core's straps
# cross it only once, which left 17.8 mV of drop at it.
define_pdn_grid -name table -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo $macro_halo
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch $table_strap_pitch -offset 0.3
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
pdngen

# Place the pins along the middle of the south edge, in data-flow order: the
# beats of lanes 0 and 1 towards the west banks, those of lanes 2 and 3 east
proc bus_bits {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports [get_ports "$name\[$bit\]"]
  }
  return $ports
}
set lane_bits [expr {[llength [get_ports {req_beat[*]}]] / 4}]
set pin_groups [list \
  [bus_bits req_beat 0 [expr {2 * $lane_bits - 1}]] \
  [get_ports {req_valid req_first req_opcode[*] req_hold req_slot[*] req_mask[*] req_port[*] req_limit[*] req_refuse[*] req_credit}] \
  [get_ports {core_clk rst_n scan_en test_mode scan_in[*] scan_out[*] ecc_inject[*] ecc_inject_done ecc_corrected[*] ecc_uncorrected[*]}] \
  [get_ports {rsp_valid rsp_port[*] rsp_desc[*] rsp_credit[*] release_done release_slot[*]}] \
  [bus_bits req_beat [expr {2 * $lane_bits}] [expr {4 * $lane_bits - 1}]]]
set pin_count 0
foreach group $pin_groups {
  incr pin_count [llength $group]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0} {
    incr signal_ports
  }
}
if {$pin_count != $signal_ports} {
  error "pin groups hold $pin_count of $signal_ports ports"
}
set slot_width [expr {$pin_pitch_tracks * $track_pitch * $strap_slot_factor}]
set pin_start [expr {$core_x + ($width - $pin_count * $slot_width) / 2.0}]
foreach group $pin_groups {
  set group_span [expr {[llength $group] * $slot_width}]
  set_io_pin_constraint -pin_names $group -region bottom:[format %.3f $pin_start]-[format %.3f [expr {$pin_start + $group_span}]]
  set pin_start [expr {$pin_start + $group_span}]
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_pitch_tracks -min_distance_in_tracks

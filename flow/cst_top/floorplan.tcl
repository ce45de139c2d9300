# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set row_pair [expr {2 * [um [$site getHeight]]}]

# Partition origins go on a grid of whole sites and M5 tracks in x and of
# row pairs in y, so that the copies' pins stay on the top's tracks whether
# turned R0 or MX
set origin_grid_x 0.432
set partitions [sort_by_name [find_macros $partition]]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# Lay out the rows: south channel, partitions, band, partitions, north channel
set south_y [snap_down $south_channel $row_pair]
set north_y [snap_up [expr {$south_y + $partition_height + $band_height}] $row_pair]
set die_height [snap_down [expr {$north_y + $partition_height + $north_channel}] $row_pair]

# Lay out the columns: strip, partition, middle channel, partition, strip
set strip_width [expr {max($strip_width_min, ($target_aspect * $die_height - 2 * $partition_width - $middle_channel) / 2.0)}]
set west_x [snap_up [expr {$core_margin_x + $strip_width}] $origin_grid_x]
set east_x [snap_down [expr {$west_x + $partition_width + $middle_channel}] $origin_grid_x]
set core_width [snap_up [expr {$east_x + $partition_width + $strip_width - $core_margin_x}] $origin_grid_x]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
puts [format "Floorplan: partitions %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, band %.2f um, strips %.2f um" \
  $partition_width $partition_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$north_y - $south_y - $partition_height}] [expr {$west_x - $core_margin_x}]]

set core_right [format %.3f [expr {$core_margin_x + $sites * $site_width}]]
set core_top [format %.3f [expr {$core_margin_y + $rows * $row_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Place the partitions with every pin field facing the band
set partition_sites [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y R0] \
  [list $west_x $south_y MX] \
  [list $east_x $south_y MX]]
foreach inst $partitions partition_site $partition_sites {
  lassign $partition_site x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Fence the registers that meet each copy's pins into the band just in
# front of its pin field: its crossbar, its receive FIFOs in both strips
# and their credit registers. Left free, the placer drew them towards the
# ownership stage and the strips, and the flat timing found the top taking
# more of the partition's paths than its budgets give (630.5 ps of the
# 600 ps request budget in layout run 38, 632.1 ps of the 625 ps response
# budget in run 42).
foreach inst $partitions {
  regexp {u_bank_group(\d+)} [$inst getName] -> copy
  set pin_xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend pin_xs [$box xMin] [$box xMax]
    }
  }
  set pin_xs [lsort -integer $pin_xs]
  set fence_x1 [snap_down [um [lindex $pin_xs 0]] $site_width]
  set fence_x2 [snap_up [um [lindex $pin_xs end]] $site_width]
  if {[$inst getOrient] eq "R0"} {
    set fence_y2 [snap_down [expr {$north_y - $partition_halo}] $row_height]
    set fence_y1 [expr {$fence_y2 - $pin_fence_depth}]
  } else {
    set fence_y1 [snap_up [expr {$south_y + $partition_height + $partition_halo}] $row_height]
    set fence_y2 [expr {$fence_y1 + $pin_fence_depth}]
  }
  set region [odb::dbRegion_create $block pin_field_$copy]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}] \
    [expr {round($fence_x2 * $dbu)}] [expr {round($fence_y2 * $dbu)}]
  set group [odb::dbGroup_create $region pin_field_$copy]
  set members_pattern [string map [list @ $copy] \
    {^(g_xbar\[@\]|g_strip\[\d\]\.u_strip\.(g_group\[@\]|bank_rsp_credit\[@\]))}]
  set members 0
  foreach cell [$block getInsts] {
    if {[regexp $members_pattern [string map {\\ {}} [$cell getName]]]} {
      $group addInst $cell
      incr members
    }
  }
  puts [format "Fence pin_field_%s: %d cells in x %.3f to %.3f, y %.3f to %.3f um" \
    $copy $members $fence_x1 $fence_x2 $fence_y1 $fence_y2]
}

# Fence each strip's output stage between the pin fields on its own side,
# at the band's middle. The stage takes the heads of all four receive FIFOs
# and drives its port, and its 96-bit select fanout must stay short. Left
# free, the placer spread one strip's stage over 90 um (layout run 115),
# and the FIFO reads missed the coupling estimate by 171 ps. The fence is
# wide and a quarter full because the heads' wires from both sides meet
# there: 20 um at half fill left the router 57,273 violations (run 117).
set band_middle [expr {($south_y + $partition_height + $north_y) / 2.0}]
set stage_width 40.0
set stage_utilization 0.25
foreach strip {0 1} side {west east} {
  set fence_xs {}
  foreach region [$block getRegions] {
    if {![string match pin_field_* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    if {($side eq "west") == ($centre < $core_margin_x + $core_width / 2.0)} {
      lappend fence_xs $centre
    }
  }
  set stage_x [expr {([lindex $fence_xs 0] + [lindex $fence_xs end]) / 2.0}]
  set stage_pattern [format {^g_strip\[%s\]\.u_strip\.g_port\[\d\]\.stage_value} $strip]
  set members {}
  set area 0.0
  foreach cell [$block getInsts] {
    if {[regexp $stage_pattern [string map {\\ {}} [$cell getName]]]} {
      lappend members $cell
      set master [$cell getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set stage_height [snap_up [expr {$area / $stage_utilization / $stage_width}] $row_height]
  set x1 [snap_down [expr {$stage_x - $stage_width / 2.0}] $site_width]
  set x2 [snap_up [expr {$stage_x + $stage_width / 2.0}] $site_width]
  set y1 [snap_down [expr {$band_middle - $stage_height / 2.0}] $row_height]
  set y2 [expr {$y1 + $stage_height}]
  set region [odb::dbRegion_create $block output_stage_$strip]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region output_stage_$strip]
  foreach cell $members {
    $group addInst $cell
  }
  puts [format "Fence output_stage_%s: %d cells in x %.3f to %.3f, y %.3f to %.3f um" \
    $strip [llength $members] $x1 $x2 $y1 $y2]
}

# Place a queue macro in each port strip, level with the band, pins facing
# the centre; the first strip by name serves the west ports
set track_pitch 0.048
set queues [sort_by_name [find_macros fakeregfile_64x64]]
set queue_master [[lindex $queues 0] getMaster]
set queue_y [snap_down [expr {$band_middle - [um [$queue_master getHeight]] / 2.0}] $track_pitch]
set queue_sites [list \
  [list $core_margin_x $queue_y MY] \
  [list [expr {$core_margin_x + $core_width - [um [$queue_master getWidth]]}] $queue_y R0]]
foreach inst $queues queue_site $queue_sites {
  lassign $queue_site x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
foreach inst [find_macros] {
  $inst setPlacementStatus FIRM
}

# Cut the rows around the macros and place the taps
tapcell -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep cells out of the halos
foreach inst [find_macros] {
  set halo [expr {[[$inst getMaster] getName] eq $partition ? $partition_halo : $macro_halo}]
  set box [$inst getBBox]
  set x1 [expr {max($core_margin_x, [um [$box xMin]] - $halo)}]
  set y1 [expr {max($core_margin_y, [um [$box yMin]] - $halo)}]
  set x2 [expr {min($core_margin_x + $core_width, [um [$box xMax]] + $halo)}]
  set y2 [expr {min($core_margin_y + $core_height, [um [$box yMax]] + $halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Build the power grid: rails and M5/M6 straps between the partitions, M7
# straps over them onto their M6 pins, and the M8/M9 mesh over everything.
# Cuts between M6 and M7 and between M8 and M9 are spread out as the
# kit's spacing rules need, which the default via arrays break. Each
# partition draws about 54 mA a rail through its M6 pins, so M7 runs every
# 5.4 um and M8 every 10.8 um; at half that density the drop at the
# partitions was 2.5%.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -halo $partition_halo
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
define_pdn_grid -name queues -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo $macro_halo
add_pdn_connect -grid queues -layers {M4 M5}
pdngen

# Place the sub-core pins on the west and east edges, one port north and
# one south of the strip's queue macro, whose obstructions would otherwise
# block their wires on M4
set port_span 44.0
set queue_box [[lindex $queues 0] getBBox]
set north_start [expr {[um [$queue_box yMax]] + $macro_halo}]
set south_end [expr {[um [$queue_box yMin]] - $macro_halo}]
foreach {edge upper lower} {left sc0_* sc1_* right sc2_* sc3_*} {
  set_io_pin_constraint -pin_names [get_ports $upper] \
    -region $edge:[format %.3f $north_start]-[format %.3f [expr {$north_start + $port_span}]]
  set_io_pin_constraint -pin_names [get_ports $lower] \
    -region $edge:[format %.3f [expr {$south_end - $port_span}]]-[format %.3f $south_end]
}
# Place the south pins across the mouth of the middle channel, whose
# tracks carry their wires up to the band, so that no channel runs along
# the south edge
set south_ports [get_ports {core_clk core_rst_n hclk hresetn ahb_* scan_* test_mode}]
set south_pins_start [expr {$west_x + $partition_width}]
set south_pins_end $east_x
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[format %.3f $south_pins_start]-[format %.3f $south_pins_end]
place_pins -hor_layers $port_layers_west_east -ver_layers $port_layers_south

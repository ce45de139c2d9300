# Bank group settings

set design cst_bank_group
set cell_vts {L R SL}

# Keep to cells with a scan twin and leave the thin cells out, which crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL*}

# Macros
set macro_masters {fakeram_256x64 fakeregfile_32x46}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}
set macro_orientations {R0 MY}
set bank_gap 0.096
set table_strap_pitch 1.08

# Floorplan
set target_utilization 0.56
# Size the core on the routed area. Taps, the clock tree and repair added 14%
# to the swapped cells in routed run 24, and about 5 points of that were hold
# and scan-enable buffers that the flow no longer needs. The layouts at
# 1.40:1 grew the swapped cells by 11.2% and 12.0%, so 9% keeps the routed
# core under 57.2% and leaves the height where 8% put it.
set cell_growth 0.09
# Take the widest outline the floorplan allows, since the top's die follows
# the partition's height. The banks stack 84 um high at the west and east
# edges, which leaves 16 um of rows below them at this aspect.
set target_aspect 1.40
set macro_halo 2.0
set core_margin_x 0.432
set core_margin_y 0.54

# Pins
set pin_layer M5
set pin_pitch_tracks 3

# The M5 straps take about one pin slot in eight
set strap_slot_factor 1.15

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set power_pin_layer M6

# Placement
set place_density 0.60

# Spare cells: every cell within this distance of a group, and this share of cells at least
set spare_distance 25.0
set spare_fraction 0.012

# Fill, in every threshold voltage
set fill_masters {}
foreach vt $cell_vts {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Picture
set picture_width 600
set routed_picture_width 360
set picture_density 0

# Scan: four chains on core_clk, each from its scan_in bit to its scan_out bit
set scan_chains {core_clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}}
set scan_async_ports {}

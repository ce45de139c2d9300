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
# The core stays at the 1.1 outline, 374 rows of 2,616 sites, whatever the
# netlist holds. The top's floorplan and its port budgets rest on this die
# and its pins, and sizing from the cells would move both for a few more
# flops. Cells that a change adds count against the utilization limit.
set core_rows 374
set core_sites 2616
# What the outline was sized for, which the area census still projects from
set target_utilization 0.56
set cell_growth 0.09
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

# Repair under the coupling estimate: late wires take each coupling capacitor
# at twice its value, early ones none. The setup margin covers the change of
# the rerouted nets.
set coupling_miller 2
set coupling_scope partition
set coupling_setup_margin 10
set coupling_hold_margin 3
set hold_delay_cells {HB*xp67_ASAP7_75t_*}

# Margins of the routed repair on nominal wires. Once the estimate's repair
# is done, the paths nearest to them are those of the ports: the flow reads
# the paths to scan_out 23 ps worse than sign-off does, and those from the
# inputs up to 1 ps better.
set routed_setup_margin 25
set routed_hold_margin 10

# Spare cells: every routed cell within the reach of a full group, and this
# share of cells at least. The groups are sited 2 um inside the reach, since
# legalizing a group's own cells moved cells 1.6 um beyond it in release 1.2.
# Siting at 22 um gave a clock tree one level deeper (layout run 95).
set spare_reach 25.0
set spare_distance 23.0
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

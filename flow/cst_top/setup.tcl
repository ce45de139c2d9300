# Top level settings

set design cst_top
set cell_vts {L R SL}

# Keep to cells with a scan twin and leave the thin cells out, which crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL*}

# Delay cells that only the hold repair may take
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Macros: the queues and the placed partition, whose views the partition's flow writes
set partition cst_bank_group
set partition_views [file normalize [file join $results .. $partition]]
set macro_masters [list fakeregfile_64x64 $partition]
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef $partition_views/$partition.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib $partition_views/${partition}_@corner@.lib]
set macro_orientations {R0 MY MX}

# Floorplan: the band carries the request and response buses past the
# partitions' pin fields, the strips hold the ports' registers and queues
# and take up what the outline's aspect leaves over. The south pins enter
# through the middle channel, so the south channel is only as high as the
# north one; at 8 um it took 3,878 um2 of die in release 1.0.
set target_aspect 1.2
set band_height 56.0
set strip_width_min 12.0
set middle_channel 8.0
set north_channel 2.0
set south_channel 2.0
set macro_halo 2.0
set partition_halo 1.0
set pin_fence_depth 10.8
set core_margin_x 0.432
set core_margin_y 0.54

# Pins
set port_layers_west_east {M4 M6}
set port_layers_south {M5 M7}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set power_pin_layer M9

# Placement
set place_density 0.60

# Bus plan: each family's layers and stage length, the repeater, the
# lane of the band where repeaters stand, clear of the fences, the least
# reach that counts as a bus wire and the edge that the placed stages keep
set bus_repeater BUFx6f_ASAP7_75t_R
set bus_plan {
  "FIFO reads"            {M6-M7 140.0}
  "request data in"       {M4-M5 125.0}
  "ownership stage"       {M2-M5 110.0}
  "crossbar request data" {M2-M5 110.0}
}
set bus_lane {14.0 116.6 303.0 146.9}
set bus_min_length 60.0
set bus_edge_target 150.0

# Band wires as extracted: resistance (kohm/um) and capacitance (fF/um) of
# the bus nets that run mostly on each layer, vias and jogs included, which
# the top's estimates take in place of the kit's averages
set bus_layer_rc {M2 {0.0382 0.217} M4 {0.0274 0.227} M6 {0.0182 0.249}}

# Spare cells: every routed cell within the reach of a full group, and this
# share of cells at least. The groups cover the band's free rows as well as
# the placed cells, since later stages put buffers where no cell stood, and
# are sited 3 um inside the reach for their own legalizing.
set spare_reach 25.0
set spare_distance 22.0
set spare_row_step 4.0
set spare_fraction 0.012

# Hold slack that the routed repair keeps in hand. The top's input ports close
# hold on the routed wires alone, and the sign-off timer read 4.8 ps less than
# the repair on the worst of them at SS in layout run 83, so 17 ps leaves
# about 12 ps at sign-off.
set routed_hold_margin 17.0

# Setup slack that the routed repair aims at, and that hold repair leaves
# the paths. Release 1.3 closed at +136.4 ps at sign-off, whose timer reads
# about 5 ps more than the flow's, and later releases hold it within 10 ps.
set setup_target 130.0

# Repair under the coupling estimate: late wires take each coupling
# capacitor at twice its value, early ones none. The paths through the
# partitions' pins, which the flat run gates as boundary paths, are repaired
# in full. At SS the copies' nominal views read the boundary paths better
# than the flat estimate does, by 16.0 ps of setup on scan_in[2] into
# u_bank_group2 in layout run 104, so the setup margin is the partition's 10
# ps with that on top. At FF the repair times the copies on the partition's
# view under the estimate, and the hold margin is the partition's 3 ps with
# 2 ps for the rerouted nets.
set coupling_miller 2
set coupling_reach 20
set partition_masters {cst_bank_group}
set coupling_setup_margin 26
set coupling_hold_margin 5
# The top's own paths are repaired to the estimate, hold from the inputs
# with its credit. Routing a pass's changes moved its own setup by up to 22
# ps and its hold by up to 19 ps (layout runs 109 and 111): the setup margin
# covers the first, and the later passes the rest.
set coupling_own_setup_margin 20
set coupling_own_hold_margin 2
# Ends that the hold repair leaves short take up to three small buffers at
# their pins, while the pin keeps this much setup under the estimate
set hold_pad_cell BUFx2_ASAP7_75t_R
set hold_pad_most 3
set hold_pad_setup_floor 5.0

# A response ready input drives both a stall register a few gates away and
# the FIFOs' read pointer updates across the strip, which the coupling
# estimate leaves little setup. A hold cell on the net ahead of that fanout
# cost the updates 40 ps under the estimate in layout run 111, so the
# repairs after routing leave these nets alone and pad the short branch.
# The nets from each such pin through its input buffer and the gate behind
# it are kept, where the two branches part.
proc protect_ready_inputs {} {
  set nets [get_nets -of_objects [get_ports sc*_rsp_ready]]
  set front $nets
  foreach stage {buffer gate} {
    set next {}
    foreach net $front {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
    set front $next
    lappend nets {*}$next
  }
  set_dont_touch $nets
  puts "Repair: [llength $nets] nets of the response ready inputs kept free of hold cells"
}
set hold_delay_cells {HB*xp67_ASAP7_75t_*}

# Clock trunk: the buffer that drives each net between the root and the leaf buffers
set clock_trunk_buffer BUFx16f_ASAP7_75t_L

# Fill, in every threshold voltage
set fill_masters {}
foreach vt $cell_vts {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Picture
set picture_width 800
set routed_picture_width 480
set picture_density 0

# Scan: a chain for each domain of the top's registers, and four chains that
# run through the partitions' own chains in series
set scan_chains {core_clk {{scan_in[4] scan_out[4]}} hclk {{scan_in[5] scan_out[5]}}}
set scan_partition_chains {
  u_bank_group0 {scan_in[0] scan_out[0]}
  u_bank_group1 {scan_in[1] scan_out[1]}
  u_bank_group2 {scan_in[2] scan_out[2]}
  u_bank_group3 {scan_in[3] scan_out[3]}
}
set scan_async_ports {core_rst_n hresetn}

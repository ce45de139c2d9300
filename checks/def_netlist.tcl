# Netlist of a placed top level

# Write the netlist of the top's latest layout, with the partition as the
# block that its abstract describes, for a flat timing trial
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(FLAT_PARTITION_LEF)
read_def $::env(FLAT_TOP_DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLAT_TOP_NETLIST)
puts "flat timing trial: wrote $::env(FLAT_TOP_NETLIST) from $::env(FLAT_TOP_DEF)"

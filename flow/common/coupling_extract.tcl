# Extraction for the coupling estimate

# Read the layers, the cells and the routed layout
set platform $::env(PLATFORM_DIR)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Take the cut resistances of the kit's wire settings, which need the
# library's units first
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl

# Keep every coupling capacitor, so that the estimate can scale them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
puts "Coupling extraction: wrote $::env(FLOW_SPEF)"

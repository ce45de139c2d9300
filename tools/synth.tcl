# Synthesis of one level

lassign $argv level netlist reports
set rtl rtl
set package ""
set box_lib ""
foreach word [lrange $argv 3 end] {
  lassign [split $word =] key value
  set $key $value
}
if {$package eq ""} {
  set package $rtl/cst_pkg.sv
}
file mkdir $reports
puts "synth: $level -> $netlist"

# Read the slow corner in every flavour, macros last
set_thread_count 4
set kit $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT SLVT} {
  read_liberty [list \
    $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz]
}
read_liberty [list \
  $kit/lib/NLDM/fakeram_256x64.lib \
  $kit/lib/NLDM/fakeregfile_32x46.lib \
  $kit/lib/NLDM/fakeregfile_64x64.lib]
if {$box_lib ne ""} {
  read_liberty $box_lib
}

# Bar weak sizes, scan flops, latches and flops without a scan twin
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*]

# Estimate wires from the kit's layers
read_lef [list $kit/lef/asap7_tech_1x_201209.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit/lef/fakeram_256x64.lef \
  $kit/lef/fakeregfile_32x46.lef \
  $kit/lef/fakeregfile_64x64.lef]
flow_source $kit/setRC.tcl

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Read the RTL, package first
set sources [list $package]
foreach file [lsort [glob $rtl/*.sv]] {
  if {[file tail $file] ne "cst_pkg.sv"} {
    lappend sources $file
  }
}
if {$level eq "cst_top"} {
  read_rtl -top cst_top -blackbox cst_bank_group {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# Constrain with the flow's constraints of this level
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Build, with inner stages for the equivalence check
synthesize -stages $reports/stages

# Report area, cells and the worst paths
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.txt
report_worst_slack -max > $reports/slack.txt
write_register_record $reports/registers.tsv
file mkdir [file dirname $netlist]
write_netlist $netlist
puts "synth: $level done"

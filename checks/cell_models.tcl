# Cell models for netlist simulation

# The kit ships its behavioural models for the RVT cells only, and repeats
# its primitives in every file. Write them once, with each module copied
# for the LVT and SLVT cells, which differ from RVT in timing alone.
lassign $argv model_dir output
set primitives {}
set modules {}
foreach file [lsort [glob $model_dir/asap7sc7p5t_*_RVT_TT_*.v]] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set block {}
  set name {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(primitive|module)\s+(\w+)} $line -> kind name]} {
      set block {}
    }
    append block $line \n
    if {[regexp {^\s*endprimitive} $line] && ![dict exists $primitives $name]} {
      dict set primitives $name $block
    }
    if {[regexp {^\s*endmodule} $line] && [regsub {_ASAP7_75t_R$} $name {} cell]} {
      dict set modules $cell $block
    }
  }
}

set channel [open $output w]
puts $channel "`timescale 1ns/10ps"
dict for {name block} $primitives {
  puts $channel $block
}
dict for {name block} $modules {
  foreach vt {R L SL} {
    puts $channel [regsub "module\\s+${name}_ASAP7_75t_R\\M" $block "module ${name}_ASAP7_75t_$vt"]
  }
}

# Physical cells have no function
foreach name {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  foreach vt {R L SL} {
    puts $channel "module ${name}_ASAP7_75t_$vt;\nendmodule"
  }
}
close $channel
puts "cell models: [dict size $modules] cells in three threshold voltages, [dict size $primitives] primitives, in $output"

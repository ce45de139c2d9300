# Top level after the metal-only ECO

source [file join [file dirname [file normalize [info script]]] .. cst_top setup.tcl]
set partition_views [file normalize [file join $results .. $partition]]
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef $partition_views/$partition.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib $partition_views/${partition}_@corner@.lib]

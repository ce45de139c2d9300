# Control flop without its reset

# Copy the RTL with the reset of the ingress ready flop taken out, so that
# every scN_req_ready stays unknown while the core is in reset
lassign $argv rtl_dir output_dir
file delete -force $output_dir
file mkdir $output_dir
foreach file [glob $rtl_dir/*.sv] {
  file copy $file $output_dir
}

set file $output_dir/cst_port_ingress.sv
set channel [open $file]
set text [read $channel]
close $channel
set removed [regsub -all -line {^\s*req_ready <= 1'b0;\n} $text {} text]
if {$removed != 1} {
  error "expected one reset of req_ready in $file, found $removed"
}
set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "removed the reset of req_ready in $file"

# Boundary endpoints of the flat coupling estimate

lassign $argv release folder sessions output
puts "boundary list: failing boundary endpoints at top registers in $folder"

# Keep the worst judged slack of each failing endpoint at a top register
set worst [dict create]
foreach session $sessions {
  foreach kind {setup hold} {
    set file $folder/$session/$kind.ends
    if {![file exists $file]} {
      puts "FAIL boundary list: no list of ends $file"
      exit 1
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    foreach line $lines {
      if {[string match "#*" $line]} {
        continue
      }
      if {[llength $line] != 7 || ![string is double -strict [lindex $line 4]]} {
        puts "FAIL boundary list: unread line '$line' in $file"
        exit 1
      }
      lassign $line class ends timed credit judged start finish

      # A miss of less than 0.005 ps is written as -0.00, which still counts
      if {$class ne "boundary" || $ends ne "top" || ![string match -* $judged]} {
        continue
      }
      set key [list $session $kind $finish]
      if {![dict exists $worst $key] || $judged < [dict get $worst $key]} {
        dict set worst $key $judged
      }
    }
  }
}

# Write them one to a line, after the line that says how they were made
set channel [open $output w]
puts $channel "# Written by make coupling-boundary-list (checks/coupling_boundary_list.tcl) from the flat coupling sessions of $release in $folder: boundary endpoints at top registers that miss the estimate, with the worst slack in ps of each session and kind"
puts $channel "# session kind slack endpoint"
foreach key [lsort [dict keys $worst]] {
  lassign $key session kind finish
  puts $channel [format "%s %s %.2f %s" $session $kind [dict get $worst $key] $finish]
}
close $channel
puts "boundary list: [dict size $worst] endpoints written to $output"

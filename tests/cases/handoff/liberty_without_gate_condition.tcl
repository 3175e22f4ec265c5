# expect: no ICG clock condition in
set work [lindex $argv 0]
file mkdir $work
set library $work/plain_SEQ.lib
set out [open $library w]
puts $out "library (plain) { cell (DFFHQNx1) { area : 1; } }"
close $out
set ::env(LPC_HANDOFF_WORK) $work
source [file join [file dirname [info script]] ../../../flow/handoff/libraries.tcl]
ungated_copy $library

# expect: feed point of VSS on M8, not on the M9 straps
set work [lindex $argv 0]
file mkdir $work
set power $work/power.toml
set out [open $power w]
puts $out "\[power\]\nsources.VDD = \[\n  \[\"M9\", 16.160, 23.800\],\n\]\nsources.VSS = \[\n  \[\"M8\", 26.160, 3.800\],\n\]"
close $out
source [file join [file dirname [info script]] ../../../flow/handoff/power_inputs.tcl]
feed_points $power

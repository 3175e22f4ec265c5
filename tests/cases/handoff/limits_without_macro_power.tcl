# expect: no macro write power in
set work [lindex $argv 0]
file mkdir $work
set limits $work/limits.toml
set out [open $limits w]
puts $out "kind = \"block\"\n\[power\]\n"
close $out
source [file join [file dirname [info script]] ../../../flow/handoff/power_inputs.tcl]
macro_write_power $limits

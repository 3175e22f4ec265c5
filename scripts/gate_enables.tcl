# Setup slack at the enable pin of every clock gate, func mode, SS, on the
# database, extraction and effective constraints of a sign-off run.
# Sign-off's slack check judges every endpoint but names only the worst
# path; this lists the worst path to each ENA pin, least slack first.
#   LPC_SIGNOFF_RUN=build/signoff/lpc openroad -no_splash -no_init -exit scripts/gate_enables.tcl
# The Liberty files are the ones that sign-off's SS session read, taken
# from its script. A gate without a timed path is listed as unconstrained,
# and a missing input stops the script.
set run [file normalize $::env(LPC_SIGNOFF_RUN)]
set sta $run/timing/func/SS/sta.tcl
foreach file [list $sta $run/layout/final.odb $run/parasitics/SS.spef $run/timing/func/SS/effective.sdc] {
  if {![file exists $file]} { error "gate enables: no $file" }
}
set stream [open $sta]
set line [lsearch -inline -regexp [split [read $stream] \n] {^set ::so::libs }]
close $stream
if {$line eq ""} { error "gate enables: no Liberty list in $sta" }
eval [string map {::so::libs libs} $line]
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $run/timing/func/SS/effective.sdc
set rows {}
set open {}
foreach pin [get_pins -hierarchical */ENA] {
  set path [find_timing_paths -to $pin -path_delay max]
  if {[llength $path] == 0} {
    lappend open [get_full_name $pin]
    continue
  }
  lappend rows [list [format %.1f [expr {[get_property $path slack] * 1000.0}]] [get_full_name $pin] [get_full_name [get_property $path startpoint]]]
}
puts "gate enables: [llength $rows] timed, [llength $open] unconstrained"
foreach row [lsort -real -index 0 $rows] { puts "enable [lindex $row 0] ps [lindex $row 1] from [lindex $row 2]" }
foreach pin $open { puts "enable unconstrained $pin" }

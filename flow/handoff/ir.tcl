set work $::env(LPC_HANDOFF_WORK)

# The revision's sign-off run writes the bench workload's activity of every
# pin of the final netlist, so that run must come before the hand-off.
set activity $::env(LPC_HANDOFF_ACTIVITY)
if {![file isfile $activity] || [file size $activity] == 0} {
  error "no workload activity $activity: run the revision's sign-off first"
}

# libraries of the typical corner, at which the power is estimated
source $::env(PLATFORM_TCL)
source $::env(LPC_FLOW)/handoff/libraries.tcl
read_corner TT

# layout and constraints
read_db $::env(LPC_HANDOFF_ODB)
read_spef $::env(LPC_HANDOFF_SPEF)
read_sdc $::env(LPC_HANDOFF_SDC)

# grid resistance
# The kit's RC settings stop at V8, so the M8 to M9 vias take V8's
# resistance, and M8 and M9 take the extraction rules' 8.4 and 8.9 ohm/um at
# their width. These are written into the database per square, since
# set_layer_rc leaves about 1e-9 ohm there and the report lists the
# database's values.
set tech [ord::get_db_tech]
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]
foreach {name ohms_per_um} {M8 8.4 M9 8.9} {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$ohms_per_um * [ord::dbu_to_microns [$layer getWidth]]}]
}
set resistance [join [lmap name {M7 M8 M9 V7 V8 V9} {
  format "%s %.3g" $name [[$tech findLayer $name] getResistance]
}] ", "]

# feed points
source $::env(LPC_FLOW)/handoff/power_inputs.tcl
set feeds [feed_points $::env(LPC_HANDOFF_SOURCES)]
foreach {rail volts} {VDD 0.7 VSS 0.0} {
  set sources [open $work/$rail.vsrc w]
  foreach point [dict get $feeds $rail] {
    puts $sources "[lindex $point 0], [lindex $point 1], 1.6, $volts"
  }
  close $sources
}

# Each macro's Liberty power at the activity in force gets the
# specification's write power added, and both rails are analyzed.
set macro_power [macro_write_power $::env(LPC_HANDOFF_LIMITS)]
proc analyze_rails {suffix activity_line} {
  global work feeds macro_power resistance
  foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    set master [get_property $inst ref_name]
    if {![dict exists $macro_power $master]} {
      error "no write power for macro $master"
    }
    set total [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] + [dict get $macro_power $master] * 1e-3}]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $total
  }

  foreach {rail volts} {VDD 0.7 VSS 0.0} {
    set report $::env(LPC_HANDOFF_DIR)/ir_$rail$suffix.rpt
    set out [open $report w]
    puts $out "lpc static IR drop of $rail at TT, func mode"
    puts $out "database $::env(LPC_HANDOFF_ODB)"
    puts $out "parasitics $::env(LPC_HANDOFF_SPEF)"
    puts $out $activity_line
    puts $out "macros at their Liberty power plus the write power of $::env(LPC_HANDOFF_LIMITS)"
    puts $out "sources [llength [dict get $feeds $rail]] points on M9 from $::env(LPC_HANDOFF_SOURCES)"
    puts $out "resistance in ohm per square or cut: $resistance"
    puts $out ""
    close $out
    tee -file $report -append -quiet {report_power -digits 4}
    set_pdnsim_net_voltage -net $rail -voltage $volts
    tee -file $report -append -quiet \
      [list analyze_power_grid -net $rail -vsrc $work/$rail.vsrc -voltage_file $work/$rail${suffix}_voltage.csv]
  }
}

# workload activity
# The file names the array it fills without creating its namespace.
namespace eval ::so {}
source $activity
tee -quiet -variable annotation report_activity_annotation
set annotated 0
set pins 0
foreach line [split [string trim $annotation] \n] {
  if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    error "unreadable line of the activity annotation: $line"
  }
  if {$origin ne "unannotated"} {
    incr annotated $count
  }
  incr pins $count
}
if {!$pins} {
  error "the activity annotation counts no pins"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "handoff ir: %d of %d pins and ports (%.2f%%) have a workload activity from %s" $annotated $pins $share $activity]
if {$share < 95.0} {
  error [format "only %.2f%% of the design's pins and ports (%d of %d) have a workload activity in %s, under 95%%" \
    $share $annotated $pins $activity]
}
analyze_rails "" [format "activity workload of %s, on %d of %d pins and ports (%.2f%%)" $activity $annotated $pins $share]

# input activity of 0.1
# Every input toggles in a tenth of its clock's cycles and the registers pass
# it on.
unset_power_activity -pins [get_pins -hierarchical *]
unset_power_activity -input_ports [concat [all_inputs -no_clocks] [all_outputs]]
set_power_activity -input -activity 0.1
analyze_rails _input_0.1 "activity 0.1 at the inputs, not the workload"

set work $::env(LPC_HANDOFF_WORK)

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
# resistance, and M8 and M9 take the extraction rules' values.
[[ord::get_db_tech] findLayer V9] setResistance [[[ord::get_db_tech] findLayer V8] getResistance]
source $::env(LPC_FLOW)/layer_rc.tcl

# activity
# No workload is read, so every input toggles in a tenth of its clock's
# cycles and the registers pass it on.
set_power_activity -input -activity 0.1

# macro power
# Each macro's Liberty power gets the specification's write power added.
source $::env(LPC_FLOW)/handoff/power_inputs.tcl
set macro_power [macro_write_power $::env(LPC_HANDOFF_LIMITS)]
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
  set master [get_property $inst ref_name]
  if {![dict exists $macro_power $master]} {
    error "no write power for macro $master"
  }
  set total [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] + [dict get $macro_power $master] * 1e-3}]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $total
}

# feed points
set feeds [feed_points $::env(LPC_HANDOFF_SOURCES)]

# drop of each rail
foreach {rail volts} {VDD 0.7 VSS 0.0} {
  set sources [open $work/$rail.vsrc w]
  foreach point [dict get $feeds $rail] {
    puts $sources "[lindex $point 0], [lindex $point 1], 1.6, $volts"
  }
  close $sources

  set report $::env(LPC_HANDOFF_DIR)/ir_$rail.rpt
  set out [open $report w]
  puts $out "lpc static IR drop of $rail at TT, func mode"
  puts $out "database $::env(LPC_HANDOFF_ODB)"
  puts $out "parasitics $::env(LPC_HANDOFF_SPEF)"
  puts $out "activity 0.1 at the inputs, macros at their Liberty power plus the write power of $::env(LPC_HANDOFF_LIMITS)"
  puts $out "sources [llength [dict get $feeds $rail]] points on M9 from $::env(LPC_HANDOFF_SOURCES)"
  puts $out ""
  close $out
  tee -file $report -append -quiet {report_power -digits 4}
  set_pdnsim_net_voltage -net $rail -voltage $volts
  tee -file $report -append -quiet \
    [list analyze_power_grid -net $rail -vsrc $work/$rail.vsrc -voltage_file $work/${rail}_voltage.csv]
}

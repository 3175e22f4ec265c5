# libraries of every corner
source $::env(PLATFORM_TCL)
source $::env(LPC_FLOW)/handoff/libraries.tcl
define_corners SS TT FF
foreach corner {SS TT FF} {
  read_corner $corner $corner
}

# layout
read_db $::env(LPC_HANDOFF_ODB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(LPC_HANDOFF_SPEF_$corner)
}

# The port budgets count from the register clock pin nearest the mean
# arrival, which the constraints look up once the tree is marked built.
# With all three corners loaded, the pin chosen is the one nearest the
# mean at every corner.
set ::env(SIGNOFF_MODE) $::env(LPC_HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(LPC_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(LPC_HANDOFF_OUT)

# mean arrival at the registers, which the port delays count from
foreach clock {core_clk apb_clk} {
  set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
  foreach corner {SS TT FF} {
    puts [format "handoff %s %s %s: mean arrival %.1f ps, port delays from %s" $::env(LPC_HANDOFF_MODE) \
      $clock $corner [mean_clock_arrival $clock $corner] $reference]
  }
}

# timing model constraints
# The model's arcs start at the ports, so the neighbors' driving cell is
# left out: on the clock port it would be counted into every arc.
if {[info exists ::env(LPC_HANDOFF_MODEL_SDC)]} {
  set written [open $::env(LPC_HANDOFF_OUT)]
  set model [open $::env(LPC_HANDOFF_MODEL_SDC) w]
  foreach line [split [read $written] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $model $line
    }
  }
  close $written
  close $model
}

# repair against global-route parasitics
# The stock steps, with margins for what routing takes (LPC_GRT_*_MARGIN*),
# the hold cells allowed as in the tree step, and a hold buffer budget of
# LPC_GRT_HOLD_BUFFER_PERCENT (2%) of the instances, since what hold repair
# leaves goes to the ECO on the routed database.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(LPC_GRT_SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(LPC_GRT_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# hold margin by class of path
# Each endpoint is classed by its worst hold path: a shift path between
# neighbors on one leaf net, another shift path, a macro input, a path from
# or to a port, or any other. Routing takes a different amount of slack from each class, so each
# gets its own margin (LPC_GRT_HOLD_MARGINS), and hold repair runs once a
# class with the other classes' endpoints set aside.
proc lpc_clock_net {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set clock [get_pins -quiet $cell/CLK]
  if {![llength $clock]} {
    return ""
  }
  return [get_full_name [get_nets -of_objects $clock]]
}

set classes {}
set listed [expr {[tcl::mathfunc::max {*}[dict values $::env(LPC_GRT_HOLD_MARGINS)]] + 5}]
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $listed] {
  lappend classes [list [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
set members {}
foreach entry $classes {
  lassign $entry end_name start_name
  if {![string match */* $end_name] || ![string match */* $start_name]} {
    set class port
  } elseif {[string match fakeram* [get_property [get_cells -of_objects [get_pins $end_name]] ref_name]]} {
    set class macro
  } elseif {[string match */SI $end_name]} {
    set class [expr {[lpc_clock_net [get_pins $start_name]] eq [lpc_clock_net [get_pins $end_name]] ? "scan_leaf" : "scan"}]
  } else {
    set class other
  }
  dict lappend members $class $end_name
}
dict for {class margin} $::env(LPC_GRT_HOLD_MARGINS) {
  set count [expr {[dict exists $members $class] ? [llength [dict get $members $class]] : 0}]
  puts "hold repair: class $class, margin $margin ps, $count endpoints under $listed ps"
}

dict for {class margin} $::env(LPC_GRT_HOLD_MARGINS) {
  if {![dict exists $members $class]} {
    continue
  }
  set aside {}
  dict for {other names} $members {
    if {$other ne $class} {
      set aside [concat $aside [lmap name $names {expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}}]]
    }
  }
  if {[llength $aside]} {
    set_false_path -hold -to $aside
  }
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(LPC_GRT_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "hold repair of class $class stopped: $message"
  }
  if {[llength $aside]} {
    unset_path_exceptions -hold -to $aside
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

set corner $::env(LPC_HOLD_CORNER)
set database $::env(LPC_HOLD_ODB)
set parasitics $::env(LPC_HOLD_PARASITICS)
set out_prefix $::env(LPC_HOLD_OUT)
set slack_limit 60.0

# libraries of the corner
set views {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $views $corner]} {
  puts "hold classes: corner '$corner' is none of [dict keys $views]"
  exit 1
}
source $::env(PLATFORM_TCL)
foreach file [concat $::env([dict get $views $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
if {![file exists $database]} {
  puts "hold classes: no database $database"
  exit 1
}
read_db $database

# constraints of the flow, against the built tree
set ::clock_tree_built 1
read_sdc $::env(LPC_SDC)
read_sdc $::env(LPC_TREE_SDC)
set_propagated_clock [all_clocks]

# parasitics
switch $parasitics {
  placement {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    source $::env(SET_RC_TCL)
    if {![grt::have_routes]} {
      puts "hold classes: $database holds no global routing"
      exit 1
    }
    estimate_parasitics -global_routing
  }
  extract {
    # Timed straight from the extractor, a routed database read hundreds of
    # macro inputs under 0 ps of hold that the SPEF read back did not show,
    # so the extraction goes through a SPEF as in the routed ECO.
    source $::env(LPC_FLOW)/layer_rc.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out_prefix.spef
    read_spef $out_prefix.spef
  }
  default {
    puts "hold classes: parasitics '$parasitics' are none of placement, grt, extract"
    exit 1
  }
}
puts "hold classes: $database at $corner, parasitics $parasitics"
sta::find_timing

# leaf net and tap of a register clock pin
proc clock_source {net} {
  if {$net eq "NULL"} {
    return none
  }
  set id [$net getId]
  if {[dict exists $::sources $id]} {
    return [dict get $::sources $id]
  }
  set result [$net getName]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match lpc_tap_* [$inst getName]] && ![string match lpc_tap_delay* [$inst getName]]} {
      set result [$inst getName]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set result [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set result [clock_source [[$inst findITerm A] getNet]]
    }
  }
  dict set ::sources $id $result
  return $result
}
set sources {}

proc clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  foreach name {CLK clk} {
    set clock [get_pins -quiet "[get_full_name $cell]/$name"]
    if {[llength $clock]} {
      return $clock
    }
  }
  return ""
}

proc clock_info {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return [list none none 0.0 0.0]
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return [list none none 0.0 0.0]
  }
  set net [$iterm getNet]
  return [list [$net getName] [clock_source $net] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# endpoint classes
proc endpoint_class {end_pin start_leaf end_leaf start_tap end_tap} {
  set end_cell [get_cells -of_objects $end_pin]
  if {[string match fakeram* [get_property $end_cell ref_name]]} {
    return macro
  }
  set relation [expr {$start_leaf eq $end_leaf ? "leaf" : ($start_tap eq $end_tap ? "tap" : "cross")}]
  if {[get_property $end_pin lib_pin_name] eq "SI"} {
    return scan_$relation
  }
  return data_$relation
}

# Arrival queries free the paths that the path ends point to, so the ends
# are read in full before any arrival is asked for.
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit] {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  lappend ends [list [get_full_name $end_pin] [get_full_name $start_pin] [get_property $path_end slack]]
}

set table [open $out_prefix.endpoints.tsv w]
puts $table "endpoint\tclass\tslack_ps\tlaunch_ps\tcapture_ps\tlaunch_leaf\tcapture_leaf\tlaunch_tap\tcapture_tap"
set counts {}
foreach entry $ends {
  lassign $entry end_name start_name slack
  set start_port [expr {![string match */* $start_name]}]
  set end_port [expr {![string match */* $end_name]}]
  set start_pin [expr {$start_port ? [get_ports $start_name] : [get_pins $start_name]}]
  set end_pin [expr {$end_port ? [get_ports $end_name] : [get_pins $end_name]}]
  set launch [expr {$start_port ? [list none none 0.0 0.0] : [clock_info [clock_pin $start_pin]]}]
  set capture [expr {$end_port ? [list none none 0.0 0.0] : [clock_info [clock_pin $end_pin]]}]
  lassign $launch start_leaf start_tap start_early start_late
  lassign $capture end_leaf end_tap end_early end_late
  set class [expr {$start_port || $end_port ? "port" : [endpoint_class $end_pin $start_leaf $end_leaf $start_tap $end_tap]}]
  dict incr counts $class
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s\t%s\t%s" $end_name $class $slack \
    $start_early $end_late $start_leaf $end_leaf $start_tap $end_tap]
}
close $table
dict for {class count} $counts {
  puts [format "hold classes: %-12s %6d endpoints under %.0f ps" $class $count $slack_limit]
}

# hold buffers and the endpoints they serve
set table [open $out_prefix.buffers.tsv w]
puts $table "buffer\tmaster\tendpoints"
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr buffers
  set output [get_pins [$inst getName]/Y]
  set loads [lmap pin [get_fanout -from $output -endpoints_only -flat] {get_full_name $pin}]
  puts $table "[$inst getName]\t[[$inst getMaster] getName]\t[join $loads { }]"
}
close $table
puts "hold classes: $buffers hold buffers"
puts "hold classes: done"

# functional ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_source.odb 5_eco_source.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# netlist for the patch
# The patch is computed outside OpenROAD from this netlist, with the
# Liberty files of the flow.
if {$::env(LPC_ECO_STEP) eq "netlist"} {
  write_verilog $results/5_eco_layout.v
  set stream [open $results/5_eco_liberty.txt w]
  puts $stream [join $::env(LIB_FILES) \n]
  close $stream
  exit
}

# start of the ECO
# The database as it was routed stays as it is, for the count of changed
# cells and for the routing of the changed nets.
set eco_snapshot $results/5_eco_source.odb
set memory [exec awk {/^MemAvailable/ {print int($2 / 1048576)}} /proc/meminfo]
set route [expr {[file exists $::env(LPC_FLOW)/eco_route.tcl] && $memory >= 30
  && !([info exists ::env(LPC_ECO_ROUTE)] && $::env(LPC_ECO_ROUTE) eq "0")}]
remove_fillers
if {$route} {
  global_route -start_incremental
}

proc lpc_eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 961 "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc lpc_eco_cell {name master pins} {
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 962 "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "eco: cell $name exists already"
  }
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 964 "eco: net $net_name of $name/$pin not found"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::lpc_eco_cells $inst
}

proc lpc_eco_reconnect {inst_name pin old_name new_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 965 "eco: cell $inst_name not found"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old_name} {
    utl::error FLW 966 "eco: $inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [$block findNet $new_name]
  lappend ::lpc_eco_touched $net
}

proc lpc_eco_remove {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 967 "eco: cell $inst_name not found"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      utl::error FLW 968 "eco: $inst_name still drives [$net getName]"
    }
    lappend ::lpc_eco_touched $net
  }
  odb::dbInst_destroy $inst
}

# edits
set ::lpc_eco_cells {}
set ::lpc_eco_touched {}
source $results/5_eco_edits.tcl

set emptied 0
foreach net [lsort -unique $::lpc_eco_touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: [llength $::lpc_eco_cells] cells added, $emptied nets emptied"

write_verilog $results/5_eco_patched.v

# placement
# Each new cell starts at the middle of the cells that it connects to, the
# ones placed before it included, and legalization moves only new cells,
# since every other cell is locked.
foreach inst $::lpc_eco_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 969 "eco: no placed neighbour of [$inst getName]"
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# routing
# Without flow/eco_route.tcl, or with less than 30 GB free, the new cells
# are only legalized, with every other cell locked.
if {$route} {
  set eco_nets_file $::env(REPORTS_DIR)/5_eco_nets.txt
  source $::env(LPC_FLOW)/eco_route.tcl
} else {
  puts "eco: routing left out (eco_route.tcl [expr {[file exists $::env(LPC_FLOW)/eco_route.tcl] ? "present" : "missing"}], $memory GB free)"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::lpc_eco_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

foreach inst $::lpc_eco_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: %-40s %-24s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

orfs_write_db $results/5_eco.odb
if {$route} {
  orfs_write_db $results/5_route.odb
  file copy -force $results/5_eco_source.sdc $results/5_route.sdc
  close [open $results/5_eco_routed w]
}
puts "eco: saved [expr {$route ? "routed" : "placed"}] database"

# Times in ps and loads in fF, as in the ASAP7 Liberty.

# mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow sets none, times the
# functional clocks and leaves scan_en and test_mode free, so that shift
# paths get hold repair too.

if {[info exists ::SIGNOFF_MODE]} {
  set lpc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set lpc_mode $::env(SIGNOFF_MODE)
} else {
  set lpc_mode flow
}

if {$lpc_mode eq "shift"} {
  set core_period 10000.0
  set apb_period  10000.0
} else {
  set core_period 937.5
  set apb_period  5000.0
}

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb clock
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# test mode
# Functional mode holds the scan enable and the test mode low, which closes
# the scan multiplexers and keeps the reset synchronizers in the path.
if {$lpc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds both high, so every flop shifts, the clock gates are open
# and the reset synchronizers are bypassed.
if {$lpc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# neighbors
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have a typical view alone, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

set capture {}
foreach channel {0 1 2 3} {
  lappend capture cap${channel}_* ca${channel}_*
}
set capture [get_ports $capture]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chain 15 runs on apb_clk and the others on core_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

if {$lpc_mode eq "shift"} {
  set core_input [expr {0.4 * $core_period}]
  set apb_input [expr {0.4 * $apb_period}]

  # shift budgets
  set_input_delay {*}$core_outside -max $core_input [concat $capture [get_ports {ts_value[*]}]]
  set_input_delay {*}$core_outside -min 0 [concat $capture [get_ports {ts_value[*]}]]
  set_output_delay {*}$core_outside -max $core_input [get_ports xtrig_out]
  set_output_delay {*}$core_outside -min 0 [get_ports xtrig_out]
  set_input_delay {*}$apb_outside -max $apb_input $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -max $apb_input $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs
} else {
  # capture and command-address
  set_input_delay {*}$core_outside -max 330 $capture
  set_input_delay {*}$core_outside -min 0 $capture

  # timestamp
  set_input_delay {*}$core_outside -max 420 [get_ports {ts_value[*]}]
  set_input_delay {*}$core_outside -min 0 [get_ports {ts_value[*]}]

  # cross-trigger
  set_output_delay {*}$core_outside -max 470 [get_ports xtrig_out]
  set_output_delay {*}$core_outside -min 0 [get_ports xtrig_out]

  # apb
  set_input_delay {*}$apb_outside -max 2000 $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -max 2000 $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs
}

# scan
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [concat $core_scan_inputs [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_inputs [get_ports {scan_en test_mode}]]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# scan enable and test mode in the flow
# Both are static in functional mode and change only in shift mode, whose
# period is over ten core periods. The flow leaves them free, so their paths
# get ten core cycles for setup, with the hold check at the launch edge.
if {$lpc_mode eq "flow"} {
  set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]
}

# resets
# Both resets are asynchronous to every clock and enter through reset
# synchronizers, so they have no input delay. Their paths are bounded by one
# core period, without clock latency, and their hold checks are removed
# because no edge relation exists.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# apb and core crossings
# The two clocks are asynchronous. Requests and acknowledges pass two-flop
# synchronizers and the address, data and read data are held stable while the
# handshake is open, so each crossing is bounded by one core period without
# clock latency, and its hold check is removed.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

set corner $::env(LPC_HANDOFF_CORNER)

# libraries of the corner
source $::env(PLATFORM_TCL)
source $::env(LPC_FLOW)/handoff/libraries.tcl
read_corner $corner

# layout and constraints
read_db $::env(LPC_HANDOFF_ODB)
read_spef $::env(LPC_HANDOFF_SPEF)
read_sdc $::env(LPC_HANDOFF_SDC)

write_timing_model -library_name lpc_$corner -cell_name lpc $::env(LPC_HANDOFF_OUT)

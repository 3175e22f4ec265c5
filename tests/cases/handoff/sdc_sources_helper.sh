# expect: handoff FAIL sdc: lpc_shift.sdc sources helper.tcl
{ echo "source helper.tcl"; cat lpc_shift.sdc; } > lpc_shift.sdc.new
mv lpc_shift.sdc.new lpc_shift.sdc

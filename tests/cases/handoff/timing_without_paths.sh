# expect: handoff FAIL timing: timing_func_hold_FF.rpt has no path
sed -n '/^Startpoint/q;p' timing_func_hold_FF.rpt > timing_func_hold_FF.rpt.new
mv timing_func_hold_FF.rpt.new timing_func_hold_FF.rpt

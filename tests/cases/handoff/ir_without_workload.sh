# expect: handoff FAIL ir: ir_VSS.rpt has no header naming the workload activity
sed 's/^activity workload of .*/activity 0.1 at the inputs/' ir_VSS.rpt > ir_VSS.rpt.new
mv ir_VSS.rpt.new ir_VSS.rpt

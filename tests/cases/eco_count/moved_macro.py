# expect: macro g_lane\[3\].u_trace.u_side_ram.u_macro moved
inst = block.findInst("g_lane\\[3\\].u_trace.u_side_ram.u_macro")
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
x, y = inst.getLocation()
inst.setLocation(x, y + 2 * block.getDbUnitsPerMicron())
inst.setPlacementStatus(status)

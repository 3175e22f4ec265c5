# expect: lost g_lane\[0\].u_trace.stopped$_SDFFE_PN0P_/CLK
# The first trace writer's stopped flop is taken to the leaf clock net of
# another scan flop, as if the ECO had picked the wrong leaf net.
source = block.findInst("g_lane\\[0\\].u_trace.stopped$_SDFFE_PN0P_").findITerm("CLK")
own = source.getNet()
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        other = inst.findITerm("CLK").getNet()
        if other is not None and other.getName() != own.getName():
            break
source.disconnect()
source.connect(other)

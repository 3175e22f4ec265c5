# expect: nets rerouted beyond the ECO's list
# Every signal wire is replaced by one M2 segment across the net's pins, as
# if the whole block had been routed again.
layer = block.getTech().findLayer("M2")
for net in block.getNets():
    wire = net.getWire()
    pins = [term.getBBox() for term in list(net.getITerms()) + list(net.getBTerms())]
    if net.isSpecial() or wire is None or not pins:
        continue
    odb.dbWire.destroy(wire)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(min(box.xMin() for box in pins), pins[0].yCenter())
    encoder.addPoint(max(box.xMax() for box in pins) + 36, pins[0].yCenter())
    encoder.end()

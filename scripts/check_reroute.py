"""Nets that an ECO routed again, from the wires of two routed databases.

Run under openroad -python (make check-reroute does this):

    check_reroute.py BEFORE.odb AFTER.odb NETS.txt [--apply CASE.py]

The arguments can also come from LPC_REROUTE_BEFORE, LPC_REROUTE_AFTER,
LPC_REROUTE_NETS and LPC_REROUTE_APPLY, since the flow's run target passes
none. NETS.txt lists the nets that the ECO routed again on purpose, one a
line. A net counts as rerouted when its wire differs in any segment, via or
patch. The router also mends its neighbours' wires where the new ones
break a rule, so a share of nets off the list may change too
(MAX_UNLISTED_SHARE). The check fails on more than that, and on a signal
net of AFTER without a wire.

--apply runs a Python file on AFTER before the comparison, with the block as
`block`, which is how the cases in tests/cases/reroute spoil a good result.
"""

import os
import sys

import odb

MAX_UNLISTED_SHARE = 0.02


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"reroute check: no block in {path}")
    return database, chip.getBlock()


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # Patches are not path shapes. Their offsets come from the raw encoding
    # (opcode 14 and three operands) and their anchors from the decoder.
    anchors = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = point = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.RECT:
            anchors.append((layer, point))
        opcode = decoder.next()
    offsets = [tuple(wire.getData(index + step) for step in range(4))
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    if len(offsets) != len(anchors):
        raise SystemExit(f"reroute check: cannot read the patches of {net.getName()}")
    shapes += [("rect",) + anchor + offset for anchor, offset in zip(anchors, offsets)]
    return sorted(shapes, key=repr)


def signal_pins(net):
    return len(net.getITerms()) + len(net.getBTerms())


def main():
    arguments = sys.argv[1:]
    if not arguments and os.environ.get("LPC_REROUTE_AFTER"):
        arguments = [os.environ.get(name, "") for name in
                     ("LPC_REROUTE_BEFORE", "LPC_REROUTE_AFTER", "LPC_REROUTE_NETS")]
        if os.environ.get("LPC_REROUTE_APPLY"):
            arguments += ["--apply", os.environ["LPC_REROUTE_APPLY"]]
    apply = None
    if "--apply" in arguments:
        index = arguments.index("--apply")
        apply = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 3:
        raise SystemExit(__doc__)
    before_path, after_path, nets_path = arguments

    with open(nets_path) as stream:
        listed = {line.strip() for line in stream if line.strip()}
    _, before = load(before_path)
    _, after = load(after_path)
    if apply:
        with open(apply) as stream:
            exec(compile(stream.read(), apply, "exec"), {"block": after, "odb": odb})

    kept = 0
    rerouted = []
    unrouted = []
    new = 0
    for net in after.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = wire_shapes(net)
        if shapes is None and signal_pins(net) > 1:
            unrouted.append(net.getName())
        old = before.findNet(net.getName())
        if old is None:
            new += 1
            continue
        if shapes == wire_shapes(old):
            kept += 1
        else:
            rerouted.append(net.getName())
    removed = sum(1 for net in before.getNets()
                  if not net.isSpecial() and after.findNet(net.getName()) is None)

    unlisted = [name for name in rerouted if name not in listed]
    total = kept + len(rerouted)
    print(f"reroute check: {total} nets compared, {kept} kept, {len(rerouted)} rerouted "
          f"({len(rerouted) - len(unlisted)} listed by the ECO, {len(unlisted)} not), "
          f"{new} new, {removed} removed, {len(listed)} listed")
    for name in unlisted[:20]:
        print(f"  rerouted, not listed: {name}")

    failures = []
    if unrouted:
        failures.append(f"{len(unrouted)} signal nets without a wire, first {unrouted[0]}")
    if total == 0:
        failures.append("no net to compare")
    limit = int(MAX_UNLISTED_SHARE * total)
    if len(unlisted) > limit:
        failures.append(f"{len(unlisted)} nets rerouted beyond the ECO's list (at most {limit})")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("reroute check: failed")
        sys.exit(1)
    print("reroute check: passed")


main()

"""Floorplan and scan check of a placed lpc database.

Run under openroad -python with the flow's settings in the environment
(make check-floorplan does both):

    check_floorplan.py DATABASE [--apply SCRIPT.tcl]

The database and the script can also come from LPC_CHECK_ODB and
LPC_CHECK_APPLY, since the flow's run target passes no arguments.

--apply sources a Tcl script on the database before the check, which is how
the cases in tests/cases/floorplan change a good layout into a bad one.
"""

import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SHORT_GAP_UM = 14.0
CHANNEL_DENSITY_MAX = 0.50
CLOCK_PIN_CHANNEL_UM = 2.0
PLACED_UTILIZATION_MAX = 0.65
ASPECT_RATIO = 2.0
FRONT_END_MIN_UM = 60.0
CLOCK_PIN_SPREAD_UM = 10.0

# edge of each interface, by port name
INTERFACES = [
    (r"cap[0-3]_(valid|first|dq\[\d+\]|dmi\[\d+\]|par\[\d+\])$", "west"),
    (r"ca[0-3]_(valid|bits\[\d+\])$", "west"),
    (r"ts_value\[\d+\]$", "north"),
    (r"xtrig_out$", "north"),
    (r"core_(clk|rst_n)$", "north"),
    (r"apb_\w+(\[\d+\])?$", "east"),
    (r"(scan_en|test_mode|scan_(in|out)\[\d+\])$", "east"),
]

MACRO_SLOTS = {
    "data": ("fakeram_256x128", r"g_lane\[(\d+)\]\.u_trace\.u_data_ram\.u_macro$"),
    "side": ("fakeram_256x128", r"g_lane\[(\d+)\]\.u_trace\.u_side_ram\.u_macro$"),
    "ring": ("fakeram_256x64", r"g_chan\[(\d+)\]\.u_ring\.u_ram\.u_macro$"),
}

# orientations whose pins face east, and those mirrored about x
FACING_EAST = {"MY", "R180"}
FLIPPED_X = {"MX", "R180"}


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")

    def note(self, message):
        print(f"     {message}")


def setting(name):
    if name not in os.environ or os.environ[name] == "":
        raise SystemExit(f"check_floorplan: {name} is not set; run it through make check-floorplan")
    return os.environ[name]


def clean(name):
    return name.replace("\\", "")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(bbox):
    return (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())


def check_outline(check, block, um):
    core = block.getCoreArea()
    width = (core.xMax() - core.xMin()) / um
    height = (core.yMax() - core.yMin()) / um
    check.note(f"core {width:.2f} x {height:.2f} um")
    if abs(width / height - ASPECT_RATIO) > 0.05 * ASPECT_RATIO:
        check.fail(f"outline: aspect ratio {width / height:.2f}, expected {ASPECT_RATIO:.1f}")

    values = {}
    for name in ("lpc_synth_cell_area", "lpc_synth_macro_area", "lpc_core_utilization"):
        prop = odb.dbDoubleProperty.find(block, name)
        if prop is None:
            check.fail(f"outline: property {name} missing, so the core was not derived by flow/outline.tcl")
            return
        values[name] = prop.getValue()
    start = (values["lpc_synth_cell_area"] + values["lpc_synth_macro_area"]) / (width * height)
    check.note(f"starting utilization {100 * start:.1f}% (setting {100 * values['lpc_core_utilization']:.0f}%)")
    if abs(start - values["lpc_core_utilization"]) > 0.01:
        check.fail(f"outline: starting utilization {100 * start:.1f}%, expected {100 * values['lpc_core_utilization']:.0f}%")

    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    placed = used / ((core.xMax() - core.xMin()) * (core.yMax() - core.yMin()))
    check.note(f"placed utilization {100 * placed:.1f}%")
    if placed > PLACED_UTILIZATION_MAX:
        check.fail(f"outline: placed utilization {100 * placed:.1f}% above {100 * PLACED_UTILIZATION_MAX:.0f}%")


def find_macros(check, block):
    found = {kind: {} for kind in MACRO_SLOTS}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = clean(inst.getName())
        for kind, (master_name, pattern) in MACRO_SLOTS.items():
            match = re.match(pattern, name)
            if match and master.getName() == master_name:
                found[kind][int(match.group(1))] = inst
                break
        else:
            check.fail(f"macro {name} ({master.getName()}) has no slot in the floorplan")
    for kind, count in (("data", 8), ("side", 8), ("ring", 4)):
        if sorted(found[kind]) != list(range(count)):
            check.fail(f"macros: {kind} macros {sorted(found[kind])}, expected 0 to {count - 1}")
    return found


def check_macros(check, block, um, macros):
    core = box_of(block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    every = [inst for kind in macros.values() for inst in kind.values()]

    for inst in every:
        name = clean(inst.getName())
        box = box_of(inst.getBBox())
        x, y = inst.getLocation()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            check.fail(f"macro {name}: status {inst.getPlacementStatus()}, expected fixed")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            check.fail(f"macro {name}: outside the core")
        if x % grid or y % grid:
            check.fail(f"macro {name}: off the manufacturing grid")
        for other in every:
            if other is not inst and other.getName() < inst.getName() and overlap(box, box_of(other.getBBox())):
                check.fail(f"macro {name}: overlaps {clean(other.getName())}")

        orient = inst.getOrient()
        upper = (box[1] + box[3]) / 2 > middle
        if upper != (orient in FLIPPED_X):
            check.fail(f"macro {name}: orientation {orient} in the {'upper' if upper else 'lower'} row")
        clock = inst.findITerm("clk")
        clock_y = (clock.getBBox().yMin() + clock.getBBox().yMax()) / 2
        if abs(clock_y - middle) > CLOCK_PIN_SPREAD_UM * um and not name.startswith("g_chan"):
            check.fail(f"macro {name}: clock pin {abs(clock_y - middle) / um:.1f} um from the middle line")

    for kind, facing in (("data", "east"), ("side", "west"), ("ring", "west")):
        for index, inst in macros[kind].items():
            pins_east = inst.getOrient() in FACING_EAST
            if pins_east != (facing == "east"):
                check.fail(f"macro {clean(inst.getName())}: pins face {'east' if pins_east else 'west'}, expected {facing}")

    if any(len(macros[kind]) != count for kind, count in (("data", 8), ("side", 8), ("ring", 4))):
        return

    rings = macros["ring"]
    for channel in range(3):
        if rings[channel].getBBox().yMin() < rings[channel + 1].getBBox().yMax():
            check.fail(f"macros: ring {channel} is not north of ring {channel + 1}")
    ring_east = max(inst.getBBox().xMax() for inst in rings.values())
    front_end = (min(inst.getBBox().xMin() for inst in rings.values()) - core[0]) / um
    check.note(f"front end {front_end:.1f} um")
    if front_end < FRONT_END_MIN_UM:
        check.fail(f"macros: front end {front_end:.1f} um, below {FRONT_END_MIN_UM:.0f} um")

    west = ring_east
    for channel in range(4):
        upper, lower = 2 * channel, 2 * channel + 1
        data = macros["data"]
        side = macros["side"]
        for lane in (upper, lower):
            if data[lane].getBBox().xMin() < west:
                check.fail(f"macros: data macro of lane {lane} is out of the west to east order")
            gap = (side[lane].getBBox().xMin() - data[lane].getBBox().xMax()) / um
            if gap < 20.0:
                check.fail(f"macros: channel of lane {lane} is {gap:.1f} um wide")
        for kind in ("data", "side"):
            if macros[kind][upper].getBBox().yMin() < macros[kind][lower].getBBox().yMax():
                check.fail(f"macros: {kind} macro of lane {upper} is not above lane {lower}")
        west = max(side[upper].getBBox().xMax(), side[lower].getBBox().xMax())


def short_gaps(block, um):
    core = box_of(block.getCoreArea())
    boxes = [box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    gaps = set()
    for box in boxes:
        ceiling = min([other[1] for other in boxes if other[0] < box[2] and other[2] > box[0] and other[1] >= box[3]] + [core[3]])
        floor = max([other[3] for other in boxes if other[0] < box[2] and other[2] > box[0] and other[3] <= box[1]] + [core[1]])
        for low, high in ((box[3], ceiling), (floor, box[1])):
            if 0 < high - low < SHORT_GAP_UM * um:
                gaps.add((box[0], low, box[2], high))
    return sorted(gaps)


def check_keepouts(check, block, um, macros):
    gaps = short_gaps(block, um)
    check.note(f"{len(gaps)} short gaps beside macros")
    hard = [box_of(blockage.getBBox()) for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() in (0, 100)]
    rows = [box_of(row.getBBox()) for row in block.getRows()]
    cells = [(inst, box_of(inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    for gap in gaps:
        where = f"({gap[0] / um:.1f}, {gap[1] / um:.1f}) to ({gap[2] / um:.1f}, {gap[3] / um:.1f})"
        if not any(box[0] <= gap[0] and box[1] <= gap[1] and box[2] >= gap[2] and box[3] >= gap[3] for box in hard):
            check.fail(f"keep-out: short gap {where} has no placement blockage")
        for row in rows:
            if overlap(row, gap):
                check.fail(f"keep-out: row at y {row[1] / um:.2f} enters the short gap {where}")
                break
        for inst, box in cells:
            if overlap(box, gap):
                check.fail(f"keep-out: {clean(inst.getName())} lies in the short gap {where}")
                break

    if len(macros["data"]) != 8 or len(macros["side"]) != 8:
        return
    for lane in range(8):
        data = box_of(macros["data"][lane].getBBox())
        side = box_of(macros["side"][lane].getBBox())
        channel = (data[2], max(data[1], side[1]), side[0], min(data[3], side[3]))
        area = 0
        for inst, box in cells:
            if overlap(box, channel):
                area += (min(box[2], channel[2]) - max(box[0], channel[0])) * (min(box[3], channel[3]) - max(box[1], channel[1]))
        density = area / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
        check.note(f"channel of lane {lane}: cell density {100 * density:.0f}%")
        if density > CHANNEL_DENSITY_MAX:
            check.fail(f"keep-out: channel of lane {lane} at {100 * density:.0f}% density, above {100 * CHANNEL_DENSITY_MAX:.0f}%")


def check_pins(check, design, block, um, layers, macros):
    die = box_of(block.getDieArea())
    edges = {"west": lambda b: b[0] == die[0], "east": lambda b: b[2] == die[2],
             "north": lambda b: b[3] == die[3], "south": lambda b: b[1] == die[1]}
    west = []
    for bterm in block.getBTerms():
        name = clean(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = next((side for pattern, side in INTERFACES if re.match(pattern, name)), None)
        if edge is None:
            check.fail(f"pin {name}: belongs to no interface")
            continue
        pins = bterm.getBPins()
        if not pins or bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            check.fail(f"pin {name}: not placed")
            continue
        for box in pins[0].getBoxes():
            if box.getTechLayer().getRoutingLevel() > layers["top"] or box.getTechLayer().getRoutingLevel() < layers["bottom"]:
                check.fail(f"pin {name}: on {box.getTechLayer().getName()}, outside the routing layers")
        box = box_of(pins[0].getBBox())
        if not edges[edge](box):
            actual = [side for side, test in edges.items() if test(box)]
            check.fail(f"pin {name}: on the {actual[0] if actual else 'inside'} edge, expected {edge}")
            continue
        if edge == "west":
            west.append(((box[1] + box[3]) / 2, name))
        if name == "core_clk" and 0 in macros["data"] and 0 in macros["side"]:
            channel = (macros["data"][0].getBBox().xMax() + macros["side"][0].getBBox().xMin()) / 2
            if abs((box[0] + box[2]) / 2 - channel) > CLOCK_PIN_CHANNEL_UM * um:
                check.fail(f"pin core_clk: {abs((box[0] + box[2]) / 2 - channel) / um:.1f} um from the middle of the first channel")

    order = design.evalTclString(f"source {ROOT}/flow/pin_order.tcl; join [west_pin_order] \\n").split()
    placed = [name for _, name in sorted(west, reverse=True)]
    if placed != order:
        first = next((i for i, (a, b) in enumerate(zip(placed, order)) if a != b), min(len(placed), len(order)))
        found = placed[first] if first < len(placed) else "nothing"
        wanted = order[first] if first < len(order) else "nothing"
        check.fail(f"pins: west order differs at position {first}: {found} where {wanted} belongs")
    check.note(f"{len(west)} west pins in the neighbor's order" if placed == order else f"{len(west)} west pins")


def check_layers(check, block, layers):
    limits = tomllib.load(open(os.path.join(ROOT, "signoff", "lpc.limits.toml"), "rb"))
    top = limits["routing"]["top_layer"]
    if setting("MAX_ROUTING_LAYER") != top:
        check.fail(f"layers: MAX_ROUTING_LAYER {setting('MAX_ROUTING_LAYER')}, the limits say {top}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = odb.dbWireShapeItr()
        shape = odb.dbShape()
        shapes.begin(wire)
        while shapes.next(shape):
            if shape.getTechLayer().getRoutingLevel() > layers["top"]:
                check.fail(f"layers: net {clean(net.getName())} is routed on {shape.getTechLayer().getName()}")
                break
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            continue
        levels = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if levels != {"M9"}:
            check.fail(f"supply {name}: pins on {sorted(levels) or 'no layer'}, expected M9")


def check_supplies(check, block):
    expected = {"POWER": "VDD", "GROUND": "VSS"}
    open_pins = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in expected:
                continue
            net = iterm.getNet()
            if net is None or net.getName() != expected[kind]:
                if open_pins < 5:
                    check.fail(f"supply: {clean(inst.getName())}/{iterm.getMTerm().getName()} on "
                               f"{net.getName() if net else 'no net'}, expected {expected[kind]}")
                open_pins += 1
    if open_pins > 5:
        check.fail(f"supply: {open_pins} supply pins in all on the wrong net or none")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None or not net.getBTerms():
            check.fail(f"supply {name}: no block pin")
        elif not net.getSWires():
            check.fail(f"supply {name}: no grid")


def check_scan(check, block):
    if setting("LPC_SCAN_SWAP") != "1":
        check.note("scan swap is off")
        return
    plain = [inst for inst in block.getInsts() if re.match(r"DFFHQN?x\d", inst.getMaster().getName())]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    check.note(f"{len(scan)} SDFH flops, {len(plain)} flops without scan")
    for inst in plain[:5]:
        check.fail(f"scan: {clean(inst.getName())} is still {inst.getMaster().getName()}")
    if len(plain) > 5:
        check.fail(f"scan: {len(plain)} flops in all are not swapped")
    if not scan:
        check.fail("scan: no SDFH flop in the design")

    enable = block.findBTerm("scan_en")
    reached = set()
    frontier = [enable.getNet()] if enable and enable.getNet() else []
    while frontier:
        net = frontier.pop()
        if net.getId() in reached:
            continue
        reached.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"BUFx", inst.getMaster().getName()):
                out = inst.findITerm("Y")
                if out and out.getNet():
                    frontier.append(out.getNet())
    loose = [inst for inst in scan if inst.findITerm("SE").getNet() is None
             or inst.findITerm("SE").getNet().getId() not in reached]
    for inst in loose[:5]:
        check.fail(f"scan: {clean(inst.getName())}/SE is not driven from scan_en")
    if len(loose) > 5:
        check.fail(f"scan: {len(loose)} scan enables in all are not driven from scan_en")


def main():
    arguments = sys.argv[1:]
    if not arguments and os.environ.get("LPC_CHECK_ODB"):
        arguments = [os.environ["LPC_CHECK_ODB"]]
        if os.environ.get("LPC_CHECK_APPLY"):
            arguments += ["--apply", os.environ["LPC_CHECK_APPLY"]]
    apply = None
    if "--apply" in arguments:
        index = arguments.index("--apply")
        apply = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 1:
        raise SystemExit(__doc__)

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments[0])
    block = design.getBlock()
    um = block.getDbUnitsPerMicron()
    if apply:
        design.evalTclString(f"source {apply}")

    levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    layers = {"bottom": levels[setting("MIN_ROUTING_LAYER")], "top": levels[setting("MAX_ROUTING_LAYER")]}

    check = Check()
    macros = find_macros(check, block)
    check_outline(check, block, um)
    check_macros(check, block, um, macros)
    check_keepouts(check, block, um, macros)
    check_pins(check, design, block, um, layers, macros)
    check_layers(check, block, layers)
    check_supplies(check, block)
    check_scan(check, block)

    if check.failures:
        print(f"floorplan check: {len(check.failures)} failures")
        sys.exit(1)
    print("floorplan check: passed")


main()

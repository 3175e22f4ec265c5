#!/usr/bin/env python3
"""Functional ECO patch of a routed lpc database.

    eco_patch.py --layout LAYOUT.v --target SYNTH.v --liberty LIB... --tcl EDITS.tcl
    eco_patch.py --check --layout PATCHED.v --target SYNTH.v --liberty LIB...

LAYOUT.v is the routed database's netlist and SYNTH.v the synthesis of the
patched RTL. Registers match by name, and registers that one synthesis
merged by their inputs. Both netlists are simulated with the same random
values on every register, macro output and input port. A register input,
macro input or clock gate enable whose values differ, or that reads a new
register, is a changed point.

Changed points are mended in two ways. First, a layout net that feeds
several of them is fed from a net of SYNTH.v on the pins that lead to them,
where simulation shows that this mends points and spoils none. Then the
remaining points take their whole cone. Either way the cone of the new net is
copied from SYNTH.v and cut wherever the layout already has the same
function. Simulation only proposes: every cut and every point that a patch
touches is proved with Yosys's SAT solver, and a refuted cut or rewiring is
dropped and the patch built again. Gates that drive nothing afterwards are
removed. New registers become scan flops on the leaf clock net of a
neighbour register, after which they join its scan chain.

With --positions (cell centres of the layout), a signal of which the layout
has several copies is cut at the copy nearest to the point being mended.
Sinks that all take one new signal and are all the loads of a buffer have
the buffer's input moved instead.

The edits are written as a Tcl script for the database. --check only
compares by simulation and fails on any difference.
"""

import argparse
import gzip
import hashlib
import itertools
import os
import random
import re
import subprocess
import tempfile
from collections import defaultdict

# In the first segments all leaves share one bias, so that wide AND and OR
# terms toggle. In the others every leaf takes a bias of its own, so that
# rare combinations (a reset with a command, a count at zero) occur too.
SEGMENT = 128
SHARED = 64
SEGMENTS = 128
BIASES = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1), (1, 0)]
WIDTH = SEGMENT * SEGMENTS
MASK = (1 << WIDTH) - 1

HOLD = re.compile(r"^HB\w*_ASAP7_75t_\w+$")
# um added to the distance of a copy behind a hold buffer, whose delay a
# new path would take on
HOLD_PENALTY = 30.0
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*")
SCAN_PORTS = re.compile(r"^scan_(in|out)\[\d+\]$")


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)]
            for pin_index, (pin_start, pin) in enumerate(pins):
                pin_end = pins[pin_index + 1][0] if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin)
                elif direction.group(1) == "output":
                    function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise ValueError(f"function not understood: {text}")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function {text} reads {sorted(unknown)}")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return eval(f"lambda {', '.join(inputs) or '_=0'}: ({expression}) & MASK", {"MASK": MASK})


# netlist

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?"


def clean_name(token):
    """Name as the database keeps it: escaped names have their brackets escaped."""
    token = token.strip()
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.masters = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        widths = {}
        for statement in self.statements(text):
            statement = statement.strip()
            if not statement or statement.startswith("module") or statement == "endmodule":
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                kind, msb, lsb, names = match.groups()
                for name in re.findall(IDENTIFIER, names):
                    name = clean_name(name)
                    bits = [name] if msb is None else [f"{name}[{bit}]" for bit in self.range(int(msb), int(lsb))]
                    widths[name] = bits
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            if head == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                self.alias[clean_name(match.group(1))] = self.expand(match.group(2), widths)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: statement not understood: {statement[:120]}")
            master, name, body = match.group(1), clean_name(match.group(2)), match.group(3)
            connections = {}
            for pin, expression in self.pins(body):
                connections[pin] = self.expand(expression, widths)
            self.instances[name] = connections
            self.masters[name] = master
        for name, rhs in list(self.alias.items()):
            self.alias[name] = rhs[0] if rhs else None

    @staticmethod
    def range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    @staticmethod
    def statements(text):
        # escaped names may hold semicolons only in theory; split plainly
        return text.split(";")

    @staticmethod
    def pins(body):
        position = 0
        while True:
            match = re.compile(r"\.\s*(\w+)\s*\(").search(body, position)
            if not match:
                return
            depth = 1
            index = match.end()
            while depth:
                if body[index] == "(":
                    depth += 1
                elif body[index] == ")":
                    depth -= 1
                elif body[index] == "\\":
                    while not body[index].isspace():
                        index += 1
                index += 1
            yield match.group(1), body[match.end():index - 1]
            position = index

    @staticmethod
    def expand(expression, widths):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            bits = []
            for token in re.findall(IDENTIFIER + r"|\d+'[bh][0-9a-fA-FxXzZ]+", inner):
                bits.extend(Netlist.expand(token, widths))
            return bits
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if constant:
            size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
            value = int(digits, 2 if base == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(size))]
        name = clean_name(expression)
        return list(widths.get(name, [name]))

    def link(self, cells):
        for name, connections in self.instances.items():
            macro = self.is_macro(name)
            cell = cells.get(self.masters[name])
            if cell is None and not macro:
                continue
            for pin, nets in connections.items():
                output = pin == "rd_out" if macro else pin in cell.outputs
                for index, net in enumerate(nets):
                    if output:
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))
        for net in self.outputs:
            self.loads[net].append(("<port>", net, 0))
        for name, source in self.alias.items():
            if source:
                self.loads[source].append(("<assign>", name, 0))

    def is_macro(self, name):
        return self.masters[name].startswith("fakeram")



def register_name(name):
    return re.sub(r"\$_\w+_$", "", name)


def register_keys(netlist):
    """Key of each register, the same in both netlists.

    Registers that synthesis left unnamed (_NNN_) are paired by their order,
    which the compare step then checks through their inputs.
    """
    keys = {}
    unnamed = []
    for name, master in netlist.masters.items():
        if not FLOP.match(master):
            continue
        if re.fullmatch(r"_\d+_", name):
            unnamed.append(name)
        else:
            keys[name] = register_name(name)
    for rank, name in enumerate(sorted(unnamed, key=lambda item: int(item.strip("_")))):
        keys[name] = f"unnamed register {rank}"
    return keys


def read_positions(path):
    """Cell name to its centre in um, as the layout step writes them."""
    positions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 3:
                raise SystemExit(f"ECO FAIL {path}:{number}: not a line 'cell x y'")
            positions[parts[0]] = (float(parts[1]), float(parts[2]))
    if not positions:
        raise SystemExit(f"ECO FAIL {path} holds no cell")
    return positions


# simulation

def leaf(key):
    generator = random.Random(hashlib.blake2b(key.encode(), digest_size=16).digest())
    value = 0
    for segment in range(SEGMENTS):
        if segment < SHARED:
            terms, mode = BIASES[segment * len(BIASES) // SHARED]
        else:
            terms, mode = generator.choice(BIASES)
        bits = generator.getrandbits(SEGMENT)
        for _ in range(terms - 1):
            other = generator.getrandbits(SEGMENT)
            bits = bits | other if mode else bits & other
        value |= bits << (segment * SEGMENT)
    return value


class Simulation:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.functions = {}
        self.values = {}
        self.keys = register_keys(netlist)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            self.functions[key] = compile_function(cell.outputs[pin], cell.inputs)
        return self.functions[key]

    def source_value(self, net):
        """Value of a net without a combinational driver, or None."""
        netlist = self.netlist
        if net.startswith("1'b"):
            return MASK if net == "1'b1" else 0
        if net in netlist.alias:
            return None
        if net in netlist.inputs:
            return leaf(f"port {net}")
        driver = netlist.driver.get(net)
        if driver is None:
            return 0
        name, pin, index = driver
        master = netlist.masters[name]
        if netlist.is_macro(name):
            return leaf(f"macro {name}/{pin}[{index}]")
        cell = self.cells[master]
        if cell.sequential:
            if FLOP.match(master):
                state = leaf(f"register {self.keys[name]}")
                return state if pin == "Q" else ~state & MASK
            return leaf(f"cell {name}/{pin}")
        if cell.outputs[pin] is None:
            return leaf(f"cell {name}/{pin}")
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value = self.source_value(current)
            if value is not None:
                self.values[current] = value
                stack.pop()
                continue
            if current in self.netlist.alias:
                inputs = [self.netlist.alias[current]]
            else:
                name, pin, _ = self.netlist.driver[current]
                inputs = [self.netlist.instances[name].get(input_pin, [None])[0]
                          for input_pin in self.cells[self.netlist.masters[name]].inputs]
            missing = [item for item in inputs if item is not None and item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if current in self.netlist.alias:
                self.values[current] = self.values[inputs[0]] if inputs[0] else 0
            else:
                arguments = [self.values[item] if item is not None else 0 for item in inputs]
                self.values[current] = self.function(self.netlist.masters[name], pin)(*arguments)
        return self.values[net]


# exact comparison

class View:
    """Cone description of a netlist, or of the layout with the patch applied."""

    serials = itertools.count()

    def __init__(self, netlist, simulation, cells, patch=None, foreign=None, moved=None):
        self.serial = next(View.serials)
        self.netlist = netlist
        self.simulation = simulation
        self.cells = cells
        self.patch = patch
        self.foreign = foreign
        self.new_drivers = {}
        self.moved = dict(moved or {})
        if patch is not None:
            for name, master, connections, _ in patch.new_cells:
                for pin in cells[master].outputs:
                    if pin in connections:
                        self.new_drivers[connections[pin]] = (name, master, pin, connections)
            for instance, pin, bit, old, new in patch.reconnect:
                self.moved[(instance, pin.split("[")[0], bit)] = new

    def input_net(self, instance, pin, bit=0):
        net = self.moved.get((instance, pin, bit))
        if net is not None:
            return net
        nets = self.netlist.instances[instance].get(pin)
        return nets[bit] if nets else None

    def describe(self, net):
        if net is not None and net.startswith("@"):
            kind = self.foreign.describe(net[1:])
            if kind[0] == "alias":
                return ("alias", "@" + kind[1])
            if kind[0] == "gate":
                return kind[:3] + ([None if item is None else "@" + item for item in kind[3]],)
            return kind
        if net is None:
            return ("const", 0)
        if net.startswith("1'b"):
            return ("const", 1 if net == "1'b1" else 0)
        if net in self.new_drivers:
            name, master, pin, connections = self.new_drivers[net]
            if FLOP.match(master):
                return ("leaf", f"register {register_name(name)}", pin == "QN")
            return ("gate", master, pin, [connections.get(item) for item in self.cells[master].inputs])
        netlist = self.netlist
        if net in netlist.alias:
            return ("alias", netlist.alias[net])
        if net in netlist.inputs:
            return ("leaf", f"port {net}", False)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("const", 0)
        name, pin, index = driver
        master = netlist.masters[name]
        if netlist.is_macro(name):
            return ("leaf", f"macro {name}/{pin}[{index}]", False)
        cell = self.cells[master]
        if cell.sequential:
            if FLOP.match(master):
                return ("leaf", f"register {self.simulation.keys[name]}", pin != "Q")
            return ("leaf", f"cell {name}/{pin}", False)
        if cell.outputs[pin] is None:
            return ("leaf", f"cell {name}/{pin}", False)
        return ("gate", master, pin, [self.input_net(name, item) for item in cell.inputs])


class Prover:
    """Proves pairs of nets equal with Yosys's SAT solver."""

    def __init__(self, cells):
        self.cells = cells
        self.cache = {}

    def prove(self, pairs):
        """pairs: (view, net, view, net, inverted); returns a list of booleans."""
        todo = [pair for pair in pairs if self.key(pair) not in self.cache]
        for start in range(0, len(todo), 400):
            self.run(todo[start:start + 400])
        return [self.cache[self.key(pair)] for pair in pairs]

    # Verdicts are kept by the views' serial numbers. A view made for one
    # proof is freed after it and the next one can take its address, so keys
    # by id() returned verdicts of freed views, and the patch depended on the
    # memory layout of the process.
    @staticmethod
    def key(pair):
        first, first_net, second, second_net, inverted = pair
        return (first.serial, first_net, second.serial, second_net, inverted)

    def run(self, pairs):
        leaves = {}
        lines = []
        names = {}

        def wire(view, net):
            key = (id(view), net)
            if key in names:
                return names[key]
            stack = [net]
            while stack:
                current = stack[-1]
                if (id(view), current) in names:
                    stack.pop()
                    continue
                kind = view.describe(current)
                if kind[0] == "const":
                    names[(id(view), current)] = "1'b1" if kind[1] else "1'b0"
                    stack.pop()
                elif kind[0] == "leaf":
                    index = leaves.setdefault(kind[1], len(leaves))
                    names[(id(view), current)] = f"~leaf[{index}]" if kind[2] else f"leaf[{index}]"
                    stack.pop()
                elif kind[0] == "alias":
                    if (id(view), kind[1]) in names:
                        names[(id(view), current)] = names[(id(view), kind[1])]
                        stack.pop()
                    else:
                        stack.append(kind[1])
                else:
                    _, master, pin, inputs = kind
                    missing = [item for item in inputs if item is not None and (id(view), item) not in names]
                    if missing:
                        stack.extend(missing)
                        continue
                    stack.pop()
                    cell = self.cells[master]
                    arguments = {input_pin: names[(id(view), item)] if item is not None else "1'b0"
                                 for input_pin, item in zip(cell.inputs, inputs)}
                    expression = cell.outputs[pin]
                    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"({arguments[match.group(0)]})", expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"(?<![\w'])1(?![\w'])", "1'b1", re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", expression))
                    name = f"w{len(names)}"
                    lines.append(f"  wire {name} = {expression};")
                    names[(id(view), current)] = name
            return names[key]

        outputs = []
        for index, (first, first_net, second, second_net, inverted) in enumerate(pairs):
            left = wire(first, first_net)
            right = wire(second, second_net)
            outputs.append(f"  assign d{index} = ({left}) ^ ({right}){' ^ 1' + chr(39) + 'b1' if inverted else ''};")
        with tempfile.TemporaryDirectory() as folder:
            source = os.path.join(folder, "miter.v")
            with open(source, "w") as handle:
                handle.write(f"module miter(input [{max(len(leaves), 1) - 1}:0] leaf, "
                             + ", ".join(f"output d{index}" for index in range(len(pairs))) + ");\n")
                handle.write("\n".join(lines) + "\n" + "\n".join(outputs) + "\nendmodule\n")
            script = [f"read_verilog {source}", "hierarchy -top miter"]
            for index in range(len(pairs)):
                script += [f"log CHECK {index}", f"sat -prove d{index} 0"]
            result = subprocess.run(["yosys", "-p", "; ".join(script)], capture_output=True, text=True,
                                    env=dict(os.environ, TMPDIR="/tmp"))
            text = result.stdout
        parts = re.split(r"^CHECK (\d+)$", text, flags=re.M)
        verdicts = {}
        for position in range(1, len(parts) - 1, 2):
            segment = parts[position + 1]
            if "SUCCESS!" in segment:
                verdicts[int(parts[position])] = True
            elif "FAIL!" in segment:
                verdicts[int(parts[position])] = False
        if len(verdicts) != len(pairs):
            raise SystemExit(f"ECO FAIL the SAT proof gave {len(verdicts)} verdicts for {len(pairs)} pairs")
        for index, pair in enumerate(pairs):
            self.cache[self.key(pair)] = verdicts[index]


# patch

def scope(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]


class Point:
    """A register input, macro input or clock gate enable that both netlists have."""

    def __init__(self, kind, name, layout_name, pin, bit, target_net, layout_net):
        self.kind = kind
        self.name = name
        self.layout_name = layout_name
        self.pin = pin
        self.bit = bit
        self.target_net = target_net
        self.layout_net = layout_net
        self.changed = False


class Patch:
    def __init__(self, layout, target, cells, options):
        self.layout = layout
        self.target = target
        self.cells = cells
        self.options = options
        self.layout_sim = Simulation(layout, cells)
        self.target_sim = Simulation(target, cells)
        self.index = {}
        self.new_cells = []          # (name, master, {pin: net}, reference instances)
        self.new_nets = []
        self.reconnect = []          # (instance, pin, bit, old net, new net)
        self.copied = {}
        self.realized = {}
        self.counter = 0
        self.new_registers = {}
        self.points = []
        self.substitutions = []      # (layout net, [(instance, pin, bit)], target net)
        self.pin_values = {}
        self.frozen = set()
        self.saved = {}
        self.cuts = []
        self.forbidden_cuts = set()
        self.forbidden_substitutions = set()
        self.copies = defaultdict(list)
        self.site = None
        self.positions = read_positions(options.positions) if getattr(options, "positions", None) else {}

    def reset(self):
        self.layout_sim.values.update(self.saved)
        self.saved = {}
        for point in self.points:
            point.changed = point.was_changed
        self.index = {}
        self.substitutions = []
        self.pin_values = {}
        self.frozen = set()
        self.reset_build()

    def reset_build(self):
        self.new_cells = []
        self.new_nets = []
        self.reconnect = []
        self.copied = {}
        self.realized = {}
        self.counter = 0
        self.cuts = []

    # A layout that an earlier ECO made already has names of this form.
    def fresh(self, kind):
        layout = self.layout
        while True:
            self.counter += 1
            name = f"eco_fn_{kind}{self.counter}"
            if name not in layout.instances and name not in layout.driver and name not in layout.loads:
                return name

    # registers
    def match_registers(self):
        """Pair registers that one synthesis merged and the other kept by their inputs."""
        for _ in range(4):
            layout_keys = self.layout_sim.keys
            target_keys = self.target_sim.keys
            layout_by_key = {key: name for name, key in layout_keys.items()}
            target_by_key = {key: name for name, key in target_keys.items()}
            layout_alone = [name for name, key in layout_keys.items() if key not in target_by_key]
            target_alone = [name for name, key in target_keys.items() if key not in layout_by_key]
            if not layout_alone and not target_alone:
                return
            layout_data = defaultdict(list)
            for name in layout_keys:
                layout_data[self.layout_sim.value(self.layout.instances[name]["D"][0])].append(name)
            target_data = defaultdict(list)
            for name in target_keys:
                target_data[self.target_sim.value(self.target.instances[name]["D"][0])].append(name)
            moved = 0
            for name in target_alone:
                value = self.target_sim.value(self.target.instances[name]["D"][0])
                twins = [item for item in layout_data.get(value, []) if item != name]
                if twins and value not in (0, MASK):
                    target_keys[name] = layout_keys[twins[0]]
                    moved += 1
            for name in layout_alone:
                value = self.layout_sim.value(self.layout.instances[name]["D"][0])
                twins = [item for item in target_data.get(value, [])
                         if target_keys[item] in layout_by_key or target_keys[item] != layout_keys[name]]
                if twins and value not in (0, MASK):
                    layout_keys[name] = target_keys[twins[0]]
                    moved += 1
            if not moved:
                return
            self.layout_sim.values.clear()
            self.target_sim.values.clear()

    # comparison points
    def compare(self):
        self.match_registers()
        layout_by_key = {}
        for name, key in self.layout_sim.keys.items():
            layout_by_key.setdefault(key, name)
        for name, master in sorted(self.target.masters.items()):
            connections = self.target.instances[name]
            if FLOP.match(master):
                layout_name = layout_by_key.get(self.target_sim.keys[name])
                if layout_name is None:
                    self.new_registers[name] = master
                    continue
                self.points.append(Point("register", name, layout_name, "D", 0, connections["D"][0],
                                         self.layout.instances[layout_name]["D"][0]))
            elif self.target.is_macro(name):
                if name not in self.layout.instances:
                    raise SystemExit(f"ECO FAIL macro {name} is not in the layout")
                for pin, nets in connections.items():
                    if pin in ("clk", "rd_out"):
                        continue
                    for bit, net in enumerate(nets):
                        self.points.append(Point("macro", name, name, pin, bit, net, self.layout.instances[name][pin][bit]))
            elif master.startswith("ICG") and name in self.layout.instances:
                self.points.append(Point("clock gate", name, name, "ENA", 0, connections["ENA"][0],
                                         self.layout.instances[name]["ENA"][0]))
        for point in self.points:
            point.expected = self.target_sim.value(point.target_net)
            point.changed = point.expected != self.layout_sim.value(point.layout_net)
            if register_name(point.name).replace("\\", "") in self.options.changed:
                point.changed = True
        self.mark_new_fanout()
        for port in sorted(self.target.outputs):
            if SCAN_PORTS.match(port):
                continue
            source = self.target.alias.get(port, port)
            layout_source = self.layout.alias.get(port, port)
            if self.target_sim.value(source) != self.layout_sim.value(layout_source):
                raise SystemExit(f"ECO FAIL output port {port} changes; port patches are not supported")
        self.sinks = {(point.layout_name, point.pin, point.bit): point for point in self.points}

    def changed(self):
        return [point for point in self.points if point.changed]

    def mark_new_fanout(self):
        """Points that read a new register have changed, however rarely that shows."""
        by_pin = {(point.name, point.pin, point.bit): point for point in self.points}
        target = self.target
        work = []
        for name in self.new_registers:
            for pin, nets in target.instances[name].items():
                if pin in self.cells[target.masters[name]].outputs:
                    work.extend(nets)
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin, bit in target.loads.get(net, []):
                if instance.startswith("<"):
                    continue
                point = by_pin.get((instance, pin, bit))
                if point is not None:
                    point.changed = True
                    continue
                master = target.masters[instance]
                cell = self.cells.get(master)
                if cell is None or cell.sequential or target.is_macro(instance):
                    continue
                for output in cell.outputs:
                    work.extend(target.instances[instance].get(output, []))

    # rewiring
    def levels(self):
        layout = self.layout
        level = {}
        for net in layout.driver:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in level:
                    stack.pop()
                    continue
                inputs = self.layout_inputs(current)
                missing = [item for item in inputs if item not in level]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                level[current] = 1 + max((level[item] for item in inputs), default=0)
        self.level = level

    def layout_inputs(self, net):
        """Input nets of the combinational driver of a layout net."""
        layout = self.layout
        if net in layout.alias:
            return [layout.alias[net]] if layout.alias[net] else []
        driver = layout.driver.get(net)
        if driver is None or self.layout_sim.source_value(net) is not None:
            return []
        name = driver[0]
        return [item for item in (layout.instances[name].get(pin, [None])[0]
                                  for pin in self.cells[layout.masters[name]].inputs) if item]

    def fanout(self, loads):
        """Cells and comparison points that a set of load pins reaches."""
        layout = self.layout
        cells = {}
        points = {}
        ports = False
        work = list(loads)
        seen = set()
        while work:
            instance, pin, bit = work.pop()
            if (instance, pin, bit) in seen:
                continue
            seen.add((instance, pin, bit))
            if instance.startswith("<"):
                ports = ports or instance == "<port>" and not SCAN_PORTS.match(pin)
                continue
            point = self.sinks.get((instance, pin, bit))
            if point is not None:
                points[point] = True
                continue
            master = layout.masters[instance]
            cell = self.cells.get(master)
            if cell is None or cell.sequential or layout.is_macro(instance):
                continue
            for output_pin in cell.outputs:
                nets = layout.instances[instance].get(output_pin)
                if not nets:
                    continue
                cells[(instance, output_pin)] = nets[0]
                work.extend(layout.loads.get(nets[0], []))
        return cells, list(points), ports

    def resimulate(self, cells, overrides):
        """Values of the fanout cells with some input pins forced."""
        layout = self.layout
        values = {}
        for (instance, output_pin), net in sorted(cells.items(), key=lambda item: self.level.get(item[1], 0)):
            master = layout.masters[instance]
            arguments = []
            for pin in self.cells[master].inputs:
                source = layout.instances[instance].get(pin, [None])[0]
                if (instance, pin) in overrides:
                    arguments.append(overrides[(instance, pin)])
                elif (instance, pin) in self.pin_values:
                    arguments.append(self.pin_values[(instance, pin)])
                elif source in values:
                    arguments.append(values[source])
                elif source is None:
                    arguments.append(0)
                else:
                    arguments.append(self.layout_sim.value(source))
            values[net] = self.layout_sim.function(master, output_pin)(*arguments)
        return values

    def point_value(self, point, values, overrides):
        key = (point.layout_name, point.pin)
        if key in overrides:
            return overrides[key]
        if key in self.pin_values:
            return self.pin_values[key]
        return values.get(point.layout_net, self.layout_sim.value(point.layout_net))

    def cone(self, netlist, simulation, nets, depth, layout_side):
        found = set()
        frontier = set(nets)
        for _ in range(depth):
            following = set()
            for net in frontier:
                if net in found or net is None or net.startswith("1'b"):
                    continue
                found.add(net)
                if layout_side:
                    following.update(self.layout_inputs(net))
                else:
                    driver = netlist.driver.get(net)
                    if driver is None or simulation.source_value(net) is not None and driver[0] not in self.new_registers:
                        continue
                    if driver[0] in self.new_registers:
                        continue
                    name = driver[0]
                    following.update(netlist.instances[name].get(pin, [None])[0] for pin in self.cells[netlist.masters[name]].inputs)
            frontier = following
        return found

    def cost(self, net, seen):
        if net in seen or net in self.realized:
            return 0
        seen.add(net)
        driver = self.target.driver.get(net)
        if driver and driver[0] in self.new_registers:
            return 0
        value = self.target_sim.value(net)
        if value not in (0, MASK) and (value in self.index or (~value & MASK) in self.index):
            return 0 if value in self.index else 1
        if net in self.target.alias:
            return self.cost(self.target.alias[net], seen)
        if driver is None:
            return 1000
        name = driver[0]
        master = self.target.masters[name]
        if self.cells[master].sequential or self.target.is_macro(name):
            return 1000
        inputs = [self.target.instances[name][pin][0] for pin in self.cells[master].inputs]
        if BUFFER.match(master):
            return self.cost(inputs[0], seen)
        return 1 + sum(self.cost(item, seen) for item in inputs)

    def rewire(self, depth):
        """Greedy search for layout nets that, fed from a new function, mend changed points."""
        self.levels()
        layout = self.layout
        while True:
            changed = self.changed()
            if not changed:
                return
            groups = defaultdict(list)
            for point in changed:
                groups[scope(point.name)].append(point)
            options = []
            for group, points in sorted(groups.items()):
                layout_nets = self.cone(layout, self.layout_sim, [point.layout_net for point in points], depth, True)
                target_nets = self.cone(self.target, self.target_sim, [point.target_net for point in points], depth, False)
                candidates = []
                for net in sorted(layout_nets):
                    if net in self.frozen or self.layout_sim.source_value(net) is not None or net in layout.alias:
                        continue
                    loads = [load for load in layout.loads.get(net, [])
                             if not load[0].startswith("<") and load[:2] not in self.pin_values]
                    useful = []
                    for load in loads:
                        _, reached, ports = self.fanout([load])
                        if ports:
                            useful = []
                            break
                        if any(point.changed for point in reached):
                            useful.append(load)
                    if not useful:
                        continue
                    cells, reached, _ = self.fanout(useful)
                    if len(cells) > 400:
                        continue
                    candidates.append((net, useful, cells, reached))
                for target_net in sorted(target_nets):
                    value = self.target_sim.value(target_net)
                    price = None
                    for net, useful, cells, reached in candidates:
                        if self.layout_sim.value(net) == value or (net, target_net) in self.forbidden_substitutions:
                            continue
                        overrides = {(instance, pin): value for instance, pin, _ in useful}
                        values = self.resimulate(cells, overrides)
                        fixed = 0
                        broken = 0
                        for point in reached:
                            good = self.point_value(point, values, overrides) == point.expected
                            if point.changed and good and not self.hidden(point):
                                fixed += 1
                            elif not point.changed and not good:
                                broken += 1
                        if broken or not fixed:
                            continue
                        if price is None:
                            price = self.cost(target_net, set())
                        key = (-fixed, price, len(useful), net, target_net)
                        options.append((key, net, useful, target_net, cells, overrides, reached))
            # The best option that the proof confirms is taken. Options that
            # it refutes are dropped for good.
            best = None
            for option in sorted(options, key=lambda item: item[0])[:40]:
                key, net, useful, target_net, cells, overrides, reached = option
                values = self.resimulate(cells, overrides)
                good = [point for point in reached
                        if self.point_value(point, values, overrides) == point.expected and not self.hidden(point)]
                if self.prove_rewiring(net, useful, target_net, good):
                    best = option
                    break
                print(f"eco patch: {net} -> {target_net} disproved")
                self.forbidden_substitutions.add((net, target_net))
            if best is None:
                return
            for load in useful:
                self.pin_values[load[:2]] = overrides[load[:2]]
            for (instance, output_pin), output in cells.items():
                self.frozen.add(output)
            for (instance, output_pin), output in cells.items():
                self.saved.setdefault(output, self.layout_sim.value(output))
                self.layout_sim.values[output] = values[output]
            for point in good:
                point.changed = False
            self.substitutions.append((net, useful, target_net, good))
            print(f"eco patch: {net} -> {target_net} on {len(useful)} pins mends {-key[0]} points for {key[1]} cells")

    def hidden(self, point):
        """A changed point that simulation cannot tell from the layout."""
        return point.changed and self.point_value(point, {}, {}) == point.expected

    def prove_rewiring(self, net, useful, target_net, reached):
        """Proves the points that a rewiring reaches, with the rewirings before it."""
        if not hasattr(self, "layout_view"):
            self.layout_view = View(self.layout, self.layout_sim, self.cells)
            self.target_view = View(self.target, self.target_sim, self.cells)
        moved = {}
        for old, pins, source, _ in self.substitutions:
            for instance, pin, bit in pins:
                moved[(instance, pin, bit)] = "@" + source
        for instance, pin, bit in useful:
            moved[(instance, pin, bit)] = "@" + target_net
        mixed = View(self.layout, self.layout_sim, self.cells, foreign=self.target_view, moved=moved)
        pairs = [(mixed, mixed.input_net(point.layout_name, point.pin, point.bit), self.target_view, point.target_net, False)
                 for point in reached]
        return all(self.prover.prove(pairs))

    def build_index(self):
        layout = self.layout
        self.index = {}
        self.copies = defaultdict(list)
        nets = set(layout.driver) | set(layout.inputs) | set(layout.alias)
        for net in sorted(nets):
            if net in self.frozen:
                continue
            value = self.layout_sim.value(net)
            if value in (0, MASK):
                continue
            self.copies[value].append(net)
            best = self.index.get(value)
            if best is None or self.preference(net) < self.preference(best):
                self.index[value] = net
        for value in self.copies:
            self.copies[value].sort(key=self.preference)

    # placement of the layout's cells (--positions), in um
    # A signal that the layout has several copies of, a register and the
    # buffers of its tree or registers that synthesis merged, is cut at the
    # copy nearest to the point being mended, so that a new cell does not
    # load the root of a tree that spans the die.
    def site_of(self, names):
        places = [self.positions[name] for name in names if name in self.positions]
        if not places:
            return None
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    def distance(self, net):
        site = self.site
        best = None
        driver = self.layout.driver.get(net)
        instances = ([driver[0]] if driver else []) + [load[0] for load in self.layout.loads.get(net, [])]
        for name in instances:
            place = self.positions.get(name)
            if place is None:
                continue
            length = abs(place[0] - site[0]) + abs(place[1] - site[1])
            best = length if best is None else min(best, length)
        if best is None:
            return float("inf")
        if driver and HOLD.match(self.layout.masters[driver[0]]):
            best += HOLD_PENALTY
        return best

    def nearest(self, net, value, inverted):
        candidates = [match for match in self.copies.get(value, []) if (net, match, inverted) not in self.forbidden_cuts]
        if not candidates:
            return None
        if self.site is None or not self.positions:
            return candidates[0]
        return min(candidates, key=lambda match: (self.distance(match), self.preference(match)))

    def preference(self, net):
        driver = self.layout.driver.get(net)
        if driver is None:
            return (0, net)
        master = self.layout.masters[driver[0]]
        return (1 if BUFFER.match(master) else 0, net)

    # cone copy
    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        if net.startswith("1'b"):
            raise SystemExit(f"ECO FAIL constant {net} in a copied cone")
        driver = self.target.driver.get(net)
        if driver and driver[0] in self.new_registers:
            result = self.new_register_nets[driver[0]]
            self.realized[net] = result
            return result
        value = self.target_sim.value(net)
        if value not in (0, MASK):
            # a cut is chosen again for each site, so it is not kept in realized
            match = self.nearest(net, value, False)
            if match is not None:
                self.cuts.append((net, match, False))
                return match
            match = self.nearest(net, ~value & MASK, True)
            if match is not None:
                self.cuts.append((net, match, True))
                output = self.fresh("net")
                self.new_nets.append(output)
                self.new_cells.append((self.fresh("inv"), self.options.inverter, {"A": match, "Y": output}, [match]))
                self.realized[net] = output
                return output
        if net in self.target.alias:
            result = self.realize(self.target.alias[net])
            self.realized[net] = result
            return result
        if driver is None:
            raise SystemExit(f"ECO FAIL {net} of the synthesis has no driver and no match in the layout")
        name, pin, _ = driver
        master = self.target.masters[name]
        cell = self.cells[master]
        if cell.sequential or self.target.is_macro(name):
            raise SystemExit(f"ECO FAIL {net} from {name} has no match in the layout")
        if BUFFER.match(master):
            result = self.realize(self.target.instances[name]["A"][0])
            self.realized[net] = result
            return result
        if name not in self.copied:
            connections = {}
            for input_pin in cell.inputs:
                connections[input_pin] = self.realize(self.target.instances[name][input_pin][0])
            outputs = {}
            for output_pin in cell.outputs:
                if self.target.instances[name].get(output_pin):
                    output = self.fresh("net")
                    self.new_nets.append(output)
                    connections[output_pin] = output
                    outputs[output_pin] = output
            self.copied[name] = outputs
            self.new_cells.append((self.fresh("cell"), master, connections, [value for key, value in connections.items() if key in cell.inputs]))
        result = self.copied[name][pin]
        self.realized[net] = result
        return result

    def pin_name(self, instance, pin, bit):
        width = len(self.layout.instances[instance][pin])
        return pin if width == 1 else f"{pin}[{width - 1 - bit}]"

    def private_sink(self, instance, pin, bit=0):
        """Walk back from a sink through buffers that feed it alone."""
        layout = self.layout
        net = layout.instances[instance][pin][bit]
        while True:
            driver = layout.driver.get(net)
            if driver is None or not BUFFER.match(layout.masters[driver[0]]):
                return instance, pin, bit, net
            if len(layout.loads[net]) != 1 or (driver[0], "A") in self.pin_values:
                return instance, pin, bit, net
            instance, pin, bit = driver[0], "A", 0
            net = layout.instances[instance]["A"][0]

    def shared_sink(self, net, sinks):
        """Walk back from sinks that all take one new source through the buffers that feed them alone.

        Where every load of a buffer's output is among the sinks, the buffer's
        input is moved instead, so that the patch drives the layout's own
        buffer tree: the trace macros' enables reach two macros and a clock
        gate through buffers that the layout placed beside them.
        """
        layout = self.layout
        sinks = [(instance, pin, bit, net) for instance, pin, bit in sinks]
        while True:
            driver = layout.driver.get(net)
            if driver is None or not BUFFER.match(layout.masters[driver[0]]) or (driver[0], "A") in self.pin_values:
                return sinks
            loads = sorted(layout.loads.get(net, []))
            if loads != sorted((instance, pin, bit) for instance, pin, bit, _ in sinks):
                return sinks
            net = layout.instances[driver[0]]["A"][0]
            sinks = [(driver[0], "A", 0, net)]

    def neighbour(self, name):
        """Existing scan flop that a new register sits beside."""
        prefix = scope(name) + "."
        candidates = [point.layout_name for point in self.points if point.kind == "register" and point.name.startswith(prefix)]
        changed = [point.layout_name for point in self.points
                   if point.kind == "register" and point.name.startswith(prefix) and point.was_changed]
        for candidate in changed + candidates:
            if self.layout.masters[candidate].startswith("SDFH") and self.chain_successor(candidate):
                return candidate
        raise SystemExit(f"ECO FAIL no scan flop beside {name}")

    def chain_successor(self, flop):
        """Load of the flop's output that leads, through buffers, to a scan input."""
        layout = self.layout
        output = layout.instances[flop]["QN"][0]
        for load in layout.loads[output]:
            instance, pin, _ = load
            if instance.startswith("<"):
                continue
            if pin == "SI":
                return load
            if BUFFER.match(layout.masters[instance]):
                net = layout.instances[instance]["Y"][0]
                for _ in range(16):
                    loads = layout.loads[net]
                    if len(loads) != 1 or loads[0][0].startswith("<"):
                        break
                    if loads[0][1] == "SI":
                        return load
                    if not BUFFER.match(layout.masters[loads[0][0]]):
                        break
                    net = layout.instances[loads[0][0]]["Y"][0]
        return None

    def build(self):
        self.new_register_nets = {}
        scan_masters = {}
        for name, master in self.new_registers.items():
            match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
            if not match:
                raise SystemExit(f"ECO FAIL new register {name} is a {master}, which has no scan twin")
            scan_masters[name] = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            self.new_register_nets[name] = self.fresh("net")
            self.new_nets.append(self.new_register_nets[name])

        moved = set()
        for net, useful, target_net, _ in self.substitutions:
            self.site = self.site_of([instance for instance, _, _ in useful])
            source = self.realize(target_net)
            for instance, pin, bit in useful:
                self.reconnect.append((instance, self.pin_name(instance, pin, bit), bit, net, source))
                moved.add((instance, pin, bit))

        groups = {}
        for point in self.changed():
            self.site = self.site_of([point.layout_name])
            source = self.realize(point.target_net)
            instance, sink_pin, bit, old = self.private_sink(point.layout_name, point.pin, point.bit)
            if (instance, sink_pin, bit) in moved:
                raise SystemExit(f"ECO FAIL {instance}/{sink_pin} is moved twice")
            if old != source:
                groups.setdefault((old, source), []).append((instance, sink_pin, bit))
        for (old, source), sinks in groups.items():
            for instance, sink_pin, bit, net in self.shared_sink(old, sinks):
                if (instance, sink_pin, bit) in moved:
                    raise SystemExit(f"ECO FAIL {instance}/{sink_pin} is moved twice")
                moved.add((instance, sink_pin, bit))
                self.reconnect.append((instance, self.pin_name(instance, sink_pin, bit), bit, net, source))

        # New registers beside the same neighbour follow one another in the
        # chain, so each one's scan input is the output of the one before.
        self.scan = []
        chain_tail = {}
        for name, master in sorted(self.new_registers.items()):
            neighbour = self.neighbour(name)
            connections = dict(self.layout.instances[neighbour])
            self.site = self.site_of([neighbour])
            data = self.realize(self.target.instances[name]["D"][0])
            output = self.new_register_nets[name]
            successor = self.chain_successor(neighbour)
            after, previous = chain_tail.get(neighbour, (neighbour, connections["QN"][0]))
            self.new_cells.append((name, scan_masters[name], {
                "CLK": connections["CLK"][0], "SE": connections["SE"][0], "SI": previous,
                "D": data, "QN": output}, [neighbour]))
            self.reconnect.append((successor[0], self.pin_name(successor[0], successor[1], successor[2]), successor[2], previous, output))
            self.scan.append((name, after, successor[0]))
            chain_tail[neighbour] = (name, output)

    # proof
    def prove_cuts(self, prover):
        if not hasattr(self, "layout_view"):
            self.layout_view = View(self.layout, self.layout_sim, self.cells)
            self.target_view = View(self.target, self.target_sim, self.cells)
        layout_view, target_view = self.layout_view, self.target_view
        cuts = list(dict.fromkeys(self.cuts))
        verdicts = prover.prove([(target_view, net, layout_view, match, inverted) for net, match, inverted in cuts])
        return {cut for cut, good in zip(cuts, verdicts) if not good}

    def prove_points(self, prover):
        """Proves every point that the patch touches."""
        target_view = self.target_view
        patched = View(self.layout, self.layout_sim, self.cells, self)
        blame = {}
        for net, useful, target_net, reached in self.substitutions:
            for point in reached:
                blame[id(point)] = (net, target_net)
        checks = [point for point in self.points if point.was_changed or id(point) in blame]
        pairs = [(patched, patched.input_net(point.layout_name, point.pin, point.bit), target_view, point.target_net, False)
                 for point in checks]
        for name, master, connections, _ in self.new_cells:
            if name in self.new_registers:
                pairs.append((patched, connections["D"], target_view, self.target.instances[name]["D"][0], False))
        verdicts = prover.prove(pairs)
        bad_substitutions = set()
        others = []
        for index, good in enumerate(verdicts):
            if good:
                continue
            point = checks[index] if index < len(checks) else None
            if point is not None and id(point) in blame:
                bad_substitutions.add(blame[id(point)])
            else:
                others.append(point.name if point else "a new register")
        self.proved = len(pairs)
        return bad_substitutions, others

    # dead gates
    def sweep(self):
        layout = self.layout
        loads = {net: list(items) for net, items in layout.loads.items()}
        for instance, pin, bit, old, new in self.reconnect:
            base_pin = pin.split("[")[0]
            loads[old] = [load for load in loads.get(old, []) if load != (instance, base_pin, bit)]
        for name, master, connections, _ in self.new_cells:
            cell = self.cells[master]
            for pin in cell.inputs:
                net = connections.get(pin)
                if net in loads:
                    loads[net].append((name, pin, 0))
        self.removed = []
        work = [old for _, _, _, old, _ in self.reconnect]
        while work:
            net = work.pop()
            if loads.get(net) or net in layout.outputs:
                continue
            driver = layout.driver.get(net)
            if driver is None:
                continue
            instance = driver[0]
            master = layout.masters[instance]
            cell = self.cells.get(master)
            if cell is None or cell.sequential or layout.is_macro(instance) or instance in self.removed:
                continue
            outputs = [layout.instances[instance][pin][0] for pin in cell.outputs if layout.instances[instance].get(pin)]
            if any(loads.get(output) for output in outputs):
                continue
            self.removed.append(instance)
            for pin in cell.inputs:
                source = layout.instances[instance].get(pin, [None])[0]
                if source is None:
                    continue
                loads[source] = [load for load in loads.get(source, []) if load[0] != instance]
                work.append(source)

    # output
    def write_tcl(self, path):
        def quote(name):
            return "{" + name + "}"

        lines = ["# new nets"]
        for net in self.new_nets:
            lines.append(f"lpc_eco_net {quote(net)}")
        lines.append("")
        lines.append("# new cells")
        for name, master, connections, _ in self.new_cells:
            pins = " ".join(f"{pin} {quote(net)}" for pin, net in connections.items())
            lines.append(f"lpc_eco_cell {quote(name)} {master} {{{pins}}}")
        lines.append("")
        lines.append("# moved pins")
        for instance, pin, bit, old, new in self.reconnect:
            lines.append(f"lpc_eco_reconnect {quote(instance)} {quote(pin)} {quote(old)} {quote(new)}")
        lines.append("")
        lines.append("# dead cells")
        for instance in self.removed:
            lines.append(f"lpc_eco_remove {quote(instance)}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def report(self, changed):
        print(f"eco patch: {len(changed)} changed points, {len(self.new_registers)} new registers")
        for point in changed:
            print(f"  {point.kind:10} {point.name} {point.pin}{'[%d]' % point.bit if point.kind == 'macro' else ''}")
        for name in sorted(self.new_registers):
            print(f"  new        {name}")
        print(f"eco patch: {len(self.substitutions)} nets rewired, {len(self.changed())} points copied whole")
        print(f"eco patch: {len(self.new_cells)} cells added ({len(self.new_registers)} registers), "
              f"{len(self.reconnect)} pins moved, {len(self.removed)} cells removed")
        for name, neighbour, successor in self.scan:
            print(f"  scan {name} after {neighbour}, before {successor}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--positions", help="cell centres of the layout (um), for the choice among copies of a signal")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--check", action="store_true", help="only compare, and fail on any difference")
    parser.add_argument("--changed", nargs="*", default=[], help="registers to patch whatever the simulation finds")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    layout = Netlist(options.layout)
    target = Netlist(options.target)
    for netlist in (layout, target):
        unknown = sorted({master for master in netlist.masters.values()
                          if master not in cells and not master.startswith("fakeram") and not PHYSICAL.match(master)})
        if unknown:
            raise SystemExit(f"ECO FAIL {netlist.path}: no Liberty view of {', '.join(unknown)}")
        netlist.link(cells)

    patch = Patch(layout, target, cells, options)
    patch.compare()
    changed = patch.changed()
    if options.check:
        for point in changed:
            print(f"eco check: {point.kind} {point.name} {point.pin} differs")
        for name in sorted(patch.new_registers):
            print(f"eco check: register {name} is missing")
        if changed or patch.new_registers:
            raise SystemExit(f"ECO FAIL {len(changed)} points differ and {len(patch.new_registers)} registers are missing")
        print(f"eco check: all {len(patch.points)} points equal")
        return
    if not changed and not patch.new_registers:
        raise SystemExit("ECO FAIL the synthesis and the layout do not differ")
    for point in patch.points:
        point.was_changed = point.changed
    prover = Prover(cells)
    patch.prover = prover
    for attempt in range(1, 9):
        patch.reset()
        patch.build_index()
        patch.rewire(options.depth)
        patch.build_index()
        for _ in range(20):
            patch.reset_build()
            patch.build()
            bad_cuts = patch.prove_cuts(prover)
            if not bad_cuts:
                break
            print(f"eco patch: {len(bad_cuts)} cuts disproved")
            patch.forbidden_cuts |= bad_cuts
        else:
            raise SystemExit("ECO FAIL cuts still disproved after 20 rounds")
        bad_substitutions, others = patch.prove_points(prover)
        print(f"eco patch: attempt {attempt}, {len(patch.new_cells)} cells, {len(bad_substitutions)} rewirings disproved")
        if others:
            raise SystemExit(f"ECO FAIL the patch is wrong at {', '.join(others[:5])}")
        if not bad_substitutions:
            print(f"eco patch: {len(set(patch.cuts))} cuts and {patch.proved} points proved")
            break
        patch.forbidden_substitutions |= bad_substitutions
    else:
        raise SystemExit("ECO FAIL no proved patch after 8 attempts")
    patch.sweep()
    patch.write_tcl(options.tcl)
    patch.report(changed)


if __name__ == "__main__":
    main()

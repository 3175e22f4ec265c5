#!/usr/bin/env python3
"""Kit models, scan chain trace and shift result for the lpc layout netlist.

    netsim.py models NETLIST.v WORK
    netsim.py scan-setup NETLIST.v WORK
    netsim.py scan-compare WORK
"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["R", "L", "SL"]
MACRO_MODELS = REPO / "tests/xcheck/models.v"

# The kit models have no delays, and the clock tree's buffers then reach the
# flops in different delta cycles, so a late flop would catch its neighbour's
# new value. Every flop and latch output is delayed by 50 ps to avoid this.
CLOCK_TO_OUTPUT = "0.05"

CHAINS = 16
APB_CHAIN = 15
CORE_PERIOD = 0.9375
APB_PERIOD = 5.0
SYNC_FIRST_STAGES = ["u_apb.u_ready_sync.stage", "u_apb.u_ack_sync.stage", "u_regfile.u_req_sync.stage"]
SHIFT_MARGIN = 128
CONTROL_PORTS = ["core_clk", "apb_clk", "core_rst_n", "apb_rst_n", "scan_en", "test_mode"]


class NetlistError(Exception):
    pass


# netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "tri", "supply0", "supply1", "wand", "wor")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.span = None

    def label(self):
        return f"{self.cell} {display(self.name)}"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.assign_spans = {}
        self.parse(Path(path).read_text())

    def parse(self, text):
        self.text = text
        self.tokens = [(m.group(), m.start()) for m in TOKEN.finditer(text) if not m.group().startswith(("//", "/*"))]
        self.position = 0
        modules = []
        while self.position < len(self.tokens):
            self.expect("module")
            modules.append(self.next())
            if modules[-1] != "lpc":
                raise NetlistError(f"module {modules[-1]} in the netlist, which must hold only the flat lpc")
            self.parse_module()
        if not modules:
            raise NetlistError("no module lpc in the netlist")

    def line(self, index=None):
        index = self.position if index is None else index
        offset = self.tokens[min(index, len(self.tokens) - 1)][1]
        return self.text.count("\n", 0, offset) + 1

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends inside a module")
        return self.tokens[self.position][0]

    def next(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise NetlistError(f"line {self.line(self.position - 1)}: expected '{token}', found '{found}'")

    def parse_module(self):
        self.expect("(")
        while self.peek() != ")":
            token = self.next()
            if token in DIRECTIONS:
                raise NetlistError(f"line {self.line()}: ANSI port list is not supported")
            if token != ",":
                self.port_order.append(token)
        self.expect(")")
        self.expect(";")
        self.header_end = self.tokens[self.position - 1][1] + 1
        while True:
            token = self.peek()
            if token == "endmodule":
                self.next()
                undeclared = [name for name in self.port_order if name not in self.ports]
                if undeclared:
                    raise NetlistError(f"ports without a direction: {' '.join(undeclared)}")
                return
            if token in DECLARATIONS:
                self.parse_declaration()
            elif token == "assign":
                self.parse_assign()
            elif re.match(r"[A-Za-z_\\]", token):
                self.parse_instance()
            else:
                raise NetlistError(f"line {self.line()}: cannot parse '{token}'")

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def parse_declaration(self):
        kind = self.next()
        if self.peek() in ("wire", "reg"):
            self.next()
        bits = self.parse_range()
        while True:
            name = self.next()
            if bits:
                self.ranges[name] = bits
            if kind in DIRECTIONS:
                width = abs(bits[0] - bits[1]) + 1 if bits else 1
                self.ports[name] = (kind, width, bits)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"line {self.line(self.position - 1)}: cannot parse declaration near '{token}'")

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, index) for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.parse_expression()
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"line {self.line(self.position - 1)}: cannot parse concatenation near '{token}'")
        if re.match(r"\d*'", token):
            width, value = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", token).group(1, 3)
            if not token.lower().split("'")[1].lstrip("s").startswith("b"):
                raise NetlistError(f"line {self.line(self.position - 1)}: constant {token} is not binary")
            value = value.replace("_", "")
            width = int(width) if width else len(value)
            return ["1'b" + bit for bit in value.rjust(width, "0")[-width:]]
        if not re.match(r"[A-Za-z_\\]", token):
            raise NetlistError(f"line {self.line(self.position - 1)}: cannot parse expression near '{token}'")
        if self.peek() != "[":
            return self.bits_of(token)
        self.next()
        msb = int(self.next())
        if self.peek() == ":":
            self.next()
            lsb = int(self.next())
        else:
            lsb = msb
        self.expect("]")
        step = -1 if msb >= lsb else 1
        return [bit_name(token, index) for index in range(msb, lsb + step, step)]

    def parse_assign(self):
        start = self.tokens[self.position][1]
        self.next()
        target = self.parse_expression()
        self.expect("=")
        source = self.parse_expression()
        self.expect(";")
        if len(target) != len(source):
            raise NetlistError(f"line {self.line()}: assign of unequal widths")
        self.assigns += list(zip(target, source))
        if len(target) == 1:
            self.assign_spans[target[0]] = (start, self.tokens[self.position - 1][1] + 1)

    def parse_instance(self):
        start = self.position
        cell = self.next()
        if self.peek() == "#":
            raise NetlistError(f"line {self.line(start)}: parameters on {cell} are not supported")
        instance = Instance(cell, self.next())
        self.expect("(")
        while self.peek() != ")":
            if self.next() != ".":
                raise NetlistError(f"line {self.line(start)}: {instance.label()} is not connected by port name")
            pin = self.next()
            self.expect("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.parse_expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        instance.span = (self.tokens[start][1], self.tokens[self.position - 1][1] + 1)
        self.instances.append(instance)


class NetlistEdit:
    """Text edits of a parsed netlist, which the bad cases use."""

    def __init__(self, netlist, ports):
        self.netlist = netlist
        self.ports = ports
        self.replacements = {}
        self.declarations = []
        self.additions = []

    def find(self, text):
        found = [instance for instance in self.netlist.instances if text in display(instance.name)]
        if len(found) != 1:
            raise NetlistError(f"{len(found)} instances match '{text}'")
        return found[0]

    def current(self, instance):
        start, end = instance.span
        return self.replacements.get(instance.span, self.netlist.text[start:end])

    def reconnect(self, instance, pin, net):
        text, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda match: f".{pin}({net} )", self.current(instance))
        if count != 1:
            raise NetlistError(f"pin {pin} of {display(instance.name)} not found")
        self.replacements[instance.span] = text

    def recell(self, instance, cell):
        text = self.current(instance)
        self.replacements[instance.span] = cell + text[len(instance.cell):]

    def redrive(self, port, net):
        """Takes an output port bit off its driver and drives it from another net."""
        if port in self.netlist.assign_spans:
            self.replacements[self.netlist.assign_spans[port]] = ""
        else:
            drivers = [(instance, pin) for instance in self.netlist.instances for pin, nets in instance.pins.items()
                       if port in nets and self.ports[instance.cell].get(pin) == "output"]
            if len(drivers) != 1 or drivers[0][0].pins[drivers[0][1]] != [port]:
                raise NetlistError(f"{port} has no single-bit driver")
            open_net = f"{port.split('[')[0]}_open"
            self.declare(open_net)
            self.reconnect(*drivers[0], open_net)
        self.add(f"assign {port} = {net} ;")

    def declare(self, net):
        self.declarations.append(f"\n wire {net};")

    def add(self, line):
        self.additions.append(f" {line}\n")

    def write(self, path):
        text = self.netlist.text
        pieces = [text[:self.netlist.header_end], *self.declarations]
        position = self.netlist.header_end
        for (start, end), replacement in sorted(self.replacements.items()):
            pieces += [text[position:start], replacement]
            position = end
        tail = text.rindex("endmodule")
        pieces += [text[position:tail], *self.additions, text[tail:]]
        Path(path).write_text("".join(pieces))


def bit_name(name, index):
    return f"{name}[{index}]" if not name.startswith("\\") else f"{name} [{index}]"


def display(name):
    return name[1:] if name.startswith("\\") else name


# kit models

def module_ports(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
        name, header, body = match.group(1), match.group(3) or "", match.group(4)
        pins = {}
        declarations = re.findall(r"\b(input|output|inout)\b([^;]*);", body)
        parts = re.split(r"\b(input|output|inout)\b", header)
        declarations += list(zip(parts[1::2], parts[2::2]))
        for direction, names in declarations:
            names = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic|signed)\b", " ", names)
            for pin in re.split(r"[\s,]+", names.strip()):
                if pin:
                    pins[pin] = direction
        modules[name] = pins
    return modules


def kit_models():
    for name in KIT_FILES:
        source = KIT / name
        if not source.is_file():
            raise NetlistError(f"kit model {source} not found")
        text = source.read_text()
        if "_SEQ_" in name:
            text, count = re.subn(r"\bbuf \((QN?), ", rf"buf #({CLOCK_TO_OUTPUT}) (\1, ", text)
            if count == 0:
                raise NetlistError(f"no flop output found in {source}")
        for flavor in FLAVORS:
            yield f"{Path(name).stem}_{flavor}.v", text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
    if not MACRO_MODELS.is_file():
        raise NetlistError(f"macro models {MACRO_MODELS} not found")
    yield None, MACRO_MODELS.read_text()


def model_ports():
    ports = {}
    for name, text in kit_models():
        ports.update(module_ports(text))
    return ports


def write_models(work):
    folder = Path(work) / "models"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    ports = {}
    for name, text in kit_models():
        if name:
            (folder / name).write_text(text)
            files.append(folder / name)
        ports.update(module_ports(text))
    files.append(MACRO_MODELS)
    (Path(work) / "models.f").write_text("".join(f"{path}\n" for path in files))
    return ports


def check_models(netlist, ports):
    missing = sorted({instance.cell for instance in netlist.instances if instance.cell not in ports})
    if missing:
        raise NetlistError(f"no model for {len(missing)} cell types: {' '.join(missing)}")
    unknown = sorted({f"{instance.cell}.{pin}" for instance in netlist.instances
                      for pin in instance.pins if pin not in ports[instance.cell]})
    if unknown:
        raise NetlistError(f"pins without a model port ({len(unknown)}): {' '.join(unknown[:20])}")


def prepare_models(netlist_path, work):
    netlist = Netlist(netlist_path)
    ports = write_models(work)
    check_models(netlist, ports)
    cells = len({instance.cell for instance in netlist.instances})
    print(f"models: {len(netlist.instances)} instances of {cells} cell types, every one modelled")
    return netlist, ports


# scan chain trace

def role(cell):
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"SDFH", cell):
        return "scan flop"
    if re.match(r"ICG", cell):
        return "clock gate"
    return "other"


class Tracer:
    def __init__(self, netlist, ports):
        self.netlist = netlist
        self.drivers = {}
        self.aliases = dict(netlist.assigns)
        for name, (direction, width, bits) in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits_of(name):
                    self.drivers[bit] = ("port", bit)
        self.shorted = set()
        for instance in netlist.instances:
            for pin, nets in instance.pins.items():
                if ports[instance.cell].get(pin) == "output":
                    for net in nets:
                        if net in self.drivers:
                            self.shorted.add(net)
                        self.drivers[net] = (instance, pin)
        self.clock_roots = {}

    def walk_back(self, net):
        """Follows buffers and inverters back from a net to the cell or port that drives it."""
        inversions = 0
        for _ in range(10000):
            net = self.aliases.get(net, net)
            if net.startswith("1'b"):
                return ("constant", net), inversions
            if net in self.shorted:
                return ("shorted", net), inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions
            instance, pin = driver
            if instance == "port":
                return driver, inversions
            kind = role(instance.cell)
            if kind not in ("buffer", "inverter"):
                return driver, inversions
            inversions += kind == "inverter"
            if "A" not in instance.pins or len(instance.pins["A"]) != 1:
                return driver, inversions
            net = instance.pins["A"][0]
        raise NetlistError(f"loop of buffers through {display(net)}")

    def clock_root(self, net):
        path = []
        root = None
        for _ in range(200):
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            path.append(net)
            net = self.aliases.get(net, net)
            driver = self.drivers.get(net)
            if driver is None:
                root = "undriven"
                break
            instance, pin = driver
            if instance == "port":
                root = pin
                break
            kind = role(instance.cell)
            if kind in ("buffer", "inverter") and "A" in instance.pins:
                net = instance.pins["A"][0]
            elif kind == "clock gate" and "CLK" in instance.pins:
                net = instance.pins["CLK"][0]
            else:
                root = instance.label()
                break
        for step in path:
            self.clock_roots[step] = root
        return root


def pin_net(instance, pin):
    nets = instance.pins.get(pin)
    if not nets or len(nets) != 1:
        raise NetlistError(f"pin {pin} of {display(instance.name)} is not connected")
    return nets[0]


def describe(end):
    kind, pin = end
    if kind == "port":
        return f"port {pin}"
    if kind == "undriven":
        return f"nothing (net {display(pin)} is undriven)"
    if kind == "constant":
        return f"constant {pin}"
    if kind == "shorted":
        return f"more than one driver (net {display(pin)})"
    return f"{kind.label()} pin {pin}"


def trace_chains(netlist, ports):
    for name in CONTROL_PORTS:
        if netlist.ports.get(name, ("missing", 0, None))[:2] != ("input", 1):
            raise NetlistError(f"input port {name} is missing")

    def port_bits(name, direction):
        if netlist.ports.get(name, ("missing",))[0] != direction:
            return set()
        return set(netlist.bits_of(name))

    scan_in = port_bits("scan_in", "input")
    scan_out = port_bits("scan_out", "output")
    tracer = Tracer(netlist, ports)
    owner = {}
    chains = []
    for chain in range(CHAINS):
        clock = "apb_clk" if chain == APB_CHAIN else "core_clk"
        result = {"chain": chain, "clock": clock, "error": None, "length": 0, "inversions": 0, "flops": []}
        chains.append(result)
        try:
            for bit, bits in ((f"scan_in[{chain}]", scan_in), (f"scan_out[{chain}]", scan_out)):
                if bit not in bits:
                    raise NetlistError(f"port {bit} is missing")
            end, inversions = tracer.walk_back(f"scan_out[{chain}]")
            instance, pin = end
            if not isinstance(instance, Instance) or role(instance.cell) != "scan flop" or pin != "QN":
                raise NetlistError(f"scan_out[{chain}] is driven by {describe(end)}, not by a scan flop")
            for stage in SYNC_FIRST_STAGES:
                if stage in display(instance.name):
                    raise NetlistError(f"ends on the synchronizer first stage {display(instance.name)}")
            flops = []
            while True:
                if owner.get(instance.name) == chain:
                    raise NetlistError(f"{display(instance.name)} is reached twice")
                if instance.name in owner:
                    raise NetlistError(f"{display(instance.name)} is also in chain {owner[instance.name]}")
                owner[instance.name] = chain
                flops.append(instance)
                inversions += 1
                root = tracer.clock_root(pin_net(instance, "CLK"))
                if root != clock:
                    raise NetlistError(f"{display(instance.name)} is clocked from {root}, not {clock}")
                end, extra = tracer.walk_back(pin_net(instance, "SI"))
                inversions += extra
                source, pin = end
                if source == "port":
                    if pin != f"scan_in[{chain}]":
                        raise NetlistError(f"SI of {display(instance.name)} comes from port {pin}")
                    break
                if not isinstance(source, Instance) or role(source.cell) != "scan flop" or pin != "QN":
                    raise NetlistError(f"SI of {display(instance.name)} is driven by {describe(end)}")
                instance = source
            result["flops"] = [flop.name for flop in reversed(flops)]
            result["length"] = len(flops)
            result["inversions"] = inversions
        except NetlistError as error:
            result["error"] = str(error)

    scan_flops = [instance for instance in netlist.instances if role(instance.cell) == "scan flop"]
    off_chain = [display(instance.name) for instance in scan_flops if instance.name not in owner]
    return chains, len(scan_flops), off_chain


# shift testbench

def port_declarations(netlist):
    lines = []
    for name in netlist.port_order:
        direction, width, bits = netlist.ports[name]
        vector = f"[{bits[0]}:{bits[1]}] " if bits else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in ("core_clk", "apb_clk"):
            lines.append(f"  reg {name} = 1'b0;")
        elif name in ("scan_en", "test_mode", "core_rst_n", "apb_rst_n"):
            lines.append(f"  reg {name} = 1'b1;")
        else:
            lines.append(f"  reg {vector}{name} = {width}'d0;")
    return lines


def write_shift_bench(netlist, chains, work):
    work = Path(work).resolve()
    core_cycles = max(chain["length"] for chain in chains if chain["chain"] != APB_CHAIN) + SHIFT_MARGIN
    apb_cycles = chains[APB_CHAIN]["length"] + SHIFT_MARGIN

    generator = random.Random(1066)
    core_bits = [[generator.getrandbits(1) for _ in range(APB_CHAIN)] for _ in range(core_cycles)]
    apb_bits = [generator.getrandbits(1) for _ in range(apb_cycles)]
    (work / "core_bits.mem").write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in core_bits))
    (work / "apb_bits.mem").write_text("".join(f"{bit}\n" for bit in apb_bits))

    connections = ",\n".join(f"    .{name}({name})" for name in netlist.port_order)
    bench = "\n".join([
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        *port_declarations(netlist),
        "",
        f"  reg [{APB_CHAIN - 1}:0] core_bits [0:{core_cycles - 1}];",
        f"  reg apb_bits [0:{apb_cycles - 1}];",
        "  reg core_done = 1'b0;",
        "  reg apb_done = 1'b0;",
        "  integer log;",
        "",
        f"  always #{CORE_PERIOD / 2} core_clk = ~core_clk;",
        f"  always #{APB_PERIOD / 2} apb_clk = ~apb_clk;",
        "",
        "  lpc dut (",
        connections,
        "  );",
        "",
        "  initial begin",
        f'    $readmemb("{work}/core_bits.mem", core_bits);',
        f'    $readmemb("{work}/apb_bits.mem", apb_bits);',
        f'    log = $fopen("{work}/shift.log", "w");',
        "  end",
        "",
        "  // sample scan_out, then drive the next bit, on each falling edge",
        "  initial begin : core_side",
        "    integer cycle;",
        f"    for (cycle = 0; cycle < {core_cycles}; cycle = cycle + 1) begin",
        "      @(negedge core_clk);",
        f'      $fwrite(log, "core %0d %b\\n", cycle, scan_out[{APB_CHAIN - 1}:0]);',
        f"      scan_in[{APB_CHAIN - 1}:0] = core_bits[cycle];",
        "    end",
        "    core_done = 1'b1;",
        "  end",
        "",
        "  initial begin : apb_side",
        "    integer cycle;",
        f"    for (cycle = 0; cycle < {apb_cycles}; cycle = cycle + 1) begin",
        "      @(negedge apb_clk);",
        f'      $fwrite(log, "apb %0d %b\\n", cycle, scan_out[{APB_CHAIN}]);',
        f"      scan_in[{APB_CHAIN}] = apb_bits[cycle];",
        "    end",
        "    apb_done = 1'b1;",
        "  end",
        "",
        "  initial begin",
        "    wait (core_done && apb_done);",
        "    $fclose(log);",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ])
    (work / "scan_shift_tb.v").write_text(bench)
    return core_cycles, apb_cycles


def chain_line(chain, status, detail):
    return f"chain {chain['chain']:2d} {chain['clock']:8s} {status:4s} {detail}"


def scan_setup(netlist_path, work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    netlist, ports = prepare_models(netlist_path, work)
    chains, flop_count, off_chain = trace_chains(netlist, ports)
    failed = any(chain["error"] for chain in chains)
    for chain in chains:
        if chain["error"]:
            print(chain_line(chain, "FAIL", f"cannot be traced: {chain['error']}"))
        elif failed:
            print(chain_line(chain, "--", f"length {chain['length']:4d}, {chain['inversions']} inversions, not simulated"))
    chained = sum(chain["length"] for chain in chains)
    print(f"trace: {chained} of {flop_count} scan flops in {CHAINS} chains")
    if off_chain and not failed:
        print(f"FAIL {len(off_chain)} scan flops are in no chain, e.g. {' '.join(off_chain[:5])}")
        failed = True
    if failed:
        return False
    core_cycles, apb_cycles = write_shift_bench(netlist, chains, work)
    (work / "chains.json").write_text(json.dumps({"chains": chains, "core_cycles": core_cycles,
                                                  "apb_cycles": apb_cycles}, indent=1))
    print(f"trace: every chain traced, shifting {core_cycles} core_clk and {apb_cycles} apb_clk cycles")
    return True


# shift result

def simulated_length(inputs, outputs, longest):
    """Smallest delay and inversion that explain every output once the chain has filled."""
    for delay in range(1, longest + 1):
        for inverted in (0, 1):
            if all(outputs[cycle] == str(inputs[cycle - delay] ^ inverted) for cycle in range(delay, len(outputs))):
                return delay, inverted
    return None, None


def scan_compare(work):
    work = Path(work)
    setup = json.loads((work / "chains.json").read_text())
    inputs = {"core": [], "apb": []}
    for line in (work / "core_bits.mem").read_text().split():
        inputs["core"].append([int(bit) for bit in reversed(line)])
    for line in (work / "apb_bits.mem").read_text().split():
        inputs["apb"].append([int(line)])

    outputs = {"core": {}, "apb": {}}
    log = work / "shift.log"
    if not log.is_file():
        print("FAIL shift log not written")
        return False
    for line in log.read_text().splitlines():
        side, cycle, value = line.split()
        outputs[side][int(cycle)] = value[::-1]
    expected = {"core": setup["core_cycles"], "apb": setup["apb_cycles"]}
    for side, count in expected.items():
        if sorted(outputs[side]) != list(range(count)):
            print(f"FAIL shift log holds {len(outputs[side])} of {count} {side} samples")
            return False

    passed = True
    for chain in setup["chains"]:
        side = "apb" if chain["chain"] == APB_CHAIN else "core"
        bit = 0 if side == "apb" else chain["chain"]
        count = expected[side]
        sent = [inputs[side][cycle][bit] for cycle in range(count)]
        seen = [outputs[side][cycle][bit] for cycle in range(count)]
        length = chain["length"]
        parity = chain["inversions"] % 2
        parity_text = "inverting" if parity else "non-inverting"
        summary = f"length {length:4d}, {chain['inversions']} inversions ({parity_text})"

        unknown = [cycle for cycle in range(length, count) if seen[cycle] not in "01"]
        wrong = [cycle for cycle in range(length, count)
                 if seen[cycle] in "01" and seen[cycle] != str(sent[cycle - length] ^ parity)]
        delay, inverted = simulated_length(sent, seen, count - 32)
        if delay is None:
            found = "no simulated length explains scan_out"
        else:
            found = f"simulated length {delay}" + (", inverting" if inverted else ", non-inverting")
        if not unknown and not wrong and delay == length and inverted == parity:
            print(chain_line(chain, "PASS", f"{summary}, simulated length {delay}, {count - length} bits compared"))
            continue
        if unknown:
            cycle = unknown[0]
            detail = f"scan_out[{chain['chain']}] is {seen[cycle]} in shift cycle {cycle}, after the chain has filled"
        elif wrong:
            detail = f"{len(wrong)} of {count - length} bits differ, first in shift cycle {wrong[0]}"
        else:
            detail = "traced and simulated chains differ"
        passed = False
        print(chain_line(chain, "FAIL", f"{summary}: {detail}; {found}"))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["models", "scan-setup", "scan-compare"])
    parser.add_argument("paths", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            prepare_models(*arguments.paths)
            return 0
        if arguments.command == "scan-setup":
            return 0 if scan_setup(*arguments.paths) else 1
        return 0 if scan_compare(*arguments.paths) else 1
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

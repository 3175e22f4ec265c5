#!/usr/bin/env python3
"""Exact proof of the register inputs that sign-off's equiv left undecided.

    check_points.py --layout FINAL.v --target SYNTH.v --liberty LIB... --points POINTS.txt

POINTS.txt is the list of points that a sign-off equiv run did not prove
(its points.txt). Every line must read 'undecided registers NAME'; any
other line fails the check, since this script proves registers alone.

Registers, ports and macro outputs are matched by name between the layout
netlist and the synthesis, as flow/eco_patch.py matches them. For each
listed register, the cones of its D input in both netlists are written as
one miter, cut at the matched registers, ports and macro outputs, and the
miter is collapsed into a BDD by ABC. A constant-0 miter proves the register
equal; any other function is a difference, for which ABC's BDD gives an
input assignment. A BDD over the size limit, or an ABC run that does not
finish, leaves the register undecided, which fails the check like a
difference.

The syndrome and check bits of the lane checkers are parity trees, whose
BDD grows linearly with their inputs however the two syntheses grouped
them, while a SAT solver needs to relate the two groupings.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import eco_patch  # noqa: E402

BDD_LIMIT = 2000000
ABC_SECONDS = 600


def miter_source(pairs, cells):
    """Verilog of one miter output per (view, net, view, net) pair, and the leaf names."""
    leaves = {}
    names = {}
    lines = []

    def wire(view, net):
        key = (id(view), net)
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
                cell = cells[master]
                arguments = {input_pin: names[(id(view), item)] if item is not None else "1'b0"
                             for input_pin, item in zip(cell.inputs, inputs)}
                expression = cell.outputs[pin]
                expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"({arguments[match.group(0)]})", expression)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"(?<![\w'])1(?![\w'])", "1'b1",
                                    re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", expression))
                name = f"w{len(names)}"
                lines.append(f"  wire {name} = {expression};")
                names[(id(view), current)] = name
        return names[key]

    outputs = []
    for index, (first, first_net, second, second_net) in enumerate(pairs):
        outputs.append(f"  assign d{index} = ({wire(first, first_net)}) ^ ({wire(second, second_net)});")
    source = (f"module miter(input [{max(len(leaves), 1) - 1}:0] leaf, "
              + ", ".join(f"output d{index}" for index in range(len(pairs))) + ");\n"
              + "\n".join(lines) + "\n" + "\n".join(outputs) + "\nendmodule\n")
    return source, {index: name for name, index in leaves.items()}


def prove(source, folder):
    """ABC's BDD of a one-output miter: ('equal' | 'differs' | 'undecided', reason)."""
    verilog = os.path.join(folder, "miter.v")
    aiger = os.path.join(folder, "miter.aig")
    blif = os.path.join(folder, "miter.blif")
    for path in (aiger, blif):
        if os.path.exists(path):
            os.remove(path)
    with open(verilog, "w") as handle:
        handle.write(source)
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {verilog}; hierarchy -top miter; proc; flatten; "
                             f"techmap; opt_clean; aigmap; opt_clean; write_aiger -zinit {aiger}"],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(aiger):
        raise SystemExit(f"CHECK POINTS FAIL: Yosys could not write the miter: {result.stderr[-500:]}")
    try:
        result = subprocess.run(["yosys-abc", "-c", f"read {aiger}; strash; collapse -B {BDD_LIMIT}; write_blif {blif}"],
                                capture_output=True, text=True, timeout=ABC_SECONDS)
    except subprocess.TimeoutExpired:
        return "undecided", f"ABC did not finish in {ABC_SECONDS} s"
    if not os.path.exists(blif):
        return "undecided", "ABC wrote no BDD: " + (result.stdout + result.stderr)[-300:].strip()
    with open(blif) as handle:
        text = handle.read().replace("\\\n", " ")
    outputs = re.findall(r"^\.outputs\s+(.*)$", text, flags=re.M)
    if len(outputs) != 1 or len(outputs[0].split()) != 1:
        return "undecided", f"ABC's BDD has outputs {outputs}, not one"
    output = outputs[0].split()[0]
    match = re.search(rf"^\.names\s+([^\n]*\b{re.escape(output)})\n((?:[^.][^\n]*\n)*)", text, flags=re.M)
    if not match:
        return "undecided", f"no function for {output} in ABC's BDD"
    signals = match.group(1).split()
    rows = [row.strip() for row in match.group(2).splitlines() if row.strip()]
    if len(signals) == 1 and rows in ([], ["0"]):
        return "equal", ""
    if len(signals) == 1 and rows == ["1"]:
        return "differs", "the miter is constant 1: the two inputs are each other's inverse"
    return "differs", f"the miter depends on {len(signals) - 1} leaves"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True)
    options = parser.parse_args()

    registers = []
    with open(options.points) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"undecided registers (\S+)", line)
            if not match:
                raise SystemExit(f"CHECK POINTS FAIL: {options.points} line {number} is not a register: {line}")
            registers.append(match.group(1))
    if not registers:
        raise SystemExit(f"CHECK POINTS FAIL: {options.points} lists no register")

    cells = eco_patch.read_liberty(options.liberty)
    layout = eco_patch.Netlist(options.layout)
    target = eco_patch.Netlist(options.target)
    for netlist in (layout, target):
        netlist.link(cells)
    patch = eco_patch.Patch(layout, target, cells, argparse.Namespace(changed=[]))
    patch.compare()
    by_name = {eco_patch.register_name(point.name).replace("\\", ""): point
               for point in patch.points if point.kind == "register"}
    layout_view = eco_patch.View(layout, patch.layout_sim, cells)
    target_view = eco_patch.View(target, patch.target_sim, cells)

    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for register in registers:
            point = by_name.get(register)
            if point is None:
                raise SystemExit(f"CHECK POINTS FAIL: register {register} is not in both netlists")
            source, leaves = miter_source([(layout_view, point.layout_net, target_view, point.target_net)], cells)
            verdict, reason = prove(source, folder)
            print(f"check points: register {register} {verdict} ({len(leaves)} leaves, "
                  f"{source.count(' wire ')} gates in the miter){': ' + reason if reason else ''}")
            failed += verdict != "equal"
    if failed:
        print(f"CHECK POINTS FAIL: {failed} of {len(registers)} registers not proved equal")
        sys.exit(1)
    print(f"CHECK POINTS PASS: {len(registers)} of {len(registers)} registers proved equal")


if __name__ == "__main__":
    main()

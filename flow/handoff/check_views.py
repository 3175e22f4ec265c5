#!/usr/bin/env python3

import mmap
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = {"func": "0", "shift": "1"}
REPORTS = [("func", "setup", "SS"), ("func", "hold", "FF"), ("shift", "setup", "SS"), ("shift", "hold", "FF")]
RAILS = ("VDD", "VSS")
IR_ACTIVITIES = [
    ("", "workload", r"^activity workload of \S+, on \d+ of \d+ pins and ports \(([0-9.]+)%\)$"),
    ("_input_0.1", "input 0.1", r"^activity 0\.1 at the inputs, not the workload$"),
]


class Miss(Exception):
    pass


def read(folder, name):
    path = folder / name
    if not path.is_file():
        raise Miss(f"no {name}")
    if path.stat().st_size == 0:
        raise Miss(f"{name} is empty")
    return path


def need(text, name, patterns):
    for label, pattern in patterns:
        if not re.search(pattern, text, re.MULTILINE):
            raise Miss(f"{name} has no {label}")


def gds(folder):
    path = read(folder, "lpc.gds")
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            raise Miss("lpc.gds does not start with a GDSII header")
        if data.find(b"\x00\x08\x06\x06lpc\x00") < 0:
            raise Miss("lpc.gds has no structure lpc")
        if not data[-4096:].rstrip(b"\x00").endswith(b"\x00\x04\x04"):
            raise Miss("lpc.gds does not end with ENDLIB")
    return f"{path.stat().st_size / 1e6:.1f} MB"


def netlist(folder):
    text = read(folder, "lpc.v").read_text()
    need(text, "lpc.v", [("module lpc", r"^module lpc\s*\("), ("endmodule", r"^endmodule")])
    physical = re.findall(r"^\s*(TAPCELL\w*|FILLER\w*|DECAP\w*)\s", text, re.MULTILINE)
    if physical:
        raise Miss(f"lpc.v holds {len(physical)} physical-only cells such as {physical[0]}")
    cells = len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s", text, re.MULTILINE))
    return f"{cells} cells"


def spef(folder):
    counts = {}
    for corner in CORNERS:
        name = f"lpc_{corner}.spef"
        path = read(folder, name)
        with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
            head = data[:4096].decode(errors="replace")
            need(head, name, [("SPEF header", r'^\*SPEF "'), ("design lpc", r'^\*DESIGN "lpc"')])
            counts[corner] = len(re.findall(rb"^\*D_NET ", data, re.MULTILINE))
        if not counts[corner]:
            raise Miss(f"{name} has no *D_NET")
    if len(set(counts.values())) != 1:
        raise Miss(f"the corners hold different numbers of nets: {counts}")
    return f"{counts['SS']} nets at each of {', '.join(CORNERS)}"


def sdc(folder):
    for mode, value in MODES.items():
        name = f"lpc_{mode}.sdc"
        text = read(folder, name).read_text()
        for line in text.splitlines():
            if re.match(r"\s*source\b", line):
                raise Miss(f"{name} sources {line.split()[-1]}")
            bare = re.sub(r"\{[^{}]*\}", "", line)
            if re.search(r"at_mean_arrival|mean_clock_arrival|\{\*\}|\$", bare):
                raise Miss(f"{name} holds an unresolved expression: {line.strip()}")
        need(text, name, [
            ("core_clk", r"^create_clock -name core_clk "),
            ("apb_clk", r"^create_clock -name apb_clk "),
            ("propagated clocks", r"^set_propagated_clock "),
            (f"scan_en held at {value}", rf"^set_case_analysis {value} \[get_ports {{scan_en}}\]"),
            (f"test_mode held at {value}", rf"^set_case_analysis {value} \[get_ports {{test_mode}}\]"),
            ("numeric input delay", r"^set_input_delay [0-9.]+ -clock "),
            ("numeric output delay", r"^set_output_delay [0-9.]+ -clock "),
            ("driving cell", r"^set_driving_cell "),
            ("load", r"^set_load "),
            ("derate", r"^set_timing_derate "),
        ])
    return "func and shift"


def timing(folder):
    for mode, check, corner in REPORTS:
        name = f"timing_{mode}_{check}_{corner}.rpt"
        text = read(folder, name).read_text()
        side = "max" if check == "setup" else "min"
        need(text, name, [
            ("title", rf"^lpc {mode} mode, {check} at {corner}$"),
            ("worst slack", rf"^worst slack {side} -?[0-9.]+"),
            ("WNS", rf"^wns {side} -?[0-9.]+"),
            ("TNS", rf"^tns {side} -?[0-9.]+"),
            ("endpoint list", r"^Endpoint\s+.*Slack"),
            ("path", r"^Startpoint: "),
            ("path slack", r"slack \((MET|VIOLATED)\)"),
        ])
    return ", ".join(f"{mode} {check} {corner}" for mode, check, corner in REPORTS)


def ir(folder):
    drops = {}
    for suffix, label, header in IR_ACTIVITIES:
        for rail in RAILS:
            name = f"ir_{rail}{suffix}.rpt"
            text = read(folder, name).read_text()
            need(text, name, [
                (f"header naming the {label} activity", header),
                ("power report", r"^Total\s+[0-9.e+-]+"),
                ("IR report", rf"^Net\s+: {rail}$"),
                ("worst-case drop", r"^Worstcase IR drop: [0-9.e+-]+ V"),
                ("percentage drop", r"^Percentage drop\s*: [0-9.]+ %"),
            ])
            if suffix == "":
                share = float(re.search(header, text, re.MULTILINE).group(1))
                if share < 95.0:
                    raise Miss(f"{name} has a workload activity on {share}% of the pins and ports, under 95%")
            drop = re.search(r"^Percentage drop\s*: ([0-9.]+) %", text, re.MULTILINE).group(1)
            drops.setdefault(label, []).append(f"{rail} {drop}%")
    return "; ".join(f"{label} {', '.join(values)}" for label, values in drops.items())


def lef(folder):
    text = read(folder, "lpc.lef").read_text()
    need(text, "lpc.lef", [
        ("MACRO lpc", r"^MACRO lpc$"),
        ("size", r"^\s*SIZE [0-9.]+ BY [0-9.]+ ;"),
        ("core_clk pin", r"^\s*PIN core_clk$"),
        ("VDD pin", r"^\s*PIN VDD$"),
        ("VSS pin", r"^\s*PIN VSS$"),
        ("obstructions", r"^\s*OBS$"),
        ("END lpc", r"^END lpc$"),
    ])
    return f"{len(re.findall(r'^  PIN ', text, re.MULTILINE))} pins"


def liberty(folder):
    for corner in CORNERS:
        name = f"lpc_{corner}.lib"
        text = read(folder, name).read_text()
        need(text, name, [
            ("library", rf"^library \(lpc_{corner}\)"),
            ("cell lpc", r"^\s*cell \(\"?lpc\"?\)"),
            ("core_clk clock pin", r"pin\(\"?core_clk\"?\)\s*\{[^}]*?clock : true"),
            ("setup arcs", r"timing_type : setup_rising"),
            ("hold arcs", r"timing_type : hold_rising"),
            ("clock-to-output arcs", r"timing_type : rising_edge"),
        ])
    return ", ".join(CORNERS)


def pins(folder):
    text = read(folder, "lpc_pins.csv").read_text()
    rows = text.splitlines()
    if rows[0] != "pin,direction,edge,layer,x,y":
        raise Miss("lpc_pins.csv has no header line")
    edges = {}
    for row in rows[1:]:
        fields = row.split(",")
        if len(fields) != 6:
            raise Miss(f"lpc_pins.csv has an unreadable line: {row}")
        edges.setdefault(fields[2], set()).add(fields[0])
    if "inside" in edges:
        raise Miss(f"lpc_pins.csv has pins off the die edge: {sorted(edges['inside'])[:3]}")
    for edge in ("west", "north", "east"):
        if edge not in edges:
            raise Miss(f"lpc_pins.csv has no pin on the {edge} edge")
    if edges.get("top") != {"VDD", "VSS"}:
        raise Miss("lpc_pins.csv does not hold the straps of both supplies")
    return ", ".join(f"{len(names)} {edge}" for edge, names in sorted(edges.items()) if edge != "top")


VIEWS = {
    "gds": gds,
    "netlist": netlist,
    "spef": spef,
    "sdc": sdc,
    "timing": timing,
    "ir": ir,
    "lef": lef,
    "pins": pins,
    "liberty": liberty,
}


def main():
    if len(sys.argv) < 2:
        print("usage: check_views.py FOLDER [VIEW ...]")
        return 2
    folder = Path(sys.argv[1])
    views = sys.argv[2:] or list(VIEWS)
    failed = 0
    for view in views:
        if view not in VIEWS:
            print(f"handoff FAIL {view}: no such view")
            failed += 1
            continue
        try:
            print(f"handoff {view}: {VIEWS[view](folder)}")
        except (Miss, OSError, UnicodeDecodeError) as error:
            print(f"handoff FAIL {view}: {error}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

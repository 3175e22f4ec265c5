#!/usr/bin/env python3
# usage: pin_table.py PINS.csv [DOCUMENT.rst]
# Prints the pin map grouped by bus in edge order, or writes it between the
# markers of the document.

import csv
import re
import sys

BEGIN = ".. begin pin table"
END = ".. end pin table"
EDGES = {"north": 0, "west": 1, "east": 2, "top": 3}


def along(pin):
    # west and east run north to south, north and the supply straps west to east
    return -pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


def groups(pins):
    pins = sorted(pins, key=lambda pin: (EDGES[pin["edge"]], pin["pin"] if pin["edge"] == "top" else "", along(pin)))
    found = []
    for pin in pins:
        bus = re.sub(r"\[\d+\]$", "", pin["pin"])
        last = found[-1] if found else None
        if last and last["bus"] == bus and last["edge"] == pin["edge"] and last["layer"] == pin["layer"]:
            step = abs(along(pin) - along(last["pins"][-1]))
            if last["pitch"] is None or abs(step - last["pitch"]) < 1e-3:
                last["pitch"] = step
                last["pins"].append(pin)
                continue
        found.append({"bus": bus, "edge": pin["edge"], "layer": pin["layer"], "pitch": None, "pins": [pin]})
    return found


def table(pins):
    lines = [
        ".. csv-table::",
        '   :header: "pins", "dir", "edge", "layer", "count", "first (um)", "last (um)", "pitch (um)"',
        "",
    ]
    for group in groups(pins):
        first, last = group["pins"][0], group["pins"][-1]
        if first is last or first["pin"] == last["pin"]:
            names = f"``{first['pin']}``"
        else:
            names = f"``{first['pin']}`` to ``{last['pin']}``"
        axis = "y" if group["edge"] in ("west", "east") else "x"
        fields = [
            names,
            first["direction"],
            "over the die" if group["edge"] == "top" else group["edge"],
            group["layer"],
            str(len(group["pins"])),
            f"{axis} = {first[axis]:.3f}",
            f"{axis} = {last[axis]:.3f}" if first is not last else "",
            "" if group["pitch"] is None else f"{group['pitch']:.3f}",
        ]
        lines.append("   " + ", ".join(f'"{field}"' for field in fields))
    return lines


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: pin_table.py PINS.csv [DOCUMENT.rst]")
        return 2
    with open(sys.argv[1]) as stream:
        pins = [dict(row, x=float(row["x"]), y=float(row["y"])) for row in csv.DictReader(stream)]
    if not pins:
        print(f"no pins in {sys.argv[1]}")
        return 1
    lines = table(pins)
    if len(sys.argv) == 2:
        print("\n".join(lines))
        return 0

    document = open(sys.argv[2]).read().split("\n")
    if BEGIN not in document or END not in document:
        print(f"{sys.argv[2]} has no '{BEGIN}' and '{END}' lines")
        return 1
    start, stop = document.index(BEGIN), document.index(END)
    document[start + 1:stop] = [""] + lines + [""]
    open(sys.argv[2], "w").write("\n".join(document))
    return 0


if __name__ == "__main__":
    sys.exit(main())

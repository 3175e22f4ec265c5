#!/usr/bin/env python3
"""Bad case of scripts/check_points.py: one listed register reads another's input.

    spoil_register_input.py POINTS.txt NETLIST.v OUT.v

The first register of POINTS.txt gets the D net of another register of the
netlist, so that its next state differs from the synthesis and the check
must report it.
"""

import re
import sys

points, source, target = sys.argv[1:4]
register = None
for line in open(points):
    match = re.fullmatch(r"undecided registers (\S+)", line.strip())
    if match:
        register = match.group(1)
        break
if register is None:
    sys.exit(f"{points} names no register")
text = open(source).read()
escaped = re.escape("\\" + register) + r"(\$\w+)?\s+\("
instance = re.search(escaped + r"[^;]*?\.D\(([^)]*)\)", text)
if instance is None:
    sys.exit(f"no instance of {register} with a D pin in {source}")
own = instance.group(2)
others = [net for net in re.findall(r"\.D\(([^)]*)\)", text) if net != own]
if not others:
    sys.exit("no other register input in the netlist")
start, end = instance.span(2)
text = text[:start] + others[len(others) // 2] + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"{register}: D {own} -> {others[len(others) // 2]}")

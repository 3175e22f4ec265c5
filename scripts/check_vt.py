#!/usr/bin/env python3
"""SLVT share of the standard cells in a mapped netlist.

    check_vt.py NETLIST.v [LIMIT_PERCENT]

Counts every instance of an ASAP7 standard cell by its flavor suffix (_L,
_R, _SL, _SRAM) and fails when SLVT is above the limit (28% by default).
Macros are not standard cells and are left out of the count.
"""

import re
import sys

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", re.M)


def main():
    netlist = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else 28.0
    text = open(netlist).read()

    counts = {name: 0 for name in FLAVORS.values()}
    for match in INSTANCE.finditer(text):
        counts[FLAVORS[match[2]]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {netlist}: no ASAP7 standard cell found")
        return 1

    share = 100.0 * counts["SLVT"] / total
    listing = ", ".join(f"{name} {count}" for name, count in counts.items())
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} SLVT {share:.1f}% of {total} cells (limit {limit:g}%): {listing}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""SLVT share of the standard cells in a flat mapped netlist."""

import argparse
import re
import sys
from collections import Counter

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
STANDARD_CELL = re.compile(r"[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL|SRAM)")
MACRO = re.compile(r"fakeram\w*")

# Tie cells stay in the count on both netlists, as in sign-off's cell count of
# the synthesis, and are listed so that the record shows them.
TIE = re.compile(r"TIE(HI|LO)")

# The kit has no Liberty view of these, so ORFS writes none of them into
# 6_final.v. They are still left out by name, because a netlist written
# with them would hold tens of thousands of fill cells and bury the share.
PHYSICAL_ONLY = {"fill": re.compile(r"FILLER"), "tap": re.compile(r"TAPCELL"), "decap": re.compile(r"DECAP")}

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>[^\s\\A-Za-z_])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def statements(text):
    tokens = []
    start = 0
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if not tokens:
            start = match.start()
        if value == "endmodule" and not tokens:
            yield start, [value]
            continue
        tokens.append(value)
        if value == ";":
            yield start, tokens
            tokens = []
    if tokens:
        raise NetlistError(f"line {text.count(chr(10), 0, start) + 1}: statement without its end")


def instance_type(tokens):
    if len(tokens) < 5 or tokens[2] != "(" or tokens[-2] != ")":
        return None
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*|\\\S+", tokens[1]):
        return None
    depth = 0
    for token in tokens[2:-1]:
        depth += {"(": 1, ")": -1}.get(token, 0)
        if depth < 0:
            return None
    return tokens[0] if depth == 0 else None


def count(path):
    text = open(path).read()
    types = Counter()
    modules = 0
    inside = False
    for offset, tokens in statements(text):
        if tokens[0] in ("module", "endmodule"):
            modules += tokens[0] == "module"
            inside = tokens[0] == "module"
            continue
        if tokens[0] in DECLARATIONS:
            continue
        cell = instance_type(tokens)
        if cell is None:
            line = text.count("\n", 0, offset) + 1
            raise NetlistError(f"line {line}: cannot read the statement '{' '.join(tokens[:4])} ...'")
        types[cell] += 1
    if inside:
        raise NetlistError("the file ends inside its module")
    if modules != 1:
        raise NetlistError(f"{modules} modules, but only a flat netlist of one module is counted")
    return types


def classify(types):
    flavors = Counter({name: 0 for name in FLAVORS.values()})
    ties = 0
    left_out = Counter({"macro": 0, **{kind: 0 for kind in PHYSICAL_ONLY}})
    unknown = {}
    for cell, number in types.items():
        standard = STANDARD_CELL.fullmatch(cell)
        physical = [kind for kind, pattern in PHYSICAL_ONLY.items() if pattern.match(cell)]
        if standard and physical:
            left_out[physical[0]] += number
        elif standard:
            flavors[FLAVORS[standard[1]]] += number
            if TIE.match(cell):
                ties += number
        elif MACRO.fullmatch(cell):
            left_out["macro"] += number
        else:
            unknown[cell] = number
    return flavors, ties, left_out, unknown


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a flat mapped netlist")
    parser.add_argument("--final", action="store_true", help="read a final netlist of the layout")
    parser.add_argument("netlist")
    parser.add_argument("limit", nargs="?", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    stage = "final" if args.final else "synthesized"

    try:
        types = count(args.netlist)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"FAIL {stage} netlist {args.netlist}: {error}")
        return 1

    flavors, ties, left_out, unknown = classify(types)
    if unknown:
        listing = ", ".join(f"{cell} {number}" for cell, number in sorted(unknown.items()))
        print(f"FAIL {stage} netlist {args.netlist}: cells that are neither ASAP7 standard cells "
              f"with a flavor nor macros: {listing}")
        return 1
    total = sum(flavors.values())
    if total == 0:
        print(f"FAIL {stage} netlist {args.netlist}: no ASAP7 standard cell found")
        return 1

    share = 100.0 * flavors["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    listing = ", ".join(f"{name} {number:,}" for name, number in flavors.items())
    print(f"{verdict} SLVT {share:.1f}% of {total:,} cells of the {stage} netlist (limit {args.limit:g}%): {listing}")
    print(f"  {args.netlist}")
    print(f"  counted among them: tie {ties:,}; left out: macro {left_out['macro']:,}, "
          f"fill {left_out['fill']:,}, tap {left_out['tap']:,}, decap {left_out['decap']:,}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold slack by class of path, between two analyses of one netlist.

    hold_classes.py BEFORE AFTER [EARLIER]

BEFORE and AFTER are the prefixes that scripts/hold_classes.tcl wrote
(for example the global route and the routed extraction). For each class
the change of hold slack from BEFORE to AFTER is summed up over the
endpoints that both list, and the hold buffers of AFTER are counted by the
class of the endpoints that they serve. EARLIER, when given, is the
analysis of an earlier stage whose buffers are counted apart (those added
after the tree against those added at global route).
"""
import collections
import csv
import sys


def endpoints(prefix):
    rows = {}
    with open(prefix + ".endpoints.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows[row["endpoint"].replace("\\", "")] = row
    if not rows:
        sys.exit(f"hold classes: {prefix}.endpoints.tsv lists no endpoint")
    return rows


def buffers(prefix):
    rows = {}
    with open(prefix + ".buffers.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows[row["buffer"]] = [load.replace("\\", "") for load in row["endpoints"].split()]
    return rows


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    before = endpoints(sys.argv[1])
    after = endpoints(sys.argv[2])

    changes = collections.defaultdict(list)
    for name, row in before.items():
        if name in after:
            changes[row["class"]].append(float(row["slack_ps"]) - float(after[name]["slack_ps"]))
    print("change of hold slack from before to after (ps, positive = routing took slack away)")
    print(f"{'class':<12} {'endpoints':>9} {'median':>7} {'p90':>7} {'p99':>7} {'max':>7}")
    for name in sorted(changes):
        values = changes[name]
        print(f"{name:<12} {len(values):>9} {percentile(values, 0.5):>7.1f} {percentile(values, 0.9):>7.1f} "
              f"{percentile(values, 0.99):>7.1f} {max(values):>7.1f}")

    print()
    print("endpoints under 0 ps after, by class")
    misses = collections.Counter(row["class"] for row in after.values() if float(row["slack_ps"]) < 0)
    for name in sorted(misses):
        print(f"{name:<12} {misses[name]:>6}")

    placed = buffers(sys.argv[2])
    earlier = set(buffers(sys.argv[3])) if len(sys.argv) == 4 else set()
    print()
    print("hold buffers of 'after' by the class of the worst endpoint they serve")
    counts = collections.Counter()
    for buffer, loads in placed.items():
        listed = [after[load] for load in loads if load in after]
        worst = min(listed, key=lambda row: float(row["slack_ps"]))["class"] if listed else "unlisted"
        stage = "earlier" if buffer in earlier else "later"
        counts[(stage, worst)] += 1
    print(f"{'stage':<8} {'class':<24} {'buffers':>7}")
    for (stage, name), count in sorted(counts.items()):
        print(f"{stage:<8} {name:<24} {count:>7}")
    print(f"{'total':<8} {'':<24} {sum(counts.values()):>7}")

    print()
    print("clock skew (capture late minus launch early) of endpoints under 20 ps after, by class")
    skews = collections.defaultdict(list)
    for row in after.values():
        if float(row["slack_ps"]) < 20 and row["launch_leaf"] != "none" and row["capture_leaf"] != "none":
            skews[row["class"]].append(float(row["capture_ps"]) - float(row["launch_ps"]))
    print(f"{'class':<12} {'endpoints':>9} {'median':>7} {'p90':>7} {'max':>7}")
    for name in sorted(skews):
        values = skews[name]
        print(f"{name:<12} {len(values):>9} {percentile(values, 0.5):>7.1f} {percentile(values, 0.9):>7.1f} "
              f"{max(values):>7.1f}")


if __name__ == "__main__":
    main()

"""Cells that an ECO added, removed and moved, from two databases.

Run under openroad -python (make eco-count does this):

    eco_count.py BEFORE.odb AFTER.odb [--apply CASE.py]

The arguments can also come from LPC_COUNT_BEFORE, LPC_COUNT_AFTER and
LPC_COUNT_APPLY, since the flow's run target passes none. Fillers and tap
cells are left out. The check fails when more than MAX_CELLS standard cells
were added or moved, when a macro was added, removed or moved, and when the
clock network changed. The clock network is every net and cell from a clock
port through buffers, inverters and clock gates. It may gain sinks, which
must be clock pins of added registers, and nothing else of it may change.

--apply runs a Python file on AFTER before the comparison, with the block as
`block`, which is how the cases in tests/cases/eco_count spoil a good result.
"""

import os
import re
import sys

import odb

MAX_CELLS = 400
CLOCK_PORTS = ("core_clk", "apb_clk")
CLOCK_CELL = re.compile(r"^(BUF|CKINV|INV|ICG)\w*")
CLOCK_OUTPUTS = {"Y", "GCLK"}


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"eco count: no block in {path}")
    return database, chip.getBlock()


def physical(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") \
        or re.match(r"^(FILLER|TAPCELL|DECAP)", master.getName()) is not None


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if physical(master):
            continue
        found[inst.getName()] = inst
    return found


def clock_network(block):
    """Nets and cells reached from the clock ports through the tree's cells."""
    nets = {}
    tree_cells = {}
    work = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise SystemExit(f"eco count: clock port {port} has no net")
        work.append(bterm.getNet())
    while work:
        net = work.pop()
        name = net.getName()
        if name in nets:
            continue
        driver = None
        sinks = set()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if iterm.isOutputSignal():
                driver = pin
                continue
            sinks.add(pin)
            master = inst.getMaster()
            if master.isBlock() or not CLOCK_CELL.match(master.getName()):
                continue
            if master.getName().startswith("ICG") and iterm.getMTerm().getName() != "CLK":
                continue
            tree_cells[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getMTerm().getName() in CLOCK_OUTPUTS and output.getNet():
                    work.append(output.getNet())
        nets[name] = (driver, sinks)
    return nets, tree_cells


def main():
    arguments = sys.argv[1:]
    if not arguments and os.environ.get("LPC_COUNT_BEFORE"):
        arguments = [os.environ["LPC_COUNT_BEFORE"], os.environ["LPC_COUNT_AFTER"]]
        if os.environ.get("LPC_COUNT_APPLY"):
            arguments += ["--apply", os.environ["LPC_COUNT_APPLY"]]
    apply = None
    if "--apply" in arguments:
        index = arguments.index("--apply")
        apply = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 2:
        raise SystemExit(__doc__)

    _, before = load(arguments[0])
    _, after = load(arguments[1])
    if apply:
        with open(apply) as handle:
            exec(compile(handle.read(), apply, "exec"), {"block": after, "odb": odb})

    failures = []
    old = cells(before)
    new = cells(after)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    moved = []
    resized = []
    for name in sorted(set(old) & set(new)):
        first, second = old[name], new[name]
        if first.getMaster().getName() != second.getMaster().getName():
            resized.append(name)
        if first.getLocation() != second.getLocation() or first.getOrient() != second.getOrient():
            moved.append(name)

    # macros
    for name in added + removed + moved + resized:
        inst = new.get(name) or old.get(name)
        if inst.getMaster().isBlock():
            kind = "added" if name in added else "removed" if name in removed else "moved" if name in moved else "resized"
            failures.append(f"macro {name} {kind}")

    standard = [name for name in added if not new[name].getMaster().isBlock()]
    standard_moved = [name for name in moved if not new[name].getMaster().isBlock()]
    changed = len(standard) + len(standard_moved)
    if changed > MAX_CELLS:
        failures.append(f"{changed} cells added or moved, over the limit of {MAX_CELLS}")

    # clock network
    old_nets, old_tree = clock_network(before)
    new_nets, new_tree = clock_network(after)
    added_registers = {name for name in standard if new[name].getMaster().isSequential()}
    for name in sorted(set(old_tree) | set(new_tree)):
        if old_tree.get(name) != new_tree.get(name):
            what = "added" if name not in old_tree else "removed" if name not in new_tree else "changed"
            failures.append(f"clock cell {name} {what}")
    grown = 0
    for name in sorted(set(old_nets) | set(new_nets)):
        if name not in new_nets or name not in old_nets:
            failures.append(f"clock net {name} {'removed' if name not in new_nets else 'added'}")
            continue
        old_driver, old_sinks = old_nets[name]
        new_driver, new_sinks = new_nets[name]
        if old_driver != new_driver:
            failures.append(f"clock net {name} driven by {new_driver} instead of {old_driver}")
        for pin in sorted(old_sinks - new_sinks):
            failures.append(f"clock net {name} lost {pin}")
        for pin in sorted(new_sinks - old_sinks):
            if pin.split("/")[0] not in added_registers:
                failures.append(f"clock net {name} gained {pin}, which is no added register")
            grown += 1

    print(f"eco count: {len(added)} cells added ({len(added_registers)} registers), {len(removed)} removed, "
          f"{len(moved)} moved, {len(resized)} resized")
    print(f"eco count: {changed} standard cells added or moved, limit {MAX_CELLS}")
    print(f"eco count: {len(old_nets)} clock nets, {len(old_tree)} clock cells, {grown} sinks added")
    for name in moved:
        print(f"  moved {name}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"ECO COUNT FAIL: {len(failures)} failures")
        sys.exit(1)
    print("ECO COUNT PASS")


main()

#!/usr/bin/env bash
# scan shift through every chain of a layout netlist, with the kit cell models
# usage: scripts/scan_shift.sh NETLIST.v
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "$1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

[ "$#" -eq 1 ] || fail "usage: scripts/scan_shift.sh NETLIST.v"
netlist=$1
[ -f "$netlist" ] || fail "netlist $netlist not found"
work=build/netsim/scan_shift/$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work"

start=$(date +%s)
python3 scripts/netsim.py scan-setup "$netlist" "$work" || fail "no shift run on $netlist"

traced=$(date +%s)
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb "$work/scan_shift_tb.v" "$netlist" \
    $(cat "$work/models.f") > "$work/compile.log" 2>&1 \
    || { tail -n 20 "$work/compile.log"; fail "compilation failed, see $work/compile.log"; }

compiled=$(date +%s)
timeout 3600 vvp -n "$work/shift.vvp" > "$work/sim.log" 2>&1 \
    || { tail -n 20 "$work/sim.log"; fail "simulation failed, see $work/sim.log"; }
grep -q "^shift done$" "$work/sim.log" || fail "simulation did not finish, see $work/sim.log"

simulated=$(date +%s)
echo "runtime: trace $((traced - start)) s, compile $((compiled - traced)) s, simulation $((simulated - compiled)) s"
python3 scripts/netsim.py scan-compare "$work" || fail "scan_out differs from the traced chains"
echo "SCAN SHIFT PASS"

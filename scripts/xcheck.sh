#!/usr/bin/env bash
# four-state check: no control output of lpc is unknown after reset
# usage: scripts/xcheck.sh [NETLIST.v ...]   (default: a generic synthesis of the RTL)
#        scripts/xcheck.sh --layout NETLIST.v   (layout netlist with the kit cell models)
set -euo pipefail
cd "$(dirname "$0")/.."

if [ "${1:-}" = "--layout" ]; then
    [ "$#" -eq 2 ] || { echo "usage: scripts/xcheck.sh --layout NETLIST.v"; exit 1; }
    [ -f "$2" ] || { echo "XCHECK FAIL netlist $2 not found"; exit 1; }
    work=build/netsim/xcheck/$(basename "$2" .v)
    rm -rf "$work"
    mkdir -p "$work"
    python3 scripts/netsim.py models "$2" "$work" || { echo "XCHECK FAIL models for $2"; exit 1; }

    start=$(date +%s)
    iverilog -g2012 -o "$work/xcheck.vvp" -s lpc_xcheck_tb "$2" $(cat "$work/models.f") \
        tests/xcheck/lpc_xcheck_tb.sv > "$work/compile.log" 2>&1 \
        || { tail -n 20 "$work/compile.log"; echo "XCHECK FAIL compilation, see $work/compile.log"; exit 1; }
    compiled=$(date +%s)
    timeout 3600 vvp -n "$work/xcheck.vvp" +layout | tee "$work/xcheck.log"
    simulated=$(date +%s)
    echo "runtime: compile $((compiled - start)) s, simulation $((simulated - compiled)) s"
    tail -n 5 "$work/xcheck.log" | grep -q "^XCHECK PASS$"
    exit
fi

work=build/xcheck
mkdir -p "$work"

if [ "$#" -gt 0 ]; then
    netlist=("$@")
else
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    yosys -q -l "$work/synth.log" -p "read_verilog -sv tests/xcheck/blackboxes.v; read_slang $files --top lpc; synth -flatten -top lpc; opt_clean; write_verilog -noattr $work/lpc_generic.v"
    netlist=("$work/lpc_generic.v")
fi

iverilog -g2012 -o "$work/xcheck.vvp" -s lpc_xcheck_tb "${netlist[@]}" \
    "$(yosys-config --datdir)/simcells.v" tests/xcheck/models.v tests/xcheck/clock_gate.v tests/xcheck/lpc_xcheck_tb.sv
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
tail -n 5 "$work/xcheck.log" | grep -q "^XCHECK PASS$"

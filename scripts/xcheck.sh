#!/usr/bin/env bash
# four-state check: no control output of lpc is unknown after reset
# usage: scripts/xcheck.sh [NETLIST.v ...]   (default: a generic synthesis of the RTL)
set -euo pipefail
cd "$(dirname "$0")/.."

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
    "$(yosys-config --datdir)/simcells.v" tests/xcheck/models.v tests/xcheck/lpc_xcheck_tb.sv
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
tail -n 5 "$work/xcheck.log" | grep -q "^XCHECK PASS$"

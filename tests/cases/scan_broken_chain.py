#!/usr/bin/env python3
"""Bad layout netlists for the scan shift check, made from a good one.

    scan_broken_chain.py NETLIST.v FOLDER

scan_broken_si.v      SI of a flop in the middle of chain 6 is left open
scan_stuck_enable.v   SE of that flop is tied low, so it captures D while the others shift
scan_sync_end.v       scan_out[15] comes from the first stage of the APB ready synchronizer
scan_no_model.v       that flop is an SRAM-flavor cell, which has no model
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netsim

CHAIN = 6


def main():
    source, folder = sys.argv[1], Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    netlist = netsim.Netlist(source)
    ports = netsim.model_ports()
    chains, _, _ = netsim.trace_chains(netlist, ports)
    if chains[CHAIN]["error"]:
        raise netsim.NetlistError(f"chain {CHAIN} of {source} cannot be traced: {chains[CHAIN]['error']}")
    flops = chains[CHAIN]["flops"]
    instances = {instance.name: instance for instance in netlist.instances}
    victim = instances[flops[len(flops) // 2]]

    edit = netsim.NetlistEdit(netlist, ports)
    edit.declare("scan_case_open")
    edit.reconnect(victim, "SI", "scan_case_open")
    edit.write(folder / "scan_broken_si.v")

    edit = netsim.NetlistEdit(netlist, ports)
    edit.declare("scan_case_low")
    edit.add("TIELOx1_ASAP7_75t_L scan_case_tie (.L(scan_case_low));")
    edit.reconnect(victim, "SE", "scan_case_low")
    edit.write(folder / "scan_stuck_enable.v")

    edit = netsim.NetlistEdit(netlist, ports)
    first_stage = edit.find("u_apb.u_ready_sync.stage")
    edit.redrive("scan_out[15]", netsim.pin_net(first_stage, "QN"))
    edit.write(folder / "scan_sync_end.v")

    edit = netsim.NetlistEdit(netlist, ports)
    edit.recell(victim, victim.cell.rsplit("_", 1)[0] + "_SRAM")
    edit.write(folder / "scan_no_model.v")

    print(f"bad cases written to {folder}, chain {CHAIN} broken at {netsim.display(victim.name)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netsim.NetlistError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

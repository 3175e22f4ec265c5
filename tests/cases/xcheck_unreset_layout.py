#!/usr/bin/env python3
"""Bad layout netlist for the four-state check, made from a good one.

    xcheck_unreset_layout.py NETLIST.v OUT.v

xtrig_out is taken from an added flop that no reset reaches and that toggles
on every core clock, so it stays unknown after reset.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netsim


def main():
    source, target = sys.argv[1], Path(sys.argv[2])
    target.parent.mkdir(parents=True, exist_ok=True)
    netlist = netsim.Netlist(source)
    edit = netsim.NetlistEdit(netlist, netsim.model_ports())
    edit.declare("xcheck_case_q")
    edit.add("SDFHx1_ASAP7_75t_L xcheck_case_flop (.CLK(core_clk), .D(xcheck_case_q), "
             ".SE(scan_en), .SI(xcheck_case_q), .QN(xcheck_case_q));")
    edit.redrive("xtrig_out", "xcheck_case_q")
    edit.write(target)
    print(f"bad case written to {target}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netsim.NetlistError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

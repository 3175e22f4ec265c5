Second sign-off run from a clean checkout
=========================================

``make signoff SIGNOFF_RUN_ARGS=--record`` was run in a fresh clone of
commit 0252c7b, with ``build/`` pointing at an empty folder, on 8 threads.
It synthesized the frozen RTL (commit 308f9b2) and built the layout stage
by stage: placement with the six reweight points and a density of 0.60,
the clock trunk (``flow/clock_trunk.tcl``) with the tap balancing
(``flow/clock_taps.tcl``), the global-route repair, the stock detailed
route, and the routed-database ECO that reroutes only the nets whose pins
changed or moved. Then it ran the whole ``signoff run signoff/lpc.toml``
and the project's own layout checks. No file of the clone changed until the
sign-off run had ended.

The ECO revision's part of ``make signoff`` (``make signoff-eco``) was
started by hand in the same clone when the base's ECO had ended, beside the
base's final report and sign-off run. It was stopped in its detailed route
when the base needed a second ECO round (below), since it starts from the
base's routed database; the make's own call of ``signoff-eco`` was stopped
as well. So the ECO revision has no result from this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis and floorplan
     - 6
     - 54,721 cells
   * - placement
     - 18
     - setup 0 ps at placement (the previous clean run: -103.3 ps)
   * - clock tree
     - 5
     - setup -12.6 ps, hold +9.3 ps, 1,422 hold buffers
   * - global route and repair
     - 33
     - no overflow, setup +42.3 ps, hold +15.5 ps, 1,378 hold buffers (the 2% budget)
   * - detailed route
     - 76
     - no violation, 34.6 GB; extracted setup +8.0 ps, hold +4.0 ps in the flow's session
   * - routed-database ECO
     - 52
     - 10 slew buffers in 9 nets, 15 Vt swaps, 16 hold buffers; 149 of 64,293 nets rerouted (25 listed by the ECO, 124 moved by the router); router 0 violations
   * - final report and GDS
     - 9
     -
   * - ``signoff run``
     - 29
     - SIGNOFF FAIL, 22 checks pass (below)

These stages repeat variant ``trk3`` exactly up to global route (same
netlist, settings and thread count): the same 1,422 and 1,378 hold buffers
and the same +15.45 ps of hold.

Sign-off after the first ECO round
----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, placement, size, structure, design, grid, crossings, equiv, parasitics, corners, coverage, macros, bench, exceptions, constrained, sdc, power, gatesim, rtl, ir, mutants, goals
     - pass
     -
   * - routing, lvs, clocks, electrical, record
     - pass in every item, but failed as a whole because their pending rows from the previous clean run were stale
     - the rows are removed
   * - slack
     - setup +22.5 ps at SS; hold -7.1 ps at FF on 1 of 30,627 endpoints (func and shift)
     - below
   * - drc
     - 1 V1.S.2 marker (corner-to-corner spacing of two V1 with M2 end-caps, 23 nm) at x 71.874 to 71.884 um, y 129.759 to 129.783 um
     - the M1-M2 via of the clock leaf net ``clknet_leaf_3_lpc_tap_13_net`` at (71.865, 129.789); the router does not model the rule

Sign-off's figures: 61,278 placed cells, 10,735 um2 of cells (56.4% of the
core with the macros), 969,951 um of wire, 167.6 mW at TT from the
workload's activity (132.0 mW in the macros, an estimate), IR drop 1.78%,
mean clock arrival 273.5 ps at SS, port registers within 31.3 ps of the
mean.

The hold miss is a scan shift path inside one tap's region::

    g_lane[6].u_checker.trace_data[19]$_DFF_P_/QN (launch clock 165.3 ps)
      -> g_lane[3].u_trace.g_slot[0].first_q[67]$_DFF_P_/SI (capture clock 208.7 ps, behind a gate copy)
      31.1 ps clock-to-output, 0.4 ps of wire: slack -7.1 ps at FF

The first ECO round put a slew buffer on that flop's output net, which left
the scan input on a short stub at the driver: timed with the extraction
from before the ECO, the same path read +33.1 ps (63.2 ps clock-to-output),
and the ECO's estimate of the new nets gave +10.2 ps for the worst hold
path. Timed in one session with the fast corner alone, the flow's final
extraction and sign-off's own both read -7.1 ps, so neither the extraction
nor the number of corners in the session caused the difference.

Second ECO round
----------------

The flow now runs the routed-database ECO twice in ``make layout``
(commit 2c47ebd): the second round extracts the first round's routing in a
session of its own and repairs from it, and it also routes again the nets
listed in ``flow/eco_reroute_nets.txt``, here the clock leaf net at the DRC
marker. Every stage before it is the same in 2c47ebd as in 0252c7b. The
clone was pulled to 2c47ebd, and ``make route-eco LPC_ECO_ROUND=2
LPC_ECO_REROUTE_NETS=flow/eco_reroute_nets.txt``, ``make final gds`` and
``signoff run signoff/lpc.toml --record`` were run in it.

The second round's extraction read setup +22.47 ps and hold -7.15 ps, as
sign-off did. It added 1 hold buffer (estimate +10.6 ps) and routed 3 nets.
The router ended without violations; ``make check-reroute`` counted 32 of
64,319 nets routed again (2 listed by the ECO, 30 moved by the router) and 1
new net. The second round took 47 minutes, the final report and GDS 9.

Sign-off after the second round
-------------------------------

``signoff run signoff/lpc.toml --record`` on the finished layout gave
SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge (record wrote its 14 figures to
``runs/signoff.csv``). The pending list then held only the ECO revision's
own row.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS (func)
     - +22.5 ps, worst path from ``u_regfile.readback_source[1]`` to ``u_readback.readback_word[24]``
   * - hold (worst of all corners and modes)
     - +7.9 ps; +8.5 ps at FF, func mode
   * - DRC, routing, LVS
     - no violation, no marker, equal
   * - electrical
     - no pin over its slew, capacitance or fanout limit at SS, TT or FF
   * - clocks
     - 16 of 16 items; port registers within 31.4 ps of the mean at SS (bar 46.9 ps), mean clock arrival 273.5 ps at SS
   * - power
     - 167.6 mW at TT from the workload's activity, 132.0 mW of it in the macros (an estimate)
   * - IR drop
     - 1.78%
   * - cells
     - 61,279 placed, 10,735 um2 of cells, 56.4% of the core with the macros, 969,950 um of wire

The worst setup path at SS, the worst hold path at FF and the insertion
report are in ``runs/signoff_excerpts.txt`` (written by ``make
excerpts``).

Project checks
--------------

Run in the same clone on the finished layout, beside the sign-off run, with
``make -k check-floorplan check-vt check-reroute check-reroute-case
check-insertion check-insertion-case scan-shift xcheck-final``: all passed,
and each failed on its bad cases.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-insertion`` (final extraction)
     - SS 215.0 to 319.7 ps, TT 175.9 to 259.6 ps, FF 153.7 to 229.7 ps (limit 350 ps); macro clock pins 212.1 to 267.3 ps at SS; 3 bad cases fail
   * - ``make scan-shift``
     - 16 chains shift (889 or 890 flops on ``core_clk``, 81 on ``apb_clk``); 4 bad cases fail
   * - ``make xcheck-final``
     - no control output unknown after reset; the bad case fails
   * - ``make check-floorplan``, ``make check-vt``
     - pass; SLVT 9.7% of 54,721 cells
   * - ``make check-reroute``
     - pass (second round); its bad case fails

The clock tree spreads the registers' arrivals over 104.7 ps at SS (215.0
to 319.7 ps), against 186.5 ps in the previous clean run. Hold repair added
1,422 buffers after the tree, 1,378 at global route and 17 in the two ECO
rounds: 2,817 against 2,721 in the previous clean run. The count did not
fall, but the global-route repair now ends at +15.5 ps of hold where the
previous run's ended at -30.8 ps with the same 2% budget spent. Of the
5,920 endpoints still under +20 ps after a 4% budget (variant ``trk3h``),
5,676 are scan inputs.

The whole ``make signoff`` at 0252c7b took 4 h 14 min up to its stopped
``signoff-eco``; the second round, final report, GDS and sign-off run took
1 h 26 min more.

Release run
===========

The release run is ``make release`` in a clean clone, with ``build/``
pointing at an empty folder, on 8 threads. It is longer than one working
session, so it relies on the keyed stages of ``make layout``: each stage
keeps a key of the content that it read and is kept when that content is
unchanged, so that a stop cuts the run only in the stage that was running.
The clone was made at commit 5b81d2c and pulled to e2175d1 before the
second part, to ef0356c before the ECO's second start, and to 05a5571
before the last part, which ran ``make release`` to its end (exit 0). The
commits from 5b81d2c to e2175d1 change only the README, and those from
ef0356c to 05a5571 only the README and ``runs/``, so every stage key held.

Release 1.0 is commit 05a5571: the last part ran ``make release`` at that
commit, and every stage that it kept by its key was made from the same
content. The base revision is signed off (SIGNOFF PASS with the release
bars); the ECO revision's sign-off is SIGNOFF OPEN on one 'tool:' row of
``signoff/pending`` (``equiv``), which ``make check-points`` stands in for.
Both revisions' hand-off views were built.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis, floorplan, placement, clock tree, global route
     - 67
     - first part, cut by a stop in detailed routing
   * - detailed route
     - 68
     - no violation
   * - routed-database ECO, first round
     - 39
     -
   * - routed-database ECO, second round
     - 41
     - 3 nets routed again by the ECO's list, router 0 violations
   * - final report and GDS
     - 8
     -
   * - ``signoff run signoff/lpc.toml -j 8 --release``
     - 28
     - SIGNOFF PASS, 29 checks passed
   * - own checks
     - 19
     - all pass, and every bad case fails
   * - ``make handoff REV=base``
     - 17
     - every view written and checked, its 7 bad cases fail
   * - last part: ``signoff run signoff/lpc.toml -j 8 --release``
     - 22
     - SIGNOFF PASS, 29 checks passed, every figure as before
   * - last part: own checks
     - 13
     - all pass, and every bad case fails
   * - last part: ``make handoff REV=base``
     - 14
     - every view written and checked, its 7 bad cases fail

The second part started with the five finished stages kept::

    stage base/grt: kept, its inputs are unchanged (key 1b88f1f0...)
    stage base/route: runs (key 9acd7f27...)

The layout is the signed-off one. The clock-tree, global-route, routed and
final databases and the final netlist are byte for byte those of the
clean-checkout run that was signed off (``runs/clean_signoff_2.rst``), and
the GDS differs from it only in the date fields of its library and
structure records. Sign-off's figures repeat that run's, and its ``record``
check found all 16 main figures within 2% of ``runs/signoff.csv``::

    figures: bench_throughput_gbps=546.1 synth_cells=54721 power_mw=167.56
      setup_slack_ns=0.022467 hold_slack_ns=0.007921 timed_endpoints=61372
    SIGNOFF PASS lpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks were run as ``make release`` runs them after the sign-off:
the floorplan check, the SLVT share (9.7%), the reroute comparison (32 of
64,319 nets routed again, 2 of them listed by the ECO), the insertion
delay (319.7 / 259.6 / 229.7 ps at SS / TT / FF), the scan shift through
all 16 chains and the four-state check on the final netlist.

The hand-off views of the base revision equal those of the earlier build
from the signed-off layout: the netlist, LEF, pin table and Liberty models
are byte for byte the same, and the two SDC files differ only in the order
of two derate lines. The timing reports read setup +22.5 ps at SS and hold
+8.2 ps at FF, and the IR reports 2.98% on VDD and 2.90% on VSS at an
input activity of 0.1 with the full macro write power.

ECO revision
------------

The ECO stage ran first as one stage and reached the detailed route of the
patch. It was stopped there, since a stop would have cut it and it keeps
nothing before its end. The stage is now made of three keyed stages (the
patch, the route round and the swap round), and it was started again in
the same clone at ef0356c, which changes only ``eco/eco.mk`` and the flow
document. The ECO's keys include ``eco/``, so its synthesis ran again. The
base stages' keys leave ``eco/`` out, so they still hold.

The ECO synthesis gave the same netlist as the signed-off ECO's, apart from
the source paths in its attributes. The patch stage took 73 minutes and
made the same edits: 296 cells copied from the new synthesis, 52 repair
cells, no cell placed again and 717 nets routed, after which the router
ended without violations and ``flow/eco_patch.py --check`` found all 16,090
points equal. Its key was written, and the stop cut the route round that
followed.

Its detailed route is not the signed-off ECO's, though. The placement and
the repair are the same, but the global route of the patch gave 705,656
guides against 705,712, and the router's first iteration 4,912 violations
against 4,894 (and 4,872 in the first start of this run). The routed
database of the base and its timing rounds, which route through the same
script, did repeat exactly, so the difference lies in the global route
that the patch starts from. The ECO revision of the release is therefore a
new layout, and its sign-off decides it.

Last part
~~~~~~~~~

The last part ran ``make release`` at 05a5571 from 17:03 to 19:39 (2 h
36 min): every base stage, the ECO synthesis and the ECO's patch stage were
kept by their keys, and the rest ran::

    stage ecofn/eco-apply: kept, its inputs are unchanged (key 831054b4...)
    stage ecofn/eco-route-round: runs (key e166ec07...)

.. list-table::
   :header-rows: 1

   * - step
     - time (min)
     - result
   * - base sign-off with the release bars, own checks
     - 35
     - as in the table above
   * - ECO route round (extraction, repair, incremental route)
     - 55
     - 8 cells added by the repair (356 of 400); the router's first
       iteration left 1,695 violations, its last none
   * - ECO swap round
     - 3
     - 28 old cells swapped from LVT to SLVT in place; no net routed
   * - ECO count, fill, final report, GDS
     - 6
     - ``ECO COUNT PASS``: 356 added (8 registers), 137 removed, 0 moved,
       28 resized; clock network unchanged but for the 8 new sinks
   * - ``signoff run signoff/lpc_eco.toml -j 8``
     - 19
     - SIGNOFF OPEN: 29 passed, ``equiv`` open on its 'tool:' row
   * - ``make check-points``, its cases, and the ECO's own checks
     - 11
     - all pass, and every bad case fails
   * - ``make handoff REV=base``, ``make handoff REV=eco``
     - 14 + 14
     - every view written and checked, 7 bad cases failed for each

The ECO revision of the release is a new layout, as expected above: the
same patch, but its own route, so its figures differ a little from those
of the earlier ECO run on the signed-off base (sign-off at 3c20022,
``runs/eco_follow_burst.rst``). The comparison of each net's wires
(``scripts/check_reroute.py`` run by hand on the stage databases, with no
net listed) gives:

* patch stage against the base's routed database: 348 new nets, 137
  removed, 626 of the 64,183 old nets with changed wires;
* route round against the patch stage: 8 new nets, 127 with changed wires;
* swap round against the route round: no wire changed;
* whole ECO: 356 new nets, 137 removed, 683 old nets with changed wires
  (1.1%).

Sign-off of the ECO revision (``signoff run signoff/lpc_eco.toml -j 8``,
without the release bars, since ``signoff/pending`` has its ``equiv``
row)::

    figures: bench_throughput_gbps=546.1 synth_cells=54740 power_mw=167.68
      setup_slack_ns=0.010593 hold_slack_ns=0.007586 timed_endpoints=61404 eco_cells=356
    SIGNOFF OPEN lpc_eco (not signed off): 29 passed; open: equiv;
      not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - item
     - ECO revision of the release run
     - earlier ECO run (3c20022)
   * - setup at SS (worst of both modes)
     - +10.6 ps, ``g_lane[5].u_trace.write_slot[1]`` to the new
       ``g_lane[5].u_trace.follow`` register
     - +11.5 ps
   * - hold at FF / worst of all corners
     - +8.1 ps / +7.6 ps (SS)
     - +6.8 ps (worst of all corners)
   * - insertion at SS / TT / FF (``make check-insertion``)
     - 320.6 / 260.1 / 230.3 ps
     - 324.7 / 265.8 / 235.7 ps
   * - port register skew
     - 32.0 ps
     - 31.4 ps
   * - worst slew at SS
     - 286.7 ps (``eco_fn_cell426/A2``)
     - 290 ps
   * - power at TT (workload), macros
     - 167.7 mW, 132.1 mW
     - 167.7 mW, 132.1 mW
   * - static IR drop, VDD / VSS
     - 1.79% / 1.40%
     - 1.79% / 1.40%
   * - cells added / moved / swapped in place
     - 356 / 0 / 28
     - 356 / 0 / 31
   * - SLVT share (``scripts/check_vt.py``)
     - 10.1% of the patched synthesis, 6.2% of the layout's 61,498 cells
     - 10.1%, 6.2%
   * - ``equiv``
     - 1 of 13,442 registers undecided
       (``g_lane[5].u_checker.syndrome[2]``); ``make check-points`` proves
       it equal (40 leaves) and fails on its two bad cases
     - the same register
   * - mutants
     - 13 of 13 items pass; the two survivors ``~rb_done`` and
       ``~post_done`` stuck at 1, which ``make eco-mutant-proofs`` proves
       equivalent
     - the same two
   * - scan shift, four-state check
     - all 16 chains shift (13,438 flops); no control output unknown
     - the same

The worst paths and the insertion report of this sign-off are in
``runs/eco_release_excerpts.txt``, written by ``scripts/excerpts.py``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` built both revisions' views under ``build/handoff/base``
and ``build/handoff/eco``, and each MANIFEST names commit 05a5571.

.. list-table::
   :header-rows: 1

   * - view
     - base revision
     - ECO revision
   * - netlist
     - 61,279 cells
     - 61,498 cells
   * - timing reports: setup at SS, hold at FF (functional mode)
     - +22.5 ps, +8.2 ps
     - +10.6 ps, +7.6 ps
   * - ``core_clk`` mean arrival at SS / TT / FF (SDC reference)
     - 273.5 / 221.6 / 194.3 ps
     - 274.5 / 222.3 / 195.0 ps
   * - IR reports (input activity 0.1, full macro write power), VDD / VSS
     - 2.98% / 2.90%
     - 3.05% / 2.94%
   * - power of the IR reports
     - 164.1 mW
     - 165.2 mW
   * - LEF, pin table
     - 886 pins: 125 east, 51 north, 708 west
     - byte for byte the base's

The ECO's hand-off hold at FF (+7.6 ps) is 0.5 ps below sign-off's at FF
(+8.1 ps); the hand-off script and sign-off time the same extraction with
their own setups, and the base shows a like gap (+8.2 against +8.5 ps).
The ECO's hand-off IR report is over the 3% limit on VDD, as in the earlier
ECO run, while sign-off's IR with the workload reads 1.79%; that stays an
open item of the hand-off views.


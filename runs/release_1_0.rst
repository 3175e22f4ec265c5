Release run
===========

The release run is ``make release`` in a clean clone, with ``build/``
pointing at an empty folder, on 8 threads. It is longer than one working
session, so it relies on the keyed stages of ``make layout``: each stage
keeps a key of the content that it read and is kept when that content is
unchanged, so that a stop cuts the run only in the stage that was running.
The clone was made at commit 5b81d2c and pulled to e2175d1 before the
second part, and to ef0356c before the ECO's second start. The commits
from 5b81d2c to e2175d1 change only the README, so every stage key held.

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

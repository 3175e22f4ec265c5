Follow-burst ECO on the second layout
=====================================

The follow-burst ECO (``eco/follow_burst.patch``) was run by ``make eco``
on the routed database of the second layout (variant ``fix``), as variant
``ecofn_fb``. The patched RTL's synthesis differs from the base's by 19
cells: 8 flops and 56 buffers more, and 45 other cells fewer.

The stage writes the layout's netlist, matches registers by name (and by
their inputs where one synthesis merged two), finds the changed points by
simulation, and copies or rewires their cones from the new synthesis,
cutting wherever the layout already has the same function. Every cut and
every touched point is proved with Yosys SAT before it is used. The first
version matched the points by simulation alone, and sign-off then found 10
registers different; with the proofs that fault is gone.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells added
     - 291 (8 flops)
   * - cells removed
     - 134
   * - cells moved or resized
     - 0
   * - patch
     - 77 pins moved, 21 nets rewired, 27 points copied whole
   * - proofs
     - 371 cuts and 186 points
   * - ``make eco-count``
     - pass, 291 of 400; clock nets and clock cells unchanged, 8 sinks added on existing leaf nets
   * - scan shift on the patched netlist
     - pass, 16 chains, 13,438 flops
   * - sign-off ``rtl``
     - pass, 7 of 7 items (92 of 43,786 points rest on random runs)
   * - sign-off ``equiv``
     - fail: no register differs, 1 of 13,442 undecided (``g_lane[5].u_checker.syndrome[2]``)

Not done: the changed nets were not routed, because the detailed route
reached 29 GB at 10% of its first pass beside other runs and was stopped
for lack of memory. So there is no fill, GDS, timing, DRC or LVS result for
the ECO yet. The new flops sit at x 17 to 39 um and y 117 to 131 um, beside
the lanes' control logic, and a few new gates were placed far east (x over
320 um), which the timing of the routed ECO has to show.

ECO on the signed-off base
--------------------------

``make signoff-eco`` ran in the clean clone of the signed-off base
(``clean_signoff_2.rst``) on its final routed database. The patch was the
same as on the second layout apart from its size: 296 cells added (8
flops) and 137 removed, 21 nets rewired, 29 points copied whole, and
``make eco-count`` passed at 296 of 400. Alone on the machine, the
incremental detailed route of the 665 touched nets took 4 threads and 33 GB
and ended without a marker after five iterations (4,069 markers after the
first, 29 minutes for each full pass).

Its sign-off (without ``--record``) passed 26 checks, LVS, routing,
``frozen`` and ``rtl`` among them, and failed ``slack``, ``electrical``,
``equiv`` and ``record``:

.. code-block:: text

   fail setup/func/SS: -0.59961 ns (at least 0), g_lane[7].u_trace.write_slot[2]$_DFF_P_/QN
        to g_lane[7].u_trace.stopped$_SDFFE_PN0P_/D; 523 of 30648 endpoints miss, by 32.3 ns in all
   fail slew/func/SS: 93 pins over; worst eco_fn_cell400/C 0.7397 ns (at most 0.32)
   error registers: 1 of 13442 registers' next states are undecided: g_lane[5].u_checker.syndrome[2]

The stage had no timing repair. Each new cell sat at the mean of the cells
that it connects to, so that a cone copied whole spread between its
sources and its register. Lane 7's stop logic ran from the trace writer's
slot registers at the east edge to a gate at x = 76 um, back to x = 188 um
and then to its flop in the west, unbuffered, with 514 to 628 ps of slew.
The register file's read mux and write decode, which the patch also copies,
gave 330 of the 523 failing endpoints from ``u_regfile.access_addr``.

The stage now repairs the patch alone before it routes: every cell of the
routed database and every net without a patch pin is held (dont_touch),
and so are the leaf clock nets that the new flops joined; old cells on the
patch's nets stay free, since a held pin takes no buffer (RSZ-3006), and
get their masters back afterwards. ``repair_design`` fixes slew and
capacitance, ``repair_timing`` swaps flavors, sizes and buffers (pin swaps
and cloning stopped the session on a held net, ODB-0372), and a hold repair
follows. Placement trials with the router left out, on the same patch and
with parasitics estimated from placement, decided where new cells go:

.. list-table::
   :header-rows: 1

   * - placement of a new cell
     - setup at SS before repair (ps)
     - after repair (ps)
     - cells added by the repair
   * - mean of its neighbours, once
     - -605.4
     - -116.4
     - 83
   * - median of its neighbours, 8 passes
     - -1,238.8
     - not finished (ODB-0372)
     - 143 buffers by ``repair_design``
   * - mean of its neighbours, 20 passes
     - -518.8
     - -101.5
     - 70
   * - mean of its loads, from the registers back
     - -467.1
     - -1.1
     - 107
   * - 3/4 loads and 1/4 drivers, from the registers back
     - -407.8
     - -1.1
     - 52
   * - 1/2 loads and 1/2 drivers, from the registers back
     - -349.4
     - -32.6
     - 33

Each figure after repair is the one after the old cells got their masters
back. With 296 patch cells the limit of 400 leaves 104 for the repair, so
placing on the loads alone would have broken it. The stage places each new
cell three quarters of the way from its drivers to its loads.

With the new placement and the repair (commit fdd5f02), the stage ran
again on the same source database. Its steps after the patch were run one
by one, with the patch file that ``make eco`` had written at commit 899150f
from the same database and synthesis (``flow/eco_patch.py`` is the same in
both commits). The repair added 52 cells, and the route of 717 nets took 80
minutes (4,894 markers after the first pass, none after the fifth).

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``make eco-count``
     - pass, 348 of 400 (296 patch cells, 52 repair cells), 137 removed, none moved or resized
   * - flow's final report (slow corner)
     - setup -42.0 ps, TNS -142.5 ps
   * - sign-off (``--record``)
     - 26 checks passed, ``slack``, ``electrical`` and ``equiv`` failed
   * - setup at SS / TT / FF
     - -42.0 ps on 8 endpoints / +165.7 ps / +229.6 ps
   * - hold at FF
     - +6.8 ps
   * - slew
     - 2 pins over 320 ps at SS (``eco_fn_cell374/C`` 386 ps), 1 at TT
   * - equiv
     - 1 of 13,442 registers undecided (``g_lane[5].u_checker.syndrome[2]``), proved equal by ``make check-points``
   * - ``make check-insertion``
     - 324.6 / 265.7 / 235.3 ps at SS / TT / FF
   * - ``make scan-shift``, ``make xcheck-final``
     - pass, 13,438 flops in 16 chains; no control output unknown
   * - power, IR
     - 167.7 mW, 1.79%
   * - ``make handoff REV=eco``
     - 20 min, 7 bad cases fail as expected; IR report 3.04% on VDD

.. code-block:: text

   fail setup/func/SS: -0.04204 ns (at least 0), g_lane[4].u_trace.write_slot[1]$_DFF_P_/QN
        to g_lane[4].u_trace.follow$_SDFFE_PP0P_/D; 8 of 30648 endpoints miss, by 0.1425 ns in all
   fail slew/func/SS: 2 pins over; worst eco_fn_cell374/C 0.3861 ns (at most 0.32),
        eco_fn_cell130/C 0.3374 ns (at most 0.32)

The worst path ran through six gates of the patch with slews of 100 to
130 ps on LVT cells, which the repair had judged at -1.1 ps from placement
estimates.

Timing rounds on the routed ECO
-------------------------------

Two rounds now follow the route in ``make eco`` (``flow/eco_timing.tcl``),
each from an extraction of the routed ECO in a session of its own. They ran
on the routed database above in the same clone: the route round at commit
37bd04a, the swap round in its final form at 58acfe7 (the route round's
code is the same in both), each step by its make target or the same
command.

.. list-table::
   :header-rows: 1

   * - round
     - setup at SS before (ps)
     - what it did
     - setup at SS after (ps)
   * - route: the patch alone repaired again, as before routing, then the
       changed nets routed
     - -42.0 (TNS -142.5), 2 slew pins
     - 8 buffers on 4 nets for slew, 26 flavor swaps and 5 sizes in the
       patch, 18 old cells given back their masters; detailed route 67
       minutes at 4 threads (1,500 markers after the first pass, none
       after the seventh)
     - -4.6 estimated, -5.8 in the flow's final report (TNS -11.3), no slew pin over
   * - swap: flavor swaps within 10 ps of a miss, old cells included
     - -5.8 (7 endpoints within the margin)
     - 31 old cells from LVT to SLVT on the register file's read paths,
       no cell added, moved or re-pinned, nothing routed
     - +11.5 with the same extraction

The route round's repair saw the changed nets without their parasitics
(EST-0027; the extraction had been read for every other net), which is why
it read -4.6 ps where the routed result gave -5.8 ps. A session that first
estimated every net from placement and then read the extraction stopped at
the first repair (EST-0104). ``flow/eco_route.tcl`` listed 21 nets to route,
but a comparison of the wires before and after the round finds 145 nets
changed (8 of them new): the router's incremental mode destroys the wires of
every net of a cell whose master changes, flavor swaps included, and the
detailed route routed those nets again. The routing stayed clean.

The paths left after the route round were the register file's read mux
from ``u_regfile.access_addr[3]`` to ``table_rdata[19]``: old cells only,
slower because the patch's copied read mux hangs three loads on the old
decode inverter ``_49232_``. The patch-only repair could not buffer those
nets (RSZ-0075 on each driver) and may not touch old cells, so the second
round swaps flavors, which keeps every cell's place and pins and so needs no
routing. Three runs of it failed before the fourth:

#. Without the router, the first swap stopped the session (signal 11 in the
   global router's dirty-net callback).
#. With the router's incremental mode started and never ended, the round
   passed and the flow's final report read no violation, but sign-off
   found 102 nets without parasitics: the swapped cells' nets had lost
   their wires, as above. Sign-off was stopped there.
#. The round now makes the swaps again on a copy of the routed database
   that no router watches, and checks that every net kept its wires before
   it saves the copy. Its first version compared ``getLength``, which in
   Tcl gives a pointer, and failed on every net; it compares the size of
   each wire's encoding now.

After both rounds ``flow/eco_patch.py --check`` found all 16,090 points of
the patch equal to the new synthesis, and ``make eco-count`` passed at 356 of
400: 356 added (8 registers), 137 removed, none moved and 31 resized (the
flavor swaps), with the clock network unchanged but for the 8 new sinks.

Sign-off of the ECO revision
----------------------------

``signoff run signoff/lpc_eco.toml --record`` ran at commit 3c20022 on the
database after both rounds (8 threads, 31 minutes) and gave SIGNOFF OPEN:
28 checks passed, ``equiv`` stays open under its 'tool:' row, and antenna,
rebuilt, levels, faults and record had nothing to judge. The first run
after the rounds also asked for the ``slack`` and ``electrical`` rows of
``signoff/pending`` to go, since nothing failed under them; they were
removed and the run repeated. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup at SS / TT / FF (func)
     - +11.5 ps (``u_regfile.readback_source[1]`` to ``u_readback.readback_word[24]``) / +202.6 ps / +287.1 ps
   * - hold at SS / TT / FF (func)
     - +8.6 / +13.7 / +6.8 ps; shift mode the same
   * - slew and capacitance
     - no pin over at any corner; worst slew 290 ps at SS on ``eco_fn_cell426/A2``
   * - port register skew (core_clk)
     - 31.4 / 27.8 / 26.0 ps at SS / TT / FF (bar 46.9 ps)
   * - IR drop
     - 1.79% on VDD, 1.40% on VSS
   * - power
     - 167.7 mW at TT on the workload
   * - goals
     - 356 of 400 cells added or moved, none moved; throughput 546.1 Gb/s
   * - frozen
     - clock tree, ports, pins, pin order and outline unchanged
   * - equiv
     - open ('tool:'): 1 of 13,442 registers undecided, ``g_lane[5].u_checker.syndrome[2]``, as before
   * - ``make check-points``, ``make check-points-cases``
     - the register proved equal (40 leaves, 124 gates in the miter); both bad cases fail
   * - ``make check-insertion``
     - 324.7 / 265.8 / 235.7 ps at SS / TT / FF, pass
   * - ``make scan-shift``, ``make xcheck-final``
     - pass: 13,438 flops in 16 chains; no control output unknown after reset
   * - ``make eco-timing-case``
     - the swap round's wire check fails on a net whose wires were destroyed (FLW-0977), as it must
   * - SLVT share
     - 10.1% of the patched synthesis; 6.2% of the final netlist's 61,498 cells (``scripts/check_vt.py``)

Mutants
-------

``make function-eco`` (in CI) draws the ECO revision's mutants in the trace
writers, the register file and the top. In the CI run from a clean clone at
commit f5b3fa2 the draw passed its bars (29 of 30 and 19 of 20 caught) with
two survivors:

* ``lpc_trace_writer.sv:271``: ``~rb_done`` stuck at 1 in
  ``rb_req & ~write_cycle & ~rb_done``, in the logic of
  ``g_lane[2].u_trace.read_go``;
* ``lpc_trace_writer.sv:229``: ``~post_done`` stuck at 1, in the logic of
  ``g_lane[6].u_trace.post_step``.

Neither survivor can change an output of the block, so no test can see it,
and ``make eco-mutant-proofs`` (in CI) proves both instead. The first reads
the macros a second time in the cycle after the read, at the same address
with no write in between, and the readback engine drops its request at that
cycle's ``rb_done``, so no entry register is loaded from the second read. The
second steps the post-trigger count past zero only on the following burst
that stops the trace, and the next trigger reloads the count. Each proof runs
ABC's PDR on a miter of the patched trace writer and the mutant within the
real lane checker and, for the first, the register file and readback engine,
from a start of zeros. Each also has a case that it must find different (a
readback in a write cycle, found after 6 cycles, and a following burst that
always stops the trace, found after 17). The target took 53 s. A testbench
check on the macro enables would reach inside the design, which sign-off's
bench check does not allow, and no document states the number of macro
reads of a readback. Sign-off's own draw still lists both as survivors.

Release run
-----------

The release run of release 1.0 (``make release`` at 05a5571,
``runs/release_1_0.rst``) made the ECO again on the same signed-off base.
The patch made the same edits; its route and the timing rounds that follow
did not repeat this run's exactly (its swap round changed 28 old cells
against 31 here). Its sign-off gave SIGNOFF OPEN on the same ``equiv``
register, with setup +10.6 ps at SS, hold +7.6 ps, 356 cells added and
none moved, and the same two mutant survivors. Its worst paths and
insertion report are in ``runs/eco_release_excerpts.txt``.

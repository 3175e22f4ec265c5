Release 1.1 run, first part
===========================

The release run is ``make release`` in a clean clone with ``build/``
pointing at an empty folder, on 8 threads. Its first part ran at commit
e6fbb3f, as ``make release JOBS=8 SIGNOFF_RUN_ARGS=--record``. It made the
base layout, whose sign-off did not run, and started the ECO revision, which
was stopped. Release 1.1 is not made: the base revision fails sign-off's
``electrical`` check (below), and the ECO revision's patch breaks the cell
limit before its timing rounds.

Base layout
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 2
     - 54,633 cells
   * - floorplan, placement, clock tree
     - 24
     -
   * - global route
     - 22
     - no overflow
   * - detailed route
     - 54
     - no violation
   * - routed-database ECO, first and second round
     - 39, 35
     - 1,415 hold buffers in the layout
   * - final report and GDS
     - 6
     -

Every stage's database is byte for byte the trial's of the working build
(``runs/hold_recovery.rst``), which ran the same content stage by stage: the
MD5 sums of ``4_cts.odb`` (a401f12e...), ``5_1_grt.odb`` (2edd84f7...),
``5_route_routed.odb`` (738da12d...), ``5_route_eco2.odb`` and
``6_final.odb`` (5ae0f01e...) and ``6_final.v`` (78c51b43...) are equal in
both builds.

Sign-off in the release run
---------------------------

``signoff run signoff/lpc.toml -j 8 --release --record`` stopped at once
with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``. A release run compares the figures with
``runs/signoff.csv``, so the figures of a new layout are recorded first by
``make signoff SIGNOFF_RUN_ARGS=--record`` (whose layout stages are kept by
their keys), the file is committed, and ``make release`` follows without
``--record``. The README's targets section says so.

Own checks in the release run
-----------------------------

They ran on the base's final layout after the sign-off error, and every bad
case failed as expected:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - pass
   * - ``make check-vt``, ``make check-vt-final``
     - pass: 9.6% SLVT of 54,633 synthesized cells, 6.1% of 60,527 cells of the final netlist
   * - ``make check-reroute``
     - pass
   * - ``make check-insertion``
     - pass: registers 220.6 to 333.6 ps at SS, 183.5 to 272.7 at TT, 160.2 to 241.3 at FF; macro clock pins 149.9 to 279.4 ps at SS
   * - ``make scan-shift``
     - pass: 13,430 scan flops in 16 chains
   * - ``make xcheck-final``
     - pass

Sign-off of the same layout
---------------------------

``signoff run signoff/lpc.toml -j 6`` ran in the working build on its final
database, which is byte for byte the release run's (above), and gave
SIGNOFF FAIL: 27 checks passed; ``electrical`` and ``record`` failed;
frozen, antenna, rebuilt, levels and faults had nothing to judge.

.. code-block:: text

   fail slew/func/FF: 4 pins over; worst _57083_/B 0.326 ns (at most 0.32), _56220_/B 0.3258 ns (at most 0.32)
   fail slew/shift/FF: 4 pins over; worst _57083_/B 0.326 ns (at most 0.32), _56220_/B 0.3258 ns (at most 0.32)
   fail power_mw: 110.87, recorded as 167.56 (within 3.35)
   fail wire_length_um: 1.0348e+06, recorded as 9.6995e+05 (within 1.94e+04)

``record`` compares with release 1.0's figures and fails wherever release
1.1 was meant to change them. The other figures:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup at SS (func)
     - +20.8 ps, ``u_regfile.access_addr[4]`` to ``u_regfile.table_rdata[6]``
   * - hold (func and shift)
     - +25.0 / +18.1 / +10.0 ps at SS / TT / FF
   * - power at TT with the workload
     - 110.87 mW (goal at most 115): macros 75.30, clock network 15.76, registers 8.57, logic 11.24
   * - static IR drop
     - 1.28% on VDD, 1.41% on VSS
   * - port register skew at SS (core_clk)
     - 45.8 ps (bar 46.9 ps); release 1.0: 31.4 ps
   * - slew at FF
     - 4 inputs over 320 ps, all on one net (below)

The four inputs hang on ``net28770``: a ``BUFx10`` drives 19 parity-tree
inputs, 15 ps at the driver and up to 326 ps at the far ones, some 55 um
away, at FF (317 ps at SS). The flow's own count had reported these four
pins after both routed-database ECO rounds; ``repair_design`` in those
rounds judges nets without parasitics (EST-0027) and left the net alone.
The round now runs a slew mend after ``repair_design`` (``flow/slew_mend.tcl``,
``doc/flow.rst``), which moves the far inputs to a buffer halfway along.

The port register skew has 1.1 ps to spare: the earliest port register
(``g_lane[7].u_checker.trace_flags[7]``, 236.9 ps against a mean of 282.8 ps)
hangs on an early leaf; the ordering of the chains by clock arrival, or the
trunk's gates, may have moved it, which has not been read.

ECO revision on this base
-------------------------

``make signoff-eco`` of the release run started the ECO on the base's
routed database. Its patch made 346 cells (8 registers), removed 207 and
moved 121 pins, copying 66 points whole (release 1.0: 296 cells, 29 points
copied whole), and its repair added 91 cells: 437 cells before the timing
rounds, against the limit of 400 (release 1.0: 348). The run was stopped in
the patch's detailed route, to free the memory for the slew mend's test.
Why the patch grew has not been read: the 1.1 RTL changes the trace
writer's macro enables, which the patch's new write enable reaches.

Why the ECO grew, and the patch's two new rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch stage (``make eco-apply`` with ``LPC_ECO_ROUTE=0``, so placed and
repaired but not routed) ran again in the working build on the trial
layout of the same base with its third ECO round, as variants
``ecoprobe`` to ``ecoprobe3``. Unchanged, it gave the release run's
figures exactly (346 patch cells, 91 repair cells). A session that stops
before the repair listed the nets over the slew limit:

* 194 changed points: per lane the eight ``post_left`` and eight ``wptr``
  registers, ``wrap``, ``stopped``, both trace macros' ``ce_in`` and
  ``we_in`` and, new in 1.1, both macro clock gates' enables; and two bits
  of ``u_regfile.local_rdata`` (the ID register's revision). The 66 points
  copied whole include 30 macro and gate pins of five lanes that cost one
  cell a lane; the cells go to the stop logic (97 cells for 8 lanes), the
  post-trigger count (88), ``local_rdata[1]`` (31), ``wrap`` and ``wptr``
  (25), the rewirings (60) and the new registers' inputs (30).
* 83 of the 91 repair cells were ``repair_design`` buffers on 30 nets. Most
  were old registers' own outputs that the patch loaded far away: the one
  ``rst_q`` that synthesis kept for the eight trace writers (lane 5's, 963 ps
  of slew at the patch's inputs in lanes 0 to 7), the four merged
  ``write_cycle`` registers (530 to 850 ps) and each lane's ``stopped``; and
  each lane's new write enable, which drove both trace macros' ``we_in``
  directly over up to 360 um.

Two rules in ``flow/eco_patch.py`` (``doc/flow.rst``) take these away:
cut a signal at its copy nearest to the point being mended, by the layout's
cell centres, rather than at the register; and where every load of a buffer
takes the same new signal, move the buffer's input rather than its loads.

.. list-table::
   :header-rows: 1

   * - variant
     - patch rule
     - patch cells
     - cells removed
     - setup at SS before the repair (ps)
     - nets over the slew limit
     - repair cells
     - setup after the repair (ps)
     - total
   * - ``ecoprobe``
     - as in the release run
     - 346
     - 207
     - -336.8
     - 30
     - 91
     - -29.8
     - 437
   * - ``ecoprobe2``
     - nearest copy
     - 346
     - 207
     - -221.8
     - 25
     - 61
     - -26.5
     - 407
   * - ``ecoprobe3``
     - nearest copy and buffer inputs
     - 346
     - 194
     - -221.3
     - 10
     - 23
     - -26.5
     - 369

Setup after the repair is the estimate after the neighbour cells get their
masters back, before routing and the timing rounds. ``eco_patch.py --check``
passed on each patched netlist (16,110 points equal). The patch's own
cells did not change: the stop logic and ``local_rdata[1]`` are still
copied whole.

Trial of the slew mend
----------------------

The mend ran as a third routed-database ECO round on the same layout in
the working build (``make route-eco LPC_ECO_ROUND=3`` at commit 9953a71,
then ``make final``), as a test of the round, not as a stage of the
release run. It moved six inputs of ``net28770`` (``_56220_/B``,
``_56292_/B``, ``_56445_/B``, ``_56656_/B``, ``_56732_/B``, ``_57083_/B``)
to one ``BUFx4`` at (40.3, 72.9) um; the round routed the 2 listed nets,
the router moved 31 more, with no violation left after its sixth stubborn
tiles iteration, and ``check-reroute`` passed. The flow's final report read
no slew pin over (30.8 ps of slew slack) and setup +20.53 ps.
``signoff run signoff/lpc.toml --only electrical,slack`` on that final
database then passed both checks: no pin over the slew limit at any corner
(worst ``_56199_/B`` 289.2 ps at SS, 285.3 ps at FF), setup +20.5 ps at SS
and hold +10.0 ps at FF in both modes (SIGNOFF PARTIAL, the other checks not
run). The release run builds the mend inside its first ECO round, from
stage ``route-eco-1`` on, so its layout will differ from this trial's.

Release 1.1 run, second part: base revision signed off
======================================================

A clean clone of commit 5f89f27 (``build/`` a link to an empty folder)
ran ``make layout JOBS=8`` from synthesis, since the slew mend changed every
stage's key; it took 3 h 15 min. The ECO patch's two rules (commits 3e09198
to 7325268) were then pulled into the clone; they change no base stage's
key, and ``make signoff JOBS=8 SIGNOFF_RUN_ARGS=--record`` kept all ten
stages and signed off the layout.

Layout
------

* The databases up to the tree repeat the trial's (``4_cts.odb`` MD5
  a401f12e). ``5_1_grt.odb`` differs in 577 bytes of the file, while the
  instances, their IDs, masters and places, and every net's ID and pins
  are the same in both (dumped from each with OpenROAD and compared); the
  global-route log repeats line for line but for times and paths, and the
  router's iterations gave the trial's counts (25,582, 4,165, 2,835, ... 0).
  Which field differs was not read. The routed database differs from the
  trial's (MD5 4d86429c against 738da12d).
* First routed-database ECO round: setup -7.13 ps and hold +6.23 ps before
  it, +21.01 / +10.01 ps after; 17 slew buffers on 16 nets, 15 hold
  buffers, and the slew mend's one buffer (``lpc_slew_mend_1`` at (39.3,
  72.9) um) for five inputs of ``net28770``. Second round: 1 slew buffer,
  no mend, 1 hold buffer, +20.84 / +10.05 ps.
* 1,415 hold buffers in the final netlist (target 2,000; release 1.0:
  2,817), 60,528 placed cells, no router violation.

``runs/release_1_1_layout.png`` shows M1 to M7 of the final layout
(``scripts/layout_png.py`` on ``6_final.def``).

Sign-off
--------

``signoff run signoff/lpc.toml -j 8 --record`` (signoff 1.6d): SIGNOFF PASS,
28 checks passed; frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (record wrote 14 figures to ``runs/signoff.csv``). Worst
paths and the insertion summary are in ``runs/release_1_1_excerpts.txt``
(``scripts/excerpts.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 base
     - release 1.0 base
   * - setup at SS
     - +20.68 ps (``u_regfile.access_addr[4]`` to ``table_rdata[6]``)
     - +22.47 ps
   * - hold at SS / TT / FF, both modes
     - +23.6 / +18.1 / +10.0 ps
     - +7.9 ps worst
   * - power at TT with the workload (goal at most 115 mW)
     - 110.87 mW: macros 75.30, clock network 15.76, registers 8.57, logic 11.24, leakage 2.83 of these
     - 167.56 mW
   * - static IR drop
     - 1.28% ``VDD``, 1.41% ``VSS``
     - 1.78% ``VDD``
   * - port register skew at SS (bar 46.9 ps)
     - 45.8 ps (``g_lane[7].u_checker.trace_flags[7]`` 236.9 ps against a mean of 282.7 ps)
     - 31.4 ps
   * - wire length
     - 1,034,832 um
     - 969,950 um
   * - synthesized cells, placed cells
     - 54,633, 60,528
     - 54,721
   * - DRC, LVS, routing, equiv, bench, coverage, mutants
     - pass (546.1 Gb/s; 100% lines, 99.6% branches; 29 of 30 mutants, 20 of 20 in control)
     - pass

Own checks of ``make signoff`` on the same layout: SLVT 9.6% of 54,633
synthesized cells and 6.1% of 60,528 final cells (limit 28%), each bad case
failing; insertion 333.6 / 272.7 / 241.3 ps at SS / TT / FF (limit 350 ps),
the 20 macro clock pins 149.9 to 279.2 ps at SS.

Macro clock gate enables (P1)
-----------------------------

Sign-off's setup report names only the worst path of all. Its STA script
for the functional mode at SS (``timing/func/SS/sta.tcl`` of the run
folder) was run again on the same database, extraction and constraints,
with one report added: the worst path to each ``ENA`` pin. Of the 164 clock
gates, the 20 macro gates' worst enable is
``g_lane[6].u_trace.log_q`` to ``g_lane[6].u_trace.u_side_ram.u_gate.u_icg/ENA``
at +132.8 ps, then lane 7's side macro at +162.2 ps; the worst of all
gates is a qualifier entry's register gate
(``u_qualifier.g_entry[8].u_gate.u_icg/ENA``, from ``g_lane[5].u_trace.rst_q``)
at +31.1 ps.

Hand-off of the base revision (V2)
----------------------------------

``make handoff REV=base`` in the same clone at 7325268, after the sign-off
(17 minutes, beside the ECO's patch stage): every view written and checked,
and all seven bad cases failed as expected. The IR reports read sign-off's
workload activity on 233,450 of 233,450 pins and ports:

.. list-table::
   :header-rows: 1

   * - analysis
     - power (mW)
     - ``VDD``
     - ``VSS``
   * - hand-off, workload
     - 110.9
     - 8.51 mV (1.22%)
     - 9.45 mV (1.35%)
   * - hand-off, input activity of 0.1
     - 212
     - 18.2 mV (2.60%)
     - 20.3 mV (2.90%)
   * - sign-off ``ir``
     - 110.87
     - 8.95 mV (1.28%)
     - 9.84 mV (1.41%)

Timing reports: func setup at SS +20.7 ps, func and shift hold at FF
+10.0 ps, shift setup at SS +5,394.1 ps. ``core_clk`` mean arrival 282.7 /
228.9 / 200.7 ps at SS / TT / FF.

ECO revision in the second part (stopped)
-----------------------------------------

``make signoff`` went on to ``make signoff-eco`` in the same clone. The ECO
synthesis ran, and the patch stage on the signed-off base gave the trial's
patch: 346 cells (8 registers), 106 pins moved, 194 cells removed, 22 nets
rewired and 66 points copied whole; its repair found 10 nets over the slew
limit and added 19 buffers on them and 4 in the setup repair, 23 cells in
all, and the setup estimate after the neighbours got their masters back
read -26.5 ps: 369 cells before the timing rounds (limit 400). The patch's
detailed route (762 nets, 4 threads, about 33 GB) left 4,953 violations
after its first iteration (27 minutes) and 471 after its second (20
minutes), and was stopped in its third, at 24 minutes, so that the session
could end between runs. The stage saves nothing before its end, so it runs
again from the patch. The ECO's route round, swap round, sign-off and
hand-off have not run on the 1.1 base.

ECO revision, third part
------------------------

``make signoff-eco JOBS=8 SIGNOFF_ECO_ARGS=--record`` in the same clone at
18c2592, every ECO script as in the stopped run, so that the patch stage
ran again from the same base database and the same ECO synthesis. It
repeated the stopped run up to where that run had been stopped: the same
patch (346 cells, 194 nets emptied), the same repair (23 cells), 762 nets
to route, 709,927 global-route guides, and 4,953 and 471 violations after
the router's first two iterations.

The router then stopped three times with DRT-1231 at about half of its
third iteration, on old nets beside the patch
(``g_lane[0].u_trace.wptr[4]`` ``SI``, net ``_04597_``, then
``g_lane[0].u_trace.g_slot[0].class_q[17]`` ``D``, net
``g_lane[0].u_checker.out_ctx[10]``, both at about x = 81 to 85 um,
y = 104 um), and ``flow/eco_route.tcl`` destroyed that net's wires and ran
it again from the start, each start about 45 minutes. The second start left
5,337 and 828 violations after its first two iterations, the third 5,706,
1,201, 1,046, 751 and 743, and then 742 through its 64th iteration. The
router ended there without an error and the stage saved the database with
the 742 violations; the route round was stopped in its router once they
were read.

Where and why, read from the router's report and the databases before and
after the patch (a script of the session that bins cell area and cell pins
over 10 x 5 um):

* 483 of the 742 violations lie in x = 20 to 80 um, y = 90 to 120 um, 390
  of these on M2; most are end-of-line keep-outs, shorts and spacing
  between a rerouted net and an old net that kept its wires (120, 74 and
  20), or between two rerouted nets (105 keep-outs, 29 end-of-line).
* 279 of the 369 new cells were legalized in x = 20 to 60 um, y = 100 to
  120 um, beside the register file (its post counts and readback), whose
  new field and readback bits the patch adds. The bins at x = 40 and 50 um,
  y = 105 um went from 1,016 and 1,264 cell pins to 1,307 and 1,456, with
  utilization 59% to 68% and 58% to 64%; the most of any bin in the base is
  1,319.

Fix (commit 720af65, ``eco/eco_route_hooks.tcl``, read only by the ECO's
stages so that the base layout's keys stay as they are): each new cell
keeps two free sites on either side when legalized; the signal nets of the
cells within 1 um in x and one row in y of a new cell lose their wires and
are routed again, clock nets left out, and so around a pin named by
DRT-1231; a router run that leaves a violation stops the stage
(``make eco-route-hooks-case`` fails on a report with one violation).

The same command then ran again in the clone at 720af65: the ECO synthesis
again (its key follows every script of the ECO), the same patch and repair,
369 cells legalized with the padding, 762 touched nets and 1,945 nets
beside them routed again, 711,429 guides. The router's first two
iterations left 8,010 and 543 violations (without the additions: 4,953 and
471), and it stopped with DRT-1231 at the start of its third iteration on
the same pin as before, ``g_lane[0].u_trace.wptr[4]`` ``SI`` (net
``_04597_``). So the additions did not remove that stop:

* In the first run's database that flop is an old scan flop between two
  old cells (``_73442_`` and ``_62119_``), with no new cell in its row
  within 2 um. So a new cell right beside the pin, which the additions
  assumed, does not explain the stop; the second run's placement was not
  read, since the stage writes its database only at its end.
* The router's error message does not name the pin (only its log line
  does), so the addition that routes the nets around such a pin again did
  nothing; ``flow/eco_route.tcl``, which reads the log line, destroyed the
  one net and started the router again.

The second start left 8,378 and 919 violations after its first two
iterations and was stopped in its third so that the session could end
between runs; the stage saves nothing before its end. The ECO
revision of release 1.1 is not routed, not signed off and has no hand-off.
What remains to try, from these readings: a route of the ECO in which
every signal net but the clock nets loses its wires and keeps the new
global route, so that no old wire meets a pin whose access the router has
chosen anew (the kit's notes give 20 minutes for such a route on a smaller
block, with slack within 7 ps); the route round then repairs the timing.


Release 1.1 run, fourth part: port defects mended, new base layout
==================================================================

Simulation at the ports found three defects in both revisions, with 35 and
48 qualifier entries, each with inputs that the interface specification
allows:

* ``RESTART`` and ``STOP`` written together in ``RING_CMD`` left the ring
  running (``RING_STATUS`` read 0x000, then 0x003), because the ring's
  ``STOPPED`` took the restart branch first.
* The core reset acted only at the second rising edge after
  ``core_rst_n`` fell. Every unit copied the synchronized reset into a
  plain flop and cleared its registers from that copy, so ``xtrig_out``
  stayed 1 or rose for one cycle, and the trace and ring macros were
  written at that edge with the burst or word in flight.
* The APB slave started a transfer during its own reset: ``start`` did not
  depend on the reset, so ``req`` rose with the bus's transfer, and the core
  performed it, again each time the handshake returned to idle.

The mend (commit b6b1ec0): each unit's reset copy is cleared asynchronously
by ``rst_n`` and released at the next edge, as before, so the release
(edges e1 to e4) is unchanged; the trace writer's macro enables and the
ring's write are gated by that copy; ``xtrig_out`` has an asynchronous clear;
the APB slave's ``start`` needs the slave out of reset; and the ring loads
``cmd_stop`` on a restart, as the trace writer does. Synthesis merges the
units' identical reset copies into one flop for each clock, so the
synthesized netlist has seven ``DFFASRHQNx1`` (two synchronizers of two
flops, the core and APB reset copies and ``xtrig_out``), none in a scan
chain.

The bench runs that find each defect (``ring_command``, ``core_reset_phase``
and ``apb_reset_hold``, run in turn as the twelfth bench run) end with 128
mismatches on the RTL before the mend and pass after it, in both revisions
and with 35 and 48 qualifier entries (``doc/verification.rst``, Runs). A
clean clone of bb1d719 with an empty HOME ran ``.ci/run``: 12 passed, 0
failed.

Layout
------

A clean clone of b6b1ec0 (``build/`` a link to an empty folder) ran ``make
layout`` on 8 threads from synthesis, in 3 h 30 min. The commits after it
up to bb1d719 change the bench, the documents, the proofs and the ECO's own
scripts, none of which the base stages read, so the layout is that of
bb1d719 as well. (bb1d719 also leaves the bench's run list out of the stage
keys, so its keys differ from those that this run wrote.)

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 6
     - seven ``DFFASRHQNx1`` (release 1.1 before the mend: four)
   * - floorplan, placement, clock tree
     - 29
     -
   * - global route
     - 25
     - no overflow, setup met, hold +10.0 ps at the estimate
   * - detailed route
     - 60
     - no violation
   * - routed-database ECO, first and second round
     - 40, 43
     - 1,604 hold buffers in the layout (before the mend: 1,415); the
       second round routed 101 nets again and left no violation
   * - final report and GDS
     - 7
     -

Sign-off
--------

After the layout, the clone was pulled to bb1d719 and ``signoff run
signoff/lpc.toml -j 8 --record`` ran on it (25 minutes): SIGNOFF FAIL, 27
checks passed, ``drc`` failed on one marker; frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (record wrote 14 figures to
``runs/signoff.csv``).

.. code-block:: text

   fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (34.08, 87.11) in lpc; stock blocks have none

The marker lies at the M1-M2 via of the clock leaf net
``clknet_leaf_5_lpc_tap_14_net`` at (34.065, 87.129) um, read from the
final DEF, as in release 1.0's first sign-off. That net is now listed in
``flow/eco_reroute_nets.txt``, so the second routed-database ECO round routes
it again. The layout with that change has not been built: it reruns from
the first ECO round, whose key reads the list, and the base revision is not
signed off until it has.

.. list-table::
   :header-rows: 1

   * - item
     - with the port mends
     - release 1.1 before the mends
   * - setup at SS (func)
     - +24.8 ps, ``u_regfile.access_addr[7]`` to ``u_regfile.table_rdata[7]``
     - +20.7 ps
   * - hold (func and shift)
     - +27.0 / +18.5 / +10.2 ps at SS / TT / FF
     - +23.6 / +18.1 / +10.0 ps
   * - power at TT with the workload
     - 111.22 mW (at most 115)
     - 110.87 mW
   * - static IR drop
     - 1.54% on VDD, 1.38% on VSS
     - 1.28% / 1.41%
   * - port register skew at SS (core_clk)
     - 41.1 ps (bar 46.9 ps)
     - 45.8 ps
   * - slew, capacitance
     - no pin over (worst 288 ps at SS)
     - no pin over
   * - crossings, equiv, LVS, routing, gatesim, bench, coverage, mutants
     - pass (bench 12 of 12 runs, 546.1 Gb/s; 29 of 30 mutants caught, 20
       of 20 in control)
     - pass

The own checks of ``make signoff`` ran on the same layout and pass, and
their bad cases fail: floorplan, reroute, SLVT 9.8% of 54,949 synthesized
cells and 6.2% of 61,003 final cells, insertion 341.2 / 279.9 / 248.9 ps at
SS / TT / FF (limit 350; before the mends 333.6 / 272.7 / 241.3), scan
shift through 16 chains (13,427 flops), and the four-state check on the
final netlist. The insertion delay has 8.8 ps to spare at SS, and the
latest register is ``g_lane[4].u_trace.g_slot[2].first_q[11]``.

Not run in this part: the hand-off views of the new base, the ECO revision
on it (so the patch stage's full reroute, ``LPC_ECO_FULL_REROUTE``, has not
run), ``--release``, and the layout picture.

Release 1.1 run, fifth part: base revision signed off
=====================================================

The fourth part's layout failed ``drc`` on one V1.S.2 marker at the M1-M2
via of the clock leaf net ``clknet_leaf_5_lpc_tap_14_net``. This part
routes that net again in the second routed-database ECO round and signs
the base revision off. It ran in a new clean clone whose ``build/`` is the
fourth part's folder.

Stage keys
----------

bb1d719 leaves the bench's run list out of the stage keys, so the keys
that the fourth part wrote at b6b1ec0 no longer matched, and every stage
would have run again from synthesis (3 h 30 min). ``git diff b6b1ec0``
showed that the files read by the base stages had not changed since: the
commits after it change the bench's run list in ``eco/design.json``, the
reroute list and files that only the ECO revision's stages read. The keys
of the stages synthesis to the first ECO round were therefore written
again with the current formula, and the stages after them ran. The first
ECO round ran again as well once ``flow/eco_route.tcl`` changed (below), and
its database came out byte for byte the one of the fourth part (MD5
``ad9eb4c9d0e8b947a5b324d38312b500`` of ``5_route_eco1.odb`` in both), so the
layout of this part is the fourth part's layout up to its second round.

Second round with the net routed again alone (at b399b71)
---------------------------------------------------------

The second round routed two nets again, the two clock leaf nets of the
reroute list, and its repair found nothing to do (setup +24.83 ps, hold
+10.18 ps). ``signoff run signoff/lpc.toml -j 8 --record`` gave SIGNOFF
FAIL with ``drc`` failing on the same marker at the same place (x 34.074
to 34.084 um, y 87.099 to 87.123 um): the router took the same via.

Cause, read from the final DEF and GDS: the router's ``VIA12`` lands on the
``CLK`` pin of ``u_qualifier.g_entry[16].u_gate.u_icg`` (``ICGx8DC_ASAP7_75t_SL``)
at x 34.056 to 34.074 um, y 87.120 to 87.138 um. The cell's own layout has
a V1 at x 34.084 to 34.102 um, y 87.084 to 87.102 um, which its LEF does
not show, so the router cannot keep away from it. The two cuts are 10 nm
apart in x and 18 nm in y, 20.6 nm corner to corner, where V1.S.2 asks for
23 nm. Release 1.0's marker (``clknet_leaf_3_lpc_tap_13_net``) has the same
geometry relative to its clock gate, so the marker comes from how the router
reaches the ``CLK`` pin of this cell.

Mend (commit 2908ec2)
---------------------

A line of ``flow/eco_reroute_nets.txt`` may now read ``NET keepout LAYER X0
Y0 X1 Y1`` (um). ``flow/eco_route.tcl`` puts an obstruction on that layer
over the box while it routes the net, and removes it before the database is
saved; the round fails if the count of obstructions then differs from the
one before. The clock leaf net has two such boxes on V1: the via's own
place, and the cell's V1 widened by 5 nm on each side, so that the router's
18 nm V1 spacing to the box makes 23 nm to the cut. The ECO's sessions
also take the layout's thread count (8, commit b399b71).

.. list-table::
   :header-rows: 1

   * - stage (at 2908ec2)
     - time (min)
     - result
   * - routed-database ECO, first round
     - 16
     - byte for byte the fourth part's database
   * - second round
     - 34
     - the two clock leaf nets routed again, the second with the two V1
       boxes kept out; the router left no violation (41 at its first
       iteration); repair found nothing
   * - final report and GDS
     - 7
     -

In the final DEF the net now reaches the clock gate's pin on M2 through a
``VIA23`` at (34.065, 87.093) um, and has no V1 beside the cell's own.

Sign-off
--------

``signoff run signoff/lpc.toml -j 8 --record`` at 2908ec2 (28 minutes):
SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults
and record had nothing to judge (record wrote 14 figures to
``runs/signoff.csv``, the same values as the fourth part's). ``drc`` ran
the deck on 141 of the die's 703 windows, as in every run. Every figure of
the fourth part's table stands: setup +24.8 ps at SS, hold +10.2 ps at FF,
111.22 mW at TT with the workload, IR 1.54% / 1.38%, port register skew
41.1 ps (bar 46.9 ps), wire length 1.047 m, 61,414 timed endpoints.

The own checks of ``make signoff`` ran on this layout and pass, and their
bad cases fail: floorplan, reroute, SLVT 9.8% of 54,949 synthesized cells
and 6.2% of 61,003 final cells, insertion 341.2 / 279.9 / 248.9 ps at SS /
TT / FF (limit 350), scan shift through 16 chains, and the four-state check
on the final netlist. The worst paths and the insertion report are in
``runs/signoff_excerpts.txt``, and ``runs/final_placement.png`` and
``runs/final_clocks.png`` are this layout's pictures.

Hand-off of the base revision
-----------------------------

``make handoff REV=base`` at 2908ec2 (15 minutes, beside the ECO's route
round): every view written and checked (61,003 cells, 64,000 nets in each
SPEF, 886 pins), and the ten bad cases failed as expected. Each corner's
timing model and report came from a session of its own.

.. list-table::
   :header-rows: 1

   * - analysis
     - power (mW)
     - ``VDD``
     - ``VSS``
   * - hand-off, workload
     - 111
     - 1.48%
     - 1.33%
   * - hand-off, input activity of 0.1
     - 185
     - 2.65%
     - 2.33%
   * - sign-off ``ir``
     - 111.22
     - 1.54%
     - 1.38%

Timing reports: func setup at SS +24.8 ps, func and shift hold at FF
+10.2 ps, shift setup at SS +5,404.3 ps.

Clock gate enables
------------------

Sign-off's slack check judges every endpoint but names only the worst
path, so ``scripts/gate_enables.tcl`` read the worst setup path to each
clock gate's ``ENA`` pin on this sign-off run's database, SS extraction and
func constraints (a session with the same inputs and units read
sign-off's +24.8 ps at ``u_regfile.table_rdata[7]``). All 1,307 enables are timed. The least slack
is a macro gate, lane 3's side macro, at +100.2 ps from the core reset copy
(``u_readback.rst_q``, into which synthesis merged the units' copies),
which the mend put into the macro enables; then the clock gates of channel
3's tracker queue from +106.4 ps, and lane 7's side macro at +171.0 ps. Before the mends the least macro
gate enable read +132.8 ps.

ECO revision on the mended base
-------------------------------

``make signoff-eco JOBS=8 SIGNOFF_ECO_ARGS=--record`` in the same clone at
2908ec2, on the signed-off base's routed database. The patched RTL
(``eco/follow_burst.patch`` on the mended RTL, applied without offset) was
synthesized again, since its key follows the base's GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - patch
     - 72
     - 194 changed points and 8 new registers; 376 cuts and 202 points
       proved; 16 nets rewired, 29 points copied whole; 288 cells added,
       127 removed, 75 pins moved. Repair added 20 cells (3 of them hold
       buffers). 308 new cells legalized, each with 2 free sites on either
       side (largest move 18.4 um). Then every signal net but the clock
       nets lost its wires (61,527 nets), and the router routed the block
       anew around the clock nets' wires: 27,141 violations after its first
       iteration, none after the eighth, no DRT-1231. Every one of 16,110
       points proved equal after the patch.
   * - route round
     - 33
     - from the patch's extraction: setup -8.0 ps, hold +8.0 ps; repair
       added 10 cells; 118 nets routed again, no violation left
   * - flavor-swap round
     - 2
     - setup +25.3 ps, hold +7.9 ps from its extraction; no cell swapped
   * - fill, final report, GDS
     - 6
     -

``make eco-count``: 318 cells added (8 registers), 127 removed, none moved
or resized (limit 400; on the earlier 1.1 base the patch alone made 346);
the clock network is unchanged but for the 8 new sinks.

``signoff run signoff/lpc_eco.toml -j 8 --record`` (20 minutes): SIGNOFF
PASS, 29 checks passed; antenna, rebuilt, levels, faults and record had
nothing to judge (record wrote 15 figures to ``runs/signoff.csv``).
``equiv`` proved all 13,462 registers' next states, all 35 outputs and all
2,524 macro inputs equal to the patched synthesis. On every earlier run of
the ECO, on release 1.0 and on the 1.1 base before the mends, one register
of an unchanged lane (``g_lane[5].u_checker.syndrome[2]``) stayed undecided,
and ``signoff/pending`` held a 'tool:' row for it; sign-off now notes that
nothing fails under that row, so the row is removed. This run's patch
differs from the earlier ones (its base was synthesized from the mended
RTL), so the run does not show whether the tool or the netlist changed.

.. list-table::
   :header-rows: 1

   * - item
     - ECO revision
     - base revision (this part)
   * - setup at SS (func)
     - +25.3 ps, ``g_lane[6].u_trace.write_slot[1]`` to
       ``g_lane[6].u_trace.follow``
     - +24.8 ps
   * - hold (func and shift)
     - +28.4 / +18.3 / +7.9 ps at SS / TT / FF
     - +27.0 / +18.5 / +10.2 ps
   * - power at TT with the workload
     - 111.44 mW (at most 115)
     - 111.22 mW
   * - static IR drop
     - 1.54% on VDD, 1.38% on VSS
     - 1.54% / 1.38%
   * - port register skew at SS (core_clk)
     - 40.4 ps (bar 46.9 ps)
     - 41.1 ps
   * - slew, capacitance
     - no pin over (worst 301 ps at SS)
     - no pin over
   * - wire length
     - 1.055 m
     - 1.047 m
   * - bench, coverage, mutants
     - 12 of 12 runs, 546.1 Gb/s; 100% lines, 99.6% branches; 29 of 30
       caught, 18 of 20 in control (the three survivors of the draw, which
       ``make eco-mutant-proofs`` proves)
     - 29 of 30, 20 of 20 in control
   * - DRC, LVS, routing, frozen
     - pass
     - pass

The ECO's own checks pass, and their bad cases fail: the swap round's wire
check on a spoiled net (``make eco-timing-case``), insertion 341.9 / 280.4 /
249.7 ps at SS / TT / FF (limit 350), scan shift through all 16 chains, the
four-state check on the final netlist, and SLVT 10.0% of the patched
synthesis's 54,618 cells and 6.2% of the 61,194 final cells. ``make
check-points`` did not run, since ``equiv`` left no register undecided.
``scripts/gate_enables.tcl`` on the release run's sign-off of the ECO
revision (below) timed all 1,307 clock gate enables; the least is +85.7 ps
at lane 7's side macro gate, launched by ``g_lane[7].u_trace.write_cycle``,
which the patch's new logic also reads, and then lane 3's side macro at +100.1 ps.

Release run
-----------

With both revisions' figures recorded and ``signoff/pending`` empty, the
same clone was pulled to 63bb648 (which changes no file that a stage
reads) and ran ``make release JOBS=8`` (1 h 43 min). Every stage of both
revisions was kept by its key, so the layouts are the ones above. It
exited 0:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/lpc.toml --release``
     - SIGNOFF PASS, 29 checks passed (``record`` compared the 14 figures
       with ``runs/signoff.csv``); frozen, antenna, rebuilt, levels and
       faults had nothing to judge
   * - own checks of the base
     - pass, and their bad cases fail (the same figures as above)
   * - ``signoff run signoff/lpc_eco.toml --release``
     - SIGNOFF PASS, 30 checks passed (``record`` compared 15 figures);
       antenna, rebuilt, levels and faults had nothing to judge
   * - own checks of the ECO revision
     - pass, and their bad cases fail
   * - ``make handoff REV=base``
     - every view written and checked, ten bad cases fail (16 minutes)
   * - ``make handoff REV=eco``
     - every view written and checked (61,194 cells, 64,191 nets in each
       SPEF, 886 pins), ten bad cases fail (17 minutes)

The ECO revision's hand-off reports: func setup at SS +25.3 ps, func and
shift hold at FF +7.9 ps, shift setup at SS +5,405.2 ps; IR with the
workload 1.48% on ``VDD`` and 1.33% on ``VSS`` at 111 mW, and at an input
activity of 0.1 2.70% and 2.41% at 187 mW. The base's views equal those
built at 2908ec2 above, apart from each SPEF's date line and the order of
the macro derate lines in each SDC.

Release 1.1: macro clock gates and hold-buffer recovery
=======================================================

Release 1.0 holds 2,817 hold buffers: 1,422 added after the tree, 1,378 at
global route and 17 in the routed-database ECO. Release 1.1 also gates the
20 macro clocks, which puts a clock gate where each macro's clock buffer
was. This record covers the tree and global-route trials that set both.

Release 1.0, read by class
--------------------------

The base stages of release 1.0 were run again from a clean clone of
608bfc5 on 8 threads, up to detailed routing. They repeated the recorded
counts exactly (1,422 hold buffers after the tree, 1,378 at global route),
and ``make hold-classes`` read them at FF with the flow's constraints. It
classes each endpoint under 60 ps by its worst hold path: a shift path
(``scan``) or another register path (``data``) between flops on one leaf
net (``leaf``), on two leaves of one tap (``tap``) or of two taps
(``cross``), a macro input, or a path from or to a port. Each buffer is
counted under the class of the worst endpoint in its fan-out.

.. list-table:: Release 1.0 hold buffers by class (classes at global route)
   :header-rows: 1

   * - class
     - after the tree
     - at global route
   * - port
     - 739
     - 73
   * - scan, two leaves of one tap
     - 420
     - 633
   * - scan, one leaf
     - 0
     - 408
   * - macro
     - 142
     - 149
   * - scan, two taps
     - 60
     - 17
   * - data
     - 51
     - 71
   * - no endpoint under 60 ps
     - 10
     - 27
   * - total
     - 1,422
     - 1,378

So 1,058 of the global-route buffers sit on shift paths. The margin of
20 ps that the stage repaired to is twice what routing took from those
paths. Between the global route and the routed extraction, for the
endpoints that were within 30 ps at global route:

.. list-table:: Hold slack that routing took, release 1.0 (ps)
   :header-rows: 1

   * - class
     - endpoints
     - median
     - 99th percentile
     - largest
   * - scan, one leaf
     - 9,160
     - 0.5
     - 2.7
     - 6.0
   * - scan, other
     - 743
     - 0.3
     - 5.6
     - 9.6
   * - macro
     - 1,041
     - 1.9
     - 13.0
     - 15.2
   * - port
     - 135
     - -2.5
     - 10.6
     - 17.7
   * - other
     - 738
     - 0.9
     - 16.9
     - 20.5

The shift paths between two leaves took 480 buffers after the tree and 650
at global route. They come from the spread of the register clocks: the
chains followed the serpentine of their leaves' centers, whatever the
leaves' clock arrivals, so a change of leaf could go to a later clock. The
port buffers come from the ports' minimum input delay of 0 ps at the mean
register arrival, against which every port register clocked after that
mean needs delay on its input.

Changes
-------

* The scan chains are ordered from the latest leaf to the earliest
  (``flow/scan_reorder.tcl``), so every change of leaf goes to a flop that
  is clocked no later.
* The global-route repair runs once a class with the other classes set
  aside, to the largest change that routing made in that class, rounded up:
  6 ps on one leaf, 10 ps on other shift paths, 16 ps on macro inputs,
  18 ps on ports and 21 ps elsewhere (``LPC_GRT_HOLD_MARGINS``).
* The macro clock gates take the place of the macro clock buffers. Hung on
  the tap nets with the 55 ps lead of release 1.0, an ``ICGx4`` (53 ps at
  SS) came about 13 ps later than the ``BUFx8`` had, and the macro inputs
  took 316 buffers after the tree instead of 143. With the trunk nets
  allowed, a lead of 75 ps, three gates a net and the reach measured to the
  box of a net's pins, 17 of the 20 gates hang on the trunk and the macro
  inputs took 40 (finding P3).

The port buffers were left as they are, and no earlier clock for the port
registers was tried. It would also launch their data earlier into the
registers that follow them, which then need the delay instead.

Trials
------

Each trial ran the tree stage from the same placement of the release 1.1
RTL in the working build (8 threads). Each is classed with its own
analysis after the tree.

.. list-table:: Hold buffers after the tree
   :header-rows: 1

   * - trial
     - macro
     - port
     - scan, tap and cross
     - other
     - total
   * - release 1.0
     - 144
     - 711
     - 477
     - 90
     - 1,422
   * - gates on tap nets, lead 55 ps, serpentine chains
     - 316
     - 783
     - 476
     - 82
     - 1,657
   * - trunk allowed, chains from the latest leaf
     - 213
     - 730
     - 88
     - 141
     - 1,172
   * - lead 75 ps, three gates a net
     - 181
     - 777
     - 84
     - 75
     - 1,117
   * - reach to the box of the net's pins
     - 40
     - 785
     - 85
     - 94
     - 1,004
   * - the same, chains to the nearest leaf within 15 ps
     - 44
     - 785
     - 259
     - 96
     - 1,184

The last trial kept the shift wires shorter but gave back 174 buffers, so
the chains follow the clock alone. Ordered by the clock, the chains' wires
are longer: the global-route slew repair put 217 buffers on shift nets
(release 1.0: 17).

At global route with the class margins, hold repair added 395 buffers,
against 1,378. By the classes that the repair itself read when it began,
45 went on shift paths within a leaf, 37 on other shift paths, 152 on macro
inputs, 161 on ports and none elsewhere. The stage had no overflow and ended
at 0 ps of setup violation with the 40 ps margin, and at +10.05 ps of hold.
The layout then held 1,399 hold buffers.

Macro gate enables
------------------

At global route (SS, flow constraints), the worst enable of a macro gate
is ``g_lane[6].u_trace.u_side_ram.u_gate.u_icg/ENA`` at +141.5 ps, from
``g_lane[6].u_trace.log_q``. The gates that hang on the trunk lead their
launching registers by up to about 150 ps instead of the 80 ps of the
plan, and the enables still keep at least 141.5 ps (finding P1).

Detailed route
--------------

The trial went on to detailed routing in the working build (8 threads):
69.7 minutes, 34.1 GB at its peak, no violation after the last iteration.
``make hold-classes`` on the routed database (extracted, FF, flow
constraints) found no endpoint under 0 ps of hold, the worst at +6.23 ps
on a shift input (``g_lane[6].u_trace.g_slot[2].check_q[11]``). Routing
took from each class about what it had taken in release 1.0:

.. list-table:: Hold slack that routing took, release 1.1 trial (ps)
   :header-rows: 1

   * - class
     - 99th percentile
     - largest
   * - scan, one leaf
     - 3.5
     - 12.7
   * - scan, two leaves of one tap
     - 7.1
     - 12.9
   * - scan, two taps
     - 15.6
     - 18.4
   * - macro
     - 12.5
     - 17.1
   * - port
     - 12.9
     - 15.6
   * - data
     - 4.0 to 17.4
     - 19.1

These figures are of all endpoints under 60 ps, not only those near their
margin, so the largest values come from endpoints that kept slack.

Power
-----

``signoff run --only power`` on the routed database of the trial (before
the routed-database ECO, which adds few cells) read 110.9 mW at TT with
the workload, against 167.6 mW for release 1.0 and the goal of 115 mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0 (mW)
     - release 1.1 trial (mW)
   * - macros
     - 132.0
     - 75.3
   * - clock network
     - 13.0
     - 15.7
   * - registers
     - 8.6
     - 8.6
   * - combinational logic
     - 12.0
     - 11.2
   * - block
     - 167.6
     - 110.9

Of the macros' 75.3 mW, 72.0 mW is the specification's full-write-rate
figure and 3.3 mW their Liberty power (leakage and the gated clock pins).
The release 1.0 parts are the first clean layout's breakdown, whose sum
(165.6 mW) is 2.0 mW under its signed-off figure.

Insertion
---------

``make check-insertion`` on the routed database with the routed-database
ECO's own extraction (before its repair) passed at every corner. The
registers arrive from 220.6 to 333.6 ps at SS (release 1.0 signed off:
215.0 to 319.7 ps), 183.5 to 272.7 ps at TT and 160.2 to 241.3 ps at FF,
and the macro clock pins from 149.9 to 279.3 ps at SS. The latest register
sits behind ``lpc_tap_6``, whose feed ``lpc_trunk_branch_6`` also carries
three macro gates. On the tree stage that trunk stage took 46.3 ps early,
against 32.5 ps for ``lpc_trunk_branch_4`` with two, because the gates are
hung after the taps have been balanced. Hanging them before the balance,
or two to a trunk net, is the next step for the insertion and the spread.

Routed-database ECO
-------------------

Before the first round, the flow's extraction read setup -7.13 ps at SS
(TNS -19.7 ps), hold +6.23 ps and 6 slew violations. The round added 17
slew buffers and 15 hold buffers, routed 61 nets again and ended without a
router violation in 52 minutes. The second round's new extraction then read
setup +21.03 ps, hold +9.97 ps and 4 slew violations of the flow's own
limit, with 1,414 hold buffers in the layout. The second round added one
slew buffer and one hold buffer, routed 5 nets again and ended without a
router violation (estimate afterwards: setup +21.03 ps, hold +10.05 ps, the
same 4 slew violations of the flow's limit, which sign-off's 320 ps limit
has not judged). The trial's layout holds 1,415 hold buffers.

``runs/trial_1_1_layout.png`` shows M1 to M7 of the trial after the first
round (written by ``scripts/layout_png.py`` from the round's database).

Not run in this record
----------------------

The final stage and the GDS of the trial then ran (``6_final.odb``,
``6_final.gds``). The flow's own final report, at its default activity and
not the workload, read 124 mW and a drop of 1.90% and 2.07%. Sign-off and
the project's layout checks were not run on the trial, and its extracted
figures after the second round were not read. Its figures are a
trial's: the release run of release 1.1 builds the layout again from a
clean checkout.

Core clock trunk
================

The clean-checkout layout read 390.2 ps of insertion at SS against the cap
of 350 ps, with register arrivals spread from 203.7 to 390.2 ps. The tree
was the stock builder's, run on the root net with clustering settings and a
balancing pass after it. Its branch points follow the centroid of their
sinks, and since most registers sit in the front end, branch nets driven
from east of the ring column reached leaves in the front end over one long
wire.

The core clock now runs on a trunk built by ``flow/clock_trunk.tcl`` before
the builder, which then works only below the trunk's 18 taps. The trials
below were run on the second layout's placement (variant ``fix``), each
through the tree hook and the builder, with placement parasitics (clock
wires on M5) and one corner to a session. They carry no timing repair.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - latest at SS (ps)
     - earliest (ps)
     - mean (ps)
     - worst port register from the mean (ps)
   * - ``clk4``
     - stock builder on the root net, balancing pass (before this work)
     - 343.2
     - 178.9
     - 282.1
     - 37.9
   * - ``tr1``
     - trunk down the channel under the pin, ``BUFx16f`` every 60 um, spine along the middle row, 18 taps, builder on the taps
     - 375.3
     - 141.5
     - 303.9
     - 98.2
   * - ``tr2``
     - ``BUFx24`` every 100 um, branch buffers off the spine, the builder's root buffer behind each tap taken out
     - 352.2
     - 163.4
     - 295.5
     - 72.1
   * - ``tr4``
     - near taps delayed to the latest tap's mean
     - 355.3
     - 238.7
     - 309.9
     - 43.4
   * - ``tr6``
     - gate copies ``ICGx8DC`` in place of ``ICGx4``
     - 347.7
     - 238.6
     - 307.8
     - 41.5
   * - ``tr7``
     - ``tr4`` with the old balancing pass after the taps
     - 355.9
     - 238.7
     - 310.4
     - 44.0
   * - ``tr8``, ``tr9``
     - ``tr6`` with larger builder buffers, or gate clusters of 8
     - 348.8, 359.2
     - 238.6, 238.1
     - 309.4, 311.4
     - 43.1, 45.1
   * - ``tr11``
     - drop in the channel next to the front end, one foot buffer for each half
     - 365.5
     - 252.0
     - 320.2
     - 35.2
   * - ``tr12``
     - the fourth channel's branch fed from the spine, not from the third's
     - 343.8
     - 229.6
     - 292.6
     - 28.7

The old balancing pass, larger builder buffers and larger gate clusters
gained nothing and were dropped. In ``tr10`` and ``tr11`` the fourth
channel's taps, chained behind the third channel's branch, came last and
set the delay target for every other tap, so that the front end, which had
gained a stage, was delayed again. ``tr12`` is the flow.

Each stage of the trunk costs 40 to 55 ps at SS, of which most is the wire:
a ``BUFx24`` stage over 93 um with two loads took 50 ps. In ``tr12`` a late
front end register (``u_qualifier.g_entry[29].entry_col[3]``) is reached in
these steps, with the wire length taken as each net's bounding box:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - wire (um)
     - arrival at SS (ps)
   * - ``core_clk`` pin
     - root buffer, top of the first channel
     - 46
     - 20.5
   * - root buffer
     - foot of the drop, middle row
     - 88
     - 69.1
   * - foot (west)
     - front end node
     - 94
     - 119.1
   * - front end node
     - node of the southern half
     - 91
     - 159.6
   * - node of the half
     - tap
     - 90
     - 200.1
   * - tap
     - builder's branch buffer
     - 21
     - 224.8
   * - branch buffer
     - leaf buffer
     - 62
     - 263.7
   * - leaf buffer
     - clock gate copy
     - 22
     - 297.4
   * - clock gate copy
     - register
     - 20
     - 322.3

The latest register of ``tr12`` (343.8 ps) sits behind the northern tap of
the fourth channel, whose builder tree took 127 ps from the tap to the
register against about 115 ps elsewhere.

In the flow
-----------

Variant ``trk`` took the second layout's placement through the flow's
tree step (the trunk, the builder, the tap delays, the macro buffers and
timing repair) and its global route with repair. It was measured as the
trials were, with one corner to a session, against ``clk4`` on the same
placement:

.. list-table::
   :header-rows: 1

   * - stage
     - tree
     - latest SS / TT / FF (ps)
     - earliest at SS (ps)
     - port registers from the mean at SS (ps)
     - hold buffers added
   * - tree
     - ``clk4``
     - 343.2 / 282.2 / 252.5
     - 178.9
     - 37.9
     - 2,009
   * - tree
     - ``trk``
     - 345.5 / 279.2 / 244.4
     - 234.1
     - 31.0
     - 1,561
   * - global route
     - ``clk4``
     - 356.1 / 293.2 / 262.9
     - 184.0
     - 41.4
     - 1,421
   * - global route
     - ``trk``
     - 354.8 / 285.5 / 251.5
     - 238.0
     - 30.6
     - 1,415

The spread of the register arrivals at SS fell from 164 to 117 ps and the
hold buffers from 3,430 to 2,976, while the latest register stayed at the
level of the stock tree. The global-route repair met its setup margin of
40 ps (``wns max 0.00`` in its report) and hold at FF with 15.3 ps.

The core clock pin then moved over the first channel, above the root
buffer. In trial ``tr14``, with the pin moved on the same placement, the
latest register at SS came at 323.8 ps against 343.8 ps in ``tr12``,
because the pin's driving cell (``BUFx4`` in the constraints) no longer
carries 46 um of wire.

Routed
------

Variant ``trk2`` (the trunk with the pin over the first channel, the
second layout's netlist, the flow's settings before the placement change
of ``runs/setup_paths.rst``) was taken through the stock detailed route and
the final report, without the routed-database ECO. ``make
check-insertion`` with the final extraction, one corner to a session:

.. code-block:: text

   insertion SS core_clk: registers 214.6 to 331.7 ps, skew 117.1 ps, latest g_lane[1].u_trace.g_slot[0].first_q[19]$_DFF_P_/CLK
   insertion TT core_clk: registers 172.0 to 270.9 ps, skew 98.8 ps, latest g_lane[1].u_trace.g_slot[0].first_q[19]$_DFF_P_/CLK
   insertion FF core_clk: registers 149.6 to 240.4 ps, skew 90.8 ps, latest g_lane[1].u_trace.g_slot[0].first_q[19]$_DFF_P_/CLK
   INSERTION PASS

A partial sign-off run on that layout (slack, clocks, electrical,
routing) passed slack (setup +11.9 ps at SS, hold +5.4 ps at FF, both
modes), clocks (16 of 16 items, port registers and clock-pin slew
included) and routing with no marker. Electrical failed on 12 pins over the
320 ps slew limit at SS (worst 403 ps at
``g_lane[6].u_checker.trace_dmi[5]``), which the routed-database ECO's slew
repair is there to mend. The layout was not built from a clean checkout,
and drc, lvs, power and the rest were not run on it.

Starnberg-LPC physical flow
===========================

The block is implemented flat in ASAP7 with OpenROAD-flow-scripts (ORFS).
The project's own Tcl hooks derive the outline, place the pins and macros,
block the short rows, build the power grid and swap the flops for scan
flops. The flow settings are in ``flow/config.mk`` and the make targets in
``flow/flow.mk``. Results land under ``build/lpc`` in the ORFS layout
(``results/asap7/lpc/base``), and ORFS saves a database after every step.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth``
     - ``1_2_yosys.v`` and ``1_synth.odb``
   * - ``make floorplan``
     - ``2_1_floorplan.odb`` to ``2_4_floorplan_pdn.odb`` and ``2_floorplan.odb``
   * - ``make place``
     - ``3_1`` to ``3_5`` and ``3_place.odb`` (global placement, repair, detailed placement)
   * - ``make cts``
     - ``4_1_cts.odb`` and ``4_cts.odb`` (clock tree, macro clocks, timing repair), from ``3_place.odb``
   * - ``make grt``
     - ``5_1_grt.odb`` (global route and its repair), from ``4_cts.odb``
   * - ``make route``
     - ``5_2_route.odb``, ``5_3_fillcell.odb`` and ``5_route.odb``, from ``5_1_grt.odb``
   * - ``make route-eco``
     - timing ECO on ``5_route.odb``, which routes again only the nets that it changed, keeping the routed database as ``5_route_pre_eco.odb``; ``LPC_ECO_ROUND=2`` for the second round
   * - ``make check-reroute``
     - ``scripts/check_reroute.py``, the nets that the ECO routed again, from ``5_route_pre_eco.odb`` and ``5_route.odb``
   * - ``make check-reroute-case``
     - the same check on each case of ``tests/cases/reroute``, each of which must fail
   * - ``make pictures``
     - ``runs/final_placement.png`` and ``runs/final_clocks.png`` from the final report's pictures
   * - ``make final``
     - ``6_1_fill.odb``, ``6_final.odb``, ``6_final.def`` and the final report, from ``5_route.odb``
   * - ``make gds``
     - ``6_final.gds``, from ``6_final.def``
   * - ``make early``
     - ``signoff run signoff/lpc.toml --early`` on ``3_place.odb``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py`` on ``3_place.odb``
   * - ``make check-floorplan-cases``
     - the same check on each case of ``tests/cases/floorplan``, each of which must fail
   * - ``make check-insertion``
     - ``scripts/check_insertion.tcl`` on ``6_final.odb`` at SS, TT and FF
   * - ``make check-insertion-case``
     - the same check on each case of ``tests/cases/insertion``, each of which must fail
   * - ``make flow-ci``
     - ``place``, ``early`` and ``check-floorplan`` in sequence, with the time of each step

ORFS runs on 8 threads (``NUM_CORES``). ``LPC_VARIANT`` selects the ORFS
flow variant and ``LPC_WORK`` the work folder.

Stages of a whole run
---------------------

``make layout`` (and so ``make signoff``) runs the stages through
``flow/stages.mk``: ``stage-synth``, ``stage-floorplan``, ``stage-place``,
``stage-cts``, ``stage-grt``, ``stage-route``, ``stage-route-eco-1``,
``stage-route-eco-2``, ``stage-final`` and ``stage-gds``, and for the ECO
revision ``stage-eco-synth`` and ``stage-eco``. Each stage keeps a key under
``build/lpc/stamps/VARIANT`` and is kept when its key is unchanged and its
result exists. ``scripts/stage_key.sh`` makes the key from the content of
what the stage reads: the design list, the RTL, the
constraints and the flow (for the ECO stages also ``eco/`` and the count
script), the threads and cell exclusions, the tools' versions, the ORFS
Makefile and platform configuration, and the key of the stage before. The
scripts that only the routed-database ECO rounds read
(``flow/route_eco.tcl``, ``flow/eco_route.tcl``, ``flow/slew_mend.tcl`` and
``flow/eco_reroute_nets.txt``) enter the keys from ``stage-route-eco-1`` on,
so that a change to them runs the layout again from that round. A
fresh checkout has new file dates, after which ORFS's own chase would redo
every stage, so the stages call ORFS's ``do-`` targets, and synthesis
clears its results first. A run that a stop interrupted therefore goes on
from the stage that it had not finished, when ``build/`` is kept. The timing
ECO rounds rewrite ``5_route.odb``, so the route stage and each round save
their result under a name of their own (``5_route_routed.odb``,
``5_route_eco1.odb``, ``5_route_eco2.odb``) and the next stage starts from
that copy. A stage that runs removes the keys of all later stages, and
``make -n`` writes no key. The single-stage targets above keep their
behaviour and write no key.

The ECO stage, which takes close to four hours, is itself made of three
keyed stages in ``eco/eco.mk``: ``stage-eco-apply`` (the patch, placed and
routed, saved as ``5_eco_applied.odb``), ``stage-eco-route-round`` and
``stage-eco-swap-round`` (``5_eco_round_route.odb`` and
``5_eco_round_swap.odb``). Each round starts from the saved database of the
stage before, and the cell count, fill and GDS follow the last round every
time. ``make eco`` runs them in that order, so a stop during a timing round
costs only that round. Their keys chain from the ECO synthesis and so from
the base variant's stages, and an ECO from another source database needs
an ``LPC_ECO_VARIANT`` of its own.

Base revision
-------------

The base revision's layout is that of release 1.1. It is built from the RTL
in which each file of ``eco/layout_rtl/`` takes the place of the file of the
same name in ``rtl/`` (release 1.1's APB slave), and ``make mend`` takes it
to ``rtl/`` with the functional ECO below. The mend runs on the base
variant's routed database as variant ``mend``, with the synthesis of
``rtl/`` (variant ``mendsyn``) as its target, and ``make signoff`` runs it
after ``make layout``. Its patch is small, so the patch stage routes only
the nets that it changed (``LPC_ECO_FULL_REROUTE`` = 0 in ``eco/mend.mk``),
and the two timing rounds follow as for the ECO revision.

Sign-off of the base revision (``signoff/lpc.toml``), the checks of its
final layout (insertion, scan shift, four-state check, SLVT share) and its
hand-off read variant ``mend``. The floorplan and reroute checks and the
SLVT share of the synthesized netlist read the layout's own variant
``base``. The ECO revision starts from the routed database of ``mend``.

The layout's stages pass the files of ``eco/layout_rtl/`` to synthesis,
and ``scripts/stage_key.sh`` hashes them under ``rtl/``'s names, so the
keys of those stages are release 1.1's and its layout is kept. The ECO
stages hash ``rtl/`` and ``eco/`` as they are. The bench's run lists in
``design.json`` and ``eco/design.json`` enter no key.

Synthesis
---------

Yosys reads the SystemVerilog through slang and maps for the 937.5 ps core
period at the slow corner (``CORNER = WC``). The stock adder map and the
generic abc pass are left out, because adders built from the kit's full and
half adders are too slow for this period. The flavors are LVT and SLVT, in
that order, so LVT gives the flops, the clock buffers and most of the logic.
``DFFHQx4`` has no scan twin and is kept out of synthesis together with the
platform's own exclusions. Because the platform assigns ``DONT_USE_CELLS``
unconditionally, the list is given on make's command line.

Placement and repair use two corners, slow (SS, 0.63 V, 100 C) and fast
(FF), with the fakeram views in both. Global placement is timing-driven
with six net reweight points (at overflows of 0.79 down to 0.15), weights
up to 8 on the worst fifth of the nets, and a target density of 0.60. With
the two default reweight points the placer set its weights late, and a
change that did not touch timing moved placement slack by 90 ps
(``runs/setup_paths.rst``).

Outline
-------

``flow/outline.tcl`` sizes the core from the synthesized netlist before the
floorplan is initialized. Cells and macros fill 52% of the core, and the core
is twice as wide as it is tall:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   H = \sqrt{A_{core} / 2}, \qquad W = 2H

H is rounded up to whole rows (0.27 um) and W to whole sites (0.054 um). The
die adds 2.16 um on every side. The macros take 16 x 16.72 x 84.0 um plus
4 x 16.72 x 42.0 um, 25,281 um2. The first synthesis of the RTL gave
7,902 um2 of cells, so the core is 357.48 x 178.74 um.

The macro field and the east strip have fixed widths, and the front end
takes the rest:

.. list-table::
   :header-rows: 1

   * - column
     - width (um)
   * - front end
     - W - 16.72 - 4 x 58.44 - 15.0 = 92.00
   * - ring column
     - 16.72
   * - lane group (four)
     - 16.72 + 25.0 + 16.72 = 58.44
   * - east strip
     - 15.00

The outline script keeps the synthesized cell area, the macro area and the
utilization setting in the database, and the floorplan check recomputes the
starting utilization from them.

Macros
------

``flow/macros.tcl`` finds the macros by master and instance name and places
them flush with the core's top and bottom edges. An unflipped fakeram has
its pins on its west edge and its clock pin near its top, so macros in the
upper half are mirrored about x and every clock pin lies near the middle
line.

.. list-table::
   :header-rows: 1

   * - macro
     - column
     - pins face
     - upper half
     - lower half
   * - ``g_chan[c].u_ring.u_ram.u_macro``
     - ring column, channel 0 at the north
     - west
     - MX (channels 0, 1)
     - R0 (channels 2, 3)
   * - ``g_lane[l].u_trace.u_data_ram.u_macro``
     - west side of group l / 2
     - east
     - R180 (even lanes)
     - MY (odd lanes)
   * - ``g_lane[l].u_trace.u_side_ram.u_macro``
     - east side of group l / 2
     - west
     - MX (even lanes)
     - R0 (odd lanes)

``place_macro`` puts the macro pins on the M4 tracks and can shift a macro by
up to one track pitch, so a macro that would then cross the core edge is
placed again one pitch further in. A macro that fits no slot stops the step.
The ring macros are stacked in pairs from the top and bottom edges with 1 um
between the two of a pair. Abutting, as in the first two routed layouts, the
lower macro's ``rd_out[0]`` pin lay 0.048 um below the upper macro and left
an M4 spacing marker at each pair. Tie cells that the floorplan's tie
repair placed before the macros moved are unplaced again, so that global
placement puts them beside their loads.

Keep-outs
---------

Rows in a gap under 14 um tall above or below a macro get no well taps. With
the macros flush with the core edges, the gap between the upper and lower
macros is about H - 168 um (10.73 um once the pins are on track), so ``flow/keepouts.tcl`` puts a placement
blockage over it in every macro column and cuts the rows there. The trace
writers' channels carry a density limit of 35% during global placement, to
leave room beside the write logic for later changes. The detailed placer
stalls on partial blockages, so ``flow/release_channels.tcl`` removes the
limits before it runs.

Pins
----

``flow/pins.tcl`` places every pin explicitly. The west edge follows the
capture neighbor's order, which ``flow/pin_order.tcl`` defines once for the
flow and the check. From north to south, each channel c = 0 to 3 brings:

.. list-table::
   :header-rows: 1

   * - order
     - pins
   * - 1
     - ``cap<c>_valid``, ``cap<c>_first``
   * - 2
     - ``cap<c>_dq[0]`` to ``cap<c>_dq[127]``
   * - 3
     - ``cap<c>_dmi[0]`` to ``cap<c>_dmi[15]``
   * - 4
     - ``cap<c>_par[0]`` to ``cap<c>_par[15]``
   * - 5
     - ``ca<c>_valid``, ``ca<c>_bits[0]`` to ``ca<c>_bits[13]``

The 708 west pins are on M4 at 0.24 um (every fifth track), centered on the
core. The other edges:

.. list-table::
   :header-rows: 1

   * - edge
     - layer and pitch
     - pins
   * - north
     - M5, 1.2 um from 6 um east of the core corner
     - ``ts_value[0]`` to ``ts_value[47]``, ``xtrig_out``
   * - north, middle
     - M5
     - ``core_clk`` at the middle of the edge, ``core_rst_n`` 2.4 um east of it
   * - east
     - M4, 1.2 um from 4 um below the core's top
     - APB in port order, then ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The IO placement step of ORFS copies these positions, because the flow keeps
the floorplan's settings in later stages (``KEEP_VARS``).

Power grid
----------

``flow/pdn.tcl`` builds one grid for the core and one for the macros. The
M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core straps
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - core straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - mesh
   * - M8
     - horizontal
     - 1.6
     - 20.0
     - mesh
   * - M9
     - vertical
     - 1.6
     - 20.0
     - mesh and supply pins
   * - M5 over macros
     - vertical
     - 0.12
     - 2.7
     - macro grid, to the macros' M4 supply bars

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 one of 0.114 um, because pdngen's default arrays break the cut
spacing there. ``flow/grid_check.tcl`` runs ``check_power_grid`` on both
nets after the grid is built and stops the flow on an open strap or pin.
The platform gives M8 and M9 no resistance, so ``flow/layer_rc.tcl`` sets
the extraction rules' values (8.4e-3 and 8.9e-3 ohm a square) before the
flow's own drop analysis.

Scan
----

``flow/scan_swap.tcl`` replaces every DFFHQN by the SDFH of the same drive
and flavor after the floorplan is initialized (``LPC_SCAN_SWAP = 1``). The
scan enable is joined to ``scan_en``. Until the chains are stitched, the
scan input takes the flop's own D net, so the function does not depend on
the enable. The reset synchronizers use flops with an asynchronous reset,
which have no scan twin and stay out of the chains.

``flow/scan_stitch.tcl`` stitches sixteen chains after global placement
(``POST_GLOBAL_PLACE_TCL``). Each flop's clock is traced back through buffers
and clock gates to its port. The ``core_clk`` flops are ordered along a
serpentine of 4 um columns from west to east and cut into chains 0 to 14 of
equal length (889 or 890 flops), and the 81 ``apb_clk`` flops form chain 15.
SDFH has only QN, so each stage inverts the shifted data. The tie cell that
held each ``scan_out`` low in the RTL is removed and the port joins the last
flop's output. A chain never ends on a synchronizer's first stage (instance
names ending in ``_sync.stage``), whose output is unsettled after a capture;
such a flop swaps places with the one before it.

After the clock tree is built, ``flow/scan_reorder.tcl`` orders each chain
again without changing its flops: the flops of one leaf net follow each
other in a serpentine, and the leaf groups follow each other from the
latest clock arrival to the earliest. Neighbors in a chain then share a
clock driver, and where a chain moves to the next leaf net the capturing
flop is clocked no later than the launching one. Ordered by the serpentine
of the leaves' centers instead, the shift paths between leaves took 480
hold buffers after the tree of release 1.0 and 650 at global route. The
chains' wires are longer for it (``runs/hold_recovery.rst``). The same rule
for the last flop applies.

Constraints
-----------

``constraints/lpc.sdc`` serves the flow and both sign-off modes. Sign-off
sets ``SIGNOFF_MODE`` to ``func`` or ``shift`` and the file then holds
``scan_en`` and ``test_mode`` at 0 or 1. The flow reads the file without a
mode, which times the functional clocks and leaves both inputs free, so that
shift paths also get hold repair. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1

   * - item
     - func (and flow)
     - shift
   * - ``core_clk`` period
     - 937.5
     - 10,000
   * - ``apb_clk`` period
     - 5,000
     - 10,000
   * - capture and CA inputs
     - 330 max, 0 min, against ``core_clk``
     - 40% of the period
   * - ``ts_value``
     - 420 max, 0 min
     - 40% of the period
   * - ``xtrig_out``
     - 470 max, 0 min
     - 40% of the period
   * - APB inputs and outputs
     - 2,000 max, 0 min, against ``apb_clk``
     - 40% of the period
   * - scan ports, ``scan_en``, ``test_mode``
     - 40% of the period
     - 40% of the period

Chain 15 (``scan_in[15]``, ``scan_out[15]``) is budgeted against
``apb_clk``, the other chains against ``core_clk``. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loads 5 fF. Port delays count from
the mean clock arrival (``at_mean_arrival``). Cells and nets take 5% early
and late derates, and the fakeram macros, which have only a typical view,
take 10% on their cells.

The two clocks are asynchronous. Each crossing between them, and each path
from ``core_rst_n`` and ``apb_rst_n``, is bounded by ``set_max_delay
-ignore_clock_latency`` at one core period and has its hold check removed.
The resets have no input delay, because they relate to no clock edge. There
are no clock groups.

In the flow alone, ``scan_en`` and ``test_mode`` get a multicycle of ten core
periods for setup (nine back for hold). Both are static in functional mode
and change only in shift mode, whose period is over ten core periods, so this
keeps the repair from building a fast scan enable tree for a path that sign-off
never times at the core period.

Clock tree
----------

``make cts`` builds the core clock in two parts: a trunk from the
``core_clk`` pin to 18 taps, built by ``flow/clock_trunk.tcl`` in the tree
step's first hook, and the builder's trees below the taps. Every clock cell
is SLVT. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``),
because the platform's default clock resistance is almost three times that
of M5, and are routed on M5 to M7.

The RTL has 144 clock gates, and the largest clocks up to 320 registers
across a channel. ``flow/cts_prepare.tcl`` splits each gate's registers by
location, halving the larger side of their bounding box until a group holds
at most 24 within 15 um, and gives every group a copy of the gate
(``ICGx8DC_ASAP7_75t_SL``, same enable and test enable) at its center. The
1,485 copies drive their registers directly.

The trunk is drawn from the floorplan, whose macro columns and middle row
the script finds from the placed macros:

* a ``BUFx24`` root beside the pin, at the top of the first lane group's
  channel, over which the pin stands
* a drop down that channel to the middle row, where two ``BUFx24`` feed the
  west and east halves
* one hop west to a node in the middle of the front end, which feeds a node
  in each half of the front end, each driving four taps (two columns of
  four taps in all)
* one hop east to the third channel and one more to the east strip, whose
  node drives the strip's two taps
* in each channel a branch buffer on the middle row driving a tap north
  and a tap south of it. The second channel's branch hangs on the first's.

Each register and gate copy is moved onto the nearest tap of its region.
A sink over a macro column can only stand in the middle row, and is given
to a channel's tap, which reaches it along the row. The builder is then run
on the 18 tap nets and ``apb_clk`` (the hook appends ``-clk_nets``), so no
builder net spans a macro column. It clusters the gate copies like macros,
at most 4 within 20 um, and the ungated registers at most 20 within 30 um.

``flow/clock_taps.tcl``, in the second hook, takes out the root buffer that
the builder puts right behind each tap buffer, which cost a stage of about
20 ps, and then delays the near taps. The mean arrival of each tap's
registers is measured at SS, and each tap below the latest tap's mean gets
a chain of ``BUFx4`` at its input, one for every 30 ps short, corrected
once after a new timing. The channels nearest the drop came up to 100 ps
before the front end without it.

The trials that led to this structure are recorded in
``runs/clock_trunk.rst``. The stock builder on the root net, with
clustering settings and a balancing pass after it, gave 343 ps at the tree
stage on the second layout's placement, and its branch points followed the
centroid of their sinks, so that branch nets driven from east of the ring
column reached leaves in the front end over one long wire (390.2 ps at SS
on the clean-checkout layout).

Each macro clock pin is driven by the clock gate of its SRAM wrapper.
``flow/cts_prepare.tcl`` takes the 20 gates' clock pins off the clock net
before the tree is built, and keeps them out of the split of the register
gates into copies. ``flow/cts_repair.tcl`` then swaps each gate to
``LPC_MACRO_GATE`` (``ICGx4``), places it just outside the macro edge that
carries the clock pin, and hangs it on the ungated tree net, trunk
included, within 40 um of the box of the net's pins, whose arrival at the
slow corner puts the macro pin 75 ps ahead of the registers that drive the
macro. A net feeds at most three gates. The gate's delay is measured once
it is placed, and its feed is chosen again with it. A macro clock pin loads
25 fF, as much as about forty register clock pins, so it is never hung on a
tree net directly. Release 1.0 had a ``BUFx8`` in the gate's place, fed
from the tap nets with a lead of 55 ps, which is about 40 ps at the fast
corner, where the macros' hold time of 50 ps binds. A gate on those nets
came about 13 ps later than the buffer.

The same hook marks the tree as built, reads ``constraints/lpc.sdc`` again
(its path is kept in ``LPC_SDC``, since ORFS clears ``SDC_FILE`` by then),
so that the port budgets count from the built tree, and runs setup and hold
repair and detailed placement (``SKIP_CTS_REPAIR_TIMING = 1``). The hold
cells ``HB1xp67`` to ``HB4xp67``, which the platform bars with every other
``xp67`` cell, are allowed for this repair. Before the repair it also reads ``constraints/lpc_tree.sdc``, which only the flow uses.
That file drops the hold check from ``scan_en`` and ``test_mode``, because
sign-off holds both constant in either mode and they change between shift
and capture at the tester's pace, and without it the late gated registers
needed a hold buffer on thousands of scan enables. It also bounds their
paths into the APB registers by ten core periods, because the crossing bound
of ``lpc.sdc`` takes precedence over the multicycle there. Placement still
reads ``lpc.sdc`` alone.
``flow/clock_report.tcl`` reports the insertion delay at each corner and each
macro's clock against its launching registers, after the final report's
extraction.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. ``flow/route_layers.tcl``
sets the global router's layer adjustments before global routing:

.. list-table::
   :header-rows: 1

   * - layer
     - adjustment
   * - M2
     - 0.20
   * - M3, M5, M7
     - 0.25
   * - M4, M6
     - 0.10

At the platform's 0.25 on every layer, the placed layout overflowed on the
horizontal layers alone, in the band where the front end's buses cross the
ring column and the first lane group. M4 and M6 therefore keep more of their
tracks, and M2 a little more, since it also carries the rails. The placer
does not read these settings, so placement is unchanged.

After global routing, ``flow/grt_repair.tcl`` runs the stock repairs
(``SKIP_INCREMENTAL_REPAIR = 1``) with margins for what detailed routing
takes: 20% of the slew limit and 40 ps of setup. The first routed layout
lost 54 ps of setup between the global-route estimate and extraction, and
60 pins exceeded the slew limit. Hold is repaired once for each class of
path, by the worst hold path of each endpoint under the largest margin:
shift paths between neighbors on one leaf net, other shift paths, macro
inputs, paths from or to a port, and the rest. Each pass sets the other
classes' endpoints aside with a false path for hold, which it removes after
the repair. The margins (``LPC_GRT_HOLD_MARGINS``) are the most hold slack
that routing took in each class in release 1.0, and ``make hold-classes``
reads the change again on any layout. Hold repair may use the hold cells
and at most 2% more instances in each pass. Before detailed routing,
``flow/dead_buffers.tcl`` removes buffers that drive nothing and renames a
net that kept a port's name after losing the port. It does the same after
the scan reorder, so in a clean run it finds nothing here.

``flow/route_eco.tcl`` (``make route-eco``, part of ``make layout``) is the
timing ECO on the routed database. It runs in two sessions. The first keeps
``5_route.odb`` as ``5_route_pre_eco.odb``, extracts the routing and writes
the SPEF. Extraction rewrites every wire in the database and drops the
router's patches, so the session that routes never extracts. The second
session reads the SPEF back once for each corner, so that both corners are
annotated, and repairs in this order:

.. list-table::
   :header-rows: 1

   * - repair
     - margin
     - moves
   * - slew and capacitance
     - 10%
     - buffers and sizing
   * - setup
     - 20 ps
     - swaps from LVT to SLVT, then every move where swaps fall short
   * - hold
     - 10 ps
     - hold cells ``HB1xp67`` to ``HB4xp67``, allowed for this repair alone

The margins are the ``LPC_ECO_*`` settings. A swap between the LVT and SLVT
flavors of a cell changes only the implant layers, so it keeps every pin and
needs no routing. The slew repair comes first, because after the swaps it
could no longer build its buffer trees from the loaded global routes
(RSZ-0074 on more than 60 nets). The session bars the cells of
``DONT_USE_CELLS`` itself, as every stock stage does in its own script.
Earlier ECO sessions did not, so their slew repair could take any cell,
the hold cells included.

In this session ``repair_design`` judges every net without parasitics
(EST-0027), so a routed net whose wire alone is slow stays over the limit.
In the release 1.1 trial one net did, after both rounds: a ``BUFx10`` drove
19 parity-tree inputs over about 55 um of low metal, 15 ps at the driver and
up to 326 ps at the far inputs at FF against the limit of 320 ps, and
sign-off's ``electrical`` check failed on four of them
(``runs/hold_recovery.rst``). After ``repair_design`` the round now runs the
slew mend (``flow/slew_mend.tcl``): on each net with an input over 320 ps at
any corner by the loaded extraction, the inputs within 10 ps of the limit
move to a ``BUFx4`` placed halfway from the driver to their centroid, and
the routing step places it and routes the touched nets.

``flow/eco_route.tcl`` then routes what the repair changed. It compares the
block with the saved database and is meant for a functional ECO too:

#. Every cell that kept its master, or took one of the same size, is locked
   during detailed placement, so that only new and resized cells move.
#. A net is touched when it gained or lost a pin or when one of its pins
   moved or changed shape. The wires of the touched nets are destroyed, and
   the incremental global route, started before the repair, is ended.
#. The detailed router runs in the same session with the stock step's
   arguments and keeps every other wire. If it stops on a pin without an
   access point (DRT-1231), that net loses its wires too and it runs again.
#. The fillers are placed again, the supplies connected and the rerouted
   nets listed in ``5_route_eco_nets.txt``.

The session writes ``5_route.odb`` and ``5_route.sdc``, so ``make final``
and ``make gds`` follow as after ``make route``. ``scripts/check_reroute.py``
(``make check-reroute``, run by ``make route-eco``) compares each net's
segments, vias and patches in the two databases. The router also moves
neighbors whose wires the new routes crowd, so the check fails only when
more than 2% of the nets change without being on the list, or when a signal
net has no wire. The case in ``tests/cases/reroute`` replaces every wire,
and ``make check-reroute-case`` must see the check fail on it.

On the second layout (variant ``ecoinc``, from the routed database of
variant ``fix``) the ECO's own extraction read the same setup, hold and
slew figures as sign-off. The slew repair added 47 buffers and resized 2
cells, 66 swaps to SLVT met setup with its margin, and hold repair added
161 hold cells. The ECO touched 201 nets and added 208, and the router moved
322 more, so 66,012 of 66,535 nets kept their wires. Detailed routing took
46 minutes and 40.5 GB at its peak, against 66 minutes and 35.4 GB for the
first routing of the same layout, because the router still visits the whole
die in its first iterations. The whole of ``make route-eco`` took 54 minutes.

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS / TNS at SS (ps)
     - hold at FF (ps)
     - slew pins
     - routing markers
     - DRC
     - nets routed again
   * - routed (``fix``), sign-off
     - -35.6 / -105.3
     - -4.8
     - 10
     - 2
     - passes
     - none
   * - whole reroute (``eco2``), sign-off
     - -82.5 / -365.9
     - +7.4
     - 49
     - 2
     - not run
     - every net
   * - incremental ECO (``ecoinc``), sign-off
     - +14.9 / 0
     - +9.6
     - 1
     - 2
     - passes
     - 523, and 208 new

The 2 routing markers are the M4 spacing markers of the abutting ring
macros, which the floorplan of these layouts still had. Sign-off's DRC ran
on 141 of the die's 703 windows for each layout. LVS and equivalence pass
on the ECO's layout. Against the ECO's own figures after its repair (setup
+20.5 ps, hold +10.0 ps), routing cost 5.6 ps of setup and 0.4 ps of hold.
The one pin over the slew limit (340 ps at SS on a scan input) hangs on a
net that the slew repair added, which the ECO could only estimate from
wire-load models, since extraction is not run in its session.

``make layout`` runs the ECO twice. The second round
(``LPC_ECO_ROUND=2``, logs ``*_round2``) starts from the first round's
database with an extraction of its own, so it times the nets that the first
round routed from their wires, where the first round could only estimate
them. It also routes again the nets that ``flow/eco_reroute_nets.txt``
lists (``LPC_ECO_REROUTE_NETS``): nets at a sign-off DRC marker of a rule
that the router does not model. A line of that list may also read ``NET
keepout LAYER X0 Y0 X1 Y1`` (um): while the round routes the net, an
obstruction on that layer keeps the router's shapes out of the box, and it
is removed again before the database is saved (the round fails if the
number of obstructions differs from the one before). Routing a net again
alone is not always enough: the V1.S.2 marker of the mended 1.1 base lay
between the router's M1-M2 via on the ``CLK`` pin of an ``ICGx8DC`` clock
gate and a V1 inside that cell's layout that its LEF does not show, and
the net routed again took the same via. With two V1 boxes kept out (the
via's place, and the cell's V1 widened by 5 nm) the router reached the pin
on M2 from above, and sign-off's DRC passed (``runs/release_1_1.rst``,
fifth part). Release 1.0's marker had the same geometry at another clock
gate of the same cell, so this access is systematic for ``ICGx8DC``.

In the clean-checkout run at 0252c7b
(``runs/clean_signoff_2.rst``) the first round's slew buffer on a flop's
output left a scan input on a short stub at the driver; the first round's
estimate gave +10.2 ps for the worst hold path, and the extraction and
sign-off read -7.1 ps at FF on that input. The second round's extraction
read -7.15 ps, and it added one hold buffer.

Earlier forms of the ECO routed the whole block again. Routed inside the
ECO's session after its extraction, the clean-checkout layout had 31,943
routing markers in sign-off (21,555 of them M2 minimum area), 23,711 DRC
violations and 12 M2 shapes missing from the GDS, where the router had
counted none. That session extracted the new routing before it wrote the
database, and the extraction drops the router's patches. Routed by the stock
steps in sessions of their own (variant ``eco2``), the layout was clean, but
setup at SS fell from -35.6 to -82.5 ps on 21 endpoints, because every
route had changed and the slew repair had taken hold cells as wire buffers.

Functional ECO
--------------

``make eco`` applies the ECO revision to a copy of the base revision's
routed database (variant ``ecofn`` from variant ``mend``). ``flow/eco_patch.py`` compares the layout's
netlist with the synthesis of the patched RTL, copies or rewires the cones
of the changed registers and proves every cut and point with Yosys SAT.
Two rules keep the patch's wires short:

* A signal of which the layout has several copies (a register and the
  buffers of its tree, or registers that synthesis merged, such as the one
  ``rst_q`` of the eight trace writers) is cut at the copy nearest to the
  point being mended, by the cell centres that the netlist step writes
  (``5_eco_positions.txt``), a copy behind a hold buffer counting 30 um
  farther. Cut at the register itself, as before, the new cells of every
  lane loaded the root of a tree that spans the die.
* Where every load of a buffer is a pin that takes the same new signal,
  the buffer's input is moved instead of its loads, so that the patch
  drives the layout's own buffers beside the trace macros' enables and
  their clock gates.

On the trial layout of release 1.1 the two rules took the repair from 91
cells to 23 and the patch with its repair from 437 cells to 369, with the
router left out (``runs/release_1_1.rst``).

``flow/eco_functional.tcl`` then makes the edits and places, repairs and
routes the patch:

#. Each new cell is placed three quarters of the way from the mean of its
   drivers to the mean of its loads, working back from the registers, so
   that a cone copied whole gathers at the register that it feeds.
#. The patch alone is repaired with parasitics estimated from placement.
   Every other cell, every net without a patch pin and the leaf clock nets
   of the new flops are held. The old cells on the patch's nets stay free,
   because a held pin takes no buffer, and get their masters back after the
   repair. ``repair_design`` is followed by a setup repair that swaps
   flavors, sizes and buffers, without pin swaps or cloning (both stopped
   the session with ODB-0372 on a held net), and by a hold repair.
#. ``flow/eco_route.tcl`` legalizes the new cells with every other cell
   locked and routes the touched nets, as for the timing ECO, with three
   additions that only the ECO's stages read (``eco/eco_route_hooks.tcl``,
   so that the base layout's stage keys stay as they are):

   * each new cell keeps ``LPC_ECO_PAD_SITES`` (2) free sites on either
     side while it is legalized;
   * the signal nets of every cell within ``LPC_ECO_NEIGHBOUR_UM`` (1.0 um)
     in x and one row in y of a new or legalized cell lose their wires and
     are routed again, clock nets left out; after DRT-1231 the same is
     meant to be done around the pin that lost its access, but the error
     message that the wrapper reads does not name the pin, so this part has
     never acted;
   * after a router run without an error, its report is read, and a
     violation that it left stops the stage (``make eco-route-hooks-case``
     is the bad case).

   Without them, the release 1.1 patch put 279 of its 369 cells into 40 x
   20 um beside the register file (two 10 x 5 um bins at 1,456 and 1,307
   cell pins, against at most 1,319 in any bin of the base), the router
   stopped twice with DRT-1231 on old nets beside them, and after its third
   start kept 742 violations there through 60 iterations, while the stage
   saved the database (``runs/release_1_1.rst``, section ECO revision,
   third part). With the additions, the router's first two iterations left
   8,010 and 543 violations and it stopped again with DRT-1231 on the same
   old pin, which has no new cell beside it; the run was stopped there, so
   whether the additions end without violations is not known.
#. ``make eco-timing LPC_ECO_ROUND=route`` (``flow/eco_timing.tcl``)
   extracts the routed ECO in a session of its own, reads the extraction
   for each corner and repairs the patch alone again, with the same cells
   and nets held, then routes the nets that it changed. The routed copies
   of the cones have longer wires than placement estimates.
#. ``make eco-timing LPC_ECO_ROUND=swap`` extracts again and only swaps
   flavors on the endpoints within ``LPC_ECO_SWAP_MARGIN`` (10 ps) of a
   setup miss, old cells included. A swap keeps the cell's place and every
   pin shape, so nothing is routed again; the step fails if a cell was
   added, moved or removed, or took a master with other pins. The
   router's incremental mode is started without being ended, since a swap
   without it stopped the session (signal 11 in the global router's dirty
   net callback).

After each round ``flow/eco_patch.py --check`` compares the patch with the
new synthesis again.

A new register becomes a scan flop on the leaf clock net of an old scan
flop of its module and joins the chain after it. Several new registers
beside the same flop follow one another in the chain.

``make eco-count`` then counts the added, removed, moved and resized cells
and the clock network against the source database, and fails above 400
cells or on any change to the clock network but new sinks on existing leaf
nets. The steps after routing are the stock ``do-finish`` and ``do-gds``.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed database with the flow's
settings and fails on any of the following:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - outline
     - aspect ratio 2.0 within 5%, starting utilization within 1 point of the setting, placed utilization at most 65%
   * - macros
     - every macro in its slot, fixed, inside the core, on the manufacturing grid, without overlap, upper-half macros flipped about x, data macros facing east, sideband and ring macros facing west, the order of the columns and rows, trace macro clock pins within 10 um of the middle line, front end at least 60 um
   * - keep-outs
     - every gap under 14 um above or below a macro has a blockage, no row and no cell; every trace writer channel at most 50% cell density
   * - pins
     - every port in an interface and on its edge, on M2 to M7, the west pins in the neighbor's order, ``core_clk`` within 5% of the die width of the north edge's middle
   * - layers
     - ``MAX_ROUTING_LAYER`` equal to the limits' top layer, no signal wire above it, supply pins on M9
   * - supplies
     - every supply pin of every instance on its net, both nets with a grid and block pins
   * - scan
     - with the swap on, no DFFHQN left and every scan enable driven from ``scan_en`` through buffers

Each case in ``tests/cases/floorplan`` is a Tcl script that spoils the placed
database in one way, with the message that the check must give on its first
line. ``make check-floorplan-cases`` runs them all.

Clock insertion check
---------------------

``scripts/check_insertion.tcl`` measures the clock insertion delay of a
built tree against the cap of 350 ps at SS, TT and FF. Each corner is
loaded in an OpenROAD session of its own, with the platform's WC, TC or BC
NLDM views and the fakeram views, because the latencies of several corners
loaded together mix. The constraints are ``constraints/lpc.sdc`` in the
``func`` mode with every clock propagated, so the late arrivals carry the 5%
late derate.

The sinks are the clock pins of the rising-edge flops (``SDFH``, ``DFFH``
and ``DFFASRH``) and of the 20 fakeram macros. The clock gates are traced
through, and the registers behind them are counted as gated. For each clock
the check reports the number of registers and macros, the earliest early and
latest late arrival of the registers, their difference as the skew, and the
earliest and latest macro clock pin. It fails on any of the following:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - registers
     - every register a rising-edge flop reached by one clock, the latest arrival at most 350 ps at every corner
   * - macros
     - all 20 present, each clock pin reached by one propagated clock, the latest at most 350 ps at every corner
   * - tree
     - at least one clock buffer between each clock port and its sinks
   * - run
     - a verdict from every corner within 30 minutes

Parasitics are read from SPEF when ``LPC_SPEF_SS``, ``LPC_SPEF_TT`` or
``LPC_SPEF_FF`` names a file for the corner, or ``LPC_SPEF`` one for all
corners. Without one, they are estimated from the global routing in the
database, or from placement with the clock wires on M5 if the database holds
no global routing, and the log states which was used. ``LPC_INSERTION_ODB``
selects a database other than ``6_final.odb``, such as a clock tree
database. The logs of each corner are written to ``build/insertion``, and
the last line is ``INSERTION PASS`` or ``INSERTION FAIL``. On the final
layout, the final report's extraction can be given as SPEF::

    make check-insertion LPC_SPEF=build/lpc/results/asap7/lpc/base/6_final.spef

Each case in ``tests/cases/insertion`` is a Tcl script that spoils the
database in memory, with the message that the check must give on its first
line. ``make check-insertion-case`` runs them all.

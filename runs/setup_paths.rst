Setup paths of the clean-checkout layout
========================================

The clean-checkout layout placed at -103.3 ps of setup slack at SS, reached
-0.3 ps after the tree step's repair, -25.7 ps after the repair at global
route (against its 40 ps margin) and -38.9 ps on the routed database. The
worst 200 setup endpoints were read at each of these stages and grouped by
cause. The figures are from OpenSTA in OpenROAD (4 threads) on the databases
of that run and of the variants named, with the slow corner alone (the
platform's WC NLDM views and the fakeram views) and ``constraints/lpc.sdc``.
From the tree on, the constraints were read again against the built tree
together with ``constraints/lpc_tree.sdc``, with every clock propagated, as
the tree step reads them, so that the port budgets count from the mean
arrival of that stage. Parasitics are the placement estimate (clock wires on
M5 after the tree), the global-route estimate, and the extractions that the
ECO wrote before its repair (``5_route_eco_before.spef``) and that the final
report wrote (``6_final.spef``). The worst slack of every stage matches the
flow's own figure.

Groups
------

The worst 200 endpoints fall into few groups, and before routing the port
paths, the qualifier and the lane checkers' paths to the trace writers are
not among them. The table gives the worst slack in ps at each stage and, in
parentheses, the endpoints under the 40 ps that the repair at global route
aims for. "Routed" is the routed database before the ECO and "final" the
database after it. The groups overlap where a path belongs to two of them.
The APB crossing itself keeps more than 300 ps at every stage.

.. list-table::
   :header-rows: 1

   * - group (path set)
     - placement
     - tree
     - global route
     - routed
     - final
   * - late broadcast sources: from ``u_regfile.access_addr``
     - -47.1 (138)
     - +0.5 (263)
     - -25.7 (238)
     - -38.9 (257)
     - +11.3 (32)
   * - late broadcast sources: from the merged reset register
     - +24.0 (8)
     - +0.8 (179)
     - +40.6 (0)
     - +15.2 (55)
     - +24.2 (55)
   * - late broadcast sources: from ``write_cycle``
     - +116.4 (0)
     - +0.3 (30)
     - +42.4 (0)
     - -20.9 (24)
     - +20.0 (24)
   * - readback select: to ``u_readback.g_group[*].entry``
     - -95.4 (4)
     - +8.0 (9)
     - +40.8 (0)
     - +21.3 (5)
     - -51.3 (8)
   * - readback select: to ``u_readback.readback_word``
     - -47.3 (18)
     - -0.3 (18)
     - -6.6 (9)
     - -9.2 (12)
     - +6.3 (10)
   * - register file read: to ``u_regfile.table_rdata``
     - +33.3 (5)
     - +6.2 (18)
     - -25.7 (16)
     - -38.9 (18)
     - +16.5 (10)
   * - lane checker cones: checker to checker
     - -103.3 (3)
     - +0.3 (3)
     - +42.2 (0)
     - +56.3 (0)
     - +56.3 (0)
   * - ports: capture and CA inputs
     - +133.1 (0)
     - +167.3 (0)
     - +71.5 (0)
     - +14.6 (1)
     - -12.8 (4)
   * - qualifier: to ``u_qualifier``
     - +99.5 (0)
     - +15.6 (66)
     - +40.6 (0)
     - +15.2 (23)
     - +28.5 (10)
   * - lane checker to trace writer
     - +326.7 (0)
     - +64.1 (0)
     - +193.3 (0)
     - +209.8 (0)
     - +211.0 (0)
   * - all endpoints
     - -103.3 (165)
     - -0.3 (506)
     - -25.7 (240)
     - -38.9 (345)
     - -51.3 (127)

Late broadcast sources
~~~~~~~~~~~~~~~~~~~~~~

After the tree, most of the worst endpoints are loads of a few registers
whose fan-out covers much of the die. At global route 192 of the worst 200
start at one of the 14 ``u_regfile.access_addr`` registers, and at the tree
stage 139 do, with 25 from ``g_lane[5].u_trace.rst_q`` and 18 from
``g_lane[7].u_trace.write_cycle``. The launching register is clocked 100 to
160 ps after its loads, so skew dominates. The mean over the group's paths
among the worst 200:

.. list-table::
   :header-rows: 1

   * - stage
     - launch (ps)
     - capture (ps)
     - skew (ps)
     - path length (um)
   * - tree, register file decode
     - 345
     - 237
     - -135
     - 458
   * - global route, register file decode
     - 393
     - 248
     - -145
     - 270
   * - routed, register file decode
     - 377
     - 231
     - -146
     - 271
   * - tree, merged reset and ``write_cycle`` to the trace writers
     - 384
     - 227
     - -157
     - 613

The registers sit where their clock comes late. ``access_addr`` takes the
APB address from the APB slave in the east strip and feeds the register
file's decode, and 889 of the register file's 914 registers were placed in
the front end. The 14 address bits were left along the way, 7 in the front
end, 3 in lane group 1's channel and 4 in the east strip. ``access_addr[3]``
stands at x = 190.9 um in the channel, behind a 160 ps leaf wire::

     3    8.6   30.6  160.0  393.0 ^ clkbuf_leaf_139_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
                30.6    0.5  393.5 ^ u_regfile.access_addr[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Synthesis merged the 19 reset registers of the lane checkers, trace writers,
qualifier, register file and readback engine into one,
``g_lane[5].u_trace.rst_q``, which stands in the east strip (x = 357.9 um),
and merged the eight ``write_cycle`` registers into four. The plan has every
unit register its reset once more so that the fan-out meets the clock, and
the merge undoes that. At the tree stage the reset register's clock runs
through two repair buffers on the branch to the east::

     3   22.1   15.9   22.4  242.8 ^ max_length18181/Y (BUFx12f_ASAP7_75t_SL)
     6   42.6   24.6   64.6  307.4 ^ wire18180/Y (BUFx16f_ASAP7_75t_SL)
    20   15.8   26.6   83.7  391.1 ^ clkbuf_leaf_143_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
                26.7    0.9  392.0 ^ g_lane[5].u_trace.rst_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The worst qualifier endpoints of the routed and final layouts are of this
kind too, reset loads of the merged register (``rst_q`` to
``u_qualifier.g_entry[32].entry_bank[1]``, launch 349 ps, capture 245 ps),
not the qualifier's match and OR trees.

Readback select
~~~~~~~~~~~~~~~

At placement the readback engine's two selects are among the worst:
``trace_rb_req`` of a lane pair selects 256 bits between two trace macros
for the group's entry register, and ``readback_source`` selects the readback
word from the four entries. Both are wide selects from one register,
buffered over 450 to 760 um of path with 6 to 8 buffers, so wire and
buffering dominate. The select tree below runs from x = 134 um to the west
edge and back twice, and its last multiplexer cell stands at x = 33 um,
while its entry register stands at x = 131 um and its macros east of x = 170
um::

     4    6.2   72.0   87.5   87.5 v u_readback.trace_rb_req[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    30   53.6  233.7  166.8  548.1 ^ place14899/Y (BUFx3_ASAP7_75t_L)
     1   20.0  255.2  145.8  906.7 ^ _60471_/Y (AO21x1_ASAP7_75t_L)
               273.4   37.8  944.5 ^ u_readback.g_group[1].entry[107]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      -60.4  849.1   library setup time
                             -95.4   slack (VIOLATED)

The tree step's repair brought both to -0.3 ps or better. In the final
layout the entry select is again the worst path, through the two hold cells
that the ECO's slew repair used as wire buffers (recorded with the
clean-checkout run).

Register file read
~~~~~~~~~~~~~~~~~~

The worst path at global route and on the routed database runs from
``access_addr[3]`` through the register file's read multiplexer to
``table_rdata[7]``. Besides 84 ps of skew it carries two hold cells (174 ps)
that hold repair put on the read multiplexer's shared inputs at global
route::

     1    1.1   32.3   86.1 1031.1 v hold22121/Y (HB4xp67_ASAP7_75t_L)
     1    1.4   37.1   88.0 1160.6 v hold22122/Y (HB4xp67_ASAP7_75t_L)
                30.2    1.3 1247.1 ^ u_regfile.table_rdata[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -25.7   slack (VIOLATED)

Lane checker cones
~~~~~~~~~~~~~~~~~~

The placement's worst path lies inside lane 5's checker, from the input
register ``trace_data[49]`` (x = 8.1 um, beside its pin) through nine logic
levels to ``trace_flags[14]`` (x = 203.1 um). Its cells alternate between
the west edge and x = 131 to 152 um, so the path runs 504 um where the first
layout's path to the same register runs 178 um (+299.5 ps). Wire and
buffering dominate. The tree step's repair brought it to +0.3 ps, and from
global route on it keeps more than 40 ps.

Ports, qualifier, and lane checker to trace writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture inputs keep at least 71 ps up to global route. On the routed
database ``cap3_valid`` to ``g_lane[7].u_checker.trace_second`` has 14.6 ps
with a 62 ps hold cell on it. In the final layout four capture inputs fall
under 40 ps and two miss (``cap3_dq[7]``, -12.8 ps, and ``cap3_dq[56]``,
-8.4 ps), each through 226 to 240 ps of hold cells from the ECO, and the
register of ``cap3_dq[56]`` is also 70 ps ahead of the mean arrival that its
budget counts from. The qualifier's own paths, from the lane classes to
``lane_log`` and ``lane_trig``, came to 22.1 ps at the tree stage (2
endpoints) and kept 40 ps or more from global route on. The other qualifier
endpoints under 40 ps were not split further, and the worst of them on the
routed and final databases are reset loads of the merged register. In the
second layout with the balanced tree (variant ``clk4``, read the same way at
global route), the worst endpoint of all is one of the qualifier's own
paths, ``g_lane[6].u_checker.cls[1]`` to ``u_qualifier.lane_trig[6]`` at
+1.3 ps through a 114.6 ps hold cell. The lane checkers' paths to the trace
writers across the macro field never came within 60 ps.

The first layout against the clean run
--------------------------------------

The two placements share the netlist, the constraints and the flow's
placement settings, and differ only in the 1 um gap between stacked ring
macros. Global placement is repeatable: the clean run's floorplan placed
again (variant ``c3a``) gave -103.35 ps and the same HPWL at every
timing-driven step. The difference is therefore the placer's answer to a
small change, not a random seed.

The same endpoints in both placements:

.. list-table::
   :header-rows: 1

   * - endpoint
     - clean run: slack (ps), path length (um)
     - first layout: slack (ps), path length (um)
   * - ``g_lane[5].u_checker.trace_flags[14]``
     - -103.3, 504
     - +299.5, 178
   * - ``u_readback.g_group[1].entry[107]``
     - -95.4, 721
     - +216.2, 376
   * - ``u_readback.readback_word[30]``
     - -47.3, 530
     - +109.2, 301
   * - ``u_regfile.chan_wck_pre[2]``
     - -5.6, 443
     - +76.5, 398
   * - ``g_lane[7].u_trace.fill_slot[2]``
     - +24.0, 724
     - +592.8, 147
   * - ``u_readback.g_group[0].entry[78]`` (the first layout's worst)
     - +352.2, 327
     - -13.1, 592

Both placements have the same kind of worst path, a wide select or a deep
cone whose cells are strung between distant loads, and they differ in which
paths it strikes. The timing-driven placer reweights the critical nets only
twice with the default settings, at overflow 0.63 (iteration 247) and at
0.19, about 60 iterations before the end. Between the two, the routability
loop inflates cells and goes back to its snapshot of iteration 259 or 260
again and again, so the net weights for most of the spreading come from a
placement whose cells still overlap. The two runs took different courses
through that loop:

.. list-table::
   :header-rows: 1

   * - global placement
     - first layout
     - clean run
   * - routability rounds reverted to the snapshot
     - 19
     - 10
   * - routability inflation
     - 605.7 um2 (6.4%)
     - 375.1 um2 (4.0%)
   * - second timing-driven step at iteration
     - 2197
     - 1386
   * - end of global placement at iteration
     - 2263
     - 1445
   * - worst slack after placement
     - -13.1 ps
     - -103.3 ps

The ring gap itself moves two ring macros by 1 um and adds two blocked
strips of 1 um to the ring column, and none of the paths above starts or
ends there. Its effect on timing goes through the placer's course alone, so
with the default settings the placement slack of this flow moves by about 90
ps for a change that does not touch the timing.

Trials at placement
-------------------

Each trial placed a copy of a floorplan with the flow's placement steps and
the changes given on make's command line, and was timed like the placement
stage above. The current floorplan is the clean run's, which has the ring
gap. The first layout's floorplan, without it, is the one kept as variant
``fix``, and trial ``c3d`` used it to see whether a gain holds on both.
``make place`` itself would synthesize again, because the sources are newer
than the copied netlist, so the trials called ORFS's ``do-place`` with the
command line of ``flow/flow.mk`` (8 threads). The reweight points are
``GLOBAL_PLACEMENT_ARGS="-timing_driven_net_reweight_overflow {79 64 49 29
21 15}"``, and the stronger weights add ``-timing_driven_nets_percentage 20
-timing_driven_net_weight_max 8``.

Worst slack in ps at SS with placement parasitics and ideal clocks, and the
endpoints under 40 ps:

.. list-table::
   :header-rows: 1

   * - variant
     - floorplan
     - change
     - all endpoints
     - checker cones
     - readback entry
     - readback word
     - register file decode
     - merged reset
     - placer congestion
   * - clean run (``c3a`` the same)
     - current
     - none
     - -103.3 (165)
     - -103.3
     - -95.4
     - -47.3
     - -47.1
     - +24.0
     - 1.084
   * - first layout (``base``)
     - without the ring gap
     - none
     - -13.1 (23)
     - +96.2
     - -13.1
     - -12.6
     - +17.6
     - +88.0
     - 1.078
   * - ``c3b``
     - current
     - reweight points
     - +10.2 (134)
     - +246.0
     - +63.9
     - +66.5
     - +10.2
     - +119.5
     - 1.069
   * - ``c3d``
     - without the ring gap
     - reweight points
     - -2.9 (171)
     - +213.2
     - +159.7
     - +54.2
     - -2.9
     - +123.1
     - 1.066
   * - ``c3c``
     - current
     - ``PLACE_DENSITY=0.60``
     - +7.9 (94)
     - +88.7
     - +55.7
     - +37.4
     - +7.9
     - +35.1
     - 1.070
   * - ``c3e``
     - current
     - reweight points, stronger weights
     - +18.3 (97)
     - +217.2
     - +202.3
     - +75.1
     - +18.3
     - +84.3
     - 1.083
   * - ``c3f``
     - current
     - reweight points, stronger weights, APB pins on the north edge
     - +41.6 (0)
     - +244.9
     - +135.3
     - +106.8
     - +83.0
     - +218.9
     - 1.059
   * - ``c3g``
     - current
     - reweight points, stronger weights, ``PLACE_DENSITY=0.60``
     - +42.3 (0)
     - +124.5
     - +245.4
     - +63.1
     - +42.3
     - +139.4
     - 1.085

With the default settings the placer updates the net weights at overflow
0.63 and 0.19 only. With six points it updates them again after the
routability loop, at 0.29, 0.20 and 0.15 in ``c3b``, and the lane checker
cones and the readback selects stay above 54 ps on both floorplans. What is
left at placement is the register file's decode and read from
``access_addr``, which the reweighting does not shorten (-2.9 ps on the
first layout's floorplan, where the default settings had left +17.6 ps).

With the APB pins on the north edge between the timestamp and the clock
(``c3f``), the core side of the crossing comes to the front end beside the
register file (``access_addr`` at x = 55 to 67 um), and every group of the
table keeps more than 80 ps. The worst endpoint left is ``scan_en`` into
``u_apb.u_ready_sync`` (+41.6 ps), because the scan pins stayed on the east
edge and placement reads the crossing bound of ``constraints/lpc.sdc``
without the ten-period bound that ``constraints/lpc_tree.sdc`` gives these
paths from the tree on. With ``PLACE_DENSITY`` at 0.60 and the stronger
weights (``c3g``), with the pins where they are, the decode came to +42.3 ps
and no endpoint stayed under 40 ps. The placer's congestion estimate stayed
between 1.059 and 1.085, against 1.084 for the clean run. Placement took 796
s with the default settings and 869 to 1,395 s with the reweight points,
while other runs used the machine.

Proposed changes
----------------

In order of measured or expected effect:

1. Timing-driven global placement with six reweight points and stronger
   weights (``GLOBAL_PLACEMENT_ARGS`` in the placement settings). It acts on
   the cause of the lane checker cones and the readback selects, net
   weights that go stale through the routability loop, and took the
   placement from -103.3 to +18.3 ps (``c3e``). The reweight points alone
   gave +10.2 and -2.9 ps on the two floorplans.
2. ``PLACE_DENSITY`` of 0.60 in place of 0.45, together with item 1. The
   register file's decode paths among the worst 200 then run 279 um on
   average, against 387 um in ``c3e``, and the placement gave +42.3 ps with
   no endpoint under 40 ps (``c3g``). Alone it gave +7.9 ps (``c3c``).
3. The core side of the APB crossing beside the register file. The APB pins
   on the east edge hold the APB slave in the east strip, and the 14
   ``access_addr`` registers end up between it and the register file in the
   front end, on late leaves of the tree and with a die-wide decode. With
   the APB pins on the north edge over the front end and the weights of
   item 1, the decode went from +18.3 to +83.0 ps (``c3f``). This moves an
   interface to another edge, so the plan's pin edges, the pin script and
   the floorplan check change with it. A placement region that holds the
   crossing registers in the front end would keep the pins, but was not
   tried.
4. One reset register per unit, and one ``write_cycle`` per lane, as the
   RTL has them. Synthesis merged them, and the merged reset register has
   179 endpoints under 40 ps at the tree stage and 55 on the routed
   database. Its paths among the worst 200 launch 100 to 160 ps after their
   loads. A hook before global placement can copy the merged register once
   per unit, as the tree step copies the clock gates, or synthesis can keep
   the registers. Not tried.
5. Hold repair that keeps the setup margin. At global route the worst path
   carries 174 ps of hold cells, and on the balanced tree of ``clk4`` both
   endpoints under 40 ps carry a hold cell (80 and 114.6 ps). The repair
   after global routing can pass ``LPC_GRT_SETUP_MARGIN`` to the hold repair
   as well, so that a hold cell does not go onto a shared path with less
   than the margin. Not tried.

The clock tree balancing added after the clean-checkout run already acts on
the skew of the late broadcast sources. On ``clk4`` at global route the
register file decode paths among the worst 200 launch 61.6 ps after their
loads on average, against 144.8 ps in the clean run, and the group keeps
40.7 ps.

Not checked
-----------

* No trial went through the tree, global routing or detailed routing, so the
  late broadcast sources, the hold cells and the port paths are judged from
  the clean run and ``clk4`` alone, and the trials' slack is measured with
  ideal clocks. The aim of +40 ps setup and +20 ps hold at global route is
  not shown by any of them.
* The trials' routability was read from the placer's own estimate only,
  not from the global router, and their hold slack was not read.
* Neither the floorplan check nor the early sign-off run was made on the
  trial placements. ``c3f`` breaks the floorplan check's pin rule, since the
  APB interface belongs on the east edge.
* Each setting was placed once on a floorplan, and only the reweight points
  on both. With the default settings the two floorplans placed 90 ps apart,
  so a single result can be lucky.
* The hold paths of the clean run (hold -30.8 ps at global route) were not
  grouped.

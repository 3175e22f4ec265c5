First route of the full RTL
===========================

The placed database of the first placement (``3_place.odb``, variant
``base``) was carried through the clock tree and global routing with
``make cts`` and ``make grt`` on 8 threads, and ``make route`` was started
twice. Each stage starts from the database that the stage before it saved.
Timing is from OpenROAD with two corners, slow (SS) for setup and fast (FF)
for hold, the 5% derates and the flow's constraints, with placement
parasitics after the tree and global-route parasitics after global routing.

Detailed routing did not converge in this pass, so there is no routed
database, fill, final report or GDS. Its first iteration ended with 36,817
violations after 28 minutes, and the second had reached 30% after ten more,
so it was stopped. A second run with ``DETAILED_ROUTE_END_ITERATION=1`` was
meant to carry the unfinished routing through fill and GDS, but that setting
still runs the second iteration, and it was stopped there as well.
``runs/layout.png`` shows the globally routed placement (``5_1_grt.odb``)
with its cell outlines, M1 and M4. The front end is on the left, then the
ring column and the four lane groups with the blocked gap at the middle.

Clock tree
----------

The first tree, from the stock settings with SLVT buffers and the clock
wires on M5, balanced the clock gates together with their gated subtrees.
It put eight ``BUFx8`` delay buffers (180 ps) ahead of the ungated registers
and up to eleven ahead of the gates, and the insertion delay reached 561 ps
at SS::

    22.70  152.04 ^ delaybuf_85_core_clk/Y (BUFx8_ASAP7_75t_SL)
    ...
    77.83  513.43 ^ clkbuf_leaf_329_core_clk_regs/Y (BUFx8_ASAP7_75t_SL)

Without that balance (``-no_insertion_delay``), the ungated registers came
at about 280 ps, but the gated ones up to 250 ps later (539 ps at SS), and
hold repair faced 4,333 endpoints. Balancing the gated branches by their
levels (``-balance_levels``) gave 1,636 and is kept, with an insertion delay
again near 560 ps at SS. The 350 ps cap is not met by any tree builder run.
The east side of the core, which is furthest from the clock pin, is reached
through ``repair_clock_nets`` buffers whose leaves drive 70 to 90 ps each.

The macros were first hung directly on a net one level above the register
leaves. Several shared a net, each macro clock pin loads 25 fF, and the
repair then began at a setup slack of -466 ps. Each macro now has a
``BUFx8`` of its own, fed from the tree net whose arrival puts the macro
about 40 ps ahead of its launching registers::

    clock report: g_lane[0].u_trace.u_data_ram.u_macro clock at 388.0 ps, 67.6 ps ahead of 408 launching registers
    clock report: g_lane[2].u_trace.u_side_ram.u_macro clock at 440.1 ps, 16.2 ps ahead of 402 launching registers

The macros came 16 to 68 ps (42 on average) ahead of their launching
registers at SS. The 40 ps advance was set at SS, and at FF it is about two thirds of
that, so 399 of the hold buffers still drive macro inputs.

Scan enable
-----------

The hold repair after the tree first reported -228 ps on the scan enables of
the late gated registers (``u_readback.g_group[3].entry[251]$_DFF_P_/SE``),
for a hold TNS of -343 ns. Sign-off holds ``scan_en`` and ``test_mode``
constant in both modes, so the flow drops their hold check once the tree is
built. After the clock tree repair, the setup misses left were scan enables
of APB registers (-57.6 ps), timed at one core period by the crossing bound,
and a single core clock endpoint at -0.05 ps::

    u_apb.req_addr[4]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)  892.81  950.39  -57.59 (VIOLATED)

``constraints/lpc_tree.sdc`` now bounds those paths by ten core periods.
It was written after this run's clock tree step, so the figures below still
carry these misses. The core clock alone had -10.8 ps after global
routing.

Global route
------------

At the platform's adjustment of 0.25 on every layer, a global route of the
placed layout had 9,219 overflowing gcells before rip-up, all on the
horizontal layers (M4 5,388, M6 2,713, M2 1,113), in a band from x = 80 to
200 um where the front end's buses cross the ring column and the first lane
group. M7 carried 0.8% of its capacity. The rip-up had not cleared it after
22 of its 30 iterations in about 20 minutes. With 0.10 on M4 and M6 and
0.20 on M2, the same layout routed without overflow in 3 minutes, and so did
the clock tree database::

    Total          7540092       1840210           24.41%             0 /  0 /  0

Detailed route
--------------

The first iteration's violations are mostly on M2 and M3, the pin-access
layers. The front end holds most of the logic, at 40 to 55% cell area and
about 11 signal pins per um2 in 20 um squares of ``5_1_grt.odb``, while the
channels and the east strip carry 5 to 30%:

.. list-table::
   :header-rows: 1

   * - type
     - M2
     - M3
     - M4
     - other layers
   * - recheck
     - 9,391
     - 6,420
     - 1,072
     - 228
   * - end-of-line keep-out
     - 8,608
     - 884
     - 505
     - 329
   * - short
     - 2,395
     - 747
     - 273
     - 604
   * - spacing and end of line
     - 2,141
     - 1,582
     - 629
     - 397
   * - cut spacing
     - 0
     - 0
     - 0
     - 612

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
   * - setup WNS, TNS (ps)
     - -121.6, -678.5
     - -57.6, -4,003
     - -74.8, -5,259
   * - core clock setup WNS (ps)
     - -121.6
     - -0.05
     - -10.8
   * - hold WNS (ps)
     - -18.6 (ideal clocks)
     - +7.8
     - +9.1
   * - global route overflow
     - 9,219 at 0.25 before rip-up, 0 with the adjustments
     - 
     - 0
   * - standard cell area (um2)
     - 9,570
     - 10,548
     - 10,668
   * - hold buffers
     - 
     - 5,973
     - 7,180
   * - insertion delay at SS, FF (ps)
     - 
     - 563, 387
     - 577, 403
   * - run time (min)
     - 18
     - 6
     - 24

Detailed routing took 28 minutes and up to 32 GB for its first iteration.

Not checked
-----------

There is no ``6_final.odb`` or ``6_final.gds``, so sign-off, including the
timing run, was not started, and hold and setup after extraction are
unknown. The design review's insertion delay cap of 350 ps is missed by
about 230 ps. The next pass needs a trunk and taps of its own, with the
gates at the taps, and the macro clock advance set at FF. Detailed routing needs the
crowding on M2 and M3 and the band at the ring column relieved, most likely
in the floorplan, before it is run to the end.

Sign-off run from a clean checkout
==================================

``make signoff`` was run once in a fresh clone of commit 4f7a288, with
``build/`` pointing at an empty folder, on 8 threads. It synthesized the
frozen RTL (commit 308f9b2), built the layout stage by stage to GDS with the
routed-database ECO, ran the whole ``signoff run signoff/lpc.toml`` and then
the project's own layout checks. The ECO script (``flow/route_eco.tcl``) and
its margins in ``flow/config.mk`` were brought to commit a04c75e in that
clone while global routing ran, before the ECO stage started. No other
file of the clone changed during the run.

Changes since the first sign-off run
------------------------------------

* The stacked ring macros stand 1 um apart, so the lower macro's
  ``rd_out[0]`` pin no longer lies 0.048 um from the upper macro.
* The scan reorder gives every scan port a buffer of its own and checks that
  no functional pin changes net (the second layout, variant ``fix``, showed
  it equivalent).
* The repair after global routing keeps margins of 40 ps setup, 20 ps hold
  and 20% slew.
* The routed-database ECO runs in ``make layout``.

The routed-database ECO
-----------------------

The ECO was first tried on the second layout's routed database. Read
straight from the extractor, the parasitics annotated only one analysis
point, and the ECO saw +181.8 ps of setup slack where sign-off and the final
report saw -35.6 ps. Written to a SPEF and read back, they gave -35.58 ps,
equal to the final report. The repair then found 17 slew violations, 24
setup endpoints and 247 hold endpoints under its margins.

The router took the changed nets' guides as open nets, as intended, but took
every other net with guides as open too, and routed it again over its own
wires::

    [INFO DRT-0184] Done with 319986 vertical wires in 13 frboxes and 242170 horizontal wires in 7 frboxes.
        Completing 30% with 1252910 violations.

With the guides of the unchanged nets cleared, the router dropped their
wires, reached 3,225,449 violations at the end of its first iteration and
crashed (``checkConnectivity break``, segmentation fault). The ECO now
destroys every signal wire after the repair and routes the whole block
again from the guides with the stock router settings. Up to the router, on
the second layout with the final margins (slew 10%, setup 20 ps, hold
10 ps), it resized 62 cells (57 of them to SLVT), inserted 46 slew buffers
in 38 nets and 303 hold buffers, and reached +20.4 ps of setup and +10.0 ps
of hold in its own extraction.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis, floorplan, placement
     - 20
     - setup WNS -103.3 ps at placement, 54% utilization with the macros
   * - clock tree
     - 6
     - WNS -0.3 ps, hold +9.2 ps, 1,188 hold buffers
   * - global route and repair
     - 63
     - no overflow, WNS -25.7 ps, hold -30.8 ps, 1,432 hold buffers (the 2% budget)
   * - detailed route
     - 68
     - no violation after the seventh iteration; extracted WNS -38.9 ps, hold -23.9 ps
   * - routed-database ECO
     - 66
     - 38 slew buffers, 58 cells resized, 101 hold buffers; after the reroute WNS -51.3 ps, hold +6.6 ps
   * - final report and GDS
     - 8
     -
   * - ``signoff run``
     - 25
     - SIGNOFF FAIL, 17 checks pass

Global routing left one readback hold path at -30.8 ps through every round
of the repair, which then spent its buffer budget elsewhere. The capturing
register's clock comes through a branch net whose driver stands east of the
ring column while its ten leaf buffers sit in the front end, so its route
crosses the macros and reached the far leaf 110 ps after the driver::

   66.1    8.1   11.2  150.2 ^ clkbuf_4_2__f_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
         332.7  110.4  260.6 ^ clkbuf_leaf_39_core_clk_regs/A (BUFx12f_ASAP7_75t_SL)

The ECO's hold repair, without a budget, closed that path.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, size, placement, structure, design, grid, crossings, bench, coverage, macros, parasitics, corners, exceptions, constrained, sdc, mutants, goals
     - pass
     -
   * - equiv, rtl, gatesim, power, ir
     - pass, but failed as a whole because their pending rows from the first layout were stale
     - the rows are removed
   * - slack
     - setup -51.3 ps at SS on 3 of 30,802 endpoints; hold +4.7 ps at FF
     - two hold cells in a row, used by the ECO's slew repair as wire buffers, take 267 ps of a readback path
   * - electrical
     - 32 pins over the slew limit at SS (worst 613 ps), 7 over the capacitance limit
     - the same hold cells, and leaf buffer inputs on long clock branch wires
   * - clocks
     - port registers up to 70.4 ps from the mean at SS (6 of 791), clock-pin slew 134.6 ps at TT
     - the clock paths read run through branch nets that cross the ring column
   * - routing
     - 31,943 markers (21,555 M2 minimum area, 6,674 corner spacing)
     - the ECO's detailed route inside its own session
   * - drc
     - 23,711 violations (21,321 V1.M2.EN.2), 12 M2 shapes missing from the GDS
     - the same
   * - lvs
     - 12 M2 shapes of the database missing from the GDS
     - the same
   * - record
     - no ``runs/signoff.csv``
     - not yet recorded

Sign-off's figures: 65,481 placed cells, 10,757 um2 of cells (56.5% of the
core with the macros), 1,118,159 um of wire, 165.6 mW at TT from the
workload's activity (132.0 mW in the macros, from their Liberty and the
stated macro power, an estimate), IR drop 2.11%, clock latency 281 ps (mean
at SS).

The router reported no violation after the ECO's reroute, yet sign-off's
routing check, the DRC deck and the GDS comparison all found the same
areas broken, while the first layout, routed by the stock step in a session
of its own, had 2 markers and passed DRC and LVS. The ECO now saves its
repaired database as the global route and leaves detailed routing and fill
to the stock steps. Its slew repair also no longer sees the hold cells:
with them freed, it placed 21 of them as wire buffers.

Project checks
--------------

``make check-insertion`` ran in ``make signoff`` without the final
extraction, with parasitics estimated from the global routes in the
database::

    insertion SS core_clk: registers 214.3 to 403.9 ps, skew 189.6 ps, latest g_lane[2].u_checker.trace_flags[4]$_DFF_P_/CLK
    insertion TT core_clk: registers 169.3 to 342.1 ps, skew 172.8 ps, latest g_lane[2].u_checker.trace_flags[4]$_DFF_P_/CLK
    insertion FF core_clk: registers 146.2 to 312.7 ps, skew 166.5 ps, latest g_lane[2].u_checker.trace_flags[4]$_DFF_P_/CLK

It now reads the final report's SPEF for the final layout. Run so after
``make signoff`` on the same database, it gave::

    insertion SS core_clk: registers 203.7 to 390.2 ps, skew 186.5 ps, latest g_lane[2].u_checker.trace_flags[4]$_DFF_P_/CLK
    insertion TT core_clk: registers 161.1 to 332.9 ps, skew 171.8 ps, latest g_lane[2].u_checker.trace_flags[4]$_DFF_P_/CLK
    insertion FF core_clk: registers 138.5 to 306.1 ps, skew 167.6 ps, latest g_lane[2].u_checker.trace_flags[4]$_DFF_P_/CLK

The other project checks in ``make signoff`` passed and failed on their bad
cases: the floorplan check (starting utilization 51.9%, placed 54.5%, front
end 93.1 um, 13,430 scan flops), the SLVT share (9.7%), the insertion check's
three bad cases, the scan shift through all 16 chains (889 or 890 flops on
``core_clk``, 81 on ``apb_clk``) and its four bad cases, and the four-state
check on the final netlist and its bad case. The whole ``make signoff`` took
4 h 35 min.

The mended ECO on the second layout
-----------------------------------

After the run, the ECO in its new form (repair, every wire destroyed, the
database saved as the global route, the stock routing steps in sessions of
their own, hold cells for hold repair only) was run on the second layout's
routed database as variant ``eco2``. Its router ended with the 2 known
markers of that layout's abutting ring macros, and a partial sign-off run
(``--only routing,slack,electrical,clocks,equiv`` on ``eco2/5_route.odb``)
gave:

.. list-table::
   :header-rows: 1

   * - check
     - second layout
     - after the ECO (``eco2``)
   * - routing
     - 2 M4 markers
     - the same 2 M4 markers
   * - equiv
     - pass
     - pass
   * - setup at SS
     - -35.6 ps, 13 endpoints
     - -82.5 ps, 21 endpoints (``cap3_dmi[8]`` to ``g_lane[6].u_checker.trace_dmi[4]``)
   * - hold
     - -4.8 ps at FF
     - pass
   * - slew at SS
     - 10 pins
     - 49 pins (worst 656 ps), 7 capacitance pins
   * - port registers at SS
     - 84 ps (first layout)
     - 97.2 ps, 54 of 790

Routing the whole block again gives routes that differ everywhere, so the
repair's margins of 20 ps against the old routes do not hold. The stock
routing steps mend the DRC and LVS faults of the in-session reroute, but
this ECO does not close timing. It stays in ``make layout`` as it is until a
form that keeps the routing is tried.

First sign-off run
==================

This run took the RTL at its freeze (commit 308f9b2) from synthesis to GDS
in the fixed outline, with the scan chains stitched and the clock gates at
the tree's taps, and ended in a whole ``signoff run signoff/lpc.toml``
(variant ``base``). Every stage ran on 8 threads from the database that the
stage before it saved, in a working copy with the flow of commit bfc2778,
not as one ``make signoff`` from a clean checkout. The verdict was SIGNOFF
FAIL, mostly because of a fault in the flow's scan reorder, which sign-off
found and which is mended in the flow since. A second layout from the mended
flow (variant ``fix``) was started from the same placement and had not
finished routing when this record was written.

Scan
----

The stitcher put 13,349 ``core_clk`` flops into chains 0 to 14 (889 or 890
each) and the 81 ``apb_clk`` flops into chain 15. Stitched by placement
alone, the chains crossed between clock branches at every few flops, and the
first tree's repair found 5,662 hold violations, most on scan inputs, and
stopped after 13,949 hold buffers at the tool's buffer limit (RSZ-0060).
Ordered again along the built tree, each chain changes leaf net 82 to 192
times, and the same tree's repair then found 1,820 hold violations and
inserted 2,023 buffers.

Clock tree
----------

The tree builder balanced the RTL's 144 clock gates with their gated
subtrees, and a gate that clocks 320 registers across a channel made the
first tree 563 ps deep at SS. Copying the gates to the taps (1,485 gates of
at most 24 registers within 15 um) and giving the builder only the root nets
brought it to 378 ps, with BUFx12f at the root and the register clusters.
The trials in the clock tree section of the flow document compare the
variants on the placed database. The insertion check on ``4_cts.odb`` with
placement parasitics::

    insertion SS core_clk: registers 211.8 to 378.1 ps, skew 166.4 ps, latest g_lane[6].u_checker.trace_flags[5]$_DFF_P_/CLK
    insertion SS core_clk: 20 macro clock pins 197.8 to 327.9 ps, latest g_lane[3].u_trace.u_side_ram.u_macro/clk
    insertion TT core_clk: registers 165.1 to 307.8 ps, skew 142.7 ps, latest g_lane[6].u_checker.trace_flags[5]$_DFF_P_/CLK
    insertion FF core_clk: registers 140.4 to 272.9 ps, skew 132.5 ps, latest g_lane[6].u_checker.trace_flags[5]$_DFF_P_/CLK

The cap of 350 ps holds at TT and FF and is missed by 28 ps at SS. The
latest registers are ungated lane-checker trace registers of lanes 6 and 7,
placed in the east beside lane group 3's trace writers (the latest at x = 347
um, y = 129 um). This record first put them at the south-west of the front
end, by distance from the clock pin. Their coordinates in the database, read
after the run, show them in the east on a long branch wire of the tree (see
the clock tree section of the flow document). The clock port's own driving cell
(``BUFx4``, from the constraints) takes 48 to 57 ps before the root buffer.

Repair after global routing
--------------------------

After global routing, 864 endpoints missed hold at FF. The repair spent one
iteration on each and inserted 906 buffers, and left the scan input of
``u_qualifier.g_entry[28].entry_bank_care[1]`` at -18.2 ps, whose launching
register (``u_readback.g_group[1].entry[64]``) also drives the readback's
setup paths. ``flow/grt_repair.tcl`` runs the stock steps with the hold cells
allowed, as in the tree step.

Detailed route
--------------

With the gates at the taps, 2,908 hold buffers where the first route had
7,180, and the dense front end unchanged, detailed routing converged where the first route had not: its
first iteration ended with 24,409 violations, the fourth with 63, and from
the fifth on two remained until the router stopped after its 64th, in 63
minutes and up to 35 GB. Both are M4 spacing markers between the lowest pin
(``rd_out[0]``, 0.048 um above the macro edge) of a ring macro and the
obstruction of the ring macro that it abuts. Stacked ring macros need a gap
between them. The final report, with the extraction of ``6_final.spef`` at
one corner, gave a setup WNS of -53.9 ps at SS and 1,113,723 um of wire.
``runs/final_placement.png`` and ``runs/final_clocks.png`` are the final
report's pictures, scaled by ``make pictures``.

Sign-off
--------

The whole run took 27 minutes with 8 jobs. Its figures, from
``build/signoff/lpc/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core (um)
     - 362.88 x 183.60, 358.56 x 179.28
   * - placed cells, cell area
     - 62,528, 10,449 um2 (56.0% with the macros)
   * - setup slack at SS, TT, FF (func)
     - -53.9, +137.0, +232.8 ps
   * - hold slack at SS, TT, FF (func)
     - +4.3, +6.8, -9.2 ps
   * - DRC
     - no violation (the deck's stock markers aside)
   * - router violations
     - 2

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, design, bench, coverage, mutants, size, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, drc, lvs, goals
     - pass
     - 
   * - equiv, rtl
     - fail: 17 registers and 2 macro inputs
     - scan reorder, see below
   * - gatesim
     - fail on the final netlist in every run; pass on the synthesised netlist
     - the same
   * - power, ir
     - error: the workload fails on the final netlist
     - the same
   * - slack
     - setup -53.9 ps at SS (103 endpoints), hold -9.2 ps at FF (13 endpoints)
     - routing took more than the repair's margins of 0 and 10 ps
   * - clocks
     - port registers up to 84 ps from the mean at SS, against 47 ps
     - late ungated lane-checker trace registers in the east, on a long branch wire
   * - electrical
     - 60 pins over the slew limit at SS, two scan ports without a buffer
     - no slew margin after global routing, and the reorder
   * - routing
     - 2 M4 spacing markers
     - abutting ring macros
   * - record
     - no ``runs/signoff.csv``
     - to be written with ``--record`` once the layout is equivalent

The project's own checks on this layout: ``make check-insertion`` (with
``6_final.spef``) failed with 387.0 ps at SS against 350, and passed at TT
(319.0 ps) and FF (285.7 ps); ``make scan-shift`` passed, with all 16 chains
shifting at their traced lengths (889 or 890, and 81 on ``apb_clk``), and
failed on each of its four bad cases; ``make xcheck-final`` passed and failed
on its bad case.

The scan reorder fault
----------------------

After the tree was built, the reorder moved each chain's output to its new
last flop. It did so by rewiring the input of the first buffer on the old
path to ``scan_out``, walking back through every buffer. For chain 13 that
buffer (``wire18524``, from the repair of a long net) also fed functional
logic, so bit 4 of channel 0's CA capture register lost its loads to the
output of ``g_chan[0].u_tracker.settle_count[0]``. Equivalence listed the 16
queue entries' context bit 2, the ring word and two macro inputs, and every
bench run failed on the final netlist. The reorder now gives every scan port
a buffer of its own, removes the buffers that then drive nothing, renames
nets that kept a port's name, and fails if any functional pin is on another
net afterwards. The mended tree step, run on the same placement with its
timing repair left out, gave a database on which sign-off's equivalence
check passed for every register and macro input.

Second layout
-------------

The mended tree step, the repair margins after global routing and the
dead-buffer sweep before detailed routing were run on the same placement as
variant ``fix``. The tree step inserted 2,201 hold buffers and global routing
1,422 more, and detailed routing again ended with the two ring-macro markers
after 66 minutes. A partial sign-off run on its routed database
(``--only equiv,structure,crossings,slack,electrical,clocks``, with
``files.odb`` pointed at ``fix/5_route.odb``) gave:

.. list-table::
   :header-rows: 1

   * - check
     - first layout
     - second layout
   * - equiv
     - 17 registers and 2 macro inputs differ
     - equal
   * - structure
     - pass
     - pass
   * - setup at SS
     - -53.9 ps, 103 endpoints
     - -35.6 ps, 13 endpoints (register file table read)
   * - hold at FF
     - -9.2 ps, 13 endpoints
     - -4.8 ps, 14 endpoints
   * - slew at SS
     - 60 pins, two unbuffered scan ports
     - 10 pins, every port buffered

Its final report, GDS and a whole run were not reached in this session.

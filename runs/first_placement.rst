First placement of the full RTL
===============================

The flow was run through detailed placement with ``make flow-ci`` on the
first complete RTL (``QUAL_ENTRIES`` = 32), on 8 threads, followed by the
early sign-off run and the floorplan check. Four runs were needed before the
sequence passed. Timing below is from OpenSTA on ``3_place.odb`` at the slow
corner with placement parasitics, ideal clocks and the 5% derates. No timing
repair runs before the clock tree, so these figures are the starting point
for it. The fakeram timing rests on its typical view alone, so every figure
that involves a macro is an estimate.

Synthesis
---------

The first synthesis used the flavors LVT, RVT and SLVT. The mapper then
took RVT for 33,949 of 53,546 cells, which leaves LVT to the flops alone.
With LVT and SLVT only, the count and area stayed the same and LVT became
the main flavor::

    total 53324 L 47875 SL 5429 SL% 10.2 flops 13201

Reset input delay
-----------------

The floorplan step's repair reported ``-1105.865`` ps on
``u_apb.rst_q$_DFF_P_/D``. ``apb_rst_n`` carried the APB input delay of
2 ns under a bound of one core period (937.5 ps) from the port. Both resets
now have no input delay and are timed by their bound alone, which the early
run reports as ``timed by set_max_delay alone, with no port budget``.

Free scan enable
----------------

With ``scan_en`` left free in the flow, its tree to the 13,201 scan enables
was timed at the core period and missed by 128 ps (``scan_en`` to
``g_lane[4].u_checker.trace_check[7]$_DFF_P_/SE``). The enable is static in
functional mode and switches only in shift mode at 10 ns, so the flow now
gives ``scan_en`` and ``test_mode`` a multicycle of ten core periods. The
sign-off modes never see it.

Macros past the core
--------------------

The floorplan check failed on the first placed database::

    FAIL macro g_lane[0].u_trace.u_data_ram.u_macro: outside the core

``place_macro`` puts the pins on the M4 tracks and had moved every upper
macro to a top edge of 180.936 um, 36 nm above the core. The macro script
now places such a macro again one pitch lower. The next run stopped with
``ODB-0359`` because ``place_macro`` locks the instance, and the one after
with ``MPL-0041`` because the second ring then overlapped the first by
48 nm. The script now unlocks a macro before placing it again and stacks
the rings on the actual edge of their neighbor.

Other findings
--------------

Three more faults were found and fixed before these runs. The detailed
placer ran for over ten minutes on the trace-writer channels'
partial blockages and took 3 s without them, so the limits are removed
before it runs. Placement repair left 9,864 supply pins open on its new
buffers, which the floorplan check reported, and ``global_connect`` now
runs after detailed placement. The grid check stopped the flow on tie cells
that the floorplan's tie repair had put beside the unplaced macros (PSM-0069);
the macro script unplaces them again.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - final run
   * - cells after synthesis
     - 53,324
     - 53,571
   * - flops (SDFH after the swap)
     - 13,201
     - 13,205 (13,201)
   * - SLVT share after synthesis
     - 10.2%
     - 9.7%
   * - core (um)
     - 357.48 x 178.74
     - 357.48 x 178.74
   * - starting and placed utilization
     - 52.0%, 54.5%
     - 52.0%, 54.5%
   * - instances after placement
     - 64,714
     - 64,998
   * - setup WNS, TNS (ps)
     - -75.7, -396.7
     - -121.6, -678.5
   * - hold WNS, TNS (ps), before the tree
     - -18.6, -3,402
     - -18.6, -3,351
   * - floorplan check
     - 9 failures
     - passed
   * - flow-ci time (s)
     - failed at early
     - 1,147 (place 1,058, early 81, check 8)

The first run's timing was read with the corrected constraints on a
database that had been placed with the old ones. The worst setup paths of
the final run are in ``g_lane[5].u_checker``, where placement left a
``BUFx2`` driving 28.5 fF with a 186 ps slew, and in ``u_readback``. Both
are for the repair after the clock tree.

Not checked
-----------

The early run used a configuration with the ``func`` and ``shift`` modes,
which ``signoff/lpc.toml`` does not have yet, so ``make early`` with the
committed configuration fails on ``[[timing.clock]] shift matches no mode``.
Routing, clock tree, drop and slack at sign-off were not run.

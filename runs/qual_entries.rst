Qualifier size and placed timing
================================

``QUAL_ENTRIES`` moves the cell count most, so it was set from synthesis of
the complete RTL, counted as sign-off counts ``logic_cells``: every cell of
``1_2_yosys.v`` except buffers, ties and macros. The runs below share the RTL
of the commit that registers the per-beat inversion mismatches, and differ
only in ``QUAL_ENTRIES`` (ORFS flow variants ``q32``, ``q34`` and ``q35``).

.. list-table::
   :header-rows: 1

   * - entries
     - cells
     - logic cells
     - flops
     - cell area (um2)
     - SLVT share
   * - 32
     - 53,443
     - 49,064
     - 13,317
     - 7,938
     - 9.7%
   * - 34
     - 53,822
     - 49,339
     - 13,395
     - 8,031
     - 10.1%
   * - 35
     - 54,741
     - 50,206
     - 13,434
     - 8,077
     - 9.7%

The count does not grow evenly with the entries, because the table's read
multiplexer and the per-lane OR trees change shape at 33. With 35 entries
the count lies 206 cells above 50,000 and with 34 it lies 661 below, so
``QUAL_ENTRIES`` is 35.

Placed timing
-------------

The first placement of the full RTL (variant ``base``, 32 entries) missed
setup by 121.6 ps on one lane checker::

    g_lane[5].u_checker.trace_data[24]$_DFF_P_/QN -> g_lane[5].u_checker.flag_mismatch$_DFF_P_/SI  -121.6
    g_lane[5].u_checker.trace_data[24]$_DFF_P_/QN -> g_lane[5].u_checker.first_mismatch$_DFF_P_/D  -112.0
    u_regfile.access_addr[3]$_DFFE_PP_/QN -> u_readback.readback_word[18]$_SDFF_PN0_/D                -33.1

The inversion-flag path counted the ones of the recovered byte, compared
the flag and reduced 16 beats in one cycle. The lane checker now derives
the flag and its mismatch from two thresholds of the captured byte (at least
four and at least five ones), which was checked against the specification's
rule for all 512 byte and flag values, and registers the 16 per-beat
mismatches, so the reduction moves into the class stage.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS before the tree (ps)
     - utilization after placement
   * - ``base``, 32 entries, before the change
     - -121.6
     - -678.5
     - -18.6
     - 54.5%
   * - ``q35``, 35 entries, after it
     - -15.5
     - -35.0
     - -18.6
     - 54%

The remaining setup miss is the readback engine's select of a group's entry
register (``u_readback.trace_rb_req[1]`` to ``u_readback.g_group[0].entry[78]``),
which crosses from the east strip to the channels. The hold miss is the ring
macro's 50 ps hold time against an ideal clock, which the clock plan covers
by clocking the macros before the registers that drive them. Both figures
are from the flow's own report at the slow corner with placement
parasitics and ideal clocks, and the macro figures rest on their typical
view, so they are estimates.

The picture ``runs/placement.png`` shows this placement (variant ``q35``),
drawn by ``scripts/def_png.py`` from the DEF of ``3_place.odb``. The front
end is on the west, then the ring column, the four lane groups with their
channels, and the east strip.

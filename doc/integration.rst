Starnberg-LPC integration guide
===============================

Starnberg-LPC (``lpc``) is a hard block of 362.88 x 183.60 um in ASAP7. It
takes one half burst of each of four LPDDR5X channels from the capture
neighbor on its west edge and the timestamp from the timebase neighbor on
its north edge, and it is configured over APB and tested through its scan
ports on the east edge. The core runs on ``core_clk`` at 1066.7 MHz and the
APB slave on ``apb_clk`` at 200 MHz. The supply pins are M9 straps over the
whole block. The behaviour at the ports is defined in the Starnberg-LPC
interface specification, and the budgets and the floorplan are derived in
the Starnberg-LPC implementation plan.

Release 1.2 mends one defect at the ports. An APB transfer that was held
through an APB reset, and that the core had already performed, was
performed a second time after the release. Section Resets gives the
mended behaviour. The ports, pins, clocks, resets, supplies, outline, feed
points and port budgets are those of release 1.1, which gates the clock of
every macro by its enable.

The base revision of release 1.2 is release 1.1's base layout, kept whole
and taken to the mended RTL by a functional ECO (``make mend``, variant
``mend``). The mend added 67 cells, among them 3 registers on an existing
``apb_clk`` leaf net, removed 71 and moved none, and only the changed nets
were routed again. Its views were built by ``make handoff REV=base`` in the
working build at commit eda0891, not by ``make release``, which has not
yet run for release 1.2 (``runs/release_1_2.rst``). The ECO views are still
those of release 1.1, built by ``make release`` at commit 63bb648 (called
the release run below) on release 1.1's ECO revision
(``runs/release_1_1.rst``, fourth and fifth parts), and they stay so until
the ECO revision of release 1.2 is handed off. That ECO revision, handed
off from commit 63bb648, still performs an APB transfer held through an APB
reset twice: it does not have the mend of section Resets. Every base figure in this
guide comes from the release 1.2 base views, from the sign-off of the
mended layout or from the project's own checks on it, unless the text names
release 1.1. Every ECO figure is release 1.1's and is labelled so.

Hand-off views
--------------

``make handoff REV=base`` builds the views of a finished layout into
``build/handoff/base``. Every view that needs parasitics reads the SPEF of
its corner, and every timing report and timing model is written in an
OpenROAD session that loads only its own corner.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``lpc.gds``
     - the layout, copied from the flow's ``6_final.gds``
   * - ``lpc.v``
     - the netlist, copied from the flow's ``6_final.v``, which the final report writes from the database without the physical-only cells (taps, fill and decaps) and without supply connections
   * - ``lpc_SS.spef``, ``lpc_TT.spef``, ``lpc_FF.spef``
     - parasitics extracted by OpenRCX with the platform's rules, one session for each corner
   * - ``lpc_func.sdc``, ``lpc_shift.sdc``
     - constraints of each mode with the clocks propagated, written by ``write_sdc`` after ``constraints/lpc.sdc`` is read against the built tree
   * - ``timing_func_setup_SS.rpt``, ``timing_func_hold_FF.rpt``, ``timing_shift_setup_SS.rpt``, ``timing_shift_hold_FF.rpt``
     - worst slack, WNS and TNS, the 50 worst endpoints of each path group and the 5 worst paths of each group in full
   * - ``ir_VDD.rpt``, ``ir_VSS.rpt``
     - power at TT with the workload of the revision's sign-off, and the static IR drop of each rail with the chip's feed points
   * - ``ir_VDD_input_0.1.rpt``, ``ir_VSS_input_0.1.rpt``
     - the same analysis with an input activity of 0.1 in place of the workload
   * - ``lpc.lef``
     - abstract written by ``write_abstract_lef -bloat_occupied_layers``
   * - ``lpc_SS.lib``, ``lpc_TT.lib``, ``lpc_FF.lib``
     - Liberty timing model of the functional mode at each corner, written by ``write_timing_model``
   * - ``lpc_pins.csv``
     - every signal pin with its edge, layer and center, and every supply strap
   * - ``MANIFEST``
     - revision, flow variant, source files, commit and the checksum of each view

The kit has one set of extraction rules, so the three SPEF files of a
revision differ only in their date line. They are equal to the final
report's extraction of the same layout apart from that line. The via
resistances are those that the database holds from the platform's RC
settings (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7).

Each SDC is written from a session with all three corners loaded, so that
the register clock pin that the port delays count from is the one nearest
the mean arrival at every corner. The SDC holds numbers only and sources no
file. The timing models read the functional SDC without its
``set_driving_cell`` lines, because the neighbors' driving cell on
``core_clk`` would be counted into every arc of the model. That SDC is kept
in ``build/handoff_work/base/lpc_func_model.sdc``.

OpenSTA stops the clock at an ICG whose ``SE`` is held at 1, as
``test_mode`` is in shift mode, because of the ``when`` condition on the
cell's clock arc. The registers behind the clock gates then have no clock
arrival and go untimed. The timing sessions therefore read copies of the
kit's sequential libraries without that condition, written into
``build/handoff_work/REV/liberty``. With the copies, the hold check at FF
reads the same worst slack in both modes. Flat timing of the block in
shift mode with OpenSTA needs the same copies.

Building the views
~~~~~~~~~~~~~~~~~~

The target takes the layout of one revision. Each setting can be given on
the command line.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``REV``
     - ``base``
     - revision, ``base`` or ``eco``, which names the output folder
   * - ``LPC_HANDOFF_VARIANT_base``, ``LPC_HANDOFF_VARIANT_eco``
     - the mend's variant (``mend``), and the ECO stage's variant (``ecofn``)
     - flow variant of each revision
   * - ``LPC_HANDOFF_VARIANT``
     - the variant of ``REV``
     - flow variant of this run
   * - ``LPC_HANDOFF_ODB``, ``LPC_HANDOFF_NETLIST``, ``LPC_HANDOFF_GDS``
     - ``6_final.odb``, ``6_final.v`` and ``6_final.gds`` of the variant
     - database, netlist and GDS of this run, which ``LPC_HANDOFF_ODB_eco`` and the like set for one revision

Every OpenROAD step runs on 4 threads in a session of its own, with its log
under ``build/handoff_work/REV``. ``flow/handoff/check_views.py`` checks
each view as soon as it is written, and the target stops on a missing or
empty file, or on a file without one of its sections (a SPEF corner, a
clock, the case analysis of the mode, a slack summary or a path, an IR
summary, a LEF pin, a setup, hold or clock-to-output arc). At the end
``make handoff-cases`` spoils a linked copy of the views in each way of
``tests/cases/handoff`` (a SPEF corner removed, an SDC that sources a file,
a timing report without paths, an IR report whose header does not name the
workload, an empty model), and the check must fail on each with the message
that the case names. Three more cases give the sessions' input readers a bad
file (a sequential library without the ICG's condition, a feed point off the
M9 straps, a limits file without macro power), and each must stop its
reader. Two cases run the IR session on a missing activity file and on one
that gives half of the pins their activity, and it must stop before the
grid is analyzed.

Every base view of release 1.2 passed its check, and all ten bad cases
failed as expected. The base views took 18.5 min. Extraction took 121 s for
the three corners, the two SDC sessions with three corners each 277 s
together, the four timing reports 136 s, the IR analysis of both rails
345 s, and the abstract, the pin map and the three models 179 s.

In release 1.1's release run every view of both revisions passed its check,
and all ten bad cases failed as expected for each. Its base views took
16 min and its ECO views 17 min, each ECO step within 10 s of the base's.
Release 1.1's base views built by ``make handoff REV=base`` at commit
2908ec2 were equal to that run's byte for byte, apart from the date line of
each SPEF and the order of the macro derate lines in each SDC. Against
them, the LEF abstract (``lpc.lef``) and the pin map (``lpc_pins.csv``) of
the release 1.2 base are equal byte for byte, and every other view differs.

Pins
----

Every pin lies on the die edge. The west edge carries the capture neighbor's
708 pins in its own order, from north to south, channel 0 first. Each
channel brings ``cap<c>_valid``, ``cap<c>_first``, ``cap<c>_dq[0]`` to
``[127]``, ``cap<c>_dmi[0]`` to ``[15]``, ``cap<c>_par[0]`` to ``[15]``,
``ca<c>_valid`` and ``ca<c>_bits[0]`` to ``[13]``, on M4 at 0.24 um. The
north edge carries ``ts_value[0]`` to ``[47]`` and ``xtrig_out`` on M5 at
1.2 um from the west, and ``core_clk`` over the first lane group's channel
(x = 141.6 um), where the block's clock trunk starts, with ``core_rst_n``
2.4 um east of it. The table below was generated from the signed-off
layout. The east edge carries the APB ports, then
``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]`` and ``scan_out[0]``
to ``[15]``, on M4 at 1.2 um from the north. The south edge has no pins. A
side pin is 0.240 x 0.024 um and a north pin 0.024 x 0.240 um.

The table gives the center of the first and the last pin of each group in
um from the die's lower left corner. It is generated from ``lpc_pins.csv`` of
the base views by ``flow/handoff/pin_table.py`` (``make
integration-pins``), and should not be edited by hand. The pin map and the
LEF abstract of the release 1.2 base are byte for byte those of release
1.1, so the table is unchanged.

.. begin pin table

.. csv-table::
   :header: "pins", "dir", "edge", "layer", "count", "first (um)", "last (um)", "pitch (um)"

   "``ts_value[0]`` to ``ts_value[47]``", "input", "north", "M5", "48", "x = 8.172", "x = 64.572", "1.200"
   "``xtrig_out``", "output", "north", "M5", "1", "x = 65.772", "", ""
   "``core_clk``", "input", "north", "M5", "1", "x = 141.612", "", ""
   "``core_rst_n``", "input", "north", "M5", "1", "x = 144.012", "", ""
   "``cap0_valid``", "input", "west", "M4", "1", "y = 176.652", "", ""
   "``cap0_first``", "input", "west", "M4", "1", "y = 176.412", "", ""
   "``cap0_dq[0]`` to ``cap0_dq[127]``", "input", "west", "M4", "128", "y = 176.172", "y = 145.692", "0.240"
   "``cap0_dmi[0]`` to ``cap0_dmi[15]``", "input", "west", "M4", "16", "y = 145.452", "y = 141.852", "0.240"
   "``cap0_par[0]`` to ``cap0_par[15]``", "input", "west", "M4", "16", "y = 141.612", "y = 138.012", "0.240"
   "``ca0_valid``", "input", "west", "M4", "1", "y = 137.772", "", ""
   "``ca0_bits[0]`` to ``ca0_bits[13]``", "input", "west", "M4", "14", "y = 137.532", "y = 134.412", "0.240"
   "``cap1_valid``", "input", "west", "M4", "1", "y = 134.172", "", ""
   "``cap1_first``", "input", "west", "M4", "1", "y = 133.932", "", ""
   "``cap1_dq[0]`` to ``cap1_dq[127]``", "input", "west", "M4", "128", "y = 133.692", "y = 103.212", "0.240"
   "``cap1_dmi[0]`` to ``cap1_dmi[15]``", "input", "west", "M4", "16", "y = 102.972", "y = 99.372", "0.240"
   "``cap1_par[0]`` to ``cap1_par[15]``", "input", "west", "M4", "16", "y = 99.132", "y = 95.532", "0.240"
   "``ca1_valid``", "input", "west", "M4", "1", "y = 95.292", "", ""
   "``ca1_bits[0]`` to ``ca1_bits[13]``", "input", "west", "M4", "14", "y = 95.052", "y = 91.932", "0.240"
   "``cap2_valid``", "input", "west", "M4", "1", "y = 91.692", "", ""
   "``cap2_first``", "input", "west", "M4", "1", "y = 91.452", "", ""
   "``cap2_dq[0]`` to ``cap2_dq[127]``", "input", "west", "M4", "128", "y = 91.212", "y = 60.732", "0.240"
   "``cap2_dmi[0]`` to ``cap2_dmi[15]``", "input", "west", "M4", "16", "y = 60.492", "y = 56.892", "0.240"
   "``cap2_par[0]`` to ``cap2_par[15]``", "input", "west", "M4", "16", "y = 56.652", "y = 53.052", "0.240"
   "``ca2_valid``", "input", "west", "M4", "1", "y = 52.812", "", ""
   "``ca2_bits[0]`` to ``ca2_bits[13]``", "input", "west", "M4", "14", "y = 52.572", "y = 49.452", "0.240"
   "``cap3_valid``", "input", "west", "M4", "1", "y = 49.212", "", ""
   "``cap3_first``", "input", "west", "M4", "1", "y = 48.972", "", ""
   "``cap3_dq[0]`` to ``cap3_dq[127]``", "input", "west", "M4", "128", "y = 48.732", "y = 18.252", "0.240"
   "``cap3_dmi[0]`` to ``cap3_dmi[15]``", "input", "west", "M4", "16", "y = 18.012", "y = 14.412", "0.240"
   "``cap3_par[0]`` to ``cap3_par[15]``", "input", "west", "M4", "16", "y = 14.172", "y = 10.572", "0.240"
   "``ca3_valid``", "input", "west", "M4", "1", "y = 10.332", "", ""
   "``ca3_bits[0]`` to ``ca3_bits[13]``", "input", "west", "M4", "14", "y = 10.092", "y = 6.972", "0.240"
   "``apb_clk``", "input", "east", "M4", "1", "y = 177.420", "", ""
   "``apb_rst_n``", "input", "east", "M4", "1", "y = 176.220", "", ""
   "``apb_psel``", "input", "east", "M4", "1", "y = 175.020", "", ""
   "``apb_penable``", "input", "east", "M4", "1", "y = 173.820", "", ""
   "``apb_pwrite``", "input", "east", "M4", "1", "y = 172.620", "", ""
   "``apb_paddr[0]`` to ``apb_paddr[15]``", "input", "east", "M4", "16", "y = 171.420", "y = 153.420", "1.200"
   "``apb_pwdata[0]`` to ``apb_pwdata[31]``", "input", "east", "M4", "32", "y = 152.220", "y = 115.020", "1.200"
   "``apb_pstrb[0]`` to ``apb_pstrb[3]``", "input", "east", "M4", "4", "y = 113.820", "y = 110.220", "1.200"
   "``apb_prdata[0]`` to ``apb_prdata[31]``", "output", "east", "M4", "32", "y = 109.020", "y = 71.820", "1.200"
   "``apb_pready``", "output", "east", "M4", "1", "y = 70.620", "", ""
   "``apb_pslverr``", "output", "east", "M4", "1", "y = 69.420", "", ""
   "``scan_en``", "input", "east", "M4", "1", "y = 68.220", "", ""
   "``test_mode``", "input", "east", "M4", "1", "y = 67.020", "", ""
   "``scan_in[0]`` to ``scan_in[15]``", "input", "east", "M4", "16", "y = 65.820", "y = 47.820", "1.200"
   "``scan_out[0]`` to ``scan_out[15]``", "output", "east", "M4", "16", "y = 46.620", "y = 28.620", "1.200"
   "``VDD``", "supply", "over the die", "M9", "18", "x = 16.160", "x = 356.160", "20.000"
   "``VSS``", "supply", "over the die", "M9", "18", "x = 6.160", "x = 346.160", "20.000"

.. end pin table

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, func (ps)
     - period, shift (ps)
     - uncertainty, setup / hold (ps)
   * - ``core_clk``
     - ``core_clk``, north edge
     - 937.5
     - 10,000
     - 28 / 8
   * - ``apb_clk``
     - ``apb_clk``, east edge
     - 5,000
     - 10,000
     - 150 / 8

The two clocks are asynchronous. Every path between them is bounded by one
core period without clock latency and has no hold check.

The clock insertion delay of the block is capped at 350 ps at every corner,
so that the block balances with the capture and timebase neighbors. The
figures below are the earliest and the latest arrival at the register clock
pins and at the macro clock pins of the mended base layout of release 1.2,
from ``make check-insertion`` with that layout's final extraction
(``runs/release_1_2.rst``, section Base revision). The cap is met at every
corner, at SS by 8.2 ps. The macro clock pins sit behind their clock gates,
which hang on the trunk ahead of the register taps. The ECO revision's
figures, which are release 1.1's, are given in section ECO revision.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` registers (ps)
     - ``core_clk`` macro clock pins (ps)
     - ``apb_clk`` registers (ps)
   * - SS
     - 234.5 to 341.8
     - 167.8 to 286.7
     - 59.9 to 76.3
   * - TT
     - 191.1 to 280.7
     - 135.0 to 226.5
     - 46.1 to 59.1
   * - FF
     - 166.6 to 249.8
     - 117.4 to 196.7
     - 38.8 to 50.5

The port delays count from the mean clock arrival at the registers, so the
neighbors must launch and capture against that arrival. In the SDC each
port delay names, as ``-reference_pin``, the register clock pin nearest the
mean at every corner. The mean arrivals are the same in both modes. The
base views of release 1.2 give:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - reference pin
   * - ``core_clk``
     - 291.9
     - 237.2
     - 208.6
     - ``g_chan[0].u_tracker.pair_last$_SDFF_PN0_/CLK``
   * - ``apb_clk``
     - 67.7
     - 52.3
     - 44.3
     - ``u_apb.apb_prdata[22]$_SDFFCE_PN0P_/CLK``

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain. Either can be applied alone, and both clocks
must run during a reset. The minimum lengths and the effects are those of
the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 24 ns
     - every core register, queue, trace and ring restarts, macro contents are kept, and APB transfers complete with ``apb_pslverr``
   * - ``apb_rst_n``
     - 20 ns
     - the APB slave alone, while the core keeps checking, logging and triggering

An APB transfer that the master holds through an APB reset, and that the
core has already performed, is completed after the release from the core's
stored answer and is not sent to the core again.

Both resets have no input delay, because they relate to no clock edge. Their
paths are bounded by one core period (937.5 ps) without clock latency and
have no hold check. In test mode the synchronizers pass their reset input
directly, so the tester drives both resets.

Port budgets
------------

The neighbors are modeled by a ``BUFx4_ASAP7_75t_L`` driving every input
and a load of 5 fF on every output. Cells and nets take derates of 5%,
early and late, and the fakeram macros 10%. The delays are outside the
block, counted from the mean clock arrival, and the block's share at SS
follows from them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, max / min (ps)
     - shift, max / min
     - block's share at SS (ps)
   * - ``cap<c>_*``, ``ca<c>_*``
     - ``core_clk``
     - 330 / 0, input
     - 40% of the period / 0
     - 579, input buffer, up to 85 um of wire and setup
   * - ``ts_value``
     - ``core_clk``
     - 420 / 0, input
     - 40% of the period / 0
     - 489
   * - ``xtrig_out``
     - ``core_clk``
     - 470 / 0, output
     - 40% of the period / 0
     - 439, clock to output and a short wire
   * - APB inputs and outputs
     - ``apb_clk``
     - 2,000 / 0
     - 40% of the period / 0
     -
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 40% of the period / 0
     - 40% of the period / 0
     -
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 40% of the period / 0
     - 40% of the period / 0
     -

The shares are the implementation plan's, section Timing budgets, at the
937.5 ps period with 28 ps of setup uncertainty.

Timing
------

The reports of the base views, each from its own corner with that corner's
SPEF and the mode's SDC, give these figures for the mended base layout of
release 1.2:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - corner
     - worst slack (ps)
     - failing endpoints
     - worst endpoint
   * - func
     - setup
     - SS
     - +25.3
     - 0
     - ``u_regfile.table_rdata[7]$_DFFE_PP_/D``
   * - func
     - hold
     - FF
     - +9.9
     - 0
     - ``u_regfile.table_rdata[11]$_DFFE_PP_/SI``
   * - shift
     - setup
     - SS
     - +5,304.6
     - 0
     - ``u_apb.req_addr[14]$_DFFE_PP_/D``
   * - shift
     - hold
     - FF
     - +9.9
     - 0
     - ``u_regfile.table_rdata[11]$_DFFE_PP_/SI``

Sign-off of the same layout reads setup +25.3 ps at SS on the same path
(from ``u_regfile.access_addr[7]``) and hold +9.9 ps at FF in both modes,
so the standalone SDC times the block as the project's constraints do. The
hand-off reports give slack alone, and the slew and capacitance limits rest
on sign-off, which found no pin over them.

The core reset copy (``u_readback.rst_q``), the APB reset copy
(``u_apb.rst_q``) and the ``xtrig_out`` register are cleared asynchronously
by their synchronized reset. In functional mode the reports time the
recovery and removal of these three flops as the group ``asynchronous``,
with at least +670.8 ps of recovery at SS and +33.0 ps of removal at FF. In
shift mode the synchronizers are bypassed and the group is not reported.

Every one of the 1,307 clock gate enables was timed in both revisions of
release 1.1. The least setup slack at SS was +100.2 ps in release 1.1's base
revision, at the enable of lane 3's side macro gate on a path from the core
reset copy, and +85.7 ps in its ECO revision, at lane 7's side macro gate
(``scripts/gate_enables.tcl`` on each revision's sign-off run,
``runs/release_1_1.rst``, fifth part). The release 1.2 base has the same
1,307 gates, and these slacks are release 1.1's.

Supplies and feed points
------------------------

The block has one supply, ``VDD`` at 0.7 V (0.63 V at SS and 0.77 V at
FF), and its ground ``VSS``. Each has 18 straps on M9, 1.6 um wide, from
y = 2.15 to 181.45 um and at 20 um pitch, interleaved with the other's (see
the pin table). Below them a mesh on M7 and M8, straps on M5 and M6 and the
M1 and M2 rails carry the current, and the macros have a grid of their own
from M4 to M5.

The chip grid must land its via arrays on every second strap of each rail,
40 um apart along the strap, each covering 16 um of strap. These feed points
are the ones that the block's IR drop was analyzed with, and whole straps
must not be assumed. ``scripts/power_sources.tcl`` writes them from the
straps into ``signoff/lpc.power.toml`` as five points 4 um apart across each
16 um.

.. list-table::
   :header-rows: 1

   * - rail
     - straps fed (x, um)
     - feed point centers (y, um)
     - feed points
   * - ``VDD``
     - 16.16 to 336.16, every 40
     - 31.8, 71.8, 111.8, 151.8
     - 36
   * - ``VSS``
     - 26.16 to 346.16, every 40
     - 11.8, 51.8, 91.8, 131.8, 171.8
     - 45

The limit is 3% of the supply on each rail, 21 mV at 0.7 V.

Static IR drop
~~~~~~~~~~~~~~

The hand-off analyzes each rail at TT in the functional mode with PDNSim
(``analyze_power_grid``), fed at the feed points above. The cells draw their
power at the bench workload's activity, which the revision's sign-off run
writes for every pin of its final netlist into ``activity/activity.tcl`` of
its output folder (``build/signoff/lpc`` for the base revision and
``build/signoff/lpc_eco`` for the ECO revision, or ``LPC_HANDOFF_ACTIVITY``).
Sign-off must therefore run before the hand-off, as it does in ``make
release``. The IR step stops when the file is missing or when fewer than 95%
of the design's pins and ports get an activity from it, the share that
sign-off requires of its own power analysis. The report header names the
file and the share. Each macro draws its Liberty power at that activity
plus the specification's power at full write rate, 4 mW for a 256x128 macro
and 2 mW for a 256x64 macro. The grid has the database's layer and via
resistances, with V9 at V8's 6.3 ohm, and M8 and M9 at the extraction rules'
8.4 and 8.9 ohm/um (0.336 and 0.356 ohm per square at their 40 nm width),
because the platform's RC settings stop at V8. The same session repeats the
analysis with every input toggling in a tenth of its clock's cycles in
place of the workload.

Sign-off's ``ir`` check uses the same solver, activity and macro power. The
two differ in the points below.

.. list-table::
   :header-rows: 1

   * - item
     - hand-off
     - sign-off
   * - cell power
     - OpenSTA with the workload on the hand-off's TT SPEF and functional SDC, read by PDNSim
     - sign-off's power run with the same workload on its own extraction and SDC, given to PDNSim for each instance
   * - feed points
     - the points of ``signoff/lpc.power.toml`` (180 on ``VDD``, 225 on ``VSS``), given to PDNSim as 1.6 um sources
     - the same points, made 1.6 um pin shapes on the straps in place of the block pins
   * - M8 and M9
     - 0.336 and 0.356 ohm per square
     - 0.401 ohm per square (M7's), since the kit gives none
   * - vias
     - V1 to V8 from the platform's RC settings, V9 at 6.3 ohm
     - the same

The base views of release 1.2 give the figures below, beside sign-off's
``ir`` check of the same layout:

.. list-table::
   :header-rows: 1

   * - analysis of the base revision
     - power (mW)
     - ``VDD`` worst drop
     - ``VSS`` worst rise
   * - hand-off, workload
     - 111
     - 10.4 mV (1.48%)
     - 9.3 mV (1.33%)
   * - hand-off, input activity of 0.1
     - 185
     - 18.6 mV (2.65%)
     - 16.3 mV (2.33%)
   * - sign-off
     - 111.23
     - 10.8 mV (1.54%)
     - 9.68 mV (1.38%)

With the workload the hand-off's power is sign-off's, since both read the
same activity file, which covers every pin. Its drop is 0.4 mV below
sign-off's on each rail. The two analyses differ in the points listed
above, and which of them gives the difference has not been separated. The
input activity of 0.1 gives 112.9 mW of cells and Liberty macro power, plus
the 72 mW of write power. That report stays beside the workload's,
labelled with its activity. It is not the specification's condition.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. The ``core_clk``
flops are ordered along a serpentine of columns from west to east and cut
into chains 0 to 14, and the ``apb_clk`` flops form chain 15. The seven
flops with an asynchronous reset (the two flops of each reset synchronizer,
the reset copy of each clock and the ``xtrig_out`` register) are in no
chain. The scan flop has only an inverted output, so a chain of odd length
shifts its data out inverted. The mend's three new ``apb_clk`` flops
lengthen chain 15 of the release 1.2 base to 83 flops, so that chain now
shifts its data out inverted. The eight new flops of release 1.1's ECO
revision lengthen chains 2 and 3.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops, base revision (release 1.2)
     - flops, ECO revision (release 1.1)
     - shifted out inverted
   * - 0, 5, 10
     - ``core_clk``
     - 889
     - 889
     - in both revisions
   * - 2
     - ``core_clk``
     - 890
     - 897
     - in the ECO revision
   * - 3
     - ``core_clk``
     - 890
     - 891
     - in the ECO revision
   * - 1, 4, 6 to 9, 11 to 14
     - ``core_clk``
     - 890
     - 890
     - no
   * - 15
     - ``apb_clk``
     - 83
     - 80
     - in the base revision

These lengths come from ``make scan-shift`` on each revision's signed-off
layout, which shifted a pattern through all 16 chains of the final netlist
(13,430 scan flops in the release 1.2 base and 13,435 in release 1.1's ECO
revision).

Shift mode holds ``scan_en`` and ``test_mode`` at 1. Every clock gate is
then open and the reset synchronizers are bypassed. Both clocks shift at
100 MHz in ``lpc_shift.sdc``, with port delays of 40% of the period. In
functional mode both inputs must be held at 0, as ``lpc_func.sdc`` assumes,
and ``scan_out`` then follows the last flop of each chain.

ECO revision
------------

The ECO revision keeps the clean burst that follows each logged error, as
the interface specification's section ECO revision defines, and ``ID``
reads revision 2. It adds one flop and a few gates to each trace writer's
write enable and stop logic. Its ports, pins, clocks, resets and supplies
are those of the base revision, so the pin map, the port budgets and the
feed points above stand for both.

The ECO is made by ``make eco`` (variant ``ecofn``), and its views are
built into ``build/handoff/eco`` with ``make handoff REV=eco``. The ECO
revision of release 1.2 starts from the routed database of the mended base
(variant ``mend``), and sign-off's ``frozen`` check compares it with the
mended base. The patch places the new cells and then routes every signal
net anew around the clock nets, which keep their wires. The ECO revision's
signal wiring therefore differs from the base's throughout, while its clock
tree is the base's with the new sinks. In release 1.1 the ECO was made on
release 1.1's base. Its ``frozen`` check found 45,183 nets whose wires
differ from the base's, its clock tree was the base's with eight more
sinks, sign-off passed every check of the ECO revision, and ``equiv``
proved all 13,462 registers equal to the patched synthesis
(``runs/release_1_1.rst``, fifth part).

The table sets the views of the release 1.2 base beside those of release
1.1's ECO revision, with the cell counts from ``make eco-count``, which
``make mend`` runs as well, and the clock insertion from ``make
check-insertion``.

.. list-table::
   :header-rows: 1

   * - item
     - base revision (release 1.2)
     - ECO revision (release 1.1)
   * - cells added and removed by the ECO
     - 67 added (3 flops), 71 removed, none moved, by the mend
     - 318 added (8 flops), 127 removed, none moved, none swapped by flavor
   * - cells in the netlist, nets in each SPEF
     - 60,999, 63,996
     - 61,194, 64,191
   * - setup at SS, functional mode
     - +25.3 ps
     - +25.3 ps, at ``g_lane[6].u_trace.follow$_SDFFE_PP0P_/D``
   * - hold at FF, both modes
     - +9.9 ps
     - +7.9 ps, at ``g_lane[1].u_trace.g_slot[1].class_q[19]$_DFF_P_/SI``
   * - setup at SS, shift mode
     - +5,304.6 ps
     - +5,405.2 ps
   * - ``core_clk`` mean arrival at SS / TT / FF
     - 291.9 / 237.2 / 208.6 ps
     - 292.0 / 237.3 / 208.7 ps
   * - ``apb_clk`` mean arrival at SS / TT / FF
     - 67.7 / 52.3 / 44.3 ps
     - 67.4 / 52.2 / 44.2 ps
   * - ``core_clk`` register insertion at SS / TT / FF
     - 234.5 to 341.8 / 191.1 to 280.7 / 166.6 to 249.8 ps
     - 232.6 to 341.9 / 188.9 to 280.4 / 165.8 to 249.7 ps
   * - ``core_clk`` macro clock pins at SS / TT / FF
     - 167.8 to 286.7 / 135.0 to 226.5 / 117.4 to 196.7 ps
     - 166.1 to 286.3 / 133.3 to 226.3 / 115.9 to 196.2 ps
   * - power and IR drop with the workload, ``VDD`` / ``VSS``
     - 111 mW, 1.48% / 1.33%
     - 111 mW, 1.48% / 1.33%
   * - power and IR drop at an input activity of 0.1, ``VDD`` / ``VSS``
     - 185 mW, 2.65% / 2.33%
     - 187 mW, 2.70% / 2.41%

No endpoint fails in any of the timing reports of release 1.1's ECO
revision. Its clock nets keep their wires but drive eight more sinks and
run beside new signal wires, so its clock arrivals differ from those of
release 1.1's base by up to 2.1 ps. Its SDC names reference registers of
its own, as the table below shows, and the chip must use each revision's
own SDC, SPEF and Liberty models.

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin, ECO revision (release 1.1)
   * - ``core_clk``
     - ``g_lane[3].u_trace.g_slot[0].first_q[15]$_DFF_P_/CLK``
   * - ``apb_clk``
     - ``u_apb.apb_prdata[1]$_SDFFCE_PN0P_/CLK``

The LEF abstract and the pin map of release 1.1's ECO revision are byte for
byte those of release 1.1's base, and so those of the release 1.2 base.

Open items
----------

The base revision of release 1.2 is signed off (SIGNOFF PASS with
``--record``, 28 checks passed, ``runs/release_1_2.rst``). Sign-off with
the release bars (``--release``) runs in ``make release``, which has not
run for release 1.2. In release 1.1's release run it passed 29 checks of
the base revision and 30 of the ECO revision, the ``record`` check against
the recorded figures among them, with no check failed or open. Release
1.1's ECO revision is signed off as well (``runs/release_1_1.rst``, fifth
part), and the ECO revision of release 1.2 is still being built. The views
leave these points open for both revisions:

* The Liberty models cover the functional mode only, and their macro timing
  rests on the fakeram's typical view.
* The hand-off reports give slack alone. The slew and capacitance limits
  rest on sign-off.
* The netlist has no supply connections.
* Port register skew at SS is 39.8 ps in the release 1.2 base and 40.4 ps
  in release 1.1's ECO revision, against sign-off's bar of 46.9 ps (5% of
  the period). The earliest port register of both is
  ``u_qualifier.wr_data[18]``, whose clock arrives at 252.1 ps in the
  release 1.2 base, 39.8 ps before that base's mean arrival of 291.9 ps.
  The chip sees the skew as part of the port timing above.

Neither revision leaves a point of its own open. The hand-off IR reports
at an input activity of 0.1 stay under the 3% limit on both rails, in the
release 1.2 base and in release 1.1's ECO revision (see ECO revision).

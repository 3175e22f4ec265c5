Starnberg-LPC implementation plan
=================================

Starnberg-LPC is closed flat in ASAP7 as one sign-off level, ``lpc``, at
1066.7 MHz. The port and register behaviour is defined in the Starnberg-LPC
interface specification. This document gives the units, their timing, the
floorplan, the clock and power structure, and the sizes and margins that
follow from them.

Release 1.1 keeps the function, ports, pins, outline, macro placement,
power grid and pipeline of release 1.0. It gates the clock of every macro
by the macro's enable, to bring the power at TT with the workload to at
most 115 mW, and sets the hold margins at global route for each class of
path.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``g_lane[l].u_checker``
     - ``lpc_lane_checker``
     - input registers, partial check bits of each half, syndrome, inversion flags, class
   * - ``g_lane[l].u_trace``
     - ``lpc_trace_writer``
     - burst buffer until the log decision, data and sideband words, write pointer, stop logic, readback port
   * - ``g_chan[c].u_tracker``
     - ``lpc_cmd_tracker``
     - CA decoding, WCK sync state, command queue and pairing
   * - ``g_chan[c].u_ring``
     - ``lpc_cmd_ring``
     - ring word packing, write pointer, stop logic, readback port
   * - ``u_qualifier``
     - ``lpc_trigger_qualifier``
     - match table, per-lane log and trigger decisions, ``xtrig_out``
   * - ``u_timebase``
     - ``lpc_timebase``
     - ``ts_value`` input register and its copies for the writers
   * - ``u_apb``
     - ``lpc_apb_slave``
     - APB protocol and the APB side of the handshake
   * - ``u_regfile``
     - ``lpc_regfile``
     - core side of the handshake, register map, counters
   * - ``u_readback``
     - ``lpc_readback``
     - readback sequencing and the entry registers
   * - ``u_data_ram``, ``u_side_ram`` in each trace writer, ``u_ram`` in each ring
     - ``lpc_sram_256x128``, ``lpc_sram_256x64``
     - the macro and the clock gate of its clock, whose enable is the macro's ``ce`` (a write or a readback read) and whose test enable is ``test_mode``
   * - wrappers
     - ``lpc_clock_gate``, ``lpc_sync``, ``lpc_reset_sync``
     - ICG with test enable, two-flop synchronizer, reset synchronizer

Cycle notation
--------------

A value is "at the pins in cycle t" when it is present during the core cycle
t and sampled by the rising edge that ends t. The first half of a burst is at
the pins in cycle N - 1 and the second half in cycle N. "Valid in cycle t"
for an internal signal means it is the output of a register and is stable
during cycle t.

Unit interfaces
---------------

Every unit has ``clk`` and ``rst_n``. ``rst_n`` is the output of the core
reset synchronizer. Every unit copies it into a flop that ``rst_n`` clears
asynchronously and that is released at the next edge, so the unit stops at
the fall of the reset while its synchronous clears are timed from a flop.
Synthesis merges these identical copies into one flop for each clock. The
copy also blocks the macro enables, and ``xtrig_out`` is cleared by
``rst_n`` directly. Units with clock gates also have
``test_mode``. Pulses are one cycle wide.

Tracker to lane checkers (per channel, to both of its lanes):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ctx_valid``
     - 1
     - the burst was paired with a command
   * - ``ctx``
     - 11
     - direction [0], bank [4:1], column [10:5]; 0 when ``ctx_valid`` is 0
   * - ``no_cmd``
     - 1
     - class bit 5 of the burst
   * - ``sync_state``
     - 2
     - sync state at the burst's first half

These outputs are registered and valid in cycle N + 2 for the burst whose
second half is at the pins in cycle N. The lane checker samples them at the
edge that ends cycle N + 2.

Lane checker outputs (per lane), valid in cycle N + 3:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cls_valid``
     - 1
     - pulse: a burst completed its check
   * - ``cls``
     - 7
     - class vector
   * - ``out_ctx_valid``, ``out_ctx``
     - 1, 11
     - context of the burst, forwarded from the tracker
   * - ``out_sync_state``
     - 2
     - sync state of the burst

The lane checker also hands the raw burst, the regenerated check bits and
the regenerated flags to its trace writer on a port that both modules share
(defined in ``lpc_lane_checker``).

Qualifier outputs, valid in cycle N + 4: ``lane_log[7:0]`` and
``lane_trig[7:0]`` (pulses). ``xtrig_out`` is the qualifier's output
register, valid in cycle N + 6.

Table port of the qualifier (from the register file, ``core_clk``):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``tbl_wr_en``
     - 1
     - pulse: write one word of one entry
   * - ``tbl_wr_index``
     - 6
     - entry
   * - ``tbl_wr_word``
     - 1
     - 0 ``QUAL_MATCH``, 1 ``QUAL_ACTION``
   * - ``tbl_wr_data``, ``tbl_wr_strb``
     - 32, 4
     - APB write data and byte strobes, merged in the qualifier
   * - ``tbl_rd_index``, ``tbl_rd_word``
     - 6, 1
     - read select
   * - ``tbl_rd_data``
     - 32
     - read data, combinational from the select

Trace writer and ring control (from the register file): ``post_count[7:0]``
(``RING_POST`` for a ring), ``cmd_restart`` and ``cmd_stop`` (pulses).
Status to the register file: ``wptr[7:0]``, ``wrap``, ``stopped``,
``triggered``.

Readback port of each trace writer and ring:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rb_req``
     - 1
     - level from the readback engine, held until ``rb_done``
   * - ``rb_addr``
     - 8
     - entry address, stable while ``rb_req`` is 1
   * - ``rb_done``
     - 1
     - pulse: ``rb_data`` is valid in this cycle
   * - ``rb_data``
     - 256 or 64
     - data word in [127:0] and sideband word in [255:128], or the ring word

Tracker configuration and status (register file): ``rl[6:0]``, ``wl[6:0]``,
``pair_en``, ``wck_pre[7:0]``, ``wck_idle[7:0]``, ``clear_counters``
(pulse); ``status_sync_state[1:0]``, ``queue_count[4:0]``, ``settling``,
``overflow``, ``missed[15:0]``.

The ring takes ``ca_valid`` and ``ca_bits`` from the pins through its own
input register, ``ts_q[47:0]`` from the timebase, and ``trig`` (the OR of
its two lanes' ``lane_trig``, valid in cycle N + 4). ``ts_q`` is
``ts_value`` registered at the pins, so ``ts_q`` in cycle t + 1 is the value
at the pins in cycle t.

The register file counts ``CHECKED`` and ``FAILED`` from ``cls_valid`` and
``cls``, and passes ``inv_check_en`` to the lane checkers.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - edge ending cycle
     - work
     - place
   * - N - 1
     - first half registered, its partial check bits computed in cycle N
     - west edge
   * - N
     - second half and the first half's partial check bits registered
     - west edge
   * - N + 1
     - syndrome, inversion-flag compare, unused parity beats
     - lane checker
   * - N + 2
     - class vector, context and sync state from the tracker
     - lane checker
   * - N + 3
     - every entry matched against every lane, OR per lane
     - qualifier
   * - N + 4
     - OR of eight lanes
     - qualifier, north-west
   * - N + 5
     - ``xtrig_out`` register beside its pin
     - north edge

So ``xtrig_out`` is high in cycle N + 6, one cycle inside the bound of
seven. The log decision is registered in the trace writer at the edge that
ends cycle N + 4, and the macro pair is written at the edge that ends cycle
N + 5. Each lane
sees a burst at most every second cycle, so its macro pair is written at
most every second cycle and a readback waits at most one cycle for a free
one.

Floorplan
---------

The core holds 16 trace macros of 16.72 x 84.0 um and 4 ring macros of
16.72 x 42.0 um, 25,281 um2 together. With about 7,000 um2 of synthesized
cells and a starting utilization of 52%, the core needs 62,080 um2, which at
2:1 is about 352 x 176 um. The height fits two trace macros (168 um) with 8
um to spare. Rows of that spare strip are under 14 um tall, so they get no
taps and are blocked.

The outline was fixed at RTL freeze (commit 308f9b2, the last change to
the RTL). Synthesis of that RTL gave 8,073 um2 of cells, so at 52% with the
macros the core needs 64,142 um2. Twice as wide as tall and rounded up to
whole rows (0.27 um) and sites (0.054 um), it is 358.56 x 179.28 um
(64,282.6 um2, 51.9%). The die adds a margin of 2.16 um on each side and is
362.88 x 183.60 um, or 66,624.8 um2. ``flow/outline.tcl`` sets these sizes,
and the floorplan check fails when the synthesized area no longer gives 52%
within one point. The front end is 93.1 um wide and the gap between the
macro rows is 11.3 um.

From west to east:

.. list-table::
   :header-rows: 1

   * - column
     - width (um)
     - content
   * - front end
     - 85
     - input registers along the west edge, lane checkers in pin order, trackers beside their CA pins, qualifier, timebase and trigger register in the north part
   * - ring column
     - 16.7
     - four ring macros stacked (168 um), pins facing west
   * - lane group c (four)
     - 58.4 each
     - data macros of lanes 2c (top) and 2c + 1 (bottom) facing east, a 25 um channel with both trace writers and the group's entry register, sideband macros facing west
   * - east strip
     - 16
     - APB slave, crossing, register file and readback engine

Groups abut back to back. Top-row macros are flipped about x, so every macro
clock pin lies near the middle row line, where the clock tree's taps are.
The raw burst of a lane (about 160 bits a cycle) crosses the macro field on
M6, which is free over the macros because their obstructions end at M4,
with repeaters in the channels.

The west edge carries 708 pins (177 a channel) on 176 um, one every 0.25
um against a horizontal track pitch of 0.048 um on M4. The pins follow the
capture neighbor's order, channel 0 at the north end, each channel's CA pins
beside its capture pins. The timestamp, cross-trigger, clock and reset sit
on the north edge, and APB and scan (125 pins) on the east edge.

Timing budgets
--------------

Port delays are counted from the mean clock arrival at the registers, so
the clock insertion cancels. At the slow corner, with 28 ps of setup
uncertainty on the 937.5 ps core period, this leaves:

.. list-table::
   :header-rows: 1

   * - path
     - budget (ps)
     - content
   * - capture and CA input to the first register
     - 579
     - input buffer, up to 85 um of wire, setup
   * - ``ts_value`` to its register
     - 489
     - input buffer and a short wire under the north pins
   * - ``xtrig_out`` register to its pin
     - 439
     - clock to output and a short wire
   * - qualifier stage
     - 909
     - broadcast of class and context to every entry, match, OR of up to 48 entries
   * - lane checker to trace writer of channel 3
     - 909
     - about 270 um of M6 with repeaters

Hold margins
~~~~~~~~~~~~

The release 1.0 layout holds 2,817 hold buffers: 1,422 added after the
tree, 1,378 at global route and 17 in the two rounds of the routed-database
ECO. The global-route repair raised every path to the flow's own hold
margin of 20 ps, and 1,058 of its buffers went on scan inputs.

In release 1.1 each class of path keeps at global route the most hold
slack that routing took from any of its endpoints within 30 ps, between
the global route and the routed extraction of release 1.0 at FF
(``runs/hold_recovery.rst``):

.. list-table::
   :header-rows: 1

   * - class of the endpoint's worst hold path
     - most taken by routing (ps)
     - margin at global route (ps)
   * - shift path between neighbours on one leaf net
     - 6.0
     - 6
   * - other shift path
     - 9.6
     - 10
   * - macro input
     - 15.2
     - 16
   * - from or to a port
     - 17.7
     - 18
   * - any other path
     - 20.5
     - 21

The scan chains run from the latest clock leaf to the earliest, so that a
change of leaf never goes to a later clock. Sign-off's hold check at FF
stays the bar, and the layout should hold at most 2,000 hold buffers.

Clock
-----

``core_clk`` enters on the north edge over the first lane group's channel,
where the clock trunk drops to the middle row. From there the front end,
which holds about 8,200 of the 13,350 registers, is one hop west, and the
east strip two hops east. At the middle of the edge, 40 um further east,
the latest register came 20 ps later at SS, because the pin's own drive
(a ``BUFx4`` in the constraints) then carries 46 um of wire.

The trunk is SLVT ``BUFx24`` and ends in 18 taps: eight in the front end,
two in each channel and two in the east strip. Each tap drives the
registers and clock gate copies of its region through a tree of the
builder's, and no clock net spans a macro column. The gate copies (each
with at most 24 registers within 15 um) take the place of a buffer level.
Taps nearer the pin are delayed to the mean of the latest, so that every
region's registers arrive together. The macro clocks hang on the same tree
through a clock gate each (see Macro clocks below).

The cap of 350 ps at SS is shared out along the path to the latest front
end register as follows. The trunk's stages are long (about 90 um), and
each costs 40 to 50 ps, mostly in the wire. The built column is the tree
stage of variant ``trk2`` of release 1.0 (placement parasitics, clock wires
on M5), for register ``u_qualifier.g_entry[29].entry_col[3]``.

.. list-table::
   :header-rows: 1

   * - level
     - budget at SS (ps)
     - built at SS (ps)
   * - pin to root buffer
     - 15
     - 6.2
   * - root to the foot of the drop (88 um)
     - 50
     - 43.2
   * - foot to the front end node (94 um)
     - 50
     - 49.9
   * - front end node to the node of its half (91 um)
     - 40
     - 40.5
   * - node of the half to the tap (91 um)
     - 40
     - 40.3
   * - tap to the builder's branch buffer
     - 25
     - 24.3
   * - branch buffer to the leaf buffer
     - 40
     - 41.7
   * - leaf buffer to the gate copy
     - 35
     - 33.8
   * - gate copy to the register
     - 30
     - 14.4
   * - total
     - 325
     - 294.3
   * - routing and extraction
     - 25
     -

The latest register of that tree stage (321.9 ps at SS, 263.7 ps at TT and
233.7 ps at FF) sits behind the northern tap of the fourth channel, which
the trunk reaches over the east half in three hops. On the signed-off
layout of release 1.0, timed with its final extraction, the registers
arrive from 215.0 to 319.7 ps at SS, 175.9 to 259.6 ps at TT and 153.7 to
229.7 ps at FF, the latest behind a tap of the fourth and the third lane
group (``runs/clean_signoff_2.rst``).

Macro clocks
~~~~~~~~~~~~

Each macro clock pin is driven by the clock gate of its SRAM wrapper, an
SLVT ``ICGx4`` whose enable is the macro's ``ce`` and whose test enable is
``test_mode``. The macro's own ``ce_in`` still takes ``ce``, so an open gate
changes nothing but power. The gate takes the place of the ``BUFx8`` that
fed each macro clock pin in release 1.0 and is sized like it for the pin's
25 fF, about as much as forty register clock pins. The macro gates are not
split into copies like the gates of the registers.

The flow takes each gate's clock pin off the clock net before the tree is
built. Once the tree stands, the gate is placed just outside the macro edge
that carries the clock pin and is hung on the ungated tree net, trunk
included, within 40 um of the box of the net's pins, whose arrival puts the
macro pin about 75 ps ahead of the registers that drive the macro at SS. A
tree net feeds at most three macro gates. The first choice assumes a gate
delay. The delay of each gate (about 52 ps at SS) is then measured and its
feed chosen again once. On the tap nets, with the 55 ps lead of release
1.0, the gates came about 13 ps later than the buffers had, and hold repair
put 316 buffers on macro inputs after the tree instead of 143. With the
trunk, 17 of the 20 gates hang one or two levels above the taps, and the
macro inputs took 40 (``runs/hold_recovery.rst``).

The gate's clock pin therefore leads the registers that launch its enable
by 80 ps or more, one or two tree levels and the gate. The enable (``macro_ce`` =
``write_en | read_go`` in a trace writer, ``ram_ce`` = ``write | read_go``
in a ring) must meet the gate's setup at that earlier edge, which leaves
it this budget at SS (design review, finding P1):

.. list-table::
   :header-rows: 1

   * - item
     - ps at SS
   * - core period
     - 937.5
   * - lead of the gate's clock pin over the launching registers
     - -80
   * - setup uncertainty
     - -28
   * - OCV on the clock levels that the two paths do not share
     - about -4
   * - left for the enable path and the gate's setup
     - about 825

The enables are a few gates after registers. A gate on the trunk leads by
up to about 150 ps, which leaves about 755 ps. At global route of the first
release 1.1 layout the worst enable kept +141.5 ps at SS
(``g_lane[6].u_trace.u_side_ram``, ``runs/hold_recovery.rst``). Sign-off's
setup check at SS covers them, and the run record names the worst enable
path.

In release 1.0 the macro pin's lead of about 40 ps at FF covered the
macros' 50 ps hold time and the 8 ps hold uncertainty (design review,
finding R9). The gate moves the common point of the clock paths of a macro
input's hold check up one tree level, which costs about 4 ps of common-path
credit at FF (design review, finding P3). R9 is therefore judged as hold
slack at FF with OCV once the tree is built, and the gate's size or its tap
is chosen to keep it. The hold buffers that the repair adds on macro inputs
after the tree and at global route show what it costs.

Power
-----

The goal of release 1.1 is at most 115 mW at TT with the workload, as
sign-off's power analysis measures it: the bench's workload on the final
netlist at the 0.9375 ns period, with the extracted parasitics.

Sign-off counts two parts for each macro and adds them. The first is the
macro's own Liberty power at the workload's activity. The fakeram view
charges 1.345 pJ on each edge of the clock pin, whether the macro is enabled
or not, and leaks 128.9 uW, the same for both sizes. Its data pins carry
0.013 pJ a transition with or without a write, so the view holds no write
energy of note. The second part is the power that the specification states
for each macro at full write rate, 4 mW for a trace macro and 2 mW for a
ring macro (the interface specification, section Power). Sign-off adds it
to every instance whatever the workload writes. The workload enables the
trace macros in 0.5 to 0.75% of its cycles and the ring macros in 1.6 to
5.5%, where full rate is a write every second cycle.

Release 1.1 estimate
~~~~~~~~~~~~~~~~~~~~

With its clock gated, a macro's clock pin is charged only in the cycles in
which the macro is enabled. Clocked in every cycle it draws 2.87 mW (two
edges of 1.345 pJ every 0.9375 ns), so the 20 clock pins draw at most about
1.2 mW when every trace macro is taken at 1% of the cycles and every ring
macro at 6%.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - macros, specification's figure at full write rate (16 x 4 + 4 x 2)
     - 72.0
   * - macros, leakage (20 x 128.9 uW)
     - 2.6
   * - macros, gated clock pins
     - about 1.2
   * - cells (clock network, registers, logic), as in release 1.0
     - 33.6
   * - signed-off release 1.0 layout above the release 1.0 breakdown
     - 2.0
   * - block
     - about 111

The macros come to 75.8 mW. The cells are taken from the release 1.0
breakdown below, because the 20 macro gates take the place of the 20 macro
clock buffers and the logic is unchanged. That breakdown (165.6 mW) comes
from the first clean-checkout layout, while the signed-off layout read
167.6 mW (``runs/clean_signoff_2.rst``), so the estimate carries the
difference (design review, finding P2). This leaves about 4 mW of the goal.
Sign-off of the release 1.1 base layout (SIGNOFF PASS, ``runs/release_1_1.rst``,
fifth part) read 111.22 mW at TT with the workload. The parts below are
sign-off's per-instance power of that run, summed by cell: the macros, the
clock network (clock gates and the clock tree's buffers), the registers and
the other cells.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - macros (72.0 stated, 3.30 Liberty)
     - 75.30
   * - clock network
     - 15.90
   * - registers
     - 8.62
   * - combinational logic
     - 11.41
   * - block
     - 111.22

Leakage (2.83 mW) is counted within the parts. The clock network draws
about 3 mW more than in the release 1.0 breakdown, and the macros 56.7 mW
less, since their clock pins now toggle only in cycles with ``ce``. The ECO
revision reads 111.44 mW.

Release 1.0 figures
~~~~~~~~~~~~~~~~~~~

The figures in this part are release 1.0's, from sign-off's power analysis
of the first clean-checkout layout (``runs/clean_signoff.rst``). The block
drew 165.6 mW at TT, of which 132.0 mW is the macros. On the 0.0643 mm2
core this is 2.58 W/mm2. With the clock of every macro running in every
cycle, each macro was counted as follows.

.. list-table::
   :header-rows: 1

   * - part
     - each trace macro (mW)
     - each ring macro (mW)
   * - clock pin, 2 x 1.345 pJ every 0.9375 ns
     - 2.87
     - 2.87
   * - leakage
     - 0.13
     - 0.13
   * - Liberty, data pins and output nets included
     - 3.00
     - 3.00
   * - specification's figure at full write rate
     - 4.00
     - 2.00
   * - counted by sign-off
     - 7.00
     - 5.00

So the 16 trace macros at 7.00 mW and the 4 ring macros at 5.00 mW come to
132.0 mW, of which 60.0 mW is Liberty's (57.4 mW of it the clock pins) and
72.0 mW the specification's.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - macros
     - 132.0
   * - clock network
     - 13.0
   * - registers
     - 8.6
   * - combinational logic
     - 12.0
   * - block
     - 165.6

An estimate of 115 mW made before that run took the specification's 72 mW
as the whole power of the macros and allowed 43 mW for the cells. The cells
drew 33.6 mW, and sign-off added the views' 60.0 mW on top of the 72 mW
(design review, finding C4). Release 1.0's estimate (166 mW) and its drop
budget followed sign-off's figure, because the drop is judged at it.

Supply grid and drop
~~~~~~~~~~~~~~~~~~~~

M1 and M2 rails, M5 and M6 straps, a macro grid from M4 to M5 and a mesh on
M7 to M9 carry the current. The M9 straps are the block's supply pins. The
chip grid's via arrays land on them on a lattice of about 40 um for each
rail, each covering about 16 um of strap, and the drop is analyzed with
those feed points and never with whole straps.

At 0.7 V the specification's limit of 3% is 21 mV on each rail. A static
drop scales with the current, so with the same spread of current each rail
reaches the limit at the power given below. The figures are release 1.0's,
from the first clean-checkout layout (``runs/clean_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - rail
     - feed points
     - drop at 165.6 mW (mV)
     - worst point
     - limit reached at (mW)
   * - VDD
     - 180
     - 14.8 (2.11%)
     - clock buffer at (247.2, 126.6) um
     - 236
   * - VSS
     - 225
     - 13.2 (1.89%)
     - clock buffer at (93.6, 96.7) um
     - 263

VDD binds and keeps 6.2 mV of its 21 mV. The macros' 132.0 mW does not
depend on the layout, so in release 1.0 the cells could grow by about 70
mW, to about 104 mW, before the drop reached the limit, as long as the
added current spread like the present one. Release 1.1 keeps the grid and
the feed points and is estimated at about 56 mW less than the signed-off
release 1.0 layout, almost all of it in the macro clock pins. Its drop is
judged by sign-off's IR analysis of the release 1.1 layout.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells (32 entries)
   * - lane checkers
     - 14,000
   * - trace writers
     - 11,000
   * - qualifier
     - 12,000
   * - command trackers and rings
     - 4,500
   * - APB, register file, readback, timebase
     - 6,500
   * - total
     - about 48,500 before scan, about 15,000 flops

``QUAL_ENTRIES`` moves the size most, by 90 to 870 cells an entry because the
table's read multiplexer and OR trees change shape, and is set from synthesis
to bring the count nearest 50,000. The count excludes buffers, ties and
macros, as sign-off counts logic cells.

.. list-table::
   :header-rows: 1

   * - ``QUAL_ENTRIES``
     - logic cells after synthesis
   * - 32
     - 49,064
   * - 34
     - 49,339
   * - 35
     - 50,206

So ``QUAL_ENTRIES`` is 35. The figures come from the runs recorded in
``runs/qual_entries.rst``.

ECO revision
------------

The ECO keeps the clean burst after each logged error, as the interface
specification's section ECO revision defines. In the RTL it adds one flop
and a few gates to each trace writer's write enable and stop logic. In
release 1.0, copied into a routed database from the new synthesis, it took
291 cells (8 flops) and removed 134 on the second layout, within the limit
of 400 added or moved cells.
The base layout keeps the trace-writer channels at low density for it. The
frozen design's RTL and scripts stay as they are, and the change is a patch
applied to a copy, with its own sign-off configuration under the same
limits.

In release 1.1 the ECO is made again on the release 1.1 base. Its new write
enable for the following burst is part of ``write_en`` and so reaches
``macro_ce``, which opens the clock gates of the lane's two macros for the
following burst as for any other write. It adds a path to the gate enables,
which must meet the enable budget of section Clock.

The ECO's testbench run covers these cases, each against the base
revision's behaviour:

* a logged error followed by a clean burst that no entry logs: both are
  written, and the clean one does not count against ``POST_COUNT``;
* a logged error followed by another logged error: each is written once,
  and the burst after the second is written too;
* the post-trigger count expiring on a logged error: ``STOPPED`` is set only
  after the following burst is written;
* ``STOP`` in ``TRACE_CMD`` between an error and its following burst: the
  following burst is not written;
* ``ID`` reads revision 2.

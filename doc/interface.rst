Starnberg-LPC interface specification
======================================

Starnberg-LPC checks the link protection of a x64 LPDDR5X interface, four
x16 channels at 8533 MT/s, inside a bus-analyzer ASIC. The capture neighbor
deserializes the pins and presents one half burst of every channel in each
core cycle. The block regenerates the link-ECC check bits and the inversion
flags of every byte-lane burst, classifies each mismatch, pairs each burst
with the command that caused it, logs selected bursts into trace memories,
and raises a cross-trigger. Software configures the block and reads the
traces back over APB.

This document defines what is seen at the ports and registers. It is
complete enough to build a reference model and a testbench from.

Ports
-----

All inputs except the clocks and resets are sampled on the rising edge of
their clock. ``c`` is the channel number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1066.7 MHz (0.9375 ns), gated at each macro by the macro's enable (see Power)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cap<c>_valid``
     - in
     - 1
     - core
     - a half burst of channel c is on ``cap<c>_dq``, ``cap<c>_dmi`` and ``cap<c>_par``
   * - ``cap<c>_first``
     - in
     - 1
     - core
     - the half burst is the first half (beats 0 to 7)
   * - ``cap<c>_dq``
     - in
     - 128
     - core
     - eight DQ beats of the channel
   * - ``cap<c>_dmi``
     - in
     - 16
     - core
     - eight DMI beats of the channel
   * - ``cap<c>_par``
     - in
     - 16
     - core
     - eight link-ECC parity beats of the channel
   * - ``ca<c>_valid``
     - in
     - 1
     - core
     - ``ca<c>_bits`` holds a command cycle
   * - ``ca<c>_bits``
     - in
     - 14
     - core
     - CA pins of one CK cycle, rising edge in bits 6:0, falling edge in bits 13:7
   * - ``ts_value``
     - in
     - 48
     - core
     - timestamp from the timebase neighbor
   * - ``xtrig_out``
     - out
     - 1
     - core
     - cross-trigger, driven from a register
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``core_clk``, may stop between transfers while no reset is applied
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - apb
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - apb
     - byte strobes of a write
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - transfer failed
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode, opens every clock gate when 1
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 in the RTL

Capture interface
-----------------

A burst of channel c is two consecutive valid cycles: the first with
``cap<c>_first`` = 1 carries beats 0 to 7, the next with ``cap<c>_first`` = 0
carries beats 8 to 15. Any other sequence is not a burst. A valid second half
that does not follow a first half is ignored, and a first half that is not
followed by a second half in the next cycle is dropped. Neither is counted or
checked.

Within a half burst, in-cycle beat b (0 to 7) is burst beat b for the first
half and 8 + b for the second. Byte lane ``2c + k`` (k = 0 or 1) of channel c
takes these bits of in-cycle beat b:

.. list-table::
   :header-rows: 1

   * - signal
     - bits of lane 2c + k, in-cycle beat b
   * - data byte
     - ``cap<c>_dq[16b + 8k + 7 : 16b + 8k]``
   * - inversion flag (DMI)
     - ``cap<c>_dmi[2b + k]``
   * - parity beat
     - ``cap<c>_par[2b + k]``

A lane's burst therefore has 128 data bits, data bit ``8B + j`` being bit j of
burst beat B, 16 DMI bits and 16 parity bits, bit B of each being burst beat B.
This order is the one the capture neighbor drives. The cycle that holds the
second half is called cycle N of the burst. The two lanes of a channel always
carry one burst together.

A lane sees at most one burst every two cycles, so the block checks 128 bits a
lane in every cycle at full rate, 546.1 Gb/s over the four channels. No burst
is dropped at this rate.

Link code
---------

The link code is a Hsiao SEC-DED code over a 144-bit message, with 9 check
bits. Message bit j is data bit j for j < 128 and DMI bit j - 128 for
128 <= j < 144, both as captured on the bus. The check bits are carried in
parity beats 0 to 8 (check bit i in beat i). Parity beats 9 to 15 must be 0.

Column j of the check matrix is a 9-bit value h(j). The columns are formed by
listing all 9-bit values of weight 3 in increasing numeric order (84 values),
followed by the 9-bit values of weight 5 in increasing numeric order, of
which the first 60 are used. h(0) = 0x007, h(1) = 0x00B, h(83) = 0x1C0,
h(84) = 0x01F and h(143) = 0x11D. Check bit i of a message is the XOR of bit i
of h(j) over every message bit j that is 1.

The syndrome s is the captured check bits XOR the regenerated check bits.

.. list-table::
   :header-rows: 1

   * - syndrome
     - result
   * - 0
     - no link-ECC error
   * - weight 1
     - correctable check-bit error (class bit 1)
   * - equal to a column h(j)
     - correctable data error in message bit j (class bit 0)
   * - any other value
     - uncorrectable error (class bit 2)

Inversion flags
---------------

The sender inverts a byte that has more than four ones and sets its DMI bit.
For each beat of a lane, the captured byte is inverted if its DMI bit is 1.
The regenerated flag is 1 when this recovered byte has more than four ones.
A beat whose regenerated flag differs from its DMI bit is an inversion-flag
mismatch (class bit 4), if ``INV_CHECK_EN`` is set in ``CTRL``. For example,
0x01 with DMI 1 is legal (recovered 0xFE, flag 1), 0x01 with DMI 0 is legal,
and 0xFE with DMI 0 is a mismatch. The regenerated flags are stored with a
logged burst whatever ``INV_CHECK_EN`` is.

Class vector
------------

Every burst gets a 7-bit class. A burst with a nonzero class is a failing
burst.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``CE_DATA``
     - the syndrome equals a data column
   * - 1
     - ``CE_CHECK``
     - the syndrome has weight 1
   * - 2
     - ``UE``
     - the syndrome is nonzero and neither of the above
   * - 3
     - ``PAR_UNUSED``
     - any of parity beats 9 to 15 of the lane is 1
   * - 4
     - ``INV_FLAG``
     - an inversion-flag mismatch in any beat, with ``INV_CHECK_EN`` = 1
   * - 5
     - ``NO_CMD``
     - the burst has no due command, with pairing enabled and settled
   * - 6
     - ``NO_SYNC``
     - the channel's sync state is ``OFF`` or ``STARTING`` at the burst

Command-address decoding
------------------------

The command tracker of channel c decodes each cycle with ``ca<c>_valid`` = 1.
R[6:0] is ``ca<c>_bits[6:0]`` (rising edge) and F[6:0] is
``ca<c>_bits[13:7]`` (falling edge). Codes that are not listed have no effect
on the tracker. Every valid cycle is logged in the command ring whatever its
code.

.. list-table::
   :header-rows: 1

   * - R[2:0]
     - command
     - fields
   * - 3'b011
     - ``RD`` (read, BL16)
     - bank = R[6:3], column = F[5:0]
   * - 3'b010
     - ``WR`` (write, BL16)
     - bank = R[6:3], column = F[5:0]
   * - 3'b001
     - ``CAS``
     - F[0] ``WS_WR``, F[1] ``WS_RD``, F[2] ``WS_FS``, F[3] ``WCK_STOP``

A ``CAS`` with any of ``WS_WR``, ``WS_RD`` or ``WS_FS`` set is a sync
command. A ``CAS`` with ``WCK_STOP`` set is a stop command, and the stop wins
when both are set.

The command context of a burst is 11 bits: direction (0 read, 1 write), bank
(4 bits) and column (6 bits).

WCK sync state
--------------

Each channel has a sync state. It is ``UNKNOWN`` after a core reset,
because the link may still run WCK then, and a sync command seen in
``UNKNOWN`` proves nothing about the state that the command found. The
tracker leaves ``UNKNOWN`` only for ``OFF``, once a whole sync and idle
period has passed without activity, or on a stop command.

.. list-table::
   :header-rows: 1

   * - code
     - state
   * - 0
     - ``UNKNOWN``
   * - 1
     - ``OFF``
   * - 2
     - ``STARTING``
   * - 3
     - ``SYNCED``

The state is defined by the following update, made once for each cycle t
from the events at the pins in that cycle. A burst uses the state as it
stands at the start of the cycle of its first half, before that cycle's
update. An activity event is a ``RD`` or ``WR`` command or a first half of
the channel. A core reset sets the state to ``UNKNOWN`` and idle to
``WCK_IDLE + WCK_PRE + 1``, and the first update after it is made for the
cycle that ends at edge e3 (see Resets), with no events. The configuration
values are those in force in cycle t.

.. code-block:: text

   if stop command:        state = OFF
   elif state == UNKNOWN:
       if sync command:    idle = WCK_IDLE + WCK_PRE + 1
       elif activity event: idle = max(idle, WCK_IDLE)
       elif idle == 0:     state = OFF
       else:               idle = idle - 1
   elif sync command:
       if state == SYNCED: idle = WCK_IDLE
       else:               state = STARTING; timer = WCK_PRE
   elif state == STARTING:
       if timer == 0:      state = SYNCED; idle = WCK_IDLE
       else:               timer = timer - 1
   elif state == SYNCED:
       if activity event:  idle = WCK_IDLE
       elif idle == 0:     state = OFF
       else:               idle = idle - 1

So a first half that arrives k cycles after a sync command in ``OFF`` sees
``STARTING`` for 1 <= k <= WCK_PRE + 1 and ``SYNCED`` from k = WCK_PRE + 2,
if no other command intervenes. Class bit 6 is set in ``OFF`` and
``STARTING``, and in neither ``UNKNOWN`` nor ``SYNCED``.

``WCK_IDLE`` must be at least max(RL, WL) - 1. Otherwise the idle count can
expire between a command and its burst, and a burst on a healthy link is
classed ``NO_SYNC``. The reset value of 64 covers latencies up to 65.

Pairing bursts with commands
----------------------------

Each tracker keeps a queue of 16 expected bursts in issue order. While
``PAIR_EN`` of the channel is 1, every ``RD`` at cycle t is queued with its
context and due cycle t + RL, and every ``WR`` with due cycle t + WL. A
command that finds the queue full is dropped and sets ``OVERFLOW``. While
``PAIR_EN`` is 0 nothing is queued and the queue is empty.

Once per cycle t, before the command of cycle t is queued, the head of the
queue is examined:

* if it is due at t and a first half is at the pins in t, the burst is paired
  with it and takes its context, and the entry is removed;
* if its due cycle has passed, the entry is removed and counted in
  ``MISSED``.

A first half that is not paired has no context. If ``PAIR_EN`` is 1 and the
channel is not settling, it is classed ``NO_CMD``; otherwise it is only
marked as having no context. Both lanes of a channel take the same context,
and the channel's burst removes one entry.

Due cycles are kept modulo 256. An entry is due at t when its due cycle
equals t modulo 256, and has passed when (t - due) modulo 256 lies in 1 to
127. RL and WL must be programmed between 8 and 127. A legal link issues
commands whose bursts come in issue order and at least two cycles apart, so
only the head needs to be examined. With illegal traffic the head-only rule
above decides the outcome.

The queue holds every burst in flight at full rate while max(RL, WL) is at
most 32, or 31 when a burst can be missing. Longer latencies at full rate
overflow it. Whether the queue is full is judged after the head of the same
cycle has been removed. Emptying the queue does not count in ``MISSED``. A
first half without its second half still removes the entry it pairs with.

Writing ``PAIR_EN`` from 0 to 1 empties the queue and starts the settling
window. If t0 is the first cycle in which ``PAIR_EN`` is 1, the window covers
first halves in cycles t0 to t0 + max(RL, WL) + 1. Commands issued before the write
were never queued, so their bursts, which can arrive during the window, are
marked as having no context and not classed. A core reset clears
``PAIR_EN``, so after a core reset every burst has no context until software
has written RL and WL and set ``PAIR_EN`` again. RL and WL must not be
changed while ``PAIR_EN`` is 1. A write that sets ``PAIR_EN`` may change RL
and WL as well, and the new values then apply from t0.

Trigger qualifier
-----------------

The qualifier holds ``QUAL_ENTRIES`` entries (35 in this revision, read in
``ID``). Entry e matches the burst of lane l when all of these hold:

* ``LANE_MASK[l]`` = 1;
* ``CLASS_MASK`` = 0, or ``CLASS_MASK`` AND class is nonzero;
* the context test passes.

The entry compares context when ``MATCH_RD`` and ``MATCH_WR`` are not both
1, or ``BANK_CARE`` or ``COL_CARE`` is nonzero. Such an entry passes the
context test only when the burst has a context, its direction is selected
(``MATCH_RD`` for a read, ``MATCH_WR`` for a write), and bank and column
equal ``BANK`` and ``COL`` in every bit whose care bit is 1. An entry that
does not compare context passes the test for every burst, with or without a
context.

The lane's log decision is the OR of ``LOG`` over the matching entries, and
its trigger decision is the OR of ``TRIG``. After a core reset every entry
is zero and matches nothing.

Cross-trigger
-------------

``xtrig_out`` is 1 in cycle N + 6 when the trigger decision of either lane
of any burst with cycle N is 1, and 0 otherwise. The bound is seven cycles
after the last beat is at the pins. Bursts of different channels that
trigger in consecutive cycles give a longer pulse. The cross-trigger does not
depend on whether the traces run.

Trace memories
--------------

Each lane has a trace of 256 entries in two 256x128 macros, one for the data
and one for the sidebands, written together at the same address. A burst
whose log decision is 1 is written at ``WPTR`` while the trace runs, and
``WPTR`` then advances. When it passes 255 it wraps to 0 and ``WRAP`` is set.
A logged burst is in its macro no later than the end of cycle N + 8.

The clock of a lane's two macros is gated by their enable. It runs only in
a cycle in which the pair is written or read for readback, and stays low in
every other cycle.

.. list-table:: Sideband word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - captured DMI, bit B = burst beat B
   * - 31:16
     - captured parity, bit 16 + B = burst beat B
   * - 40:32
     - regenerated check bits
   * - 56:41
     - regenerated inversion flags, bit 41 + B = burst beat B
   * - 104:57
     - ``ts_value`` in cycle N
   * - 111:105
     - class
   * - 112
     - direction (1 = write)
   * - 116:113
     - bank
   * - 122:117
     - column
   * - 123
     - context valid
   * - 125:124
     - sync state
   * - 127:126
     - 0

The data word holds the 128 captured data bits in the order of the capture
interface. Context fields are 0 when context valid is 0. The syndrome is not
stored, since it is the captured check bits (bits 24:16) XOR the regenerated
ones.

Each trace runs from reset. It stops in either of these ways, and shows it in
``STOPPED``:

* On its own trigger. The first burst of the lane whose trigger decision is 1
  while the trace runs sets ``TRIGGERED``. The trace then writes
  ``POST_COUNT`` more logged bursts and stops after the last of them. With
  ``POST_COUNT`` = 0 it stops after the triggering burst. The triggering
  burst is written if its log decision is 1, and is not counted. Later
  trigger decisions have no further effect.
* On ``STOP`` in ``TRACE_CMD``. No burst is written after the register write
  has taken effect.

``RESTART`` in ``TRACE_CMD`` clears ``WPTR``, ``WRAP``, ``STOPPED`` and
``TRIGGERED``, and the trace runs again. A core reset does the same. Macro
contents are kept through a reset.

Command rings
-------------

Each channel logs its CA cycles into a ring of 256 words in a 256x64 macro.
A word holds two consecutive CA cycles. It opens at a cycle with
``ca<c>_valid`` = 1 while no word is open, which fills slot 0. The next cycle
fills slot 1, with its valid bit equal to ``ca<c>_valid`` in that cycle, and
the word is then written at the ring's ``WPTR``.

.. list-table:: Ring word
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - slot 0 ``ca<c>_bits``
   * - 14
     - slot 0 valid (always 1)
   * - 28:15
     - slot 1 ``ca<c>_bits``, 0 when not valid
   * - 29
     - slot 1 valid
   * - 63:30
     - ``ts_value[33:0]`` in the cycle of slot 0

The ring wraps and stops like a trace. Its trigger is the trigger decision
of either lane of its channel for a burst with cycle N. ``RING_POST`` counts
the words whose slot 1 is at the pins in cycle N + 5 or later. With
``RING_POST`` = 0 no such word is written. Words with an earlier slot 1 are
written while the ring runs but not counted. ``RESTART`` and ``STOP`` in ``RING_CMD`` act
as for a trace. The clock of the ring macro is gated like that of a trace
macro and runs only in a cycle in which a word is written or read for
readback.

Readback
--------

A write to ``RB_CTRL`` reads one entry into an entry register. ``SOURCE`` 0
to 7 selects the trace of that lane and reads both macros at ``ADDR`` in the
same cycle. ``SOURCE`` 8 to 11 selects the ring of channel ``SOURCE`` - 8.
The read uses a cycle that the writer leaves free, so it waits at most one
cycle and never delays or drops a write. The APB write completes after the
entry register is loaded. ``RB_DATA0`` to ``RB_DATA7`` then return the entry:
words 0 to 3 hold the data word (bits 31:0 in word 0), words 4 to 7 the
sideband word. For a ring, words 0 and 1 hold the ring word and words 2 to 7
read 0.

A read and a write of the same address in neighbouring cycles may be ordered
either way. The entry register always holds one whole entry, from one burst,
so words 0 to 7 never mix two bursts. Reading a running trace is allowed, and
software that needs a consistent dump stops the trace first.

APB
---

The slave follows APB with wait states. A transfer of ``apb_paddr`` crosses
into ``core_clk`` through a four-phase handshake, so every transfer has wait
states, three for a single transfer and four or five for a back-to-back
transfer, one whose setup phase directly follows the access phase of the
transfer before it. A write to ``RB_CTRL`` takes one or two more. Addresses
are word aligned and ``apb_paddr[1:0]`` is ignored. Writes honor
``apb_pstrb`` byte by byte on every writable field. Writes to read-only
registers are ignored without an error. ``apb_pslverr`` is 1, with read
data 0 and no effect, for:

* an address that is not in the map;
* a write to ``RB_CTRL`` whose ``SOURCE``, after the byte strobes, is above 11;
* any transfer while the core is in reset, or before the end of the core
  reset has reached the APB side;
* a transfer that a core reset interrupts.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C50_2301
     - [31:16] 0x4C50, [15:8] ``QUAL_ENTRIES``, [7:0] revision (1 base, 2 ECO)
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``INV_CHECK_EN``
   * - 0x0008
     - ``CMD``
     - WO
     -
     - [0] ``CLEAR_COUNTERS``: clears every ``CHECKED``, ``FAILED`` and ``MISSED`` counter and ``OVERFLOW``
   * - 0x000C
     - ``STATUS``
     - RO
     - 0
     - [7:0] ``STOPPED`` of each trace, [11:8] ``STOPPED`` of each ring
   * - 0x0100 + 0x20c
     - ``CHAN_CFG``
     - RW
     - 0
     - [6:0] RL, [14:8] WL, [16] ``PAIR_EN``
   * - 0x0104 + 0x20c
     - ``SYNC_CFG``
     - RW
     - 0x0000_4002
     - [7:0] ``WCK_PRE``, [15:8] ``WCK_IDLE``
   * - 0x0108 + 0x20c
     - ``CHAN_STATUS``
     - RO
     - 0
     - [1:0] sync state, [6:2] queue count, [8] settling, [9] ``OVERFLOW``
   * - 0x010C + 0x20c
     - ``MISSED``
     - RO
     - 0
     - [15:0] entries removed without a burst, wrapping
   * - 0x0110 + 0x20c
     - ``RING_CTRL``
     - RW
     - 0
     - [7:0] ``RING_POST``
   * - 0x0114 + 0x20c
     - ``RING_STATUS``
     - RO
     - 0
     - [7:0] ``WPTR``, [8] ``WRAP``, [9] ``STOPPED``, [10] ``TRIGGERED``
   * - 0x0118 + 0x20c
     - ``RING_CMD``
     - WO
     -
     - [0] ``RESTART``, [1] ``STOP``
   * - 0x0200 + 0x20l
     - ``CHECKED``
     - RO
     - 0
     - bursts checked by lane l, wrapping
   * - 0x0204 + 0x20l
     - ``FAILED``
     - RO
     - 0
     - bursts of lane l with a nonzero class, wrapping
   * - 0x0208 + 0x20l
     - ``TRACE_CTRL``
     - RW
     - 0
     - [7:0] ``POST_COUNT``
   * - 0x020C + 0x20l
     - ``TRACE_STATUS``
     - RO
     - 0
     - [7:0] ``WPTR``, [8] ``WRAP``, [9] ``STOPPED``, [10] ``TRIGGERED``
   * - 0x0210 + 0x20l
     - ``TRACE_CMD``
     - WO
     -
     - [0] ``RESTART``, [1] ``STOP``
   * - 0x0400
     - ``RB_CTRL``
     - RW
     - 0
     - [3:0] ``SOURCE`` (0 to 11), [15:8] ``ADDR``; a write starts a read
   * - 0x0420 + 4k
     - ``RB_DATAk``
     - RO
     - 0
     - word k (0 to 7) of the entry register
   * - 0x1000 + 8e
     - ``QUAL_MATCH``
     - RW
     - 0
     - [3:0] ``BANK``, [7:4] ``BANK_CARE``, [13:8] ``COL``, [19:14] ``COL_CARE``, [20] ``MATCH_RD``, [21] ``MATCH_WR``
   * - 0x1004 + 8e
     - ``QUAL_ACTION``
     - RW
     - 0
     - [6:0] ``CLASS_MASK``, [15:8] ``LANE_MASK``, [16] ``LOG``, [17] ``TRIG``

Unlisted bits read 0. A write-only register reads 0. In ``CHAN_STATUS``
the queue count lags the sync state, the settling flag and ``OVERFLOW`` of
the same read by one core cycle. ``CHECKED`` counts every burst that
completes while the core is out of reset. A burst is counted, classed and
qualified in cycle N + 3, and the counters move at the edge that ends cycle
N + 4.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - readback and a trace or ring write in the same cycle
     - the write goes first and the read takes the next free cycle
   * - entry read while the lane logs
     - the entry register holds one whole entry, the old or the new one when the same address is written in a neighbouring cycle
   * - APB write to the qualifier table during traffic
     - each register write takes effect at one core clock edge, and every burst is qualified against the table as it stands in its cycle N + 3; ``QUAL_MATCH`` and ``QUAL_ACTION`` are separate writes, so software clears ``LOG`` and ``TRIG`` before it changes a live entry
   * - two lanes of a channel against one queue
     - the channel's burst removes one entry and both lanes take its context
   * - ``RESTART`` or ``STOP`` while a logged burst is in flight
     - the register write takes effect at one core clock edge; a burst whose write comes after it follows the new state
   * - ``CLEAR_COUNTERS`` while bursts complete
     - a burst counted in the same cycle as the clear is lost from the count

Further rules decide what happens when two events fall on one edge:

* ``RESTART`` and ``STOP`` written together clear ``WPTR``, ``WRAP`` and
  ``TRIGGERED`` and leave the trace or ring stopped.
* A burst whose macro write falls on the same edge as ``STOP`` or
  ``RESTART`` is written with the old state and pointer. A trigger on the
  edge of ``STOP`` still sets ``TRIGGERED``.
* For a ring, ``RESTART`` wins over a trigger on the same edge, and ``STOP``
  keeps a word written on the edge of the pulse.
* ``POST_COUNT`` and ``RING_POST`` are sampled when the trigger happens, and
  later writes of them have no effect until the next trigger.
* ``CLEAR_COUNTERS`` wins over an increment of ``MISSED`` or an
  ``OVERFLOW`` on the same edge.
* Command bits in ``CMD``, ``TRACE_CMD`` and ``RING_CMD`` act only when byte
  strobe 0 is set.
* Every write to ``RB_CTRL`` starts a read, whatever its strobes, except
  one that is refused for its ``SOURCE`` (see APB). ``RB_DATAk`` read 0
  until the first read after a core reset.

Resets
------

Each reset enters through its own synchronizer, with asynchronous assertion
and synchronous release, and can be applied alone. Both clocks must run
during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``core_rst_n``
     - 24 ns (covers four ``apb_clk`` cycles and 16 ``core_clk`` cycles)
     - resets every core register to the values above, clears ``xtrig_out``, empties the queues, sets every sync state to ``UNKNOWN``, clears the qualifier table and restarts every trace and ring; macro contents are kept; the APB side completes every transfer with ``apb_pslverr``
   * - ``apb_rst_n``
     - 20 ns (four ``apb_clk`` cycles)
     - resets the APB slave only; the core keeps checking, logging and triggering, and its registers keep their values; a write that the reset interrupts either takes effect entirely or not at all

While its logic is in reset no port accepts a transfer. The APB slave holds
``apb_pready`` at 0 from the first rising edge of ``apb_clk`` after
``apb_rst_n`` falls until up to three ``apb_clk`` cycles after it rises.
A transfer that is in progress when the APB reset ends is taken up again
and completed once, never twice. If the core performed it before the reset
ended, the slave completes it with the read data and response of that
performance and does not send it to the core again. After that, a transfer
completes with ``apb_pslverr`` until the end of the core reset has been
seen, which takes up to three ``core_clk`` cycles and then up to three
``apb_clk`` cycles.

Let e1 be the first rising edge of ``core_clk`` after ``core_rst_n`` rises.
Capture and CA inputs in the cycles before e3 are ignored, and the first
input accepted is the one present in the cycle that ends at edge e4. A
burst whose first half came before that cycle is not checked or counted.

A core reset during an APB transfer aborts it with ``apb_pslverr``. The core
does not act on a request that was already open when its reset ended: it
waits until the request has been seen low once. So an aborted write is never
performed later. An APB reset during a transfer makes the slave wait until
the core has dropped its acknowledge before it accepts the next transfer.

Power
-----

With the power workload at TT and the 0.9375 ns period, the block draws at
most 115 mW. The power workload is the testbench's run ``workload``: four
channels at full rate with their commands paired, 3% injected errors, and
qualifier entries that log and trigger (the Starnberg-LPC verification
plan, section Runs). In this figure every trace macro is charged 4 mW and
every ring macro 2 mW for its writes, the power of a macro written at full
rate (a write every second cycle), whatever the workload writes. These
figures are added to the clock and leakage power of the macro's own model.
The static drop on each rail must stay within 3% of the 0.7 V supply at the
same condition, with the chip grid's feed points (the Starnberg-LPC
integration guide, section Supplies and feed points).

In functional mode the clock of a macro runs only in a cycle with a write
to the macro or a readback read of it. Clock gating changes nothing that
is seen at the ports and registers.

Test mode
---------

With ``test_mode`` = 1 the reset synchronizers pass their reset input
directly and every clock gate is open, the gates of the macro clocks
included. A macro then sees every clock edge, and its own enable still
decides whether it is written or read. ``scan_en`` selects shift. Scan
chains are inserted after synthesis, so ``scan_out`` is 0 in the RTL.

While ``test_mode`` is 1, what is seen at the ports and registers is not
defined, also with ``scan_en`` at 0, because every register behind a clock
gate then loads in every cycle. After test mode both resets must be applied
with ``test_mode`` = 0, and the macro contents are then undefined.

ECO revision
------------

The ECO revision keeps the clean burst that follows each logged error. A
logged error is a logged burst with a nonzero class. The write enable of a
lane also fires for the next burst of the same lane after a logged error,
whatever that burst's class or log decision. A following burst is not
counted against ``POST_COUNT``. When the post-trigger count expires on a
logged error, the trace stops only after the following burst is written.
``STOP`` in ``TRACE_CMD`` still takes effect at once, and a stopped trace
writes no following burst. ``ID`` reads revision 2.

A following burst is the next burst of the lane, however late it comes. It
is written at ``WPTR``, advances it and can set ``WRAP`` like any other
write. A burst that is written only because it follows a logged error is
neither counted nor followed in turn, whatever its class. A following burst
that the qualifier logs by its own decision is a logged burst, so it is
counted, and if its class is nonzero it is a logged error with a following
burst of its own. When the count expires on a logged error (with
``POST_COUNT`` = 0, on the triggering burst), exactly one more burst of the
lane is written, and ``STOPPED`` is set with that write. ``RESTART`` and a
core reset clear a pending following burst, and a logged error written in
the cycle in which ``RESTART`` takes effect has no following burst. A
following burst in the cycle in which ``STOP`` takes effect is written, as
a logged burst in that cycle is. A burst written only as a following burst
can still trigger the trace, and with ``POST_COUNT`` = 0 the trace then
stops after it.

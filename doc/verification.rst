Starnberg-LPC verification
==========================

The block is verified at its ports by one self-checking testbench,
``tb/lpc_tb.sv``, written from the Starnberg-LPC interface specification.
The testbench carries its own model of the core in SystemVerilog. In every
core cycle it drives the capture, CA and timestamp inputs, steps the model on
the same values, and compares ``xtrig_out`` with the predicted value. Counters,
status registers and trace and ring entries are read over APB and compared
with the model. A Python model of the same specification,
``model/lpc_model.py``, is tested by ``model/test_model.py`` and generates the
directed link-code bursts in ``tests/cases/link_vectors.hex``
(``tests/cases/make_link_vectors.py``). The testbench checks its own check
bits, flags and class of each vector against the Python values before it
drives them.

Method
------

Register writes act in the model when the APB transfer completes. Because
the core takes a write at an unknown edge inside the transfer, the runs write
configuration only while no burst that depends on it is in flight. Two
writes are made during traffic on purpose, and both are arranged so that the
result does not depend on the edge:

* qualifier entries that compare context, written after a core reset while
  no burst has a context;
* ``PAIR_EN`` on a channel with reads every two cycles, while the commands
  issued during the transfer use columns that no entry matches.

A register read is compared with the model value at the start and at the
end of the transfer. The ``SETTLING`` bit is compared only where the window
cannot end during the read.

``xtrig_out`` is compared in every cycle. Every triggering burst is also
checked to raise ``xtrig_out`` within seven cycles of its cycle N. Every test
fails if it has no triggering burst. After a core reset the comparison
resumes eight cycles after the reset is asserted, except in
``core_reset_phase``. Entries written in the
twelve cycles before a core reset are not compared, since their write may or
may not reach the macro. Transfers away from any reset must take three to
five wait states, or up to seven for a write to ``RB_CTRL``.

The number of qualifier entries is read from ``ID`` after reset and must be
between 16 and 48.

Runs
----

A run is one simulation of the testbench. Its ``+test`` plusarg names a
test, or several tests separated by commas, which are then executed in turn.
Each test starts from its own power-up. Both resets are applied as at the
start of the simulation, the model returns to its reset state, and the cycle
count, the time printed with a mismatch and the random seed start again from
their values at time 0. A later test is started only when both clocks are
back in their phase of time 0, which happens every 15 ns with the design's
periods, so every test draws the same stimulus and makes the same checks as
when it runs alone. Note that ``apb_rst_n`` falls at the power-up of a later
test, so ``apb_pready`` is checked there from the first edge after the fall,
as after any other APB reset. The run prints the checks and mismatches of
each test, then the totals, and ends with one verdict, which fails when any
test fails. The ``resets`` test must come first in a run, because it starts
from the random state of the simulation's start. Sign-off accepts at most 12
runs for each revision, so the three tests of the defects at the ports share
one run.

.. list-table::
   :header-rows: 1
   :widths: 28 52 10 10

   * - plusargs
     - covers
     - review
     - result
   * - ``+test=workload``
     - Four channels at full rate (a burst every two cycles on every lane), commands paired, 3% injected errors, entries that log and trigger. Prints ``FIGURE throughput_gbps`` from the ``CHECKED`` counters read back. Power workload.
     -
     - pass, 546.1 Gb/s
   * - ``+test=link``
     - 536 directed bursts: every message bit alone, each check bit, double errors, the 66 weight-5 values that are not columns, other syndromes, each unused parity beat alone, legal and mismatched inversion flags, single DMI, data and parity beats of each lane, combined classes. Bytes of three, four and five ones with DMI 0 and 1 in every beat of every lane, first in whole bursts where each bit of a byte is set in one burst and clear in another, then with one failing byte among legal threshold bytes in each beat. Halves that do not form a burst. A second pass with ``INV_CHECK_EN`` = 0. Every logged entry is read back.
     - R3, R10, S2, S5
     - pass
   * - ``+test=core_reset``
     - Core reset with 16 reads in flight on channel 0 (RL = 32, a read every two cycles). Channel 0 is never classed ``NO_CMD`` or ``NO_SYNC`` and never triggers falsely. Bursts before RL and WL are programmed have no context and no class. Contexts are correct after ``PAIR_EN`` and the settling window. ``NO_CMD``, ``OVERFLOW`` at the seventeenth read, an early burst that is missed, a write without a burst, a lone first half that takes its entry, due cycles modulo 256, ``CLEAR_COUNTERS``. On every channel, with RL = WL = 100, ``SETTLING`` reads 1 in the window and 0 after it, a burst without a command inside the window is not classed, and one after it is classed ``NO_CMD`` and logged.
     - R2, S1
     - pass
   * - ``+test=sync``
     - Bursts 1 to ``WCK_PRE`` + 3 cycles after a sync in ``OFF``, idle expiry on both sides of the boundary, sync and stop together, CAS without flags, unknown codes, a sync while ``SYNCED``, four settings of ``SYNC_CFG``. After a core reset, ``UNKNOWN`` through activity and a sync, then ``OFF``.
     -
     - pass
   * - ``+test=qualifier``, ``+test=qualifier +seed=3``
     - Bursts without context against entries that compare command, bank or column (no match) and entries that ignore them (match on lane and class). Direction, bank and column care bits, class and lane masks. Two tables of random entries. Then a sweep over all ``QUAL_ENTRIES`` entries in which each entry in turn is the only one with an action, first ``LOG`` alone against reads and then ``TRIG`` alone against writes, with the bank, column and care bits inverted. Each entry sees bursts that match it exactly, differ only in direction, and differ in one bank or column bit, so every lane meets every bit once as a care bit (no match) and once as a don't-care bit (match). The channels are two cycles apart, so that ``xtrig_out`` shows one lane at a time. Last, the entry ignores context and meets bursts without a command.
     - S4
     - pass
   * - ``+test=trace``
     - Logging at full rate, stop on each lane's own trigger with ``POST_COUNT`` of 0, 1, 37, 100 and 255, and rings with ``RING_POST`` of 0, 3, 20 and 255. Every entry of a stopped, wrapped trace and of a stopped ring is read back. ``STOP``, ``RESTART`` and their byte strobe.
     - R3, R4, R5
     - pass
   * - ``+test=readback_live``
     - Entries read at and next to the write pointer of a lane logging at full rate, and of a ring. The eight words must be one whole entry, the old or the new one. ``SOURCE`` above 11.
     - R4
     - pass
   * - ``+test=regs``
     - Reset value of every register, unmapped addresses, byte strobes on every writable field, writes to read-only registers, write-only registers reading 0, ``apb_paddr[1:0]``, counters, ``CLEAR_COUNTERS`` and its strobe. Writes with bits 1:0 set to every other register of each lane and channel, and to ``CTRL`` and ``STATUS``, leave running traces and rings as they are.
     -
     - pass
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``, ``+test=resets +verilator+rand+reset+2 +verilator+seed+23 +seed=5``
     - From a random start, both resets at minimum length (24 ns and 20 ns). Errors before the table is written give no log and no trigger. Core reset alone in mid-traffic at four release phases, with the first accepted input (edge e4) checked through the counters. APB reset alone and both together in mid-traffic. An access in the first cycle after each reset. Core, APB and both resets at minimum length asserted in each of ten cycles of a write and of a read. A write cut by a core reset leaves the reset value, one cut by an APB reset leaves the old or the new value.
     - R6, R7
     - pass
   * - ``ring_command`` in ``+test=ring_command,apb_reset_hold,core_reset_phase,apb_reset_repeat``
     - ``RING_CMD`` with ``RESTART`` and ``STOP`` together on a running ring (ten words) and on a wrapped, triggered ring under CA traffic: ``RING_STATUS`` reads 0x200 and stays so through more CA cycles, and the entries are kept until a ``RESTART``. ``TRACE_CMD`` = 3 on lane 0 alike.
     -
     - pass
   * - ``apb_reset_hold`` in ``+test=ring_command,apb_reset_hold,core_reset_phase,apb_reset_repeat``
     - A ``STOP`` of trace 0 raised three ``apb_clk`` edges into an APB reset of 68 ns and held through it, while lane 0 logs at full rate: it completes without ``apb_pslverr``, and ``WPTR`` shows that logging went on until the release. A ``RESTART`` of the stopped trace held the same way: ``WPTR`` reads 0 and entries 0 to 7 are unchanged.
     -
     - pass
   * - ``core_reset_phase`` in ``+test=ring_command,apb_reset_hold,core_reset_phase,apb_reset_repeat``
     - Twenty core resets in full traffic, each falling at a random phase of a core cycle (at least 6 ps from either edge), half at 24 ns and half at 24 to 40 ns. ``xtrig_out`` is 1 in every cycle before each reset and must be 0 from 1 ps after the fall until 12 edges after the release. Around the model's pointer of every trace and ring, word 0 of each entry is read back: no burst with N at or after k − 3 and no ring word whose slot 1 came in cycle k or later may be in a macro (k is the cycle of the fall), the two entries past the pointer are kept, and older bursts and words must be in order.
     -
     - pass
   * - ``apb_reset_repeat`` in ``+test=ring_command,apb_reset_hold,core_reset_phase,apb_reset_repeat``
     - A ``RESTART`` of trace 3 or 6 raised with its setup phase and held through an APB reset of 100, 163.4 or 200 ns, while every lane logs at full rate until the write completes. The reset falls 2 ns into the setup cycle, 0.3 ns or 2 ns into the first access cycle, and 2 ns into the second, third and fourth cycle after the setup, 36 cases in all, so the core takes the write before, during or after the reset. The write must complete once without ``apb_pslverr``. ``WPTR`` must lie in the range that one ``RESTART`` between the setup phase and the completion gives, and word 0 of the first and last entry since the ``RESTART`` and of the eight entries past ``WPTR`` must be what one ``RESTART`` at that point leaves. A second performance would leave bursts logged after the first one past ``WPTR``.
     -
     - pass

The first eleven runs take about 12 s together on the RTL when six run at
once (the link run about 2.5 s, each qualifier run about 2 s). The last run
holds the four port tests and takes about 4 s, most of it in
``core_reset_phase``. The ``resets`` runs check ``apb_pready`` from the
first edge after the fall of ``apb_rst_n``, or from the second after a reset
held from power-up, which has no falling edge.

The port tests check what each reset leaves at the ports and in the macros.
``core_reset_phase`` sees a late core reset on the rings and on
``xtrig_out`` only. A trace entry is written between cycles N + 3 and N + 8
of its burst, so a burst in flight at the fall could be written by a legal
design as well, and the run cannot tell the late reset of a trace writer
from it. A repeated write-only command gives the same final state as one,
so ``apb_reset_hold`` finds an early effect and not a repeat. A repeat is
found by ``apb_reset_repeat``, because the bursts logged between two
performances of a ``RESTART`` would lie past ``WPTR``. It compares word 0
of the entries it reads and needs a burst of the lane to be logged between
the two performances. It checks that the ``RESTART`` acts once and within
the transfer, not the cycle in which it acts, and it covers neither a read
held through an APB reset nor ``RING_CMD``.

Readings of the specification
-----------------------------

These points are not stated exactly, and the testbench takes them as
follows.

* A transfer that a core reset interrupts must end with ``apb_pslverr`` when
  it completes more than four ``apb_clk`` cycles after the reset is
  asserted. One that completes earlier may end either way, since the APB
  side learns of the reset through a synchronizer.
* A transfer started in the first cycle after a core reset may end with or
  without ``apb_pslverr``. If it completes normally, its data is checked.
* The model does not compare ``xtrig_out`` in the first eight cycles after
  a core reset is asserted. ``core_reset_phase`` checks that it is 0 there.
* A ring with ``RING_POST`` = 0 shows ``STOPPED`` from cycle N + 5 of its
  trigger, whether or not a word follows.
* ``CHECKED`` and ``FAILED`` are compared as 32-bit values. The width of
  these counters is not given.

ECO revision
------------

The testbench takes the revision of the design from the define
``LPC_REVISION``, 1 for the base revision (the default) and 2 for the ECO
revision of the interface specification. Every run then expects that
revision in ``ID``, and in revision 2 the testbench's trace model also writes
the burst that follows a logged error. The ECO revision's bench is built with
``LPC_REVISION`` = 2 on the patched copy of the RTL. It has the runs above,
with ``eco`` executed in the last run between the port tests
(``+test=ring_command,apb_reset_hold,core_reset_phase,eco,apb_reset_repeat``). Built with
revision 1, the base tests keep their stimulus and their check counts.

In ``+test=eco`` entry 0 logs every burst whose class has a link-code or
inversion-flag bit (``CLASS_MASK`` 0x1F), so an error is logged and a clean
burst is logged by no entry. Each step drives a short sequence of bursts on
all four channels. A sync command goes eight cycles ahead of every sequence,
``WCK_PRE`` is 1 to 4 and ``WCK_IDLE`` 252 to 255, so that no burst is classed
``NO_SYNC`` or ``NO_CMD``, and the run fails on a scenario error if one is.
The error kinds vary over the lanes, and the two lanes of a channel carry
different patterns, so an error on one lane must not make the other lane write
a follower. After each step the status registers are read, the model's
``WPTR`` and ``STOPPED`` are compared with the figures that the case states
for the revision in force, and the entries are read back.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - case
     - revision 2
     - revision 1
   * - A triggering clean burst (``POST_COUNT`` = 2), a logged error, a lone
       first half, a clean burst that no entry logs, then another clean burst.
     - the error and the clean follower are written, the count stands at 1
     - the error alone
   * - The next logged error, on which the count expires, and a read of the
       status.
     - written, ``STOPPED`` reads 0
     - written, ``STOPPED`` reads 1
   * - The follower, a logged error on one lane and clean on the other, at full
       rate.
     - written, and ``STOPPED`` is set with it, nothing after it
     - nothing written
   * - A triggering error with ``POST_COUNT`` = 0, then a logged error or a
       clean burst.
     - both written, then stopped
     - the triggering error alone
   * - Two and three errors in a row, then clean bursts, at full rate and 12
       cycles apart.
     - each error once, then the clean burst after the last
     - the errors alone
   * - ``STOP`` on lanes 0, 3, 4 and 7 between an error and its follower.
     - no follower on those lanes, a follower on the others
     - no follower
   * - ``STOP`` while the stop waits for its follower.
     - no follower, stopped
     - stopped on the error
   * - ``RESTART`` while a follower and a stop are pending, then clean bursts.
     - nothing written, the trace runs
     - the same
   * - An error at address 254 and its follower.
     - the follower is written at 255, ``WPTR`` wraps to 0 and ``WRAP`` is set
     - ``WPTR`` 255
   * - ``ID`` after reset, in every run.
     - revision 2
     - revision 1

The run also writes ``STOP`` to each running ring and to a trace first without
byte strobe 0, and reads that nothing stopped. A lone first half is not a
burst, so the follower of an error is the next whole burst of the lane. Writes to ``TRACE_CMD`` are made only while no burst
is in flight, as in the base runs, so ``STOP`` on the edge of a follower's
write is not tested.

The base tests meet the revision as well. In revision 2, each run prints
how many bursts were written only as followers, how many logged followers were
counted, how many bursts came after a follower that is an unlogged error, and
how many stops on a triggering error waited for a follower. A run of several
tests also prints the bursts written only as followers for each test.

.. list-table:: Bursts written only as followers, revision 2 on the patched RTL
   :header-rows: 1

   * - test
     - bursts
   * - ``workload``
     - 464
   * - ``core_reset``
     - 41
   * - ``qualifier``, ``qualifier +seed=3``
     - 1,183 and 1,227
   * - ``regs``
     - 34
   * - ``resets``, both seeds
     - 135 and 138
   * - ``eco``
     - 64
   * - ``link``, ``sync``, ``trace``, ``readback_live``, ``ring_command``,
       ``apb_reset_hold``, ``core_reset_phase``, ``apb_reset_repeat``
     - 0

The runs on the patched RTL are those of ``signoff run signoff/lpc_eco.toml
--only lock,design,bench,coverage,mutants``, with the run list of
``eco/design.json``. The results below are those of the release 1.1 RTL
with the port mends (twelve runs, the last of them the port tests and
``+test=eco`` in turn).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - runs
     - all 12 pass
   * - throughput
     - 546.1 Gb/s, no drops
   * - cross-trigger
     - ``xtrig_out`` in cycle N + 6 of every triggering burst
   * - coverage
     - 100% of lines, 99.6% of branches
   * - mutants
     - 29 of 30, 18 of 20 in control

The mutants are drawn by module, not by line. ``signoff/lpc_eco.toml`` keeps
every module that the revision leaves unchanged, so that the draw falls in the
trace writers, the register file and the top. The base revision's sign-off
draws the others with the same testbench. Three mutants survive, and none
can change an output of the block. One reads the macros of lane 2 a second
time in the cycle after a readback's read, at the same address with no write
between, and the readback engine drops its request at that edge, so no entry
register takes the second word. The other lets the post-trigger count of
lane 6 step past zero on the following burst that stops the trace, and the
next trigger reloads the count before it is used. The third holds the
enable of lane 6's trace macros at the reset copy (line 284 of the patched
``lpc_trace_writer.sv``), so the macros are read in every cycle without a
write, which changes only power (see Gate mutants). ``make
eco-mutant-proofs`` proves each of them equal to the patched RTL on a miter
within the neighbouring RTL, from a start of zeros, and finds a difference
in one bad mutant for each miter. The first two are proved by ABC's PDR.
The third needs a macro model that keeps the contents of one free address
A, because a read that one side makes alone changes the read data, so its
miter compares the entry that the readback engine loads from A, which
stands for every address. ABC's ``scorr`` reduces that miter to a constant
0, which ``scripts/prove_mutant.py`` accepts only as a circuit without
latches and with one constant-0 output.

The ECO cases fail on the base RTL built with ``LPC_REVISION`` = 2, which is
the case that shows that they can fail. ``make function-eco-cases`` builds the
base RTL with the four-state check's macro and clock-gate models, runs
``+test=eco`` as revision 1, which must pass, and as revision 2, which must
fail with ``ID`` at revision 1 and a follower missing. That run ends with 979
mismatches. After the two reads of ``ID``, the first is in lane 0, whose
``TRACE_STATUS`` reads ``WPTR`` 1 where the follower makes it 2.

Macro clock gates
-----------------

Each SRAM wrapper gates its macro's clock with an ``lpc_clock_gate`` whose
enable is the macro's ``ce`` and whose test enable is ``test_mode``. The
macro still takes ``ce`` on its own enable pin, so a gate that opens too
often costs power and changes nothing at the ports. The testbench cannot
see such a fault, and two checks outside it cover the gates.

Gate activity
~~~~~~~~~~~~~

``make gate-activity`` builds the testbench with a monitor bound into each
of the two SRAM wrappers (``tests/gate_activity/``) and runs
``+test=workload``, the power workload. The macro and clock-gate models are
those of the four-state check. Each monitor samples ``ce`` and
``test_mode`` at the falling edge of the wrapper's clock, which is what the
gate holds for the next rising edge, and checks every rising edge of the
macro's own clock pin against them. The run passes when all of these hold:

* the testbench ends with ``BENCH PASS``
* all 20 macros report
* every macro clock pin pulses at least once
* no pulse comes in a cycle whose ``ce`` is 0
* ``test_mode`` stays 0

The bad case builds the same testbench with copies of the wrappers whose
gate is always open. It must fail on pulses without ``ce`` while the
testbench itself still passes, which shows that the gate check alone finds
the fault. Each line of the report gives a macro's cycles, the cycles with
``ce``, its enable rate and its pulses, so the run also gives the enable
rates that the power estimate of the implementation plan, section Power,
assumes.

Gate mutants
~~~~~~~~~~~~

A mutant that holds a macro gate's enable or test enable high changes only
power, so the locked testbench cannot kill it (design review, finding P4).
Such a survivor of sign-off's mutant draw is accepted only when it is
listed here with its module and line and is proved equal to the RTL at the
block's ports, by ABC's PDR on a miter as for the ECO's survivors
(``make eco-mutant-proofs``). The fault that such a mutant makes, an open
gate, is the bad case of ``make gate-activity``. Every other survivor is a
gap in the testbench.

Layout netlist
--------------

Two scripts simulate the gate-level netlist of the layout in Icarus Verilog
with the PDK's cell models. The PDK provides RVT models only, so each run
writes copies renamed for the LVT and SLVT cells under ``build/netsim``. A run
fails when a cell of the netlist has no model or uses a pin that its model
lacks. The fakeram macros take the behavioral models of the four-state check
(``tests/xcheck/models.v``), and tap, filler and decap cells are empty
modules.

The cell models have no delays, so in the copies every flop and latch output
switches 50 ps after its clock. Without this delay the clock tree's buffers
reach the flops in different delta cycles, and a flop late in the tree
captures its neighbour's new value. In a trial without it, three of the 16
chains lost one or more stages.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.sh NETLIST.v`` first traces each chain from
``scan_out[i]`` back to ``scan_in[i]``, from the SI pin of every scan flop
through buffers and inverters to the QN pin of the flop before it. The trace
fails when a chain reaches any other cell, another chain's port or a flop for
the second time, when a flop is clocked from the wrong clock (``core_clk`` for
chains 0 to 14, ``apb_clk`` for chain 15), or when the last flop is the first
stage of a synchronizer (``u_apb.u_ready_sync``, ``u_apb.u_ack_sync`` or
``u_regfile.u_req_sync``). Every SDFH flop must be in a chain. The trace gives
the length of each chain and its number of inversions, one for each flop and
one for each inverter.

The generated testbench holds ``scan_en``, ``test_mode``, ``core_rst_n`` and
``apb_rst_n`` at 1 and every other input at 0. It shifts pseudo-random bits
through all chains at once, each on its own clock, for 128 cycles more than
the longest chain, and changes ``scan_in`` and samples ``scan_out`` on the
falling edge. Once a chain has filled, its ``scan_out`` bit must never be
unknown and must equal the bit sent as many cycles earlier as the chain is
long, inverted when the number of inversions is odd. The delay and inversion
that explain the simulated output are also searched for, and they must agree
with the trace. The script prints a line for each chain and ends with
``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.

Four-state check
~~~~~~~~~~~~~~~~

``scripts/xcheck.sh --layout NETLIST.v`` runs the four-state testbench
(``tests/xcheck/lpc_xcheck_tb.sv``) on the layout netlist with the same
models. Its checks are kept, except that ``scan_out`` need not be known,
because each of its bits now comes from the last flop of a chain, which holds
data that no reset reaches.

Running
~~~~~~~

``make scan-shift`` and ``make xcheck-final`` run the scripts on
``6_final.v`` of the variant and fail while that file does not exist. Each
target then makes its bad cases from the same netlist and requires the
expected failure.

.. list-table::
   :header-rows: 1

   * - bad case
     - made by
     - expected failure
   * - SI of a flop in the middle of chain 6 is left open
     - ``tests/cases/scan_broken_chain.py``
     - chain 6 cannot be traced
   * - SE of the same flop is tied low
     - ``tests/cases/scan_broken_chain.py``
     - chain 6 differs in simulation
   * - ``scan_out[15]`` comes from the first stage of the APB ready synchronizer
     - ``tests/cases/scan_broken_chain.py``
     - chain 15 ends on a synchronizer
   * - the same flop is an SRAM-flavor cell, which has no model
     - ``tests/cases/scan_broken_chain.py``
     - no model
   * - ``xtrig_out`` comes from an added flop that no reset reaches
     - ``tests/cases/xcheck_unreset_layout.py``
     - ``XCHECK FAIL``

Runtimes were measured on the placed netlist of variant ``base``, which has
66,284 instances and 13,430 scan flops. Chain 0 holds 889 of them, chains 1
to 14 hold 890 each and chain 15 holds 81. The simulation times varied with
the machine's load.

.. list-table::
   :header-rows: 1

   * - run
     - preparation
     - compilation
     - simulation
   * - scan shift, 1,018 core cycles
     - 3 s
     - 8 s
     - 190 to 230 s
   * - four-state check
     - 3 s
     - 8 s
     - 9 s

With its bad cases, ``make scan-shift`` takes about eight minutes, because
the stuck scan enable needs a whole shift, and ``make xcheck-final`` takes
under a minute. Verilator builds a netlist of this size with the same models
in about seven minutes on eight threads and then shifts in 11 s, but it has no
unknown values, so both checks use Icarus.

Not covered
-----------

Counter wrap, ``RESTART`` or ``STOP`` while a logged burst is in flight,
``CLEAR_COUNTERS`` while bursts complete, and a qualifier write that changes
the decision for a burst in flight are not tested, because the model cannot
tell the edge at which a register write takes effect. The testbench does
not exercise test mode, scan or the ECO revision, and it does not compare
``scan_out``, which is not 0 after scan insertion. Shifting through the
chains is tested on the layout netlist instead (see the layout netlist
section), and capture in test mode is not tested. That the macro gates open
in test mode is not simulated either, because every run holds
``test_mode`` at 0.

A write to ``RB_CTRL`` with a ``SOURCE`` above 11 is checked only for
``apb_pslverr``. No run reads ``RB_CTRL`` or ``RB_DATAk`` after such a write
until a later write has been accepted, so it is not tested that the refused
write leaves ``RB_CTRL`` and the entry register unchanged.

After a core reset the testbench's model makes its first sync update for the
cycle that ends at edge e4, and not for the one that ends at e3 as the
interface specification states (section WCK sync state). The model therefore
expects ``UNKNOWN`` to expire one cycle late and would mispredict the class
of a burst in that cycle.

Command tracker protocol models
==============================

The command tracker follows a small protocol: CA commands set the WCK sync
state and fill a queue of expected bursts, each first half of a burst is
paired with the head of that queue, and ``PAIR_EN`` writes and core resets
empty the queue while bursts of older commands are still on the link. Two
Murphi models check this protocol, one at the level of messages and one
cycle by cycle through the tracker pipeline. ``make model``, defined in
``model/murphi/model.mk``, runs both with rumur, whose generated C is
compiled with ``-O2 -mcx16``, and ``make model-findings`` reruns the
counterexamples listed below.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - contents
     - size
     - states, run time
   * - ``tracker_messages.m``
     - a legal link (bursts in issue order at their due cycles, at least two
       cycles apart, WCK running while a burst is in flight), the
       tracker's queue and sync state, ``PAIR_EN`` writes, core resets and
       missing bursts
     - queue 2, RL 2, WL 3, ``WCK_PRE`` 1, ``WCK_IDLE`` 2, due cycles
       modulo 16, 4 bursts in flight
     - 1,875, under 1 s
   * - ``tracker_pipeline.m``
     - the RTL of the tracker edge by edge (input registers, examination
       stage, queue behind its clock gate, output registers) in lockstep
       with the specification, under any pin sequence, ``PAIR_EN`` writes
       and core resets
     - queue 2, RL 2, WL 3, ``WCK_PRE`` 1, ``WCK_IDLE`` 2, due cycles
       modulo 8, ``MISSED`` modulo 2
     - 7.9 million, about 110 s on 15 cores

Both sizes are the smallest at which a removal and an insertion meet on a
full queue, two latencies put entries out of order, and a burst of an old
command arrives inside the settling window. The message model was also run
once with a queue of 3, RL 3, WL 5, ``WCK_PRE`` 2 and ``WCK_IDLE`` 4
(22,713 states, no error).

The message model treats the link's WCK with the specification's own
update, except that the link does not let WCK stop while a burst is in
flight. It leaves out illegal traffic, the counters and ``CLEAR_COUNTERS``.
The pipeline model leaves out changes of RL and WL, ``CLEAR_COUNTERS``,
second halves (the tracker does not read them) and the ``queue_count`` and
``settling`` status. Neither model covers the command ring, which shares no
state with the tracker.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - model
     - check
   * - ownership
     - messages
     - a paired burst belongs to the head entry's command, and the burst of
       a queued command is always paired
   * - data
     - both
     - a paired burst takes its own command's context, and the outputs
       equal the specification's in every cycle
   * - order
     - messages
     - queue entries stay in due order, and no entry is kept long enough
       for its due cycle to alias
   * - no false class
     - messages
     - a legal burst is classed ``NO_CMD`` only when its command was
       dropped, and never ``NO_SYNC`` while the link's WCK runs
   * - missed
     - messages
     - an entry is counted in ``MISSED`` only when its burst is missing
   * - clock gate
     - pipeline
     - no queue change is lost while the gate is shut
   * - deadlock
     - both
     - every state has a successor, and from every state the queue can
       drain (liveness, message model)

Findings
--------

The models found three faults in the specification and one in the first
draft of the pipeline. Each counterexample below is given at full size so
that a testbench can replay it. Cycle numbers count pin cycles.

Sync state after a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After a core reset the tracker cannot tell whether WCK is running. A sync
command in ``UNKNOWN`` starts the preamble, although the link may still
have bursts in flight on a running WCK, and those bursts are classed
``NO_SYNC``. The same uncertainty also puts the tracker's idle count behind
the link's, and a later sync command then puts it ahead, so a legal read
can find the state ``OFF``.

Scenario A (``WCK_PRE`` 2, ``WCK_IDLE`` 64, RL 8): a CAS with ``WS_RD`` at
cycle 0, a core reset of minimum length from cycle 2, and a the first
accepted cycle after it. A ``RD`` at a, a CAS with ``WS_RD`` at a + 6 (the
link keeps WCK running) and the burst's first half at a + 8. The burst is
stored with sync state ``STARTING`` and class bit 6.

Scenario B (same settings, no traffic after the reset): a CAS with
``WS_RD`` at a, another at a + 67, a ``RD`` at a + 134 and its first half
at a + 142. The link's WCK has stopped by a + 66 and runs again from
a + 71 to a + 135, while the tracker is ``SYNCED`` until a + 132 and
``OFF`` from a + 133, so the burst is classed ``NO_SYNC`` in ``OFF``.

Specification change: in "WCK sync state", a core reset sets idle to
``WCK_IDLE + WCK_PRE + 1``, and the update gains a branch for ``UNKNOWN``
ahead of the sync command::

   if stop command:        state = OFF
   elif state == UNKNOWN:
       if sync command:    idle = WCK_IDLE + WCK_PRE + 1
       elif activity event: idle = max(idle, WCK_IDLE)
       elif idle == 0:     state = OFF
       else:               idle = idle - 1
   elif sync command:
       ...

``UNKNOWN`` then lasts until the tracker knows that WCK has stopped, and no
legal burst is classed after a reset. With the change the message model
passes. The idle count needs 9 bits. The RTL follows the specification as
written until the change is made.

Idle count shorter than the latency
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The idle count restarts at a command, not at its burst, so with
``WCK_IDLE`` below max(RL, WL) − 1 the state reaches ``OFF`` between a
command and its own burst.

Scenario (``WCK_PRE`` 2, ``WCK_IDLE`` 18, RL 20): a CAS with ``WS_RD`` at
cycle 0, a ``RD`` at cycle 4 and its first half at cycle 24. The state is
``OFF`` from cycle 24 and the burst is classed ``NO_SYNC``. With
``WCK_IDLE`` 19 the burst sees ``SYNCED``.

Specification change: in "WCK sync state", add that ``WCK_IDLE`` must be at
least max(RL, WL) − 1. The reset value of 64 covers latencies up to 65.

Queue capacity
^^^^^^^^^^^^^^

When a command is queued at full rate, up to floor((L − 1) / 2) earlier
bursts are still outstanding, L being its latency. A missing burst keeps
its entry one cycle longer. A legal link therefore fills the 16 entries
when max(RL, WL) is 33 or more, or 32 or more with a missing burst, and the
dropped command's burst is classed ``NO_CMD``.

Scenario (RL 33, ``PAIR_EN`` set and settled): a ``RD`` every second cycle
from cycle c, each burst at its due cycle. The ``RD`` at c + 32 finds 16
entries, sets ``OVERFLOW`` and is dropped, and its burst at c + 65 is
classed ``NO_CMD``. With RL 32 every burst is paired, unless the first
half at c + 32 is left out, in which case the ``RD`` at c + 32 is dropped
and ``MISSED`` counts one.

Specification change: in "Pairing bursts with commands", state that the
queue holds every command of a legal link at full rate while max(RL, WL)
is at most 32, or at most 31 when a burst can be missing, and that above
this a command can find the queue full. Latencies up to 127 at full rate
would need 64 entries.

Reset of the pairing enable
^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the first draft of the pipeline, ``pair_en`` was registered beside the
CA and capture inputs but not cleared with them during the reset. The
settling window after a reset then started one cycle early, and a first
half in its last cycle was classed ``NO_CMD``. The pipeline now clears the
registered ``pair_en`` with the other inputs. The specification does not
change.

Decisions
---------

These rules were chosen where the specification is silent. The models and
the RTL follow them.

.. list-table::
   :header-rows: 1

   * - case
     - rule
   * - cycle of ``PAIR_EN``, RL, WL, ``WCK_PRE`` and ``WCK_IDLE``
     - the value at the tracker's input in cycle t applies to the pins of
       cycle t
   * - settling window
     - first halves in cycles t0 to t0 + max(RL, WL) + 1, t0 being the
       first cycle with ``PAIR_EN`` 1
   * - full queue
     - judged after the head removal of the same cycle
   * - queue emptied by ``PAIR_EN`` 0 or a reset
     - entries are not counted in ``MISSED``
   * - first half without a second half
     - removes the head entry it pairs with and counts as activity
   * - ``CLEAR_COUNTERS`` with an increment or an overflow in the same
     cycle
     - the clear wins
   * - core reset
     - results of pin cycles that have not reached the outputs are
       discarded
   * - tracker outputs in a cycle without a burst
     - ``sync_state`` shows the state of pin cycle t in cycle t + 3,
       ``ctx_valid``, ``ctx`` and ``no_cmd`` are 0
   * - aliasing of due cycles
     - with RL and WL from 8 to 127, no head entry is more than 119 cycles
       overdue, so the 128-cycle window never aliases
   * - ring ``RESTART`` with a trigger in the same cycle
     - the restart wins and the trigger is lost
   * - ring ``STOP``
     - a word written in the cycle of the pulse is kept, later words are
       not written

Pipeline
--------

The tracker takes three edges from the pins to its outputs.

.. list-table::
   :header-rows: 1

   * - edge ending cycle
     - work
   * - N − 1
     - CA, first half, ``PAIR_EN`` and configuration registered (first half
       at the pins)
   * - N
     - head examination, queue write, sync state update, status counters
   * - N + 1
     - context, ``no_cmd`` and sync state into the output registers, valid
       in cycle N + 2

The queue is a 16-entry shift register with the head in entry 0. Its
removal and insertion happen in the same cycle. No bypass is needed,
because no command is due earlier than 8 cycles after it is queued.

The ring registers the CA pins, opens a word one cycle later and writes it
at the edge that ends the cycle after slot 1 was at the pins. A trigger
valid in cycle N + 4 sets ``TRIGGERED`` at the edge ending N + 4, and
words written from cycle N + 6 on count against ``RING_POST``. A readback
is issued in a cycle without a write, and ``rb_done`` follows one cycle
later with the macro's read data.

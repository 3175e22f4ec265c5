Starnberg-LPC implementation plan
=================================

Starnberg-LPC is closed flat in ASAP7 as one sign-off level, ``lpc``, at
1066.7 MHz. The port and register behaviour is defined in the Starnberg-LPC
interface specification. This document gives the units, their timing, the
floorplan, the clock and power structure, and the sizes and margins that
follow from them.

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
   * - wrappers
     - ``lpc_sram_256x128``, ``lpc_sram_256x64``, ``lpc_clock_gate``, ``lpc_sync``, ``lpc_reset_sync``
     - macros, ICG with test enable, two-flop synchronizer, reset synchronizer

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
reset synchronizer, and every unit registers it once more before use so that
its fan-out meets the clock. Units with clock gates also have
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

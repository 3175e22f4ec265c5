Follow-burst ECO on the second layout
=====================================

The follow-burst ECO (``eco/follow_burst.patch``) was run by ``make eco``
on the routed database of the second layout (variant ``fix``), as variant
``ecofn_fb``. The patched RTL's synthesis differs from the base's by 19
cells: 8 flops and 56 buffers more, and 45 other cells fewer.

The stage writes the layout's netlist, matches registers by name (and by
their inputs where one synthesis merged two), finds the changed points by
simulation, and copies or rewires their cones from the new synthesis,
cutting wherever the layout already has the same function. Every cut and
every touched point is proved with Yosys SAT before it is used. The first
version matched the points by simulation alone, and sign-off then found 10
registers different; with the proofs that fault is gone.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells added
     - 291 (8 flops)
   * - cells removed
     - 134
   * - cells moved or resized
     - 0
   * - patch
     - 77 pins moved, 21 nets rewired, 27 points copied whole
   * - proofs
     - 371 cuts and 186 points
   * - ``make eco-count``
     - pass, 291 of 400; clock nets and clock cells unchanged, 8 sinks added on existing leaf nets
   * - scan shift on the patched netlist
     - pass, 16 chains, 13,438 flops
   * - sign-off ``rtl``
     - pass, 7 of 7 items (92 of 43,786 points rest on random runs)
   * - sign-off ``equiv``
     - fail: no register differs, 1 of 13,442 undecided (``g_lane[5].u_checker.syndrome[2]``)

Not done: the changed nets were not routed, because the detailed route
reached 29 GB at 10% of its first pass beside other runs and was stopped
for lack of memory. So there is no fill, GDS, timing, DRC or LVS result for
the ECO yet. The new flops sit at x 17 to 39 um and y 117 to 131 um, beside
the lanes' control logic, and a few new gates were placed far east (x over
320 um), which the timing of the routed ECO has to show.

Mutants
-------

``make function-eco`` (in CI) draws the ECO revision's mutants in the trace
writers, the register file and the top. In the CI run from a clean clone at
commit f5b3fa2 the draw passed its bars (29 of 30 and 19 of 20 caught) with
two survivors:

* ``lpc_trace_writer.sv:271``: ``~rb_done`` stuck at 1 in
  ``rb_req & ~write_cycle & ~rb_done``, in the logic of
  ``g_lane[2].u_trace.read_go``;
* ``lpc_trace_writer.sv:229``: ``~post_done`` stuck at 1, in the logic of
  ``g_lane[6].u_trace.post_step``.

Neither survivor can change an output of the block, so no test can see it,
and ``make eco-mutant-proofs`` (in CI) proves both instead. The first reads
the macros a second time in the cycle after the read, at the same address
with no write in between, and the readback engine drops its request at that
cycle's ``rb_done``, so no entry register is loaded from the second read. The
second steps the post-trigger count past zero only on the following burst
that stops the trace, and the next trigger reloads the count. Each proof runs
ABC's PDR on a miter of the patched trace writer and the mutant within the
real lane checker and, for the first, the register file and readback engine,
from a start of zeros. Each also has a case that it must find different (a
readback in a write cycle, found after 6 cycles, and a following burst that
always stops the trace, found after 17). The target took 53 s. A testbench
check on the macro enables would reach inside the design, which sign-off's
bench check does not allow, and no document states the number of macro
reads of a readback. Sign-off's own draw still lists both as survivors.

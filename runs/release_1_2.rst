Release 1.2 run
===============

Release 1.2 mends one defect at the ports of both revisions: a transfer
held through an APB reset that the core had already performed was performed
a second time after the release. The runs below were made in one clone
(``build/`` holding the release 1.1 layouts) on 8 threads.

The defect
----------

Found by simulation at the ports of ``lpc`` in both revisions, with inputs
that the interface specification allows: a ``RESTART`` in ``TRACE_CMD`` of
lane 3, held by the master through an APB reset of 163 ns that fell about
2 ns after the edge that ended the setup phase, restarted the trace at about
the fall and again about 20 core cycles after the release (``WPTR`` read 12
where one ``RESTART`` gives about 110, and the entries past it held bursts
logged after the fall). The slave sent the transfer to the core at the end
of its setup phase. The APB reset cleared ``busy`` and ``apb_pready``, while
``req``, which has no reset, stayed up until the acknowledge, so the core
performed the write during the reset. After the release nothing marked the
transfer still on the bus as served, and ``start`` sent it again.

The mend (commit aaeeec5) keeps two flags through an APB reset, ``taken``
(the transfer on the bus has been sent to the core) and ``served`` (the
core has answered it, with its error flag). With both set, the slave
completes the held transfer from the stored answer instead of starting it
again. ``taken`` falls when the transfer completes, when ``apb_psel`` falls
and while the core is in reset. Read data is taken from the core's answer
also when the reset has cleared ``busy``.

Bench
-----

The new test ``apb_reset_repeat`` (commit a1abc18) writes ``RESTART`` to
lane 3 or 6 while every lane logs at full rate, with the APB reset falling
in each APB cycle of the transfer and held through it (36 cases, the
verification plan, section Runs). On the RTL before the mend (06b7b20) the
last run fails with 24 mismatches, all in this test, for falls in the first
to third access cycle. With the mend every bench run of both revisions
passes (``signoff run ... --only lock,design,bench``, then the whole
sign-off runs below).

Sign-off's coverage reports one branch of the mend that the bench never
takes: ``taken`` falling at the completing edge while ``apb_psel`` stays
high, which only a back-to-back transfer needs, and the bench's APB master
never drives one. A directed simulation of the slave alone (three
back-to-back writes, then a write held through an APB reset of 163 ns, with
a stand-in core handshake) showed each write performed once; it is not part
of the project.

Base revision
-------------

The base revision is no longer laid out from synthesis. Its layout is
release 1.1's (every stage key unchanged, so ``make layout`` kept it), built
from release 1.1's APB slave (``eco/layout_rtl/``), and ``make mend`` takes
it to ``rtl/`` by a functional ECO (variant ``mend``, doc section Base
revision of the physical flow guide).

The first start stopped at its first edit (FLW-0966): the patch put each of
its three new registers between the same scan neighbour
(``u_apb.apb_prdata[0]``) and its successor as the layout had them, so the
second one met a pin that the first had already moved. The patch now chains
such registers one after the other (commit 680f0be).

.. list-table::
   :header-rows: 1

   * - step
     - time (min)
     - result
   * - synthesis of ``rtl/`` (``mendsyn``)
     - 2
     - 54,523 cells
   * - patch, repair, route of the changed nets
     - 36
     - 58 patch cells (3 registers) and 9 repair cells, 34 nets rewired, 1 point copied whole, 71 cells removed; 147 nets routed and 185 beside the new cells routed again; router violations 666, 81, 45, 4, 4, 0; all 16,105 points equal
   * - route round
     - 38
     - nothing to repair (setup +24.9 ps, hold +10.1 ps by its extraction); router 22 to 0 violations
   * - swap round
     - 2
     - no swap; 64,011 nets keep their wires
   * - count, fill, final report, GDS
     - 6
     - 67 added (3 registers), 71 removed, 0 moved, 3 clock sinks added: ECO COUNT PASS

``signoff run signoff/lpc.toml -j 8 --record`` on variant ``mend``:
SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults and
record had nothing to judge). The whole mend took 84 min and 38.4 GB at
its peak. The figures are in ``runs/signoff.csv`` and
the worst paths in ``runs/signoff_excerpts.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 base revision
     - release 1.1 base revision
   * - setup at SS
     - +25.3 ps
     - +24.8 ps
   * - hold at FF (TT, SS)
     - +9.9 ps (+18.5, +27.5)
     - +10.2 ps (+18.5, +27.0)
   * - power at TT with the workload
     - 111.23 mW
     - 111.22 mW
   * - IR drop ``VDD`` / ``VSS``
     - 1.54% / 1.38%
     - 1.54% / 1.38%
   * - port register skew at SS
     - 39.8 ps (bar 46.9)
     - 41.1 ps
   * - worst slew
     - 288 ps at SS
     - no pin over
   * - coverage, mutants
     - 99.7% of lines, 99.3% of branches; 29 of 30, 20 of 20 in control
     - 100%, 99.6%; 29 of 30, 20 of 20
   * - hold buffers
     - 1,604
     - 1,604
   * - synthesized cells, final cells
     - 54,523, 60,999
     - 54,949, 61,003

The own checks pass: insertion 341.8 / 280.7 / 249.8 ps at SS / TT / FF,
its three bad cases fail; SLVT 10.0% of the synthesized and 6.2% of the
final cells; scan shift through 16 chains (13,430 flops) and its four bad
cases; the four-state check and its bad case; the floorplan and reroute
checks of the layout and their bad cases.

The patch script's fresh names were changed after the mend ran (commit
eda0891, below), so the mend's stage keys no longer match and ``make
signoff`` will run the mend again. The changed script, run on the mend's
own netlist and synthesis, writes edits byte for byte equal to those the
mend used.

ECO revision
------------

The first start stopped at its first edit (FLW-0961, net ``eco_fn_net1``
exists already): the mend had used the names that the patch gives. The
patch now skips names that the layout holds (commit eda0891); on a layout
without them nothing changes.

The second start (``make signoff-eco JOBS=8 SIGNOFF_RUN_ARGS=--record``,
04:30) ran the patch stage to its end: 304 patch cells (8 registers), 21
repair cells, 145 cells removed, 61,481 signal nets routed anew around the
clock nets, router violations 26,820, 3,013, 1,776, 80, 4, 4 and 0, and all
16,113 points equal by ``eco_patch.py --check`` (80 min, 36 GB at its
peak). The route round's extraction of that routing read setup +7.8 ps at SS and
hold +9.2 ps at FF, and its repair added 8 cells (estimated setup +20.3 ps);
its router left 0 violations. The swap round swapped nothing and read setup
+20.8 ps and hold +9.2 ps by its own extraction, and the count gave 333
cells added (8 registers, 8 new clock sinks), 145 removed, none moved
(limit 400): ECO COUNT PASS. Fill, final report and GDS followed, so the
ECO revision's layout of release 1.2 is built and its stages are keyed.
Its sign-off, own checks and hand-off have not run to their end. Every
ECO stage is saved with its key, so the next ``make signoff-eco`` keeps
them and starts with the sign-off.

Hand-off and CI
---------------

``make handoff REV=base`` built every view of the mended base in 1,112 s,
each view passed its check and all ten bad cases failed as expected. The
LEF abstract and the pin map are byte for byte release 1.1's. Scan chain 15
now holds 83 flops (the mend's three new ``apb_clk`` flops), 80 before.

``.ci/run`` in a clean clone of eda0891 with an empty ``HOME``: 12 passed,
0 failed. The commits after it change documents and ``runs/`` only.

Not run
-------

``make release`` (the release bars and the comparison with the recorded
figures), the ECO revision's sign-off, own checks and hand-off, ``make eco-repeat``, and ``scripts/gate_enables.tcl`` on the new
base.

Release 1.2 run, second part: the base layout from a clean checkout
===================================================================

The build folder of the first part was not at hand, so ``make signoff
JOBS=8`` ran in a clean clone of 16930a1 (``build/`` a link to an empty
folder) on a machine of 15 cores at 2.0 GHz and 47 GB. Its purpose was to
rebuild the base layout, the mend and the ECO revision from committed
files. It was stopped in the final report stage of the base layout, before the
mend.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 3
     -
   * - floorplan, placement, clock tree
     - 37
     -
   * - global route
     - 33
     - no overflow
   * - detailed route
     - 112
     - router 0 violations, 35.0 GB at its peak
   * - routed-database ECO, first round
     - 76
     - ``5_route_eco1.odb`` MD5 ``ad9eb4c9d0e8b947a5b324d38312b500``, byte
       for byte release 1.1's (``runs/release_1_1.rst``, fifth part)
   * - routed-database ECO, second round
     - 74
     - router 0 violations; ``5_route_eco2.odb`` MD5
       ``60620956604eab32ff585c2245d86798`` (release 1.1 recorded none to
       compare with)
   * - final report and GDS
     - 
     - running when the run was stopped; no key written

Every stage ran the files of commit 16930a1 at 8 threads. The first ECO
round's database equals release 1.1's byte for byte, so the stages repeat
on this machine up to that round, and the layout under the release 1.2
mend is rebuilt from committed files up to it. The
same layout took 3 h 30 min on the machine of release 1.1; here the
detailed route and the ECO rounds took about twice their earlier time.

Not run in this part: the mend, both sign-off runs, the own checks, the ECO
revision and the hand-off views. The recorded figures of the release 1.2
base revision (first part) and of release 1.1's ECO revision stand.

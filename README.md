# Starnberg-LPC

Starnberg-LPC is the link-protection checker of a bus-analyzer ASIC. It
watches a x64 LPDDR5X interface (four x16 channels at 8533 MT/s) through a
capture neighbor that presents one half burst of every channel in each core
cycle. Eight byte-lane checkers regenerate the SEC-DED link-ECC check bits
and the inversion flags of every BL16 burst and classify each mismatch. Four
command trackers decode the CA bus, follow the WCK sync state and pair each
burst with its command. A trigger qualifier selects the bursts to log into
16 trace macros and drives a cross-trigger, and each channel keeps a ring of
recent commands in its own macro. An APB slave on its own clock configures
the block and reads the traces back. The block is closed flat in ASAP7 at
1066.7 MHz.

![final placement of the release 1.2 base revision](runs/final_placement.png)

Release 1.2 mends one defect at the ports of both revisions, and the
picture above is its signed-off base revision. Release 1.1 (commit 63bb648)
is the one before, and release 1.0 (commit 05a5571) the first. What release
1.2 holds (`runs/release_1_2.rst`):

* APB slave (commit aaeeec5): a transfer held through an APB reset that the
  core has already performed is completed from the core's stored answer
  and is not sent to the core again (the interface specification, section
  Resets). The bench test `apb_reset_repeat` writes `RESTART` to a trace
  that logs at full rate, with the APB reset falling in each APB cycle of
  the transfer (36 cases), and checks that it acts once. It is part of the
  last bench run of both revisions, and every run passes.
* Base revision: signed off. Its layout is release 1.1's, kept whole (the
  layout's stages read release 1.1's APB slave from `eco/layout_rtl/`, so
  their keys are unchanged), and `make mend` takes it to `rtl/` by a
  functional ECO (variant `mend`, the physical flow guide, section Base
  revision): 67 cells added (3 registers), 71 removed, none moved, the
  changed nets routed without a violation. `signoff run signoff/lpc.toml
  --record` gave SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
  levels, faults and record had nothing to judge), and the own checks pass.
* ECO revision: not signed off in release 1.2. `make signoff-eco` on the
  mended base patched 304 cells (8 registers) and repaired with 21 more,
  and its patch stage routed every signal net anew to no violation (26,820
  after the router's first iteration, 0 after its seventh). Its timing
  rounds followed (setup +20.8 ps, hold +9.2 ps by their extraction; 333
  cells added, 145 removed, none moved, ECO COUNT PASS), but its sign-off,
  own checks and hand-off have not run, so the ECO revision's figures below and in
  `runs/signoff.csv` are still release 1.1's, made on the release 1.1 base.
  The follow-burst patch applies to the mended RTL unchanged, and the ECO
  revision's bench, with `apb_reset_repeat`, passes on it.
* Scripts of earlier ECOs: the release 1.1 layout is kept whole, so every
  ECO script, patch and reroute entry in the tree is still read by its
  stages, and none is moved out of the build.
* Not run for release 1.2: `make release`, the ECO revision's sign-off
  and hand-off, `make eco-repeat`, and `scripts/gate_enables.tcl` on the
  new base (the 1,307 gate enables are those of release 1.1, whose least
  slack was +100.2 ps).

Release 1.2 base revision, from `signoff run signoff/lpc.toml --record`
on variant `mend` and the own checks (`runs/release_1_2.rst`), beside the
release 1.1 base revision (second table below).

| target | limit | release 1.2, base revision | release 1.1, base revision | run |
|---|---|---|---|---|
| power at TT with the workload | at most 115 mW | 111.23 mW | 111.22 mW | sign-off `power`, `goals` |
| hold buffers | at most 2,000 | 1,604 | 1,604 | final netlist (`HB` cells) |
| core clock at SS, setup | WNS >= 0 | +25.3 ps | +24.8 ps | sign-off `slack` |
| hold, both modes | 8 ps uncertainty | +9.9 ps at FF (+18.5 at TT, +27.5 at SS) | +10.2 ps at FF | sign-off `slack` |
| clock insertion delay | at most 350 ps at every corner | 341.8 / 280.7 / 249.8 ps at SS / TT / FF | 341.2 / 279.9 / 248.9 ps | `make check-insertion` |
| port register skew | within 5% of the period of the mean | 39.8 ps at SS (bar 46.9 ps) | 41.1 ps | sign-off `clocks` |
| SLVT share | at most 28% of cells | 6.2% of 60,999 final cells (10.0% of 54,523 synthesized) | 6.2% of 61,003 | `make check-vt-final` |
| static IR drop | at most 3% per rail | 1.54% VDD, 1.38% VSS | the same | sign-off `ir` |
| DRC, LVS, routing | none | none; LVS equal; no routing marker | the same | sign-off |
| slew | at most 320 ps | no pin over (worst 288 ps at SS) | no pin over | sign-off `electrical` |
| scan | 16 chains shift | all 16 shift, 13,430 flops | all 16, 13,427 flops | `make scan-shift` |
| control outputs after reset | never unknown | none unknown | none unknown | `make xcheck-final` |
| throughput, latency | 546 Gb/s, at most 7 cycles | 546.1 Gb/s, 6 cycles | the same | sign-off `bench` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 in control | 99.7% of lines, 99.3% of branches; 29 of 30, 20 of 20 in control | 100%, 99.6%; 29 of 30, 20 of 20 | sign-off `coverage`, `mutants` |
| ECO size (base) | | 67 added (3 registers), 71 removed, 0 moved | | `make mend` (`eco-count`) |

The branch that coverage misses in the APB slave is `taken` falling at the
completing edge while `apb_psel` stays high, which only a back-to-back
transfer reaches; the bench's APB master never drives one.

Release 1.1 (commit 63bb648) gates the clock of every macro by its enable,
to bring the power at TT with the workload to at most 115 mW, recovers hold
buffers (at most 2,000), and mends three defects at the ports. The second
table below holds its figures, and the first those of release 1.0. What
release 1.1 holds:

* RTL: each SRAM wrapper contains an `lpc_clock_gate` (enable `ce`, test
  enable `test_mode`), and `make gate-activity` shows every macro clock pin
  pulsing only in cycles with `ce` and fails on an always-open gate.
* Port mends (commit b6b1ec0): each unit's copy of its synchronized reset
  is cleared at the fall of the reset and released at the next edge, so the
  core stops at once, no macro is written from the fall of `core_rst_n` on
  and `xtrig_out` is cleared asynchronously; the APB slave starts no
  transfer while it is in reset; and `RESTART` with `STOP` in `RING_CMD`
  leaves a ring stopped. The bench tests `ring_command`, `apb_reset_hold`
  and `core_reset_phase` check these at the ports, in one run of the
  twelve that sign-off allows. The bench passes (12 of 12 runs, 546.1 Gb/s),
  coverage and mutants pass, and `make mutant-proofs` and `make
  eco-mutant-proofs` prove the draws' survivors (one in the base, three in
  the ECO revision).
* Flow: the macro gates take the place of the macro clock buffers, hung on
  the trunk with a 75 ps lead; scan chains run from the latest clock leaf
  to the earliest; the global-route hold margin is set by class of path from
  what routing took in release 1.0 (`runs/hold_recovery.rst`).
* Base revision with the port mends: signed off. A clean clone built the
  layout from synthesis on 8 threads (3 h 30 min), and its second
  routed-database ECO round, at 2908ec2, routed again the clock leaf net at
  the one DRC marker of the first sign-off, with the router kept out of two
  V1 boxes beside the pin of its `ICGx8DC` clock gate
  (`flow/eco_reroute_nets.txt`, `doc/flow.rst`). `signoff run
  signoff/lpc.toml -j 8 --record` on that layout gave SIGNOFF PASS (28
  checks passed; frozen, antenna, rebuilt, levels, faults and record had
  nothing to judge), the own checks pass, and `make handoff REV=base`
  built every view (`runs/release_1_1.rst`, fourth and fifth parts). The
  earlier 1.1 base that was signed off (at 7325268) has the port defects
  and is superseded.
* ECO revision: signed off. `make signoff-eco` on the signed-off base's
  routed database patched 288 cells (8 registers) and repaired with 30
  more: 318 added, 127 removed, none moved (limit 400). The patch stage
  strips the wires of every signal net but the clock nets before its
  incremental global route (`LPC_ECO_FULL_REROUTE`), with two free sites
  kept beside each new cell (`eco/eco_route_hooks.tcl`), and the router
  routed the block anew without a violation and without DRT-1231, which had
  stopped the ECO on the earlier 1.1 base. `signoff run
  signoff/lpc_eco.toml --record` gave SIGNOFF PASS (29 checks passed);
  `equiv` proved every register, so the 'tool:' row that release 1.0 left
  in `signoff/pending` for one undecided register is removed, and the
  pending list is empty. The ECO's own checks pass (`runs/release_1_1.rst`,
  fifth part).
* Release order: a release run compares the figures with
  `runs/signoff.csv`, and signoff refuses `--record` with `--release`. After
  a change of the layout, `make signoff SIGNOFF_RUN_ARGS=--record` records
  them, the file is committed, and `make release` follows.
* Findings V1 to V4 of release 1.0's review: the ECO's order dependence is
  found and fixed up to the patch's global route (`make eco-repeat` runs
  the whole test of two whole ECO runs, which has not run on release 1.1),
  the hand-off IR step reads each revision's sign-off
  workload, every make target creates its folders, and `make
  check-vt-final` counts the SLVT share of each final netlist in `make
  signoff` (`doc/design_review.rst`, section Release 1.1).


Release 1.0: the base revision is signed off: `signoff run signoff/lpc.toml --record`
gave SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels,
faults and record had nothing to judge) on the layout that `make signoff`
built from a clean checkout of commit 0252c7b on 8 threads, finished with
the second round of the routed-database ECO that commit 2c47ebd adds to
`make layout` (`runs/clean_signoff_2.rst`). Every stage before that round
is the same in both commits. The figures are in `runs/signoff.csv`, the
worst paths and the insertion report in `runs/signoff_excerpts.txt`.

The run's first sign-off, after one ECO round, missed hold by 7.1 ps at FF
on one scan input, which the ECO's slew buffer had left on a short stub
while its estimate read +10.2 ps, and had one V1.S.2 DRC marker at a clock
leaf net's via. The second round extracts the first round's routing before
it repairs, and routes again the nets that `flow/eco_reroute_nets.txt`
lists for such markers: it added one hold buffer and routed 32 of 64,319
nets again. The project's own checks passed on the final layout and failed
on their bad cases: insertion 319.7 / 259.6 / 229.7 ps at SS / TT / FF with
the final extraction, scan shift through all 16 chains, the four-state
check, the floorplan, the SLVT share and the reroute comparison.

The ECO revision (the clean burst after each logged error, in
`eco/follow_burst.patch`) passes every sign-off check but `equiv`, which
leaves one register undecided. Release 1.0 is commit 05a5571: `make
release` ran there to its end in the release run's clean clone
(`runs/release_1_0.rst`), and the ECO revision's figures below come from
it. `make eco` ran on the signed-off base's routed database: the patch, its
route round and its flavor-swap round. It added 356 cells (8 of them
registers) and removed 137, moved none, and swapped 28 old cells from LVT to
SLVT; the clock network is unchanged but for the 8 new sinks. `signoff run
signoff/lpc_eco.toml` gave SIGNOFF OPEN: 29 checks passed (slack,
electrical, LVS, DRC, routing, frozen, clocks, IR, power, rtl, gatesim,
bench, coverage, mutants and record among them) and one is open:

* `equiv` (then a 'tool:' row of `signoff/pending`): one register of an
  unchanged lane (`g_lane[5].u_checker.syndrome[2]`, 1 of 13,442) stays
  undecided, as on every run of the ECO, again with signoff 1.6d in the
  release run; `make check-points`, the project's BDD proof, stands in and
  proved it equal on the release layout, and fails on its two bad cases.
  So the ECO revision is not signed off, and its sign-off ran without the
  release bars.

Still open in release 1.0:

* The hold-buffer count (2,817) did not fall against the previous clean run
  (2,721), and hold at global route reaches +15.5 ps against the flow's
  20 ps margin, limited by thousands of scan inputs (`runs/runs.csv`,
  variant `trk3h`); sign-off hold passes.
* The ECO revision's hand-off IR report, with an input activity of 0.1 and
  the full macro write power, reads 3.05% on VDD, over the 3% limit, in the
  release run as before; sign-off's IR with the workload reads 1.79%.
* The ECO revision's mutant draw leaves two survivors in the patched trace
  writer (`~rb_done` and `~post_done` stuck at 1). Neither can change an
  output, and `make eco-mutant-proofs` (in CI) proves both equivalent by
  PDR; sign-off's draw still counts them as survivors.

Base figures come from the clean checkout at 2c47ebd; the release run at
05a5571 rebuilt that layout byte for byte and repeated them. ECO figures
come from the release run at 05a5571 (`runs/release_1_0.rst`); the earlier
ECO run on the same base (sign-off at 3c20022, `runs/eco_follow_burst.rst`)
routed the same patch a little differently and gave setup +11.5 ps and hold
+6.8 ps.

| target | limit | base revision (release 1.0) | ECO revision (release 1.0) | run |
|---|---|---|---|---|
| throughput | at least 546 Gb/s, no drops | 546.1 Gb/s | 546.1 Gb/s | `signoff run`, bench run `test=workload` on the RTL |
| cross-trigger latency | at most 7 core cycles | 6 cycles | 6 cycles | bench, every run |
| core clock at SS, setup | 937.5 ps with 28 ps uncertainty and 5% OCV | WNS +22.5 ps | WNS +10.6 ps | sign-off `slack` |
| hold at FF | 8 ps uncertainty | +8.5 ps (+7.9 ps worst of all corners) | +8.1 ps (+7.6 ps worst of all corners) | sign-off `slack` |
| clock insertion delay | at most 350 ps at every corner | 319.7 / 259.6 / 229.7 ps at SS / TT / FF | 320.6 / 260.1 / 230.3 ps | `make check-insertion` with the final extraction |
| port register skew | within 5% of the period of the mean | 31.4 ps at SS (bar 46.9 ps) | 32.0 ps | sign-off `clocks` |
| SLVT share | at most 28% of cells | 9.7% | 10.1% (6.2% of the layout's cells) | `make check-vt` (ECO: `scripts/check_vt.py` on the patched synthesis and the final netlist) |
| power | about 166 mW (plan, section Power) | 167.6 mW at TT, 132.0 mW of it in the macros (estimate) | 167.7 mW, 132.1 mW in the macros | sign-off `power` |
| static IR drop | at most 3% per rail | 1.78% | 1.79% (VDD), 1.40% (VSS) | sign-off `ir` |
| DRC, LVS | none | none; LVS equal | none; LVS equal | sign-off |
| routing | no violation | no marker | no marker | sign-off |
| ECO size | at most 400 cells added or moved | | 356 added, 0 moved (28 resized by flavor) | `make eco-count`, sign-off `goals` |
| slew | at most 320 ps | no pin over | no pin over (worst 287 ps at SS) | sign-off `electrical` |
| scan | 16 chains shift | all 16 shift (889 or 890 flops, 81 on `apb_clk`) | all 16 shift, 13,438 flops | `make scan-shift` |
| control outputs after reset | never unknown | none unknown | none unknown | `make xcheck-final` |
| cells before scan | about 50,000 | 50,206 logic cells (35 qualifier entries) | 50,169 logic cells | synthesis, variant `q35`; sign-off `size` |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | 100%, 99.6% | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20, no survivor | 29 of 30 and 19 of 20, two proved equivalent | `signoff run --only mutants` |

Release 1.1 with the port mends: figures of the signed-off base layout
(built from a clean clone, second ECO round at 2908ec2) and of the ECO
revision made on it, each from its sign-off run with `--record` and the
own checks (`runs/release_1_1.rst`, fourth and fifth parts). Beside them,
release 1.0's base (commit 05a5571, table above).

| target | limit | release 1.1, base revision | release 1.1, ECO revision | release 1.0, base revision | run |
|---|---|---|---|---|---|
| power at TT with the workload | at most 115 mW | 111.22 mW | 111.44 mW | 167.6 mW | sign-off `power`, `goals` |
| hold buffers | at most 2,000 | 1,604 | 1,604 | 2,817 | final netlist (`HB` cells) |
| core clock at SS, setup | WNS >= 0 | +24.8 ps | +25.3 ps | +22.5 ps | sign-off `slack` |
| hold, both modes | 8 ps uncertainty | +10.2 ps at FF (+18.5 at TT, +27.0 at SS) | +7.9 ps at FF (+18.3 at TT, +28.4 at SS) | +7.9 ps worst | sign-off `slack` |
| macro gate enables | setup at SS | +100.2 ps (lane 3's side macro, from the core reset copy), the least of all 1,307 gate enables (before the mends: +132.8 ps) | +85.7 ps (lane 7's side macro, from its trace writer's `write_cycle`), the least of all 1,307 | | `scripts/gate_enables.tcl` on the sign-off run |
| clock insertion delay | at most 350 ps at every corner | 341.2 / 279.9 / 248.9 ps at SS / TT / FF | 341.9 / 280.4 / 249.7 ps | 319.7 / 259.6 / 229.7 ps | `make check-insertion` |
| port register skew | within 5% of the period of the mean | 41.1 ps at SS (bar 46.9 ps) | 40.4 ps at SS | 31.4 ps | sign-off `clocks` |
| SLVT share | at most 28% of cells | 6.2% of 61,003 final cells (9.8% of 54,949 synthesized) | 6.2% of 61,194 final cells (10.0% of 54,618 in the patched synthesis) | 9.7% (synthesized) | `make check-vt-final`, `make check-vt` |
| static IR drop | at most 3% per rail | 1.54% VDD, 1.38% VSS | 1.54% VDD, 1.38% VSS | 1.78% | sign-off `ir` |
| DRC, LVS, routing | none | none; LVS equal; no routing marker | none; LVS equal; no routing marker | the same | sign-off |
| slew | at most 320 ps | no pin over | no pin over (worst 301 ps at SS) | no pin over | sign-off `electrical` |
| scan | 16 chains shift | all 16 shift, 13,427 flops | all 16 shift, 13,435 flops | all 16 | `make scan-shift` |
| control outputs after reset | never unknown | none unknown | none unknown | none unknown | `make xcheck-final` |
| throughput, latency | 546 Gb/s, at most 7 cycles | 546.1 Gb/s, 6 cycles | 546.1 Gb/s, 6 cycles | the same | sign-off `bench` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 in control | 100% lines, 99.6% branches; 29 of 30, 20 of 20 in control (bench 12 of 12 runs) | 100%, 99.6%; 29 of 30, 18 of 20 in control, the three survivors proved by `make eco-mutant-proofs` | 100%, 99.6%; 30 of 30 | sign-off `coverage`, `mutants` |
| macro clock pins | pulse only with `ce` | all 20, on the workload (RTL) | the same gate in the patched RTL, not run | | `make gate-activity` |
| ECO size | at most 400 cells added or moved | | 318 added, 0 moved | | `make eco-count`, sign-off `goals` |

Figures that involve the fakeram macros rest on their typical view alone and
are estimates. The block is flat, so no timing across levels needs joining,
and the project has no flat-timing script.

The RTL is frozen at commit 308f9b2. The outline was fixed from that
synthesis at a starting utilization of 52% and an aspect ratio of 2:1: the
core is 358.56 x 179.28 um and the die 362.88 x 183.60 um (66,624.8 um2).

## Using the repository

The test command is `make ci`, which `.ci/run` calls step by step after
installing what it needs. It runs the reference model's tests, the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants` for the base and
the ECO revision, the proofs of their surviving mutants, the macro
gate-activity test, the four-state reset check, the flow through placement with the early sign-off run, the
floorplan check and its bad cases, and the SLVT share check. Each project
check is also run on a bad input of its own under `tests/cases/`, which it
must fail.

| target | what it does |
|---|---|
| `make ci` | everything that CI runs, in the order of `.ci/run` |
| `make function` | `signoff run signoff/lpc.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make place` | the ORFS flow stages, saved under `build/lpc` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make check-vt` | SLVT share of the synthesized netlist |
| `make check-vt-final` | SLVT share of the final netlist beside that of its synthesis (part of `make signoff` for both revisions) |
| `make mutant-proofs` | PDR proof that the base draw's surviving mutant changes nothing that leaves the trace writer, and a bad mutant it must find |
| `make gate-activity` | on the bench's workload, every macro clock pin pulses only in cycles with its `ce`; an always-open gate must fail |
| `make hold-classes` | hold slack at FF by class of path after the tree, at global route and after routing, and the change that routing made |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the later ORFS stages, each from the database of the stage before |
| `make route-eco` | timing ECO on the routed database, rerouting only the nets whose pins changed or moved; `make layout` runs it twice, the second time with `LPC_ECO_ROUND=2` from a new extraction |
| `make check-reroute` | the nets that the ECO routed again, from the databases before and after it |
| `make check-insertion` | clock insertion delay of the final layout at SS, TT and FF, macro clock pins included |
| `make scan-shift` | shift simulation through every scan chain of the final netlist |
| `make xcheck-final` | the four-state check on the final netlist with the kit's cell models |
| `make mend` | the base revision: the functional ECO that takes the layout (built from `eco/layout_rtl/` in place of those files of `rtl/`) to `rtl/`, variant `mend` |
| `make signoff` | the whole layout from a clean checkout, `make mend`, `signoff run signoff/lpc.toml` on the mended layout and the checks above, then `make signoff-eco` (`SIGNOFF_RUN_ARGS=--record` records the figures) |
| `make pictures`, `make excerpts` | the final layout's placement and clock pictures, and the worst paths and insertion report of the sign-off run, for `runs/` |
| `make function-eco` | the ECO revision's function checks on the patched copy of the RTL, and the ECO cases on the base RTL, where they must fail |
| `make eco-rtl`, `make eco-synth` | the patched copy of the RTL under `build/eco/rtl`, and its synthesis |
| `make eco` | the follow-burst ECO on the base revision's routed database (variant `mend`), with its two timing rounds (`make eco-timing`; `make eco-timing-case` is the swap round's wire check on a spoiled net, which must fail) and its cell count (`make eco-count`) |
| `make release` | the release run: `make signoff` for both revisions (with `--release` where `signoff/pending` has no row), then `make handoff` for both |
| `make check-points` | BDD proof of the registers that sign-off's `equiv` left undecided on the ECO revision, with its bad cases in `make check-points-cases` |
| `make eco-route-hooks-case` | the ECO's routing additions (`eco/eco_route_hooks.tcl`) on a stand-in router: a report with one violation must stop the stage, an empty one pass |
| `make eco-repeat` | two whole runs of `make eco` from the same base database, compared file by file (GDS without its dates); with `LPC_ECO_REPEAT_FIRST=ecofn` the ECO variant already built stands as the first run; `make eco-repeat-case` must find a spoiled DEF |
| `make eco-mutant-proofs` | PDR proofs that the ECO draw's two surviving mutants change no output, and a bad mutant for each proof |
| `make handoff REV=base` | the hand-off views of a finished layout under `build/handoff/base` (`REV=eco` for the ECO revision) |
| `make model` | Murphi models of the command tracker (outside CI, needs rumur) |

The project needs these tools, which the machine image provides: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog
and KLayout, and ImageMagick for `make pictures`. `build/` is a scratch folder and may be a link to a cache.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | ports, link code, commands, pairing, qualifier, traces, registers, resets |
| `doc/plan.rst` | units, pipeline, floorplan, budgets, clock, power, sizes |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/protocol_model.rst` | the tracker protocol models and what they found |
| `doc/flow.rst` | the physical flow |
| `doc/integration.rst` | pins, clock, resets, supplies, scan and port budgets for chip integration |
| `doc/verification.rst` | the testbench runs |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/pending` | every open sign-off item with its figure |

## Release

Release 1.2 is not made. Its base revision was signed off with `--record`
in a working clone whose `build/` held the release 1.1 layouts, and its
hand-off views were built there (`runs/release_1_2.rst`). The ECO revision
of release 1.2 is not signed off and has no hand-off views.
`make release`, which runs sign-off with the release bars and compares the
figures with `runs/signoff.csv`, has not run at a release 1.2 commit. It
would also run `make mend` again, whose stage keys changed with the patch
script's name fix after the mend ran (the fixed script writes the same
edits for the mend).

Release 1.1 is commit 63bb648. Its run is `make release` in a clean clone:
the layout and sign-off of both revisions, with sign-off's release bars
(`signoff/pending` is empty), the own checks, and the hand-off views of
both. The clone's `build/` held the layouts built for the sign-off runs with
`--record` above, whose stage keys matched, so no stage ran again. It
exited 0 (`runs/release_1_1.rst`, fifth part):

* base revision: `signoff run signoff/lpc.toml --release` SIGNOFF PASS (29
  checks, `record` among them), own checks pass, `make handoff REV=base`
  built every view;
* ECO revision: `signoff run signoff/lpc_eco.toml --release` SIGNOFF PASS
  (30 checks), own checks pass, `make handoff REV=eco` built every view.

The commits after 63bb648 record the run and change no source, script or
limit.

Release 1.0 is commit 05a5571. It has the three port defects that release
1.1 mends, and stays buildable from its commit: `git checkout 05a5571` in a
clean clone, then `make release`. Its run was `make release` from a clean
checkout whose clone was first made at 5b81d2c and pulled forward over
commits that left every stage key unchanged; its last part ran `make
release` at 05a5571 to exit 0 (`runs/release_1_0.rst`):

* base revision: layout byte for byte the signed-off one, `signoff run
  signoff/lpc.toml --release` SIGNOFF PASS (29 checks), own checks pass,
  `make handoff REV=base` built every view;
* ECO revision: `signoff run signoff/lpc_eco.toml` SIGNOFF OPEN, only
  `equiv` open on its 'tool:' row, run without the release bars;
  `make check-points` and the ECO's own checks pass, `make handoff
  REV=eco` built every view, with the IR report over 3% as listed above.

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

## State of the revisions

Release 1.2 is not made. It mends one defect at the ports of both
revisions: an APB transfer held through an APB reset, which the core had
already performed, was performed a second time after the release. The RTL
mend (commit aaeeec5, `rtl/lpc_apb_slave.sv`) completes such a transfer
from the core's stored answer (the interface specification, section
Resets), and the bench test `apb_reset_repeat` (36 cases, a `RESTART` of a
trace that logs at full rate, with the APB reset falling in each APB cycle
of the transfer) fails on the RTL before the mend and passes on it, in the
last bench run of both revisions. The last finished, signed-off layout of
each revision is:

| revision | last signed-off layout | commit | a transfer held through an APB reset |
|---|---|---|---|
| base | release 1.2 base revision: release 1.1's base layout taken to `rtl/` by `make mend`; SIGNOFF PASS with `--record`, own checks and `make handoff REV=base` | 0392864 | performed once |
| ECO | release 1.1 ECO revision, from `make release` | 63bb648 | performed twice |

The ECO revision handed off from commit 63bb648 still performs a transfer
held through an APB reset twice. The ECO revision of release 1.2 (the
follow-burst patch on the mended base) has been laid out through its
timing rounds, its cell count and its GDS (333 cells added, 145 removed,
none moved), but its sign-off, own checks and hand-off views have not run,
so it is not signed off. The `lpc_eco` rows of `runs/signoff.csv` are
release 1.1's, from that revision's sign-off with `--record`.

Not run at a release 1.2 commit: `make release` (both revisions with the
release bars and the hand-off of both), the ECO revision's sign-off, own
checks and hand-off, `make eco-repeat` (the two-run test of the ECO), and
`scripts/gate_enables.tcl` on the mended base (the gate-enable slacks below
are release 1.1's). From a clean checkout, `make signoff` runs the base
layout (3 h 30 min on 8 threads of the machine of release 1.1, and about twice that for its routing on a 2.0 GHz machine), the mend (about 1 h 25 min), the
base sign-off and checks, then the ECO revision's stages (about 2 h 15 min)
and its sign-off; `make release` then adds the hand-off of both
(`runs/release_1_2.rst`).

The base layout is release 1.1's and keeps every stage, script, patch and
reroute entry of release 1.1, so no script of an earlier ECO is left
unused in the tree.

## Targets

Release 1.2 base revision from `signoff run signoff/lpc.toml --record` on
variant `mend` and the own checks; ECO revision from release 1.1's
`signoff run signoff/lpc_eco.toml --record` and own checks
(`runs/release_1_1.rst`, fifth part); release 1.1 base beside them.

| target | limit | release 1.2, base revision | release 1.1, ECO revision | release 1.1, base revision | run |
|---|---|---|---|---|---|
| power at TT with the workload | at most 115 mW | 111.23 mW | 111.44 mW | 111.22 mW | sign-off `power`, `goals` |
| hold buffers | at most 2,000 | 1,604 | 1,604 | 1,604 | final netlist (`HB` cells) |
| core clock at SS, setup | WNS >= 0 | +25.3 ps | +25.3 ps | +24.8 ps | sign-off `slack` |
| hold, both modes | 8 ps uncertainty | +9.9 ps at FF (+18.5 at TT, +27.5 at SS) | +7.9 ps at FF (+18.3 at TT, +28.4 at SS) | +10.2 ps at FF | sign-off `slack` |
| macro gate enables | setup at SS | not run | +85.7 ps (lane 7's side macro), least of all 1,307 | +100.2 ps (lane 3's side macro), least of all 1,307 | `scripts/gate_enables.tcl` on the sign-off run |
| clock insertion delay | at most 350 ps at every corner | 341.8 / 280.7 / 249.8 ps at SS / TT / FF | 341.9 / 280.4 / 249.7 ps | 341.2 / 279.9 / 248.9 ps | `make check-insertion` |
| port register skew | within 5% of the period of the mean | 39.8 ps at SS (bar 46.9 ps) | 40.4 ps | 41.1 ps | sign-off `clocks` |
| SLVT share | at most 28% of cells | 6.2% of 60,999 final cells (10.0% of 54,523 synthesized) | 6.2% of 61,194 (10.0% of 54,618 in the patched synthesis) | 6.2% of 61,003 (9.8% of 54,949) | `make check-vt-final` |
| static IR drop | at most 3% per rail | 1.54% VDD, 1.38% VSS | 1.54%, 1.38% | 1.54%, 1.38% | sign-off `ir` |
| DRC, LVS, routing | none | none; LVS equal; no routing marker | the same | the same | sign-off |
| slew | at most 320 ps | no pin over (worst 288 ps at SS) | no pin over (worst 301 ps) | no pin over | sign-off `electrical` |
| scan | 16 chains shift | all 16, 13,430 flops | all 16, 13,435 flops | all 16, 13,427 flops | `make scan-shift` |
| control outputs after reset | never unknown | none unknown | none unknown | none unknown | `make xcheck-final` |
| throughput, latency | 546 Gb/s, at most 7 cycles | 546.1 Gb/s, 6 cycles | the same | the same | sign-off `bench` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 in control | 99.7% of lines, 99.3% of branches; 29 of 30, 20 of 20 in control | 100%, 99.6%; 29 of 30, 18 of 20 in control, the three survivors proved by `make eco-mutant-proofs` | 100%, 99.6%; 29 of 30, 20 of 20 | sign-off `coverage`, `mutants` |
| macro clock pins | pulse only with `ce` | all 20, on the workload (RTL) | the same gate, not run on the patched RTL | all 20 | `make gate-activity` |
| ECO size | at most 400 cells added or moved | `make mend`: 67 added (3 registers), 71 removed, 0 moved | 318 added, 0 moved | | `make eco-count`, sign-off `goals` |

Open and known weaknesses:

* Coverage misses one branch of the APB slave: `taken` falling at the
  completing edge while `apb_psel` stays high, which only a back-to-back
  transfer reaches, and the bench's APB master never drives one.
* `apb_reset_repeat` compares word 0 of the entries that it reads, needs a
  burst logged between two performances to tell them apart, and covers
  neither a read held through an APB reset nor `RING_CMD`.
* Figures that involve the fakeram macros rest on their typical view alone
  and are estimates. The block is flat, so no timing across levels needs
  joining, and the project has no flat-timing script.

Releases before 1.2, each buildable from its commit by `make release` in a
clean clone:

* Release 1.1, commit 63bb648: every macro's clock gated by its enable
  (power at most 115 mW), hold buffers recovered (at most 2,000), and three
  port mends (each unit's reset copy cleared at the fall of the reset, no
  APB transfer started in reset, `RESTART` with `STOP` in `RING_CMD`
  leaving a ring stopped). Both revisions SIGNOFF PASS with the release bars
  (`runs/release_1_1.rst`).
* Release 1.0, commit 05a5571: base revision SIGNOFF PASS with the release
  bars; ECO revision SIGNOFF OPEN on one register that `equiv` left
  undecided, proved by `make check-points` (`runs/release_1_0.rst`). It has
  the port defects that release 1.1 mends.

The RTL of the base layout is frozen at commit 308f9b2 but for the mends
above. The outline was fixed from that synthesis at a starting utilization
of 52% and an aspect ratio of 2:1: the core is 358.56 x 179.28 um and the
die 362.88 x 183.60 um (66,624.8 um2).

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

A release run is `make release` in a clean clone, with `build/` an empty
folder or one that holds layouts whose stage keys match: the layout and
sign-off of both revisions, with sign-off's release bars where
`signoff/pending` has no row for the revision, the own checks, and the
hand-off views of both. A release run compares the figures with
`runs/signoff.csv`, and signoff refuses `--record` with `--release`, so
after a change of a layout `make signoff SIGNOFF_RUN_ARGS=--record` records
the figures first, the file is committed, and `make release` follows.

Release 1.2 is not made (section State of the revisions). Release 1.1 is
commit 63bb648: `make release` exited 0 with SIGNOFF PASS for both
revisions and every hand-off view built (`runs/release_1_1.rst`, fifth
part). Release 1.0 is commit 05a5571 (`runs/release_1_0.rst`).

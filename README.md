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

![final placement of the clean-checkout layout](runs/final_placement.png)

@@STATUS@@

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 546 Gb/s, no drops | 546.1 Gb/s | `signoff run`, bench run `test=workload` on the RTL |
| cross-trigger latency | at most 7 core cycles | 6 cycles | bench, every run |
| core clock at SS, setup | 937.5 ps with 28 ps uncertainty and 5% OCV | @@SETUP@@ | @@RUN@@, sign-off |
| hold at FF | 8 ps uncertainty | @@HOLD@@ | @@RUN@@, sign-off |
| clock insertion delay | at most 350 ps at every corner | @@INS@@ | @@RUN@@, `make check-insertion` with the final extraction |
| port register skew | within 5% of the period of the mean | @@PORT@@ | @@RUN@@, sign-off `clocks` |
| SLVT share | at most 28% of cells | 9.7% | synthesis of the frozen RTL, `make check-vt` |
| power | about 166 mW (plan, section Power) | @@POWER@@ | @@RUN@@, sign-off `power` |
| static IR drop | at most 3% per rail | @@IR@@ | @@RUN@@, sign-off `ir` |
| DRC, LVS | none | @@DRC@@ | @@RUN@@, sign-off |
| routing | no violation | @@ROUTING@@ | @@RUN@@, sign-off |
| scan | 16 chains shift | @@SCAN@@ | @@RUN@@, `make scan-shift` |
| control outputs after reset | never unknown | @@XCHECK@@ | @@RUN@@, `make xcheck-final` |
| cells before scan | about 50,000 | 50,206 logic cells (35 qualifier entries) | synthesis, variant `q35` |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20, no survivor | `signoff run --only mutants` |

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
the ECO revision, the four-state reset check, the flow through placement with the early sign-off run, the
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
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the later ORFS stages, each from the database of the stage before |
| `make route-eco` | timing ECO on the routed database, rerouting only the nets whose pins changed or moved |
| `make check-reroute` | the nets that the ECO routed again, from the databases before and after it |
| `make check-insertion` | clock insertion delay of the final layout at SS, TT and FF, macro clock pins included |
| `make scan-shift` | shift simulation through every scan chain of the final netlist |
| `make xcheck-final` | the four-state check on the final netlist with the kit's cell models |
| `make signoff` | the whole layout from a clean checkout, `signoff run signoff/lpc.toml` and the checks above |
| `make function-eco` | the ECO revision's function checks on the patched copy of the RTL, and the ECO cases on the base RTL, where they must fail |
| `make eco-rtl`, `make eco-synth` | the patched copy of the RTL under `build/eco/rtl`, and its synthesis |
| `make eco` | the follow-burst ECO on the base's routed database, with its cell count (`make eco-count`) |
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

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

![placed layout, variant q35](runs/placement.png)

The block is not signed off. The layout has been taken through the clock
tree and global routing without overflow, but detailed routing did not
converge (36,817 violations after its first iteration), so there is no GDS
and no whole `signoff run` yet. The tree builder's insertion delay misses
its cap, and the plan's own H-tree is still to be built. The table gives
each target against the latest figure and the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 546 Gb/s, no drops | 546.1 Gb/s | `signoff run --only bench`, run `test=workload` |
| cross-trigger latency | at most 7 core cycles | 6 cycles | bench, every run |
| core clock at SS, setup | 937.5 ps with 28 ps uncertainty and 5% OCV | WNS -15.5 ps, ideal clock (estimate) | placement, variant `q35` (`runs/qual_entries.rst`) |
| hold at FF | 8 ps uncertainty | WNS +9.1 ps, flow's two-corner report (estimate) | global route, variant `base` (`runs/first_route.rst`) |
| clock insertion delay | at most 350 ps at every corner | 563 ps at SS, 387 ps at FF: missed | clock tree, variant `base` (`runs/first_route.rst`) |
| SLVT share | at most 28% of cells | 9.7% | synthesis, variant `q35` |
| static IR drop | at most 3% per rail | not measured | |
| cells before scan | about 50,000 | 50,206 logic cells (35 qualifier entries) | synthesis, variant `q35` |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20, no survivor | `signoff run --only mutants` |

Figures that involve the fakeram macros rest on their typical view alone and
are estimates. The block is flat, so no timing across levels needs joining.

## Using the repository

The test command is `make ci`, which `.ci/run` calls step by step after
installing what it needs. It runs the reference model's tests, the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants`, the four-state
reset check, the flow through placement with the early sign-off run, the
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
| `make model` | Murphi models of the command tracker (outside CI, needs rumur) |

The project needs these tools, which the machine image provides: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog
and KLayout. `build/` is a scratch folder and may be a link to a cache.

## Documents

| document | content |
|---|---|
| `doc/interface.rst` | ports, link code, commands, pairing, qualifier, traces, registers, resets |
| `doc/plan.rst` | units, pipeline, floorplan, budgets, clock, power, sizes |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/protocol_model.rst` | the tracker protocol models and what they found |
| `doc/flow.rst` | the physical flow |
| `doc/verification.rst` | the testbench runs |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/pending` | every open sign-off item with its figure |

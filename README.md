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

![final placement of the first routed layout](runs/final_placement.png)

The block is not signed off. The frozen RTL was taken to a routed layout
and GDS in the fixed outline and through one whole `signoff run
signoff/lpc.toml` (`runs/first_signoff.rst`), whose verdict was SIGNOFF
FAIL: 19 checks passed (DRC and LVS among them), and gatesim, equiv, rtl,
routing, power, ir, slack, clocks, electrical and record failed. Most of
this has one cause: the flow's reordering of the scan chains after the clock
tree rewired a buffer that fed both a scan output and functional logic, so
the final netlist differs from the RTL in 17 registers. Sign-off's
equivalence check found it and the flow is mended. A second layout from the
mended flow (variant `fix`, same placement) was routed at the end of the
session and checked in part on its routed database: structure, crossings
and equivalence pass, setup misses by 35.6 ps at SS (13 endpoints), hold by
4.8 ps at FF (14) and slew on 10 pins, and it has had no whole run and no
GDS check yet. Every failing item of the whole run stands in
`signoff/pending` with its figure. The run was made stage by stage in a
working copy with the committed flow, not by one `make signoff` from a
clean checkout.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 546 Gb/s, no drops | 546.1 Gb/s | `signoff run`, bench run `test=workload` on the RTL |
| cross-trigger latency | at most 7 core cycles | 6 cycles | bench, every run |
| core clock at SS, setup | 937.5 ps with 28 ps uncertainty and 5% OCV | WNS -53.9 ps, 103 endpoints: missed | first routed layout, sign-off |
| hold at FF | 8 ps uncertainty | WNS -9.2 ps, 13 endpoints: missed | first routed layout, sign-off |
| clock insertion delay | at most 350 ps at every corner | 387 ps at SS: missed; 319 ps at TT, 286 ps at FF | first routed layout, `make check-insertion` |
| port register skew | within 5% of the period of the mean | 84 ps at SS: missed | first routed layout, sign-off `clocks` |
| SLVT share | at most 28% of cells | 9.7% | synthesis of the frozen RTL, `make check-vt` |
| static IR drop | at most 3% per rail | not measured (the workload fails on the final netlist) | |
| DRC, LVS | none | none | first routed layout, sign-off |
| routing | no violation | 2 M4 spacing markers | first routed layout, sign-off |
| scan | 16 chains shift | all 16 shift (889 or 890 flops, 81 on `apb_clk`) | first routed layout, `make scan-shift` |
| control outputs after reset | never unknown | none unknown | first routed layout, `make xcheck-final` |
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
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the later ORFS stages, each from the database of the stage before |
| `make check-insertion` | clock insertion delay of the final layout at SS, TT and FF, macro clock pins included |
| `make scan-shift` | shift simulation through every scan chain of the final netlist |
| `make xcheck-final` | the four-state check on the final netlist with the kit's cell models |
| `make signoff` | the whole layout from a clean checkout, `signoff run signoff/lpc.toml` and the checks above |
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
| `doc/verification.rst` | the testbench runs |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/pending` | every open sign-off item with its figure |

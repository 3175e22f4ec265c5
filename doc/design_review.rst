Starnberg-LPC design review
===========================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it: ordinary traffic, limits and mode changes, and
budgets. Each finding below changed the plan, and each is covered by the
test or run named. A second review of the plan added S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Insertion from the north-middle clock pin to a south-west input register (348 um) at SS adds up to 352 ps with LVT buffers, and about 390 ps with a clock-gate level, against the 350 ps cap.
     - serious
     - Trunk, H-tree buffers and clock gates are SLVT (about 297 ps for the same tree), with the gates at the tree's taps in place of a buffer level.
     - Insertion-delay script at every corner after the tree and on the final layout, macro clock pins included, failing above 350 ps.
   * - R2
     - A core reset in mid-traffic leaves up to 16 reads in flight. After the release their bursts find an empty queue and are classed as having no command and no sync, and later bursts would pop the commands of newer reads and carry the wrong bank and column.
     - serious
     - Bursts are paired by due cycle from RL and WL. After a release, and for the settling window after pairing is enabled, an unpaired burst has no context and no class. The sync state starts unknown.
     - Murphi models of the tracker protocol with a reset; bench run ``core_reset`` (no false trigger, correct context after the window).
   * - R3
     - The sideband word as first listed (DMI, parity, check bits, flags, timestamp, class, syndrome, context, sync state) needs at least 132 bits in a 128-bit macro.
     - serious
     - The syndrome is not stored, since it is the captured XOR the regenerated check bits. The bit map has 126 bits.
     - Bench run ``trace`` reads back logged entries and compares every sideband field with the model.
   * - R4
     - A trace fills in 480 ns at full logging rate while one entry takes eight APB reads of about 30 ns, so a dump of a running trace mixes bursts 256 entries apart, and a ring laps about 32 times during a dump.
     - serious
     - Each trace and ring stops on its own trigger after a programmed post-trigger count, or on a control bit, with a status bit. A whole entry is read in one free cycle into an entry register.
     - Bench run ``trace`` logs at full rate, stops on trigger and reads every entry of a stopped trace and ring; run ``readback_live`` reads entries while their lane logs.
   * - R5
     - Two CA cycles and the 48-bit timestamp need 76 bits in a 64-bit ring word.
     - moderate
     - Two 14-bit slots with a valid bit each and ``ts_value[33:0]``, which wraps every 16.1 s.
     - Bench run ``trace``, ring readback against the model.
   * - R6
     - The qualifier table's clock gate opens only on a table write, so the synchronous reset never reaches the table. From the all-ones start of a gate-level simulation every action bit is set, and the first error logs and triggers before software writes the table.
     - moderate
     - A gate whose registers have a reset value has the reset in its enable.
     - Sign-off gate-level simulation from all-ones and random starts (not run yet); bench runs ``resets`` inject errors before the table is written and expect no log and no trigger.
   * - R7
     - An APB write is open and the core is reset for 8 core cycles. A reset request synchronizer reads 0, which passes the "seen low once" guard, and then samples the still-high request and performs a write that the bus already reported as failed.
     - moderate
     - The core's request synchronizer has no reset, and the core reset's minimum length covers the APB side's abort.
     - Bench runs ``resets`` apply a core reset of minimum length in each cycle of an APB write and check the error response and the old register value.
   * - R8
     - Static IR drop was not budgeted. About 115 mW on 0.062 mm2 is 1.85 W/mm2, and one feed point a bump exceeds 3% at that density on this kit.
     - moderate
     - Mesh on M7 to M9, fed at points where the chip grid's via arrays land, about 40 um apart and 16 um long.
     - Sign-off IR analysis with those feed points on both rails.
   * - R9
     - The macros need 50 ps of hold on about 2,500 inputs, which at FF would take about two hold buffers each.
     - moderate
     - Macro clock pins hang one tree level above the leaves, so they are clocked about 40 ps before the registers that drive them.
     - Hold at FF in sign-off, and the count of hold buffers in the run record.
   * - R10
     - A burst with good data, DMI and check bits but parity beat 12 set has a zero syndrome and matching flags, so it counts as clean and can never be logged.
     - moderate
     - A seventh class bit for a set bit in the unused parity beats.
     - Bench run ``link`` sets each unused beat alone and expects that class.
   * - S1
     - After a core reset on a live link, RL and WL still hold their reset values, so the window based on the largest programmed latency ends at once and bursts pair with the wrong commands until software reprograms the latencies.
     - serious
     - A per-channel ``PAIR_EN``, cleared by reset. While it is 0 nothing is queued and bursts have no context and no class. Setting it empties the queue and starts the settling window.
     - Bench run ``core_reset`` sends bursts before and after ``PAIR_EN`` is set.
   * - S2
     - The inversion flag checked against the ones count of the captured byte alone reports every legally inverted byte (0x01 with DMI 1 for data 0xFE) as a mismatch.
     - serious
     - The captured byte is inverted when its DMI bit is 1, and the regenerated flag (more than four ones in the recovered byte) is compared with the DMI bit.
     - Bench run ``link``: legal inverted bytes, mismatches, and bytes at the threshold in every beat of every lane.
   * - S3
     - The ECO's write of the burst after a logged error conflicts with a trace stop. Masking it loses the burst, bypassing it overwrites a stopped trace during a dump.
     - moderate
     - A count that expires on a logged error stops the trace only after the following burst is written, and following bursts are not counted. A control stop stays immediate.
     - ECO revision bench run (the ECO is not built yet).
   * - S4
     - Qualifier matching was undefined for a burst without context. Zeros or stale context could match an entry for bank 0, column 0 and trigger falsely.
     - moderate
     - An entry that compares any command, bank or column bit does not match a burst without context. Entries that ignore all of them match on lane and class alone.
     - Bench runs ``qualifier`` send context-free bursts against both kinds of entry.
   * - S5
     - The bit order of the DMI and parity buses was not defined, so the block and the capture neighbor could assign check bits and flags to the wrong beats.
     - moderate
     - Beat b of byte lane 2c + k is bit 2b + k of ``cap<c>_dmi`` and ``cap<c>_par``, the order of the DQ bytes.
     - Bench run ``link`` sets single DMI and parity bits of each lane.

Checked and found sound: the 546.1 Gb/s throughput arithmetic, the trigger
pipeline to N + 6 with one cycle spare, the macro write rate against
readback, the Hsiao code size (9 check bits for 144 message bits), the macro
sizes and clock-pin positions from the LEF, the outline arithmetic, the pin
pitch on each edge, the M6 tracks over the macro field, and the slow-corner
stage budgets.

Closure findings
----------------

The clean-checkout layout (``runs/clean_signoff.rst``) and the trials after
it (``runs/runs.csv``) added C1 to C6. The second clean-checkout run
(``runs/clean_signoff_2.rst``: ``make signoff`` at 0252c7b, finished with
the second ECO round of 2c47ebd) gave SIGNOFF PASS and closes C2, C5 and
C6, and C1 apart from the hold-buffer count. C4 is closed by the corrected
power budget of the implementation plan. C3 stays open on its hold margin.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - closed by
   * - C1
     - ``make check-insertion`` reads 390.2 ps at SS against 350 ps on the clean-checkout layout, with the registers' clock arrivals spread from 203.7 to 390.2 ps (186 ps of the 937.5 ps period). One branch net, with its driver east of the ring column and its leaves in the front end, carries 110 ps on one unbuffered wire. Port registers are up to 70.4 ps from the mean against 46.9 ps, the clock-pin slew is 134.6 ps at TT against 60 ps, and hold repair added 1,188 buffers after the tree and 1,432 more at global route. The trunk designed in R1 is not built.
     - serious
     - Build the SLVT trunk of R1, so that no clock net spans a macro column, and move ``core_clk`` over the channel where the trunk drops (``runs/clock_trunk.rst``). On variant ``trk2`` (the flow from synthesis to global route, with its repair) the latest register came at 325.6 / 256.9 / 226.5 ps at SS / TT / FF at global route, port registers within 34.3 ps of the mean, clock-pin slew at most 40.2 ps. Routed by the stock steps and extracted, the same variant passed ``make check-insertion`` at 331.7 / 270.9 / 240.4 ps, and sign-off's ``clocks`` check. Not yet built from a clean checkout.
     - Closed for insertion and clocks, open on the hold-buffer count. The second clean-checkout run passed ``make check-insertion`` on the routed layout with its final extraction at 319.7 / 259.6 / 229.7 ps at SS / TT / FF (registers spread over 104.7 ps at SS, against 186.5 ps), and sign-off's ``clocks`` check (port registers within 31.4 ps of the mean). Hold buffers came to 2,817 against 2,721: the count did not fall, though the global-route repair now ends at +15.5 ps of hold where the first run's ended at -30.8 ps with the same budget.
   * - C2
     - The routed-database ECO destroys every signal wire and routes the block again, which undoes its own repair. In variant ``eco2`` setup at SS went from -35.6 to -82.5 ps. Routed inside the ECO's own session on the clean-checkout layout, it left 21,555 M2 minimum-area markers and 12 M2 shapes missing from the GDS.
     - serious
     - Reroute only the nets that the repair touched and keep every other wire, extract in a session of its own, and write the database before any extraction (``flow/eco_route.tcl``, ``scripts/check_reroute.py``).
     - Closed by the second clean-checkout run. Its first round rerouted 149 of 64,293 nets (25 listed, 124 moved by the router) with no router violation; sign-off then read setup +22.5 ps against the ECO's +22.1 ps, but hold -7.1 ps on one scan input that its slew buffer had left on a short stub, against its estimate of +10.2 ps, and one V1.S.2 marker. The second round (``LPC_ECO_ROUND=2``, from a new extraction, with the marker's net routed again) added one hold buffer and rerouted 32 nets, after which routing, ``drc``, ``lvs`` and ``equiv`` pass and the slack (setup +22.5 ps, hold +7.9 ps) agrees with the repair.
   * - C3
     - The clean-checkout run placed at -103.3 ps of setup, reached -25.7 ps after the global-route repair against its 40 ps margin, and -38.9 ps after detailed routing.
     - serious
     - Reach the global-route margins (setup +40 ps, hold +20 ps) before detailed routing starts. The worst paths are grouped by cause in ``runs/setup_paths.rst``: most came from clock skew of 135 to 157 ps behind late broadcast sources, and from the placer's net weights, which moved placement slack by 90 ps on an unrelated change. With the trunk of C1, variant ``trk2`` met setup with +40.6 ps at global route and hold with +15.1 ps at FF, 4.9 ps short of its margin. Six placer reweight points, stronger weights and a density of 0.60 (variant ``trk3``) then placed at 0 ps against -87.8 ps, with +42.3 ps of setup and +15.5 ps of hold at global route.
     - Setup closed, hold open. The second clean-checkout run placed at 0 ps and reached +42.3 ps of setup at global route, and +15.5 ps of hold against the 20 ps margin, where the repair stops at its 2% budget. Doubling the budget (variant ``trk3h``) gave +16.3 ps with 2,755 buffers: 5,920 endpoints stay under +20 ps, 5,676 of them scan inputs. Sign-off's hold passes (+7.9 ps). A margin of its own for the scan inputs is the next attempt.
   * - C4
     - Sign-off read 165.6 mW at TT, 132.0 mW of it in the macros, against the plan's 115 mW. The plan took the specification's 72 mW as the macros' whole power, while sign-off adds it to the 60.0 mW of the macros' own Liberty views.
     - moderate
     - The power estimate (166 mW) and the drop budget follow sign-off's composition. Whether the specification's macro figures include the views' clock and leakage power is not settled. If they do, 60.0 mW is counted twice.
     - The implementation plan, section Power, from the clean-checkout run's power and drop reports (``runs/clean_signoff.rst``).
   * - C5
     - 32 pins over the slew limit (worst 613 ps) and 7 over the capacitance limit at SS on the clean-checkout layout, leaf buffer inputs on long clock wires among them.
     - moderate
     - The ECO keeps the hold cells for hold repair, and the leaf buffers leave the long clock wires with C1.
     - Closed by the second clean-checkout run: sign-off's ``electrical`` check passes with no pin over its limit at SS, TT or FF.
   * - C6
     - ``runs/signoff.csv`` is not written, so sign-off's ``record`` check fails.
     - minor
     - None in the design. The file is written by a whole run with ``--record``.
     - Closed: the second clean-checkout run's sign-off wrote ``runs/signoff.csv`` with ``--record``.

ECO revision
------------

The follow-burst ECO was worked through the interface specification and
the plan in the same way. E1 and E2 changed the specification and the
plan. E3 is open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With errors on every burst of a lane, every burst after the first is a following burst. If following bursts are never counted, a trace that triggers there never stops.
     - serious
     - The specification counts a following burst that the qualifier logs by its own decision, and states ``RESTART``, ``STOP`` and a count that expires on the trigger.
     - Testbench run ``+test=eco`` on the patched RTL (two and three errors in a row, ``POST_COUNT`` = 0 on a triggering error), which fails on the base RTL run as revision 2.
   * - E2
     - The plan allowed one flop and a few gates a lane. Copied into the second layout's routed database from the new synthesis, the change took 291 cells (8 flops) and removed 134, most of them the stop logic copied whole.
     - moderate
     - The cell limit of 400 holds, and ``make eco-count`` counts the change from the two databases and fails on a moved macro, a changed clock net and 401 cells.
     - ``make eco-count`` and ``make eco-count-cases`` (``runs/eco_follow_burst.rst``).
   * - E3
     - Sign-off's ``equiv`` left one register of an untouched lane (``g_lane[5].u_checker.syndrome[2]``) undecided on the patched layout, where the layout keeps the base synthesis's structure and the new synthesis rebuilt it. With ``patience = 4`` the same register stayed undecided: the limit that stops it is not a time-out.
     - moderate
     - ``make check-points`` proves each register that ``equiv`` lists as undecided (its ``points.txt``) by a BDD of the two cones, cut at the registers, ports and macro outputs that both netlists name (``scripts/check_points.py``). A parity tree's BDD grows linearly with its inputs however the two syntheses grouped them. On the second layout's ECO it proved the register equal (40 leaves). ``make check-points-cases`` gives it a netlist whose register reads another register's input, and a list with an output point, and both must fail.
     - Closed in release 1.1. On release 1.0's ECO, sign-off's ``equiv`` left the register undecided on every run, with signoff 1.6d in the release run, and ``make check-points`` proved it equal and failed on its two bad cases (``runs/release_1_0.rst``). On the ECO of the mended release 1.1 base, ``equiv`` proved all 13,462 registers, so ``make check-points`` had nothing to prove, and the 'tool:' row ``lpc_eco:equiv`` is removed from ``signoff/pending`` (``runs/release_1_1.rst``, fifth part). ``make check-points`` still runs on any register that ``equiv`` leaves undecided.
   * - E4
     - Copied into the signed-off base without a timing repair, each new cell at the mean of its neighbours, the patch missed setup by 599.6 ps at SS on 523 endpoints and put 93 pins over the slew limit. Lane 7's stop logic zig-zagged between the trace writer at the east edge and its flop in the west, and the register file's copied read mux and decode took 330 of the endpoints.
     - serious
     - The ECO stage places each new cell three quarters of the way from its drivers to its loads, from the registers back, and repairs the patch alone before routing, with every other cell and net held. In placed trials this gave -1.1 ps (estimated) with 52 repair cells, against -116.4 ps with 83 for the mean placement and 107 cells (over the limit) for placement on the loads alone. After routing, ``make eco`` runs two timing rounds from the routed database's own extraction: the patch alone repaired again with its changed nets routed, then flavor swaps that keep every cell's place and pins.
     - Closed by the ECO's two timing rounds on its routed database (``runs/eco_follow_burst.rst``): the routed patch first missed setup by 42.0 ps at SS on 8 endpoints and slew on 2 pins; a round that repairs the patch alone from the routed extraction and routes what it changed left -5.8 ps on the register file's read path, and a flavor-swap round on 31 old cells brought it to +11.5 ps. Sign-off's ``slack`` and ``electrical`` pass (356 of 400 cells, none moved). In the release run of release 1.0 (``runs/release_1_0.rst``) the same stage routed the patch a little differently, its swap round changed 28 old cells, and sign-off read +10.6 ps at SS and hold +7.6 ps, with ``slack`` and ``electrical`` passing (356 of 400 cells, none moved).

Release 1.1
-----------

Release 1.1 gates the clock of every macro by the macro's enable, to bring
sign-off power at TT with the workload from 167.6 mW to at most 115 mW, and
sets the global-route hold margin of each class of path (the implementation
plan, sections Timing budgets, Clock and Power). The change was worked
through the requirements and the plan in the same way, across ordinary
operation, limits and mode changes, and budgets, which gave P1 to P4. No
serious fault was found. V1 to V4 come from the review of release 1.0 and
are to be closed in release 1.1. The last column names the check or run
that closes each row. The release run of release 1.1 (commit 63bb648)
closes every row but V1, whose whole test has not run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Budgeted as the period less the macro pin's lead and the gate's setup, the enable of a macro's clock gate is given too much. The gate's clock pin leads the registers that launch the enable by about 80 ps (one tree level and the gate), and the 28 ps setup uncertainty and about 4 ps of OCV on the clock levels that the two paths do not share come off as well, which leaves about 825 ps less the gate's setup.
     - moderate
     - The enable budget is restated in the implementation plan, section Clock.
     - Sign-off's setup at SS on the gate enables, read for each enable by ``scripts/gate_enables.tcl`` on the sign-off run of the signed-off base: all 1,307 enables are timed, and the least is +100.2 ps at lane 3's side macro gate, launched by the core reset copy. On the ECO revision the least is +85.7 ps at lane 7's side macro gate (``runs/release_1_1.rst``, fifth part).
   * - P2
     - The release 1.0 breakdown (132.0 + 13.0 + 8.6 + 12.0 = 165.6 mW) comes from the first clean-checkout layout, while the signed-off layout read 167.6 mW, so an estimate built from the parts loses 2.0 mW.
     - moderate
     - The estimate carries the 2.0 mW and comes to about 111 mW against the 115 mW goal.
     - Sign-off's power at TT with the workload: 111.22 mW on the signed-off base and 111.44 mW on the ECO revision (``runs/release_1_1.rst``, fifth part), and the plan's power table from the base's run.
   * - P3
     - With a gate between the tree and the macro clock pin, the common point of a macro input's hold path moves up one tree level, which loses about 4 ps of common-path credit at FF. The release 1.0 cover of these paths (R9) was a lead of about 40 ps against the 50 ps hold time and 8 ps of uncertainty.
     - moderate
     - R9 is judged as hold slack at FF with OCV once the tree is built, and the gate's size or its tap is chosen to keep it.
     - Hold at FF in sign-off, and the count of hold buffers on macro inputs after the tree and at global route in the run record. Hung on the tap nets, the gates cost 316 buffers on macro inputs after the tree (release 1.0: 143). Hung on the trunk with a lead of 75 ps, they cost 40 after the tree and 152 at global route by the repair's own classes, and no macro input was under 0 ps after routing in the trial (``runs/hold_recovery.rst``). Sign-off of the signed-off base reads hold +10.2 ps at FF in both modes, and of the ECO revision +7.9 ps (``runs/release_1_1.rst``, fifth part).
   * - P4
     - A mutant that holds a macro gate's enable or test enable high changes only power. The macro still takes its own enable, so the locked testbench sees no difference and cannot kill it.
     - moderate
     - Such survivors are listed and proved equal at the ports. A project test outside the testbench checks, on the bench's workload, that each of the 20 macro clock pins pulses only in cycles with ``ce``.
     - The mutant report with its list of gate survivors and their proofs, and ``make gate-activity`` with its bad case, an always-open gate, which must fail. Both run in CI. The base draw's one survivor (``~rb_done`` stuck at 1, a repeated readback read that opens the macro gates once more) is proved by ``make mutant-proofs``. No mutant of a gate's enable or test enable came up in the draw.
   * - V1
     - The ECO layout does not repeat. Three runs of the ECO stages from the same base gave 705,656, 705,712 and 705,622 global-route guides and 4,912, 4,894 and 4,286 violations in the router's first iteration, and two of them gave 356 and 357 cells, 28 and 41 flavor swaps and setup of +10.6 and +11.9 ps. The runs part at the global route of the patch, while the base's routed database and its timing rounds repeat exactly, so the release run could not rebuild the signed-off ECO revision (``runs/release_1_0.rst``).
     - moderate
     - The ECO stages must give the same layout from the same base database.
     - Two runs of the ECO stages from the same base database that give the same DEF and GDS apart from time stamps (``make eco-repeat``). The cause was found: emptied nets were destroyed in the order of their Tcl handles, and the freed IDs went to the repair's new nets, which set the routers' order. Three runs of the fixed patch up to its global route from the release 1.0 base gave the same edits, database and guides. Two runs of the patch stage from the signed-off release 1.1 base, with the same ECO scripts, gave the same patch and repair (346 and 23 cells), 709,927 guides and 4,953 and 471 violations after the router's first two iterations, where the first run was stopped (``runs/release_1_1.rst``). On the mended base the ECO stages ran once, to a signed-off layout. The whole test has not run.
   * - V2
     - The hand-off IR reports are not made at the specification's condition. They charge every macro with the 72 mW of stated write power and every input with an activity of 0.1, 236 mW in all on the base, and read 2.98% on ``VDD`` for the base and 3.05% for the ECO revision, the latter over the 3% limit. Sign-off judges the same base layout with the workload at 167.6 mW and 1.78%.
     - moderate
     - The hand-off IR reports are made at the specification's condition, the workload at TT with the stated macro write power, as sign-off's analysis is (the interface specification, section Power).
     - The hand-off IR reports of both revisions in the release 1.1 run, read against sign-off's power and drop of the same layout. The IR step reads the revision's sign-off activity. In the release run the base's hand-off read 111 mW and 1.48% on ``VDD`` (1.33% on ``VSS``) against sign-off's 111.22 mW and 1.54% (1.38%), and the ECO revision's 111 mW and 1.48% (1.33%) against 111.44 mW and 1.54% (1.38%); at an input activity of 0.1 they read 2.65% and 2.70% on ``VDD``, under the 3% limit (``runs/release_1_1.rst``, fifth part; the integration guide, section Static IR drop).
   * - V3
     - ``make eco-rtl-case`` fails in a clone without ``build/``, because it writes its log there without creating the folder. CI creates ``build/`` first and does not see it.
     - minor
     - Every make target creates the folders that it writes.
     - ``make ci`` in a fresh clone with no ``build/``. ``make eco-rtl-case``, ``make xcheck`` and the other targets that run without a layout passed in a fresh clone without ``build/``.
   * - V4
     - ``make check-vt`` reads the synthesized netlist alone, while the SLVT bar counts the cells as built. The clock tree, the repairs and the ECO's flavor swaps change the share after synthesis.
     - minor
     - ``make check-vt`` is also run on each revision's final netlist.
     - ``make check-vt-final`` on the final netlist of each revision, which ``make signoff`` runs: 6.2% of the base's 61,003 final cells (9.8% of 54,949 synthesized) and 6.2% of the ECO revision's 61,194 (10.0% of the patched synthesis's 54,618) (``runs/release_1_1.rst``, fifth part).

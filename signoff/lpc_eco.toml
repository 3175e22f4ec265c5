include = ["signoff/lpc.limits.toml", "signoff/lpc.power.toml"]
design = "eco/design.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow"

# The revision changes the trace writers and the register file alone, so the
# mutants are drawn there and in the top. The other modules are simulated as
# they are, and the base revision's sign-off draws their mutants with the same
# testbench.
[[mutants.keep]]
module = "lpc_lane_checker"
reason = "unchanged in the ECO revision, and mutated in the base revision's sign-off"

[[mutants.keep]]
module = "lpc_cmd_tracker"
reason = "unchanged in the ECO revision, and mutated in the base revision's sign-off"

[[mutants.keep]]
module = "lpc_trigger_qualifier"
reason = "unchanged in the ECO revision, and mutated in the base revision's sign-off"

[[mutants.keep]]
module = "lpc_cmd_ring"
reason = "unchanged in the ECO revision, and mutated in the base revision's sign-off"

[[mutants.keep]]
module = "lpc_timebase"
reason = "unchanged in the ECO revision, and mutated in the base revision's sign-off"

[[mutants.keep]]
module = "lpc_apb_slave"
reason = "unchanged in the ECO revision, and mutated in the base revision's sign-off"

[[mutants.keep]]
module = "lpc_readback"
reason = "unchanged in the ECO revision, and mutated in the base revision's sign-off"

[[mutants.keep]]
module = "lpc_sync"
reason = "unchanged in the ECO revision, and mutated in the base revision's sign-off"

[[mutants.keep]]
module = "lpc_reset_sync"
reason = "unchanged in the ECO revision, and mutated in the base revision's sign-off"

[[mutants.keep]]
module = "lpc_clock_gate"
reason = "unchanged in the ECO revision, and mutated in the base revision's sign-off"

[[mutants.keep]]
module = "lpc_sram_256x128"
reason = "unchanged in the ECO revision, and mutated in the base revision's sign-off"

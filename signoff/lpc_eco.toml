include = ["signoff/lpc.limits.toml", "signoff/lpc.power.toml"]
design = "eco/design.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[files]
synth = "build/lpc/results/asap7/lpc/ecosyn/1_2_yosys.v"
odb = "build/lpc/results/asap7/lpc/ecofn/6_final.odb"
gds = "build/lpc/results/asap7/lpc/ecofn/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc.sdc"]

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

# The ECO starts from the base revision's final layout. Its new registers
# join existing leaf clock nets, so they are the only new clock sinks. The
# gates that the new cones replace are removed, which the placement item
# counts as changes, so placement is bounded by the goals instead: no cell
# may move, and at most 400 may be added or moved.
[frozen]
start = "build/lpc/results/asap7/lpc/mend/6_final.odb"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["g_lane*.u_trace.follow*"]
reason = "the follow-burst register of each lane is a new sink on its neighbours' leaf clock net"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regfile.ack", "u_core_reset.released"]
reason = "request and acknowledge levels of the four-phase handshake, and the core's reset release, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_strb", "u_regfile.ack_rdata", "u_regfile.ack_err"]
reason = "held from before the request or acknowledge rises until the other side has answered"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchroniser in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives both resets directly"

# apb address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[3]"]
reason = "no writable register field reaches above bit 21, so these write data bits and the top byte's strobe are not decoded"

# power at TT with the workload, with the macro clocks gated by their enables
[[goal]]
figure = "power_mw"
max = 115.0

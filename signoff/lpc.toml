include = ["signoff/lpc.limits.toml", "signoff/lpc.power.toml"]
design = "design.json"

[files]
synth = "build/lpc/results/asap7/lpc/mendsyn/1_2_yosys.v"
odb = "build/lpc/results/asap7/lpc/mend/6_final.odb"
gds = "build/lpc/results/asap7/lpc/mend/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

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

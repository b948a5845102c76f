include = "signoff/rxbuf_port.limits.toml"
design = "designs/rxbuf_port.json"
patience = 3

[files]
synth = "build/rxbuf_port/synth.v"
def = "build/rxbuf_port/final.def"
gds = "build/rxbuf_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxbuf_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbuf_port.shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets in the specification (plan, section Budgets).
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["fc_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["blk_*", "desc_*", "abort_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["rel_*", "cfg_*", "alloc_*", "desc_taken*"]
modes = ["func"]
input_ns = [0.0, 0.55]

# The resets come from the top's reset synchronizers, already in their own domain.
[[timing.port]]
name = ["pclk_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The partition is tested where it stands, so the top's payload macros are simulated too.
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# CROSSINGS
# Every path between pclk and core_clk enters a two-flop synchronizer (plan, section Clocks and
# crossings).
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_read.read_gray", "u_cdc.u_write.write_gray", "u_core.u_credit.g_export[*].u_data.gray",
        "u_core.u_credit.g_export[*].u_hdr.gray", "u_drop_event.link_clearing", "u_drop_event.link_gray", "u_fc.core_up",
        "u_fc.fc_ready", "u_fc.link_down", "u_fc.session_ack", "u_framing_event.link_clearing", "u_framing_event.link_gray"]
reason = "Gray pointers of the CDC buffer, Gray credit and event counters, the event counters' clear flags, and the levels of the rebase handshake"

[[crossing]]
scheme = "reset"
from = ["u_fc.core_reset_flag", "u_fc.link_reset_flag"]
reason = "each side's reset state, registered in its own domain, is passed to the other side as a level"

# SCAN
# The partition's resets arrive synchronized from the top, so it holds no reset synchronizer
# for scan_mode to force. The port stays so that both levels share one scan interface.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "no reset synchronizer in the partition; its resets come synchronized from the top"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

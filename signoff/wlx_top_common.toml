# ============================================================================
# wlx_top_common.toml
# Top partition sign-off settings of every outline
# ============================================================================

# Each level names its modes' constraints, which give its grade's period.

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# hresetn is released on an hclk edge and read as a synchronous reset, so it
# takes the AHB budget.
[[timing.port]]
name     = "hresetn"
input_ns = [0.0, 1.25]

# Test ports take 30% of their clock's period, and rst_n joins them in shift,
# where it passes the reset synchroniser.
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_pct = [0, 30]

# The functional ports keep their budgets in shift.
[[timing.port]]
name      = "vtx_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "quad_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The kit's views serve, but its fakeregfile model has other ports than its
# LEF, so both SRAMs take the project's own models.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["vtx_data[140]", "vtx_data[141]", "vtx_data[142]", "vtx_data[143]", "vtx_data[144]", "vtx_data[145]", "vtx_data[146]", "vtx_data[147]", "vtx_data[148]", "vtx_data[149]", "vtx_data[150]", "vtx_data[151]", "vtx_data[152]", "vtx_data[153]", "vtx_data[154]", "vtx_data[155]", "vtx_data[156]", "vtx_data[157]", "vtx_data[158]", "vtx_data[159]"]
reason = "bits 159 to 140 of the vertex beat are reserved and ignored"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ transfers alike, so only htrans[1] is read"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "wlx_tile/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow, which runs each tile chain inside a top chain, so the RTL ties the scan outputs low and its tiles' scan inputs, which only shift reads, are held in the comparison"

# ----------------------------------------------------------------------------
# Clock-domain crossings and resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through the reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchroniser, and the tester drives rst_n in step with the shift clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.commit_request*"]
reason = "four-phase commit request from the fabric clock to the core clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.held_inverted*"]
reason = "the held configuration, stored inverted, changes only while no request is pending, and the core captures it behind the synchronised request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_commit.commit_acknowledge*"]
reason = "four-phase commit acknowledge from the core clock back to the fabric clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.core_in_reset*"]
reason = "the core-in-reset status bit, read by the fabric clock as STATUS[1]"


# Crepe-HSE sign-off settings shared by release 1.1 and its ECO

include = "signoff/crepe_hse.limits.toml"
patience = 3

# Scan
# The flow swaps every flop for a scan flop and stitches the chains after
# placement, so the RTL's scan ports are only wired in the layout.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_h_n", "rst_q_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own synchronizer"

# AXI4-Lite
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"

# The requirements give the scan ports 4 ns without naming a mode, and the
# functional SDC must give every port a delay.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/crepe_hse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crepe_hse_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Power for the drop analysis
# Each SRAM's stated power less its own Liberty power in the workload, as
# the plan derives it. The orbit SRAMs share the snapshot macro and take its
# figure.
[power]
macro_mw.fakeram_256x64 = 1.764
macro_mw.fakeram7_128x64 = 0.445

# Crepe-HSE limits

kind = "block"
kit = "asap7"

# Ceiling, twice the planned size. The first estimate of 50,000 placed cells
# was corrected at RTL freeze to the measured 155,000 logic cells at eight
# channels (about 14,400 a channel).
cells = 310000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks, with their generated and forwarded copies
[[timing.clock]]
name = ["clk_core*"]
modes = ["func"]
period_ns = 0.941177
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["clk_h*"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.010, 0.056]

[[timing.clock]]
name = ["clk_q*"]
modes = ["func"]
period_ns = 3.764706
uncertainty_ns = [0.010, 0.113]

# Scan shift, every clock from scan_clk
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.113]

# AXI4-Lite and interrupt, on clk_h
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.940]

# Sample ingest, on clk_q
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 1.500]
output_ns = [0.0, 1.500]

# Scan ports, and every other port in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one pass of all channels over the snapshot
[[goal]]
figure = "bench_pass_cycles"
max = 4096

# Frozen outline: die 267.516 x 191.700 um (56% starting utilization, 1.4:1)
[[goal]]
figure = "die_area_um2"
max = 51283

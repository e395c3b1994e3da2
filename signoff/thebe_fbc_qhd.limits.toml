# Thebe-FBC derivative for QHD panels (rows up to 1,440 pixels, 1024 x 64 row
# SRAMs), flat macro on IHP SG13G2 at 120 MHz: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesized size: twice the 31,000-cell estimate, since the
# derivative keeps every unit of the block.
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input.
max_delay_ns = 8.0

# Clocks by mode: core 120 MHz and fabric 50 MHz in func, both 25 MHz in shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.6, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.6, 0.6]

# Pixel port: the timing controller abuts.
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Frame-memory write port: its controller sits across a channel.
[[timing.port]]
name = "fm_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 40

# AHB-Lite register slave on the fabric clock.
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clocks, resets and test ports in func.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Every port in scan shift, driven by the tester at 25 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput: one block per 8 core cycles, from the workload run's FIGURE
# block_cycles on rows of 1,440 pixels, so 240 Mpixel/s at 120 MHz.
[[goal]]
figure = "bench_block_cycles"
max = 8.0

# Outline fixed at the RTL freeze of release 4.0: a box of 2,100 x 2,437 um
# around the L, sized for 52% utilization of the L by the frozen synthesis.
[[goal]]
figure = "die_area_um2"
max = 5117700

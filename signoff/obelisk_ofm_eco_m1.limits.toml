# Obelisk-OFM metal revision 1 of the ECO revision: limits from the specification
# The ECO revision's layout with a functional change made in metal only: the same outline,
# pins, clocks and port budgets as the ECO revision at 117.5 MHz.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                   # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 2.0               # static drop on each rail

[routing]
top_layer = "Metal5"            # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# Core 117.5 MHz, AXI4-Lite 58.75 MHz (core divided by two), video 74.25 MHz.
# Setup uncertainty 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 17.0212
uncertainty_ns = [0.05, 0.5106]

[[timing.clock]]
name = ["clk_video"]
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.4040]

# Scan shift 25 MHz on both clock ports
[[timing.clock]]
name = ["clk_core", "clk_video"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Vehicle-motion input and ready output 55% of the core period (the chip's revised floorplan)
[[timing.port]]
name = ["vm_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# Fault and status outputs 50% of the core period (the chip's revised floorplan)
[[timing.port]]
name = ["flt_*", "sts_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

# AXI4-Lite input and output 45% of its clock's period
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Video input and ready output 40% of the video period
[[timing.port]]
name = ["vid_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan ports 40% of their clock's period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift, 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at the block boundary, clocks included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: a block takes at most 280 core cycles
[[goal]]
figure = "bench_block_cycles"
max = 280

# Outline: the ECO revision's, 52% starting utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
min = 4950000
max = 5005000

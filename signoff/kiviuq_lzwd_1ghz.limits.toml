# Kiviuq-LZWD 1 GHz grade sign-off limits: the block's requirements with the
# core clock at 1.000 ns, same outline, ports, layers and bars

kind = "block"
kit  = "asap7"

# Planned size is 48,000 cells; the ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Power for the static drop: the 850 MHz figures (3.5 and 2.5 mW) scaled
# by 1000/850 for the faster access rate, rounded up
[power.macro_mw]
fakeram7_2048x39 = 4.12
fakeram_256x128  = 2.95

# Clocks, by mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["fab_clk"]
modes          = ["func"]
period_ns      = 1.876
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["fab_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.055]

# Input stream, fabric clock: the DMA is across the die
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.90]
output_ns = [0.0, 0.90]

# Output stream, fabric clock: the image pipeline is adjacent
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]

# Idle and done sideband, core clock: the controller's 470 ps is kept
# in absolute terms at the faster clock
[[timing.port]]
name      = ["sb_*"]
modes     = ["func"]
output_ns = [0.0, 0.47]

# Other ports (scan) in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_bytes_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_four_stream_bytes_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_lone_bytes_per_cycle"
min    = 0.25

# Same frozen outline as the 850 MHz grade (core 433.782 x 289.170 um,
# die 438.102 x 293.490 um)
[[goal]]
figure = "die_area_um2"
max    = 128579

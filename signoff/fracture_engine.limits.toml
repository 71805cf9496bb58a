# Trapezoid fracturing engine, revision A: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 30,000 cells; this is a ceiling of twice that
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]

# core clock, 135 MHz; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.222]

# register clock, 33 MHz, asynchronous to the core clock
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 30.303
uncertainty_ns = [0.05, 0.909]

# scan shift, 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# vertex stream from the pattern decompressor, west edge
[[timing.port]]
name = "vertex_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# shot stream to the shot merger in the notch
[[timing.port]]
name = "shot_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# register port, north edge, on the register clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# scan chains, north edge, in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# neighbouring blocks drive and load every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# sustained shot rate of the workload run, shots per 1,000 core cycles
# Trial synthesis set one lane, and the rate scales with the lane count: one lane takes a
# trapezoid every four cycles, 500 shots per 1,000 cycles on figures of two shots, less 5%.
[[goal]]
figure = "bench_shots_per_kcycle"
min = 475

# outline fixed at RTL freeze for 50% utilization of the L, 2,090 x 2,000 um bounding box
[[goal]]
figure = "die_area_um2"
max = 4180000

# clock network power on the workload at typical (release 1.1): release 1.0 drew 58.6 mW of
# 105.1 mW in its clock network, 41.3 mW of it in 2,234 sg13g2_buf_16 tree buffers; a tree with
# leaf drivers sized for their load needs about half
[[goal]]
figure = "clock_power_mw"
max = 29

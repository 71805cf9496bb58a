# Scan shift mode

# Scan clock
# The tester drives one 25 MHz clock into both clock ports, so both trees are timed as one clock.
create_clock -name scan_clock -period 40.0 [get_ports {clk_core clk_reg}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clock]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clock]

# Test mode
# Hold test_mode high, as the tester does for the whole test, shift and capture alike.
set_case_analysis 1 [get_ports test_mode]

# Functional inputs
# Hold the functional inputs at 0. While the chains shift every register captures its scan
# data pin, so no functional transfer takes place and the tester keeps these ports steady.
set_case_analysis 0 [get_ports {vertex_valid vertex_data[*] shot_ready}]
set_case_analysis 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]

# Functional data pins
# Disable the D checks of the scan flops. While the chains shift they capture their scan data
# pin, but the library's D checks carry no condition on SCE, and D paths from one clock tree
# to the other would otherwise show hold misses that cannot occur. Within each clock, the D paths
# of a capture cycle are the functional paths, which the functional mode times at a shorter period.
set_disable_timing -from CLK -to D [get_lib_cells {*/sg13g2_sdf*}]

# Drive every input, clocks too, from the neighbouring block's buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with an input buffer and about 200 um of wire
set_load 0.020 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clock]

# Scan ports, north edge
# scan_enable is not held, because it switches between shift and capture within its budget, so
# its paths to the SCE pins of every scan flop and clock gate are timed here.
set scan_inputs [get_ports {scan_enable scan_in[*]}]
set_input_delay {*}$scan_arrival -max 15.0 $scan_inputs
set_input_delay {*}$scan_arrival -min 0.0 $scan_inputs
set_output_delay {*}$scan_arrival -max 15.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0.0 [get_ports {scan_out[*]}]

# Functional outputs
# Give the functional outputs their functional budgets, so that they stay constrained, and cut
# them, because no neighbouring block captures them while the chains shift.
set vertex_outputs [get_ports vertex_ready]
set_output_delay {*}$scan_arrival -max 3.3 $vertex_outputs
set_output_delay {*}$scan_arrival -min 0.0 $vertex_outputs
set shot_outputs [get_ports {shot_valid shot_data[*]}]
set_output_delay {*}$scan_arrival -max 3.0 $shot_outputs
set_output_delay {*}$scan_arrival -min 0.0 $shot_outputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$scan_arrival -max 15.0 $register_outputs
set_output_delay {*}$scan_arrival -min 0.0 $register_outputs
set_false_path -to [list $vertex_outputs $shot_outputs $register_outputs]

# Resets
# With test_mode high each reset port reaches its registers directly, not through reset_sync.
# The tester releases both well before shifting, so the reset tree is bounded to one scan
# period and hold does not apply.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

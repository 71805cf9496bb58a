# Floorplan settings

# Outline, fixed at RTL freeze
# The L holds 0.995 mm2 of cells after repair and 0.803 mm2 of SRAM at 50%, so W x H x 0.86 = 3.596 mm2
# at an aspect of 1880:1800, which gives 2,089.8 x 2,000.9 um, rounded to 10 um.
set die_width 2090
set die_height 2000
set notch_width_fraction 0.35
set notch_height_fraction 0.40
set north_strip_fraction 0.04
set core_margin 10

# Die shape: polygon, or rectangle with the notch blocked
set die_shape polygon

# Macro spacing
set macro_halo 20
set pair_channel 100
# The walk channels and the column gap are wide because each west bank's buses leave its channel
# through the gap, and a 100 um channel with a 60 um gap gave too few tracks for them.
set walk_channel 182
set back_gap 20
set column_gap 200
set fifo_notch_gap 60
set min_row_width 25

# Global-routing cell, 15 Metal2 pitches
set gcell_size 7.2

# Blockages
set mouth_length 40
set corner_blockage 100
set strip_partial_density 25

# Pins
set west_pin_layer Metal3
set notch_pin_layer Metal3
set north_pin_layer Metal4
set pin_pitch 3.78
set north_pin_pitch 1.92

# Routing layers
set min_routing_layer Metal2
set max_routing_layer Metal5

# Power grid
set rail_width 0.44
set core_stripe_layer Metal5
set core_stripe_width 2.0
set core_stripe_pitch 98.28
set macro_stripe_width 2.0
set macro_stripe_pitch 25.0
set macro_stripe_offset 6.0
set top_stripe_layer TopMetal1
set top_stripe_width 8.0
set top_stripe_spacing 4.0
set top_stripe_pitch 100.0

# Scan
set scan_chains 8
set scan_length_tolerance 0.10
set lockup_latch sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi

# Placement
set place_density 0.60

# Clock gates and SRAM outputs
set gate_max_sinks 48
set gate_max_span 150
set gate_min_sinks 8
set sram_output_buffer sg13g2_buf_2
set sram_input_buffer sg13g2_buf_2
set capture_distance 20

# Nets that the global route detours round an SRAM (detours.tcl): guides at least this long, in um,
# and longer than the ratio times the pins' half-perimeter plus the extra length, in um. Their weak
# drivers are resized to, or buffered by, these cells.
set detour_min_length 400
set detour_ratio 2.0
set detour_extra 200
set detour_buffer sg13g2_buf_8
set detour_inverter sg13g2_inv_8

# Slew and capacitance margin of the repairs on routed and global-route parasitics, in percent
# Sign-off's extraction read up to 30% more on nets that the closure run's repairs had left just
# inside their limits, and 23 slew and 10 capacitance misses were left.
set electrical_margin 20

# Clock tree
# Each clock port drives one root buffer beside its pin, and a trunk of buffers in levels of four
# from it reaches the gate copies in groups of at most the trunk group (cts.tcl). Below each gate
# copy, and below a stand-in buffer for each group of ungated registers, a drive buffer feeds leaf
# buffers of eight sinks within the leaf diameter. The trim resizes drive and leaf buffers whose
# registers lie more than the tolerance off the median. The balance pass (clock_balance.tcl), 1 to
# run it, delays early branches with chains of the balance buffer, which release 1.1 leaves out.
# Each line is a plain value, since scripts/check_floorplan.py reads this file too.
set clock_root_buffer sg13g2_buf_16
set clock_root_reach 150
set clock_reg_delay sg13g2_dlygate4sd3_1
set clock_trunk_group 8
set clock_gate_standin sg13g2_buf_1
set clock_drive_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set clock_leaf_diameter 100
set clock_trim_tolerance 0.04
set clock_trim_rounds 3
set clock_balance 0
set clock_balance_buffer sg13g2_buf_2
set clock_balance_step 0.15

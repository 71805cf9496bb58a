# Timing repair after the tree

source [file join [file dirname [info script]] post_load.tcl]
load_stage 7_cts
set_wires
set_dont_use_cells

# Read the constraints against the built tree
set ::clock_tree_built 1
read_constraints
free_test_controls
estimate_parasitics -placement
report_stage cts

# Repair slew and capacitance behind the tree
repair_design -verbose

# Hold the test controls as the functional mode does
# Repair must time the graph that sign-off judges, and freed test controls add paths that no mode has.
read_constraints
estimate_parasitics -placement

# Repair setup
# Setup is closed at the slow corner, which binds every path here.
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.1}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Take out rebuffer chains and repair again
if {[remove_rebuffer_chains 4] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    remove_rebuffer_chains 4
    estimate_parasitics -placement
}

# Repair hold at both corners
# The SRAM inputs need about 0.8 ns of hold at the slow corner, so most of the delay cells go there.
# Shift mode's hold is repaired in a stage of its own, under its own constraints.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.05}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage repair_timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3

save_stage 8_repair_timing

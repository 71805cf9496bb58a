# Global route

source [file join [file dirname [info script]] post_load.tcl]
load_stage 8_shift_hold
set_wires
set_dont_use_cells
set ::clock_tree_built 1
read_constraints
free_test_controls

# Reserve part of each layer for the detailed router
# Metal2 carries the cell pins, and a light load there keeps detailed routing fast on this kit. Metal3
# keeps 70% of its tracks and Metal5 90%: at 50% on Metal3 the mouth of the event-list channel
# overflowed by one track, and at 60% and 85% the column gap beside the table banks overflowed by one
# track in 17 cells (run of commit e2143d5).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# Route and stop on any overflow
# POST_ALLOW_CONGESTION=1 lets a congested layout go on to detailed routing for diagnosis only,
# with fewer rip-up iterations and without the repair below, which detours make slow.
set diagnosis [expr {[info exists ::env(POST_ALLOW_CONGESTION)] && $::env(POST_ALLOW_CONGESTION) eq "1"}]
set allow [expr {$diagnosis ? "-allow_congestion" : ""}]
set iterations [expr {$diagnosis ? 20 : 100}]
pin_access
global_route -congestion_iterations $iterations -congestion_report_file [file join $build_dir 9_congestion.rpt] -verbose {*}$allow

# Drive the nets that the route takes round an SRAM, and route again (detours.tcl)
source [file join $stage_dir detours.tcl]
lassign [drive_detoured_nets $detour_min_length $detour_ratio $detour_extra $detour_buffer $detour_inverter] resized buffered
if {$resized + $buffered > 0} {
    detailed_placement
    global_route -congestion_iterations $iterations -congestion_report_file [file join $build_dir 9_congestion_detours.rpt] {*}$allow
}
estimate_parasitics -global_routing
report_stage global_route

# Repair on global-route parasitics
# Setup reads worse here than after the tree, so only the paths that still miss are touched. Each
# repair is followed by a full route, since the incremental route stopped after timing repair with a
# usage count that had wrapped below zero (GRT-0228, usage=65416 limit=3400).
if {$diagnosis} {
    puts "Global route overflow allowed: repair skipped"
} else {
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -verbose
    detailed_placement

    # Route with congestion allowed ahead of timing repair
    # Hold repair reroutes its buffers incrementally and stopped on local congestion around the SRAM
    # data pins (GRT-0232), so that route may overflow, and the full route after repair must not.
    global_route -congestion_iterations $iterations -congestion_report_file [file join $build_dir 9_congestion_repair_design.rpt] -allow_congestion
    read_constraints
    estimate_parasitics -global_routing
    set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.05}]
    set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.05}]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
    detailed_placement
    global_route -congestion_iterations $iterations -congestion_report_file [file join $build_dir 9_congestion_repair_timing.rpt] {*}$allow

    # Drive the nets that the repair and its reroute left detoured, and route again
    # On the first run with the pass above (commit 44dd3c1), 47 such nets were left after the repair,
    # among them the worst path's place18001 (buf_1, 448 fF, 2.1 ns), and setup stayed at -1.055 ns.
    lassign [drive_detoured_nets $detour_min_length $detour_ratio $detour_extra $detour_buffer $detour_inverter] resized buffered
    if {$resized + $buffered > 0} {
        detailed_placement
        global_route -congestion_iterations $iterations -congestion_report_file [file join $build_dir 9_congestion_detours_repaired.rpt] {*}$allow
    }
}

# Repair antennas
# The margin leaves room for the detailed router's own detours.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file [file join $build_dir 9_antennas.rpt]

# Report
estimate_parasitics -global_routing
report_stage global_route_repaired
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3

save_stage 9_global_route

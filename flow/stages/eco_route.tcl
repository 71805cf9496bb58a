# Reroute the nets that an ECO stage left without wires

# Revision B's outline stage and eco_size.tcl list them in ECO_INPUT's _nets.txt; the routed database
# is written as ECO_OUTPUT.

source [file join [file dirname [file normalize [info script]]] post_load.tcl]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_stage $input
set_wires
set block [ord::get_db_block]

# Read the nets that the edit stage left without wires
set channel [open [file join $build_dir ${input}_nets.txt]]
set names [split [string trim [read $channel]] \n]
close $channel
puts "Nets to reroute: [llength $names]"

# Reserve the same share of each layer as the global route stage
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# Route the listed nets globally
# The global router takes every net that keeps its wires as an obstruction and routes only the nets
# without wires. The incremental mode is not used, because in a session of its own it rerouted none
# of the listed nets. A few hundred nets threaded between fixed wires can leave a gcell one track over
# its reduced capacity (the settle pass of commit d3baa73: one on Metal4 after 100 iterations), which
# stopped the stage with GRT-0116. The detailed router has the real tracks, so congestion is allowed
# here, and its markers below and sign-off's routing and DRC checks judge the result.
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file [file join $build_dir ${output}_congestion.rpt]

# Check that every listed net has a guide
set unguided {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 111 "Net $name of ${input}_nets.txt is not in the database."
    }
    if {[llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    utl::error FLW 112 "[llength $unguided] listed nets have no route guide: [lrange $unguided 0 9]"
}

# Route them in detail
set threads [expr {[info exists ::env(POST_THREADS)] ? $::env(POST_THREADS) : 4}]
set_thread_count $threads
set drc_report [file join $build_dir ${output}_drc.rpt]
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1

# Repair antennas that the new wires show
set rounds [expr {[info exists ::env(POST_ANTENNA_ROUNDS)] ? $::env(POST_ANTENNA_ROUNDS) : 2}]
for {set round 1} {$round <= $rounds} {incr round} {
    set count [check_antennas -report_file [file join $build_dir ${output}_antennas_$round.rpt]]
    puts "Antenna round $round: $count nets"
    if {$count == 0} {
        break
    }
    # The diodes' reroute must keep the global route's allowance, or its guides are marked
    # congested and the detailed route stops with DRT-0352.
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    set drc_report [file join $build_dir ${output}_drc_$round.rpt]
    detailed_route -output_drc $drc_report -verbose 1
}

# Report the router's remaining markers
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "Detailed route markers: $markers"

# Fill the rows and join the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage $output

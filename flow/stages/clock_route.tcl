# Take the wires off every clock net, so that the route stage routes the clock tree again

# On the first release 1.1 run the global route of the whole block took the trunk's northern nets
# round the SRAM rows: the wire from the centre buffer to clk_core_trunk_1 took 0.52 ns against
# 0.06 ns to clk_core_trunk_0 at about the same distance. Rerouted alone on the routed database, with
# every other net's wires in place as obstructions, the same nets took 0.08 ns (the closing pass's
# route of the run of commit 1439943, which rerouted the nets of the buffers that its trim resized).
# This stage lists every clock net for eco_route.tcl, which routes them globally and in detail.
#   ECO_INPUT   routed database, ECO_OUTPUT the database to write with the clock nets unrouted

source [file join [file dirname [file normalize [info script]]] post_load.tcl]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_stage $input
set block [ord::get_db_block]
# The route stage's antenna repair places diodes, and fills the rows again at its end
remove_fillers

set listed {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
    lappend listed [$net getName]
}
if {[llength $listed] == 0} {
    utl::error FLW 132 "No clock net found in $input."
}
set channel [open [file join $build_dir ${output}_nets.txt] w]
puts $channel [join $listed \n]
close $channel
puts "Clock nets to reroute: [llength $listed]"
save_stage $output

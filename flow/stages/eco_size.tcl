# Routed ECO by cell sizing and hold repair on extracted parasitics

# Revision B repairs its outline ECO with this stage, and revision A's closing pass runs it after the
# routed ECO's last pass. A session repairs one mode, and eco_route.tcl reroutes the nets that it
# leaves without wires.
#   ECO_MODE        func or shift
#   ECO_INPUT       database to repair, ECO_OUTPUT the database to write
#   ECO_PARASITICS  folder of the extraction, ECO_ROUTED the name of its SPEF files
#   ECO_CLOCK       1 to trim the clock tree's buffers on the extraction, balance it a further round
#                   where the balance pass is on, and buffer SRAM clock pins and upsize clock
#                   drivers whose slew exceeds the clock check's bar less the margin, before the
#                   functional repair; 2 for the SRAM clock pins and clock drivers alone

source [file join [file dirname [file normalize [info script]]] post_load.tcl]
set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
    utl::error FLW 113 "Unknown ECO mode $mode."
}
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set routed $::env(ECO_ROUTED)
set clock_round [expr {[info exists ::env(ECO_CLOCK)] ? $::env(ECO_CLOCK) : 0}]
# The clock round's step and tolerance: a chain buffer added 0.106 to 0.107 ns in the routed ECO's
# rounds on the run of commit f7757b9, and a longer step delays each branch too little rather than too
# much. A branch more than tolerance plus a step below the latest register gets buffers.
set clock_close_step 0.12
set clock_close_tolerance 0.10
# The routed trim's goal, as a fraction of the way up clk_core's sorted register arrivals, its reach
# (no branch whose latest register lies this far past the goal is slowed), and its tolerance and
# rounds a level (clock_route_trim.tcl). On the first release 1.1 run's routed ECO database with its
# clock tree routed again (commit d7b4415, flow at ccdce93, clock_route.tcl in a scratch session),
# fractions of 0.7 and 0.8 left 1.879 to 2.662 and 1.967 to 2.644 ns at slow (from 1.786 to
# 2.781 ns): see runs/clock_tree.rst.
set clock_route_fraction 0.80
set clock_route_tolerance 0.04
set clock_route_rounds 4
set clock_route_reach 0.45
load_stage $input
set_wires
set_dont_use_cells
set block [ord::get_db_block]
set sdc [file join $project_dir flow constraints $mode.sdc]

# Read the parasitics of the routed database
# The extraction comes from a session of its own, because extract_parasitics rewrites the router's
# patches into diagonal jumps that stop the detailed router (DRT-1010) once the database is saved.
# The shift session follows the func repair, whose changed nets have no wires yet, so every net is
# first estimated from placement and the extraction then replaces the estimate on the nets it holds.
set parasitics [file join $build_dir $::env(ECO_PARASITICS)]
if {$mode ne "func"} {
    estimate_parasitics -placement
}
read_parasitics $parasitics $routed
set ::clock_tree_built 1
read_constraints $sdc
read_parasitics $parasitics $routed
report_stage ${output}_before

# Note every cell's place and master, and every net's pins
# Buffer removal and pin swaps change a net's pins without moving a cell, and a net left with its old
# wire then holds a diagonal jump that stops the detailed router (DRT-1010).
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [net_pins]

# Repair slew, capacitance, setup and hold in func, and hold in shift
# In func slew and capacitance are repaired with the test controls freed, since the functional mode
# holds them constant and their nets switch between modes.
remove_fillers
# The global router watches every cell change once it is loaded. Without an incremental route open,
# the repair stopped OpenROAD with signal 11 in its callback (grt::GlobalRouter::addDirtyNet) on the
# first cell that it changed, on revision A's database of commit 0e6b0db; the routed ECO of revision
# A opens one in the same way. The route stage reroutes the touched nets afterwards.
global_route -start_incremental

# Drive the nets that the previous route took round an SRAM (detours.tcl), as the routed ECO does
# The previous pass's reroute can detour a net that it gave a new cell: on the run of commit d3baa73
# the settle pass's hold cell hold33480 was fed by a221oi_1 _47496_ over such a net, and sign-off
# read 2.87 ns of slew on it. The changed nets are rerouted with the others.
if {$mode eq "func"} {
    source [file join $stage_dir detours.tcl]
    drive_detoured_nets $detour_min_length $detour_ratio $detour_extra $detour_buffer $detour_inverter
}
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.02}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.03}]
if {$mode eq "func" && $clock_round == 1 && $clock_balance} {
    # A third balance round on clk_core, on the extraction that holds the routed ECO's two rounds
    # The rounds before it measure their own buffers without wires, and the run of commit f7757b9's
    # clock check read 0.393 ns of clk_core skew after them (3.716 to 4.109 ns, five registers of one
    # leaf 0.39 ns early). This round delays only the branches that lie more than a step below a goal
    # a tolerance under the latest register, so that few branches change: a round to the latest
    # register delayed 359 branches on that database. The clk_reg registers lay within 0.124 ns.
    source [file join $stage_dir clock_balance.tcl]
    set arrivals [balance_arrivals clk_core]
    lassign [balance_tree $arrivals] latest parent direct
    set values [lmap entry [dict values $arrivals] {lindex $entry 0}]
    set goal [expr {[tcl::mathfunc::max {*}$values] - $clock_close_tolerance}]
    set delayed [balance_round $latest $parent $direct $goal $clock_close_step $clock_balance_buffer clkclose_core 0]
    puts [format "Clock close round clk_core: %d registers, insertion %.3f to %.3f ns, goal %.3f ns, %d branches delayed by %d buffers" \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $goal [dict size $delayed] \
        [tcl::mathop::+ 0 {*}[lmap chain [dict values $delayed] {lindex $chain 0}]]]
}
if {$mode eq "func" && $clock_round} {
    # Trim the tree's buffers by drive strength on the routed extraction (ECO_CLOCK 1 only), then
    # give the slow clock pins their buffers and sizes
    if {$clock_round == 1} {
        source [file join $stage_dir clock_route_trim.tcl]
        route_trim_tree $clock_route_fraction $clock_route_tolerance $clock_route_rounds $clock_route_reach
        route_trim_reg $clock_route_tolerance $clock_route_rounds
    }
    source [file join $stage_dir sram_clocks.tcl]
    buffer_slow_sram_clocks $sram_clock_buffer [expr {$sram_clock_slew_limit * (1.0 - $electrical_margin / 100.0)}]
    upsize_slow_clock_drivers [expr {$sram_clock_slew_limit * (1.0 - $electrical_margin / 100.0)}] 3
    buffer_slow_register_clocks sg13g2_buf_4 [expr {$sram_clock_slew_limit * (1.0 - $electrical_margin / 100.0)}]
}
if {$mode eq "func"} {
    free_test_controls
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -verbose
    source [file join $stage_dir sram_clocks.tcl]
    upsize_overloaded_drivers
    read_constraints $sdc
    # Before the incremental route was opened, this repair stopped with signal 11 in a pin swap, in
    # buffer removal (grt::GlobalRouter::getPinGridPositions) and in sizing. Buffering fails on a
    # routed database anyway (RSZ-0075), so the repair sizes cells only.
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_buffering \
        -skip_gate_cloning -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
report_stage ${output}_repaired

# Place the new and resized cells and hold every other cell where it is
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets of changed cells and the nets whose pins changed
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set rewired 0
dict for {name names} [net_pins] {
    if {[dict exists $touched $name]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
        dict set touched $name [$block findNet $name]
        incr rewired
    }
}

# Remove their wires and guides, and add them to the list for the route stage
set listed {}
if {[file exists [file join $build_dir ${input}_nets.txt]]} {
    set channel [open [file join $build_dir ${input}_nets.txt]]
    set listed [split [string trim [read $channel]] \n]
    close $channel
}
set listed [lmap name $listed {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
set known [dict create]
foreach name $listed {
    dict set known $name 1
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
    if {![dict exists $known $name] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend listed $name
        dict set known $name 1
    }
}
set channel [open [file join $build_dir ${output}_nets.txt] w]
puts $channel [join $listed \n]
close $channel
puts "Cells changed or added in $mode: [expr {[llength [$block getInsts]] - [llength $locked]}],\
    nets with new pins: $rewired, nets to reroute: [llength $listed]"

save_stage $output

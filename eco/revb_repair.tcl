# Revision B: timing repair on extracted parasitics

source [file join [file dirname [file normalize [info script]]] .. flow stages post_load.tcl]
set mode $::env(REVB_MODE)
set input $::env(REVB_REPAIR_INPUT)
set output $::env(REVB_REPAIR_OUTPUT)
set routed $::env(REVB_ROUTED)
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
set parasitics [file join $build_dir parasitics]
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
# In func slew and capacitance are repaired with the test controls freed, since both modes hold them
# constant and their nets switch between modes.
remove_fillers
# The global router watches every cell change once it is loaded. Without an incremental route open,
# the repair stopped OpenROAD with signal 11 in its callback (grt::GlobalRouter::addDirtyNet) on the
# first cell that it changed, on revision A's database of commit 0e6b0db; the routed ECO of revision
# A opens one in the same way. The route stage reroutes the touched nets afterwards.
global_route -start_incremental
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.02}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.03}]
if {$mode eq "func"} {
    free_test_controls
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -verbose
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

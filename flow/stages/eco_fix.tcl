# Timing ECO on the routed database

source [file join [file dirname [info script]] post_load.tcl]
set input [expr {[info exists ::env(POST_ECO_INPUT)] ? $::env(POST_ECO_INPUT) : "final"}]
set output [expr {[info exists ::env(POST_ECO_OUTPUT)] ? $::env(POST_ECO_OUTPUT) : "12_eco"}]
# Modes: func repairs the tree's balance, slew, setup and hold under the functional constraints;
# shift repairs hold under the shift constraints; last balances the tree a second time and repairs
# functional setup by cell sizing and pin swaps, and functional hold, on the extraction after the
# shift pass. The release run of commit
# ad44808, with no pass after the shift pass, missed functional hold by 0.068 ns at fast at one
# endpoint where the functional pass had left +0.030 ns (the likely cause, not traced to that net, is
# a shift hold cell that takes a scan input's load off a functional net). On commit 10fe977 the
# functional pass left -0.277 ns before its reroute and -0.594 ns on the extraction after it, with
# 1,263 nets rerouted. Buffering fails on the routed database (RSZ-0075), so the last pass
# sizes only. Setup sizing can speed a scan path up; the shift figures of sign-off judge that. The
# modes run in sessions of their own, since reading the functional constraints after the shift
# constraints stopped the timer (signal 11 in enqueueRefPinInputDelays).
set mode [expr {[info exists ::env(POST_ECO_MODE)] ? $::env(POST_ECO_MODE) : "func"}]
if {$mode ni {func shift last}} {
    utl::error FLW 90 "Unknown ECO mode $mode."
}
load_stage $input
set_wires
set_dont_use_cells
set block [ord::get_db_block]

# The clock balance round, with the step that a chain buffer added at the tree stage
# It runs only where the tree stage balanced with chains (clock_balance in settings.tcl).
set eco_clock_balance [expr {[info exists ::env(ECO_CLOCK_BALANCE)] ? $::env(ECO_CLOCK_BALANCE) : $clock_balance}]
set eco_clock_balance_step 0.14

# Read the routed parasitics that extract.tcl wrote
# The SDC picks the reference pins of the port budgets from the loaded parasitics, so they are
# read before it, and again after it, since the timer keeps the reduced nets of the first read.
set parasitics [file join $build_dir ${input}_parasitics]
read_parasitics $parasitics $input
set ::clock_tree_built 1
set sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
read_constraints $sdc
read_parasitics $parasitics $input
report_stage ${output}_before

# Note every cell's place and master
# A net whose cells change or move loses its wires, so the router joins it afresh.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Note every signal net's pins
# Pin swaps and buffer removal change a net's pins without moving a cell, and the router stopped on
# the old wires of such nets (DRT-1010), so they are rerouted too.
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Repair on the routed database
# Slew and capacitance are repaired with the test controls freed, since the functional mode holds them
# constant and their nets switch between modes. Timing is repaired under the mode's own constraints.
remove_fillers
global_route -start_incremental

# Drive the nets that the route took round an SRAM (detours.tcl)
# The global route stage drives the detours that it finds, then routes again, and that last route
# can detour other nets. On the run of commit 034a351 ten such nets reached the routed database, among
# them _29553_ (a22oi_1 _64643_, 2,325 um of guides for 113 um of pins, 6.1 ns of slew) and
# net32488 (buf_1 rebuffer32489, 2,678 um), on the two worst setup paths (-3.835 and -1.445 ns).
# Setup repair cannot buffer them on the routed database (RSZ-0075), so the functional pass and
# the last pass give each such net's weak driver a strong one from the guides, as that stage does;
# the changed nets are rerouted below.
if {$mode in {func last}} {
    source [file join $stage_dir detours.tcl]
    drive_detoured_nets $detour_min_length $detour_ratio $detour_extra $detour_buffer $detour_inverter
}
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.02}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.03}]
if {$mode eq "func"} {
    # Balance the tree again on the extracted wires
    # The router's detours move branch delays from the placed estimate that the tree stage balanced.
    # One round delays each branch that is at least a step early, on the extraction; the new
    # buffers' short nets carry no parasitics until the next extraction.
    if {$eco_clock_balance} {
        source [file join $stage_dir clock_balance.tcl]
        lassign [balance_clock clk_core $clock_balance_buffer $eco_clock_balance_step clkeco_core "" 2 0] core_low core_high
        balance_clock clk_reg $clock_balance_buffer $eco_clock_balance_step clkeco_reg $core_high 2 0
    }
    free_test_controls
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -verbose
    read_constraints $sdc
    repair_timing -setup -setup_margin $setup_margin -verbose
    if {[remove_rebuffer_chains 4] > 0} {
        repair_timing -setup -setup_margin $setup_margin -verbose
        remove_rebuffer_chains 4
    }
}
if {$mode eq "last"} {
    # A second balance round, on the extraction that holds the first round's buffers
    # On the run of commit 0e6b0db's database this took the project's clock check from 0.679 to
    # 0.317 ns of clk_core skew, and the SRAM clock-pin slew from 0.161 to 0.142 ns.
    if {$eco_clock_balance} {
        source [file join $stage_dir clock_balance.tcl]
        lassign [balance_clock clk_core $clock_balance_buffer $eco_clock_balance_step clklast_core "" 2 0] core_low core_high
        balance_clock clk_reg $clock_balance_buffer $eco_clock_balance_step clklast_reg $core_high 2 0
    }
    # SRAM inputs that the routed nets reach with too much slew get a buffer at the pin (sram_pins.tcl),
    # with the slew and capacitance margin of the repairs: 0.476 ns against the views' 0.595 ns.
    source [file join $stage_dir sram_pins.tcl]
    buffer_slow_sram_inputs $sram_input_buffer [expr {$sram_input_slew_limit * (1.0 - $electrical_margin / 100.0)}]
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Repair slew, capacitance and fanout again
# Setup repair's rebuffering left nets of up to 19 loads against the kit's 8 on the first routed run.
# Shift mode adds hold cells only, and a second repair there stopped on a net whose global route
# had lost a pin (RSZ-0074).
if {$mode eq "func"} {
    free_test_controls
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -verbose
    read_constraints $sdc
}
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

# Reroute the nets of changed cells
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
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Cells changed or added: [expr {[llength [$block getInsts]] - [llength $locked]}], nets rerouted: [dict size $touched]"
global_route -end_incremental -congestion_report_file [file join $build_dir ${output}_congestion.rpt]

# Route the changed nets and repair their antennas
set threads [expr {[info exists ::env(POST_THREADS)] ? $::env(POST_THREADS) : 4}]
set_thread_count $threads
detailed_route -output_drc [file join $build_dir ${output}_drc.rpt] -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    set count [check_antennas -report_file [file join $build_dir ${output}_antennas_$round.rpt]]
    if {$count == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc [file join $build_dir ${output}_drc_$round.rpt] -verbose 1
}

# Fill again and join the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage $output
write_def [file join $build_dir $output.def]

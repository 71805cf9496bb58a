# Clock tree insertion delay, skew and slew

# Usage: openroad -exit scripts/clock_tree_check.tcl with
#   CLOCK_CHECK_ODB      database with a built tree
#   CLOCK_CHECK_MODE     func or shift
#   CLOCK_CHECK_SPEF     slow-corner SPEF, or
#   CLOCK_CHECK_EXTRACT  1 to extract a routed database here; with neither, wires are estimated from placement
#   CLOCK_CHECK_REPORT   report file to write
#   CLOCK_CHECK_SLEW     clock-pin slew bar in ns (0.150)
#   CLOCK_CHECK_SKEW     skew bar within each clock in ns (0.300)
# Each mode's SDC is read in a session of its own corner, slow, as sign-off times it.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
foreach name {CLOCK_CHECK_ODB CLOCK_CHECK_REPORT CLOCK_CHECK_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_tree_check: FAIL, $name is not set"
        exit 1
    }
}
set slew_bar [expr {[info exists ::env(CLOCK_CHECK_SLEW)] ? $::env(CLOCK_CHECK_SLEW) : 0.150}]
set skew_bar [expr {[info exists ::env(CLOCK_CHECK_SKEW)] ? $::env(CLOCK_CHECK_SKEW) : 0.300}]
set mode $::env(CLOCK_CHECK_MODE)
set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : [file join $project_dir build synth views]}]

# Read the views at the slow corner
read_lef [file join $platform_dir lef sg13g2_tech.lef]
read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
read_liberty [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef [file join $platform_dir lef $master.lef]
    set view [file join $sram_views ${master}_slow_1p08V_125C.lib]
    if {![file exists $view]} {
        puts "clock_tree_check: FAIL, missing SRAM view $view"
        exit 1
    }
    read_liberty $view
}
read_db $::env(CLOCK_CHECK_ODB)

# Read the parasitics and the mode's constraints
set spef [expr {[info exists ::env(CLOCK_CHECK_SPEF)] ? $::env(CLOCK_CHECK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        puts "clock_tree_check: FAIL, missing $spef"
        exit 1
    }
    read_spef $spef
} elseif {[info exists ::env(CLOCK_CHECK_EXTRACT)] && $::env(CLOCK_CHECK_EXTRACT) eq "1"} {
    # Extract the routed wires with the kit's rules, capacitance scaled to the slow corner's maximum RC
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]
    set spef [file join [file dirname $::env(CLOCK_CHECK_REPORT)] clock_check_slow.spef]
    write_spef $spef.nominal
    set input_channel [open $spef.nominal]
    set output_channel [open $spef w]
    set scaled 0
    while {[gets $input_channel line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT 1 PF} $line]} {
            set line "*C_UNIT 1.12 PF"
            set scaled 1
        }
        puts $output_channel $line
    }
    close $input_channel
    close $output_channel
    file delete $spef.nominal
    if {!$scaled} {
        puts "clock_tree_check: FAIL, no *C_UNIT line in the extracted SPEF"
        exit 1
    }
    read_spef $spef
} else {
    source [file join $project_dir flow stages wire_rc.tcl]
    estimate_parasitics -placement
}
set ::clock_tree_built 1
source [file join $project_dir flow constraints $mode.sdc]
if {$spef ne ""} {
    read_spef $spef
}
report_checks -path_delay max -group_path_count 1 > /dev/null

# Measure every register clock pin of each clock
set report [open $::env(CLOCK_CHECK_REPORT) w]
puts $report "clock,mode,sinks,insertion_min_ns,insertion_mean_ns,insertion_max_ns,skew_ns,slew_max_ns,worst_slew_pin"
set failures 0
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    if {[llength $pins] == 0} {
        puts "clock_tree_check: FAIL, clock $name reaches no register"
        incr failures
        continue
    }
    set arrivals {}
    set macro_arrivals {}
    set slew_max 0.0
    set slew_pin ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "clock_tree_check: FAIL, no arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        # Keep the SRAM clock pins apart, since the tree clocks them early on purpose
        # The timer reads the SRAMs as memories, and is_macro alone is 0 for them
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            lappend macro_arrivals $arrival
        } else {
            lappend arrivals $arrival
        }
        set slew [get_property $pin slew_max]
        if {$slew > $slew_max} {
            set slew_max $slew
            set slew_pin [get_full_name $pin]
        }
    }
    if {[llength $arrivals] == 0} {
        puts "clock_tree_check: FAIL, clock $name reaches no register"
        incr failures
        continue
    }
    if {[llength $macro_arrivals] > 0} {
        puts [format "clock_tree_check: %s in %s: %d SRAM clock pins, insertion %.3f to %.3f ns" $name $mode \
            [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    set skew [expr {$high - $low}]
    if {$high <= 0.0} {
        puts "clock_tree_check: FAIL, clock $name has no propagated insertion delay (no tree)"
        incr failures
    }
    puts $report [format "%s,%s,%d,%.3f,%.3f,%.3f,%.3f,%.3f,%s" $name $mode [llength $arrivals] $low $mean $high $skew $slew_max $slew_pin]
    puts [format "clock_tree_check: %s in %s: %d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, clock-pin slew up to %.3f ns at %s" \
        $name $mode [llength $arrivals] $low $high $mean $skew $slew_max $slew_pin]
    if {$slew_max > $slew_bar} {
        puts [format "clock_tree_check: FAIL, %s clock-pin slew %.3f ns above %.3f ns" $name $slew_max $slew_bar]
        incr failures
    }
    if {$skew > $skew_bar} {
        puts [format "clock_tree_check: FAIL, %s skew %.3f ns above %.3f ns" $name $skew $skew_bar]
        incr failures
    }
}
close $report
if {$failures > 0} {
    puts "clock_tree_check: FAIL ($failures)"
    exit 1
}
puts "clock_tree_check: PASS"
exit 0

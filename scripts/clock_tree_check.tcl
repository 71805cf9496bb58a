# Clock tree insertion delay, skew, slew and buffer runs

# Usage: openroad -exit scripts/clock_tree_check.tcl with
#   CLOCK_CHECK_ODB         database with a built tree
#   CLOCK_CHECK_MODE        func or shift
#   CLOCK_CHECK_SPEF        slow-corner SPEF, or
#   CLOCK_CHECK_EXTRACT     1 to extract a routed database here; with neither, wires are estimated from placement
#   CLOCK_CHECK_REPORT      report file to write
#   CLOCK_CHECK_SLEW        clock-pin slew bar in ns (0.150)
#   CLOCK_CHECK_SKEW        skew bar within each clock in ns (0.300)
#   CLOCK_CHECK_INSERTION   insertion-delay bar of clk_core in func in ns (2.000)
#   CLOCK_CHECK_BUFFER_RUN  longest run of single-load buffers or inverters in any branch (2)
# Each mode's SDC is read in a session of its own corner, slow, as sign-off times it.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
foreach name {CLOCK_CHECK_ODB CLOCK_CHECK_REPORT CLOCK_CHECK_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_tree_check: FAIL, $name is not set"
        exit 1
    }
}

# Bars, each overridable from the environment
foreach {bar variable default kind} {
    slew CLOCK_CHECK_SLEW 0.150 double
    skew CLOCK_CHECK_SKEW 0.300 double
    insertion CLOCK_CHECK_INSERTION 2.000 double
    buffer_run CLOCK_CHECK_BUFFER_RUN 2 integer
} {
    set value [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
    if {![string is $kind -strict $value]} {
        puts "clock_tree_check: FAIL, $variable=$value is not a valid bar"
        exit 1
    }
    set ${bar}_bar $value
}

# Clocks each mode must define
# Only clk_core in func is held to the insertion bar. clk_reg and the shift clock keep the skew and
# slew bars, and their insertion delay is reported without a bar.
set mode_clocks {func {clk_core clk_reg} shift {scan_clock}}
set insertion_clocks {func/clk_core}
set mode $::env(CLOCK_CHECK_MODE)
if {![dict exists $mode_clocks $mode]} {
    puts "clock_tree_check: FAIL, unknown mode $mode"
    exit 1
}
set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : [file join $project_dir build synth views]}]

# Read the views at the slow corner
# Name the corner slow, or the placement estimate's wire values, which are set per corner, are
# skipped and the wires carry no capacitance.
define_corners slow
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

# Classify a cell pin met on the clock path: buffer (inverters too), gate, register or other
proc pin_role {master pin} {
    global pin_roles
    set key $master/$pin
    if {[info exists pin_roles($key)]} {
        return $pin_roles($key)
    }
    set role other
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set role buffer
    } elseif {$port ne "" && [get_property $port is_register_clock]} {
        set role register
    } elseif {$port ne "" && [get_property $port is_clock]} {
        set role gate
    }
    set pin_roles($key) $role
    return $role
}

# Count the loads on a net, input pins and output ports
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Walk a clock's tree from its source nets for the longest run of single-load buffers
# sinks holds the ids of the clock pins that the timer lists. Returns the longest run's length, first
# and last cell, the number of runs longer than the bar, and the ids of the sinks the walk reached.
proc buffer_runs {nets sinks bar} {
    set longest 0
    set first ""
    set last ""
    set over 0
    set reached [dict create]
    set visited [dict create]
    set stack {}
    foreach net $nets {
        lappend stack [list $net 0 ""]
    }
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net length head
        set stack [lreplace $stack end end]
        if {[dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $sinks [$iterm getId]]} {
                dict set reached [$iterm getId] 1
                continue
            }
            set inst [$iterm getInst]
            set role [pin_role [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
            if {$role ni {buffer gate}} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set next [$output getNet]
                if {$role eq "buffer" && [load_count $next] == 1} {
                    set run [expr {$length + 1}]
                    set start [expr {$length > 0 ? $head : [$inst getName]}]
                    if {$run > $longest} {
                        set longest $run
                        set first $start
                        set last [$inst getName]
                    }
                    if {$run == $bar + 1} {
                        incr over
                    }
                    lappend stack [list $next $run $start]
                } else {
                    lappend stack [list $next 0 ""]
                }
            }
        }
    }
    return [list $longest $first $last $over [dict keys $reached]]
}

# Measure every register clock pin of each clock
set report [open $::env(CLOCK_CHECK_REPORT) w]
puts $report "clock,mode,sinks,insertion_min_ns,insertion_mean_ns,insertion_max_ns,skew_ns,slew_max_ns,worst_slew_pin,buffer_run_cells,buffer_run_first,buffer_run_last,buffer_runs_over_bar"
set failures 0

# Require each clock of the mode
foreach name [dict get $mode_clocks $mode] {
    if {[llength [get_clocks -quiet $name]] == 0} {
        puts "clock_tree_check: FAIL, clock $name is not defined in $mode"
        incr failures
    }
}

# Measure each clock defined
set block [ord::get_db_block]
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
    set latest 0.0
    set latest_pin ""
    set sinks [dict create]
    foreach pin $pins {
        dict set sinks [[sta::sta_to_db_pin $pin] getId] 1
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
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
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

    # Walk the tree from the clock's source ports
    set nets {}
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            puts "clock_tree_check: FAIL, clock $name source [get_full_name $source] has no net in the database"
            incr failures
            continue
        }
        lappend nets [$bterm getNet]
    }
    lassign [buffer_runs $nets $sinks $buffer_run_bar] run run_first run_last runs_over reached
    if {[llength $reached] < [dict size $sinks]} {
        puts [format "clock_tree_check: FAIL, %s tree walk reached %d of %d clock pins" $name [llength $reached] [dict size $sinks]]
        incr failures
    }

    puts $report [format "%s,%s,%d,%.3f,%.3f,%.3f,%.3f,%.3f,%s,%d,%s,%s,%d" $name $mode [llength $arrivals] $low $mean $high $skew $slew_max $slew_pin \
        $run $run_first $run_last $runs_over]
    puts [format "clock_tree_check: %s in %s: %d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, clock-pin slew up to %.3f ns at %s" \
        $name $mode [llength $arrivals] $low $high $mean $skew $slew_max $slew_pin]
    if {$run > 0} {
        puts [format "clock_tree_check: %s in %s: single-load buffer runs up to %d cells, %s to %s, %d runs above %d" \
            $name $mode $run $run_first $run_last $runs_over $buffer_run_bar]
    } else {
        puts [format "clock_tree_check: %s in %s: no single-load buffer run" $name $mode]
    }
    if {$slew_max > $slew_bar} {
        puts [format "clock_tree_check: FAIL, %s clock-pin slew %.3f ns above %.3f ns" $name $slew_max $slew_bar]
        incr failures
    }
    if {$skew > $skew_bar} {
        puts [format "clock_tree_check: FAIL, %s skew %.3f ns above %.3f ns" $name $skew $skew_bar]
        incr failures
    }
    if {"$mode/$name" in $insertion_clocks && $latest > $insertion_bar} {
        puts [format "clock_tree_check: FAIL, %s insertion %.3f ns above %.3f ns at %s" $name $latest $insertion_bar $latest_pin]
        incr failures
    }
    if {$run > $buffer_run_bar} {
        puts [format "clock_tree_check: FAIL, %s single-load buffer run of %d cells above %d, %s to %s" \
            $name $run $buffer_run_bar $run_first $run_last]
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

# Shared set-up for the stages after scan stitching

set stage_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
} else {
    source [file join $stage_dir settings.tcl]
}

set project_dir [file dirname [file dirname $stage_dir]]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set build_dir [expr {[info exists ::env(POST_BUILD)] ? $::env(POST_BUILD) : [file join $project_dir build post]}]
set sram_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
set func_sdc [file join $project_dir flow constraints func.sdc]
set shift_sdc [file join $project_dir flow constraints shift.sdc]

# Find the run-time SRAM views
# The kit's views give A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169),
# so the stages read the copies that flow/synth/sram_views.sh corrects.
set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : [file join $project_dir build synth views]}]
proc sram_view {master corner} {
    global sram_views
    set view [file join $sram_views ${master}_$corner.lib]
    if {![file exists $view]} {
        utl::error FLW 70 "Missing SRAM view $view; run flow/synth/sram_views.sh first."
    }
    return $view
}

# Read the technology and cell views
read_lef [file join $platform_dir lef sg13g2_tech.lef]
read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
foreach master $sram_masters {
    read_lef [file join $platform_dir lef $master.lef]
}

# Read timing views at the corners that a stage names
# Hand-off views set POST_CORNERS to one corner, since a session with both gives the fast view slow delays.
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C}
}
set corners [expr {[info exists ::env(POST_CORNERS)] && $::env(POST_CORNERS) ne "" ? $::env(POST_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_libraries $corner] cells sram_corner
    read_liberty -corner $corner [file join $platform_dir lib $cells]
    foreach master $sram_masters {
        read_liberty -corner $corner [sram_view $master $sram_corner]
    }
}

# Read a database of this flow
proc load_stage {path} {
    global build_dir
    if {[file pathtype $path] ne "absolute"} {
        set path [file join $build_dir $path.odb]
    }
    puts "Reading $path"
    read_db $path
}

# Read the functional constraints
# After the tree the SDC must be sourced with ::clock_tree_built set, so that the port budgets
# count from the mean clock arrival at the registers.
proc read_constraints {{sdc ""}} {
    global func_sdc
    if {$sdc eq ""} {
        set sdc $func_sdc
    }
    puts "Sourcing $sdc (clock tree built: [expr {[info exists ::clock_tree_built] ? $::clock_tree_built : 0}])"
    uplevel #0 [list source $sdc]
}

# Free the test controls
# The functional mode holds scan_enable, test_mode and scan_in constant, so repair would leave their
# nets unbuffered and the scan paths without hold repair, although they switch when the mode changes.
proc free_test_controls {} {
    unset_case_analysis [get_ports {scan_enable test_mode scan_in[*]}]
}

# Write this stage's database
proc save_stage {name} {
    global build_dir
    write_db [file join $build_dir $name.odb]
    puts "Saved [file join $build_dir $name.odb]"
}

# Set wire parasitics and routing layers
proc set_wires {} {
    global platform_dir min_routing_layer max_routing_layer
    source [file join $::stage_dir wire_rc.tcl]
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}

# Extract the routed parasitics at every loaded corner
# extract_parasitics annotates nothing in the timer by itself, so its SPEF is written and read back.
# The rules are nominal, so each corner's copy scales the capacitance unit to its RC (1.12 at slow
# with maximum RC, 0.88 at fast with minimum RC).
proc extract_corners {folder name} {
    global platform_dir corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]
    file mkdir $folder
    set nominal [file join $folder ${name}_nominal.spef]
    write_spef $nominal

    foreach corner $corners {
        set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
        set spef [file join $folder ${name}_$corner.spef]
        set input_channel [open $nominal]
        set output_channel [open $spef w]
        set scaled 0
        while {[gets $input_channel line] >= 0} {
            if {!$scaled && [regexp {^\*C_UNIT 1 PF} $line]} {
                set line "*C_UNIT $scale PF"
                set scaled 1
            }
            puts $output_channel $line
        }
        close $input_channel
        close $output_channel
        if {!$scaled} {
            utl::error FLW 77 "No *C_UNIT line in $nominal."
        }
    }
    file delete $nominal
    read_parasitics $folder $name
}

# Read each loaded corner's SPEF
# The SDC picks the reference pins of the port budgets from the parasitics loaded then, so they are
# read before it. Read them again after it, since the timer keeps the reduced nets of the first read
# and a later set_load does not reach them.
proc read_parasitics {folder name} {
    global corners
    foreach corner $corners {
        set spef [file join $folder ${name}_$corner.spef]
        if {![file exists $spef]} {
            utl::error FLW 78 "Missing $spef."
        }
        read_spef -corner $corner $spef
    }
    puts "Read the parasitics of $name at $corners"
    check_annotation
}

# Stop when a tenth of the drivers have no parasitics
# Without them the timer reads pin loads alone. On the first routed database 740 of 58,068 drivers
# were left unannotated by sign-off's extraction too.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        utl::error FLW 79 "Cannot read report_parasitic_annotation."
    }
    set drivers [llength [[ord::get_db_block] getNets]]
    if {$unannotated > 0.1 * $drivers} {
        utl::error FLW 80 "$unannotated of about $drivers drivers have no parasitics."
    }
}

# Keep the cells that the flow must not add
proc set_dont_use_cells {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_*}
}

# Report the figures that each stage is judged by
proc report_stage {name} {
    puts "== $name figures"
    foreach scene [sta::scenes] {
        set setup [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
        puts [format "%s %s setup WNS %.3f ns, hold WNS %.3f ns" $name $scene $setup $hold]
    }
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_design_area
    # Count fanout misses from the report, since sta::max_fanout_violation_count crashes here
    global build_dir
    set report [file join $build_dir $name.fanout.rpt]
    report_check_types -max_fanout -violators > $report
    set channel [open $report]
    set fanout [regexp -all {VIOLATED} [read $channel]]
    close $channel
    puts "$name electrical violations: slew [sta::max_slew_violation_count],\
        capacitance [sta::max_capacitance_violation_count], fanout $fanout"
}

# Remove chains of setup repair's rebuffer cells
# repair_timing strung 15 single-load buf_1 rebuffer cells (1.8 ns) on the worst path after the
# balanced tree, and then stopped on that path. Chains of at least min_length such cells are taken
# out, so that the next repair starts from the net as synthesis left it. The chain's loads move to
# the net that fed its first cell, and the cells and their nets are deleted in the database:
# remove_buffers took out 41 buffers for 7 names at global route, and setup repair after it
# thrashed for 40 minutes.
proc remove_rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set next [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
            continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set load [[lindex $loads 0] getInst]
        if {[string match rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
            dict set next $name [$load getName]
            dict set has_previous [$load getName] 1
        }
    }
    set removed 0
    set chains 0
    dict for {name following} $next {
        if {[dict exists $has_previous $name]} {
            continue
        }
        set chain [list $name]
        set current $name
        while {[dict exists $next $current]} {
            set current [dict get $next $current]
            lappend chain $current
        }
        if {[llength $chain] < $min_length} {
            continue
        }
        # Join the last cell's loads to the first cell's input net
        set first [$block findInst [lindex $chain 0]]
        set last [$block findInst [lindex $chain end]]
        set input_net [[$first findITerm A] getNet]
        set output_net [[$last findITerm X] getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $last} {
                lappend loads $iterm
            }
        }
        set nets {}
        foreach cell $chain {
            set inst [$block findInst $cell]
            lappend nets [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        incr removed [llength $chain]
        incr chains
    }
    puts "Rebuffer chains of $min_length or more cells taken out: $chains, with $removed cells"
    return $removed
}

# Snap to the manufacturing grid
proc snap {value {grid 0.005}} {
    return [expr {round($value / $grid) * $grid}]
}

# Derived outline
set notch_x [snap [expr {$die_width * (1.0 - $notch_width_fraction)}]]
set notch_y [snap [expr {$die_height * $notch_height_fraction}]]
set strip_y [snap [expr {$die_height * (1.0 - $north_strip_fraction)}]]

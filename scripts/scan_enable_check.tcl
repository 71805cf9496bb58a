# Scan enable timing at one corner

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]

proc give_up {message} {
    puts "scan_enable_check: FAIL, $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

foreach name {SCAN_ENABLE_CHECK_CORNER SCAN_ENABLE_CHECK_SDC SCAN_ENABLE_CHECK_REPORT} {
    if {[setting $name] eq ""} {
        give_up "$name is not set"
    }
}
set check_corner [setting SCAN_ENABLE_CHECK_CORNER]
set sdc [setting SCAN_ENABLE_CHECK_SDC]
set odb [setting SCAN_ENABLE_CHECK_ODB]
set netlist [setting SCAN_ENABLE_CHECK_NETLIST]
set extract [setting SCAN_ENABLE_CHECK_EXTRACT 0]
set tree [setting SCAN_ENABLE_CHECK_TREE 0]
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C 1.12}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C 0.88}
}
if {![dict exists $corner_views $check_corner]} {
    give_up "unknown corner $check_corner"
}
lassign [dict get $corner_views $check_corner] cell_view sram_corner capacitance_scale
foreach file [list $sdc {*}$odb {*}$netlist] {
    if {![file exists $file]} {
        give_up "missing $file"
    }
}
if {($odb eq "") == ($netlist eq "")} {
    give_up "give exactly one of SCAN_ENABLE_CHECK_ODB and SCAN_ENABLE_CHECK_NETLIST"
}

# Read the views of this corner alone
# Name the corner, since the placement estimate's wire values are set per corner.
define_corners $check_corner
read_lef [file join $platform_dir lef sg13g2_tech.lef]
read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
read_liberty [file join $platform_dir lib $cell_view]
set sram_views [setting SRAM_VIEWS [file join $project_dir build synth views]]
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef [file join $platform_dir lef $master.lef]
    set view [file join $sram_views ${master}_$sram_corner.lib]
    if {![file exists $view]} {
        give_up "missing SRAM view $view"
    }
    read_liberty $view
}

# Read the design and its wires
# A netlist is timed without wires, a placed database on the flow's placement estimate, and a
# routed database on an extraction of its own with the capacitance scaled to the corner.
set spef ""
if {$netlist ne ""} {
    read_verilog $netlist
    link_design fracture_engine
} else {
    read_db $odb
    if {$extract} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]
        set spef [file rootname $::env(SCAN_ENABLE_CHECK_REPORT)].spef
        write_spef $spef.nominal
        set input_channel [open $spef.nominal]
        set output_channel [open $spef w]
        set scaled 0
        while {[gets $input_channel line] >= 0} {
            if {!$scaled && [regexp {^\*C_UNIT 1 PF} $line]} {
                set line "*C_UNIT $capacitance_scale PF"
                set scaled 1
            }
            puts $output_channel $line
        }
        close $input_channel
        close $output_channel
        file delete $spef.nominal
        if {!$scaled} {
            give_up "no *C_UNIT line in the extracted SPEF"
        }
        read_spef $spef
    } else {
        source [file join $project_dir flow stages wire_rc.tcl]
        estimate_parasitics -placement
    }
}

# Read the shift constraints
# With a built tree the clocks are propagated and the port budgets count from the mean clock
# arrival. The SPEF is read again after the SDC, since the timer keeps the nets it reduced before
# set_load.
set ::clock_tree_built $tree
source $sdc
if {$spef ne ""} {
    read_spef $spef
}

# Find every scan enable pin
set enable_pins {}
foreach cell [get_cells *] {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCE"]
    if {$pin ne ""} {
        lappend enable_pins $pin
    }
}
puts "scan_enable_check: $check_corner: [llength $enable_pins] SCE pins"
if {![llength $enable_pins]} {
    give_up "no SCE pin in the design"
}
set enable_port [get_ports -quiet scan_enable]
if {$enable_port eq ""} {
    give_up "no scan_enable port"
}

# Time every path from the port to those pins
# One path to each pin, the worst of its rising and falling edges, for setup and then for hold.
set channel [open $::env(SCAN_ENABLE_CHECK_REPORT) w]
puts $channel "pin,cell,check,slack_ns"
set limit [expr {2 * [llength $enable_pins]}]
foreach {check side} {setup max hold min} {
    set path_ends [find_timing_paths -from $enable_port -to $enable_pins -path_delay $side \
        -group_path_count $limit -endpoint_path_count 1]
    foreach path_end $path_ends {
        set pin [get_property $path_end endpoint]
        puts $channel [format "%s,%s,%s,%s" [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
            $check [get_property $path_end slack]]
    }
    puts "scan_enable_check: $check_corner: $check paths to [llength $path_ends] SCE pins"
}
foreach pin $enable_pins {
    puts $channel [format "%s,%s,pin," [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
}
close $channel
if {$spef ne ""} {
    file delete $spef
}
puts "scan_enable_check: $check_corner: report written to $::env(SCAN_ENABLE_CHECK_REPORT)"
exit 0

# Clock tree census

# Usage: openroad -exit scripts/clock_census.tcl with
#   CLOCK_CENSUS_ODB      database with a built tree
#   CLOCK_CENSUS_TSV      table to write, one row for each tree cell, register and SRAM
#   CLOCK_CENSUS_SPEF     slow-corner SPEF, or
#   CLOCK_CENSUS_EXTRACT  1 to extract a routed database here; with neither, wires are estimated from placement
# The trees are timed at the slow corner in func, as the clock check times them.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
foreach name {CLOCK_CENSUS_ODB CLOCK_CENSUS_TSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_census: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(CLOCK_CENSUS_ODB)]} {
    puts "clock_census: FAIL, missing $::env(CLOCK_CENSUS_ODB)"
    exit 1
}
set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : [file join $project_dir build synth views]}]

# Read the views at the slow corner
# The corner is named, since the flow's wire values are set for each corner by name and a session
# without one would estimate the tree's wires at zero capacitance.
define_corners slow
read_lef [file join $platform_dir lef sg13g2_tech.lef]
read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
read_liberty [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef [file join $platform_dir lef $master.lef]
    set view [file join $sram_views ${master}_slow_1p08V_125C.lib]
    if {![file exists $view]} {
        puts "clock_census: FAIL, missing SRAM view $view"
        exit 1
    }
    read_liberty $view
}
read_db $::env(CLOCK_CENSUS_ODB)
puts "clock_census: read $::env(CLOCK_CENSUS_ODB)"

# Read the parasitics and the functional constraints
set spef [expr {[info exists ::env(CLOCK_CENSUS_SPEF)] ? $::env(CLOCK_CENSUS_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        puts "clock_census: FAIL, missing $spef"
        exit 1
    }
} elseif {[info exists ::env(CLOCK_CENSUS_EXTRACT)] && $::env(CLOCK_CENSUS_EXTRACT) eq "1"} {
    # Extract the routed wires with the kit's rules, capacitance scaled to the slow corner's maximum RC
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]
    set spef [file rootname $::env(CLOCK_CENSUS_TSV)]_slow.spef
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
        puts "clock_census: FAIL, no *C_UNIT line in the extracted SPEF"
        exit 1
    }
    puts "clock_census: extracted $spef"
}
if {$spef ne ""} {
    read_spef $spef
} else {
    source [file join $project_dir flow stages wire_rc.tcl]
    estimate_parasitics -placement
}
set ::clock_tree_built 1
source [file join $project_dir flow constraints func.sdc]
if {$spef ne ""} {
    read_spef $spef
}
report_checks -path_delay max -group_path_count 1 > /dev/null
puts "clock_census: timed at slow in func"

# Collect the registers and SRAMs
set scene [sta::cmd_scene]
set block [ord::get_db_block]
foreach cell [all_registers -cells] {
    set register([get_full_name $cell]) 1
}

# Give each tree cell its role
proc role_of {name master sinks} {
    if {[string match sg13g2_*lgcp* $master]} {
        return gate
    }
    if {[string match clkload* $name]} {
        return load
    }
    if {$sinks > 0} {
        return leaf
    }
    foreach prefix {clkbal_ clkeco_ clklast_ clkclose_} {
        if {[string match ${prefix}* $name]} {
            return balance
        }
    }
    return trunk
}

# Walk each tree from its port, breadth first
set roles {trunk balance gate leaf load}
set failures 0
foreach clock {clk_core clk_reg} {
    set sinks($clock) {}
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "clock_census: FAIL, no net on port $clock"
        incr failures
        continue
    }
    set frontier [list [list [get_nets [[$port getNet] getName]] 0 ""]]
    set cells 0
    set buffers 0
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            lassign $item net level parent
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                set master [get_property $cell ref_name]
                set through 0
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    set through 1
                    incr buffers
                } elseif {[get_property $cell is_clock_gate] && [get_property $pin is_clock]} {
                    set through 1
                }
                if {!$through} {
                    set kind other
                    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
                        set kind sram
                    } elseif {[info exists register($name)]} {
                        set kind register
                    }
                    lappend sinks($clock) [list $name $master $kind $level $parent $pin]
                    continue
                }
                set output [get_pins -of_objects $cell -filter "direction == output"]
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net eq "NULL"} {
                    set output_net ""
                }
                set tree_level($name) [expr {$level + 1}]
                set tree_parent($name) $parent
                set tree_master($name) $master
                set tree_input($name) $pin
                set tree_output($name) $output
                set tree_net($name) $output_net
                set tree_clock($name) $clock
                lappend tree_cells $name
                if {$output_net ne ""} {
                    lappend next [list $output_net [expr {$level + 1}] $name]
                }
                incr cells
            }
        }
        set frontier $next
    }
    puts "clock_census: $clock walked, $cells tree cells, [llength $sinks($clock)] sinks"
    if {$buffers == 0} {
        puts "clock_census: FAIL, $clock has no buffer between its port and its registers, so no tree is built"
        incr failures
    }
}
if {$failures > 0} {
    puts "clock_census: FAIL ($failures)"
    exit 1
}

# Count the sinks that each tree cell drives directly
foreach clock {clk_core clk_reg} {
    foreach sink $sinks($clock) {
        lassign $sink name master kind level parent
        if {$kind eq "other"} {
            incr other_loads($clock,$master)
            continue
        }
        if {$parent ne ""} {
            incr driven($parent)
        }
        incr sink_count($kind)
        incr sink_level($level)
    }
}
foreach key [lsort [array names other_loads]] {
    lassign [split $key ,] clock master
    puts "clock_census: $clock also reaches $other_loads($key) pins of $master, neither registers nor SRAMs"
}

# Measure each tree cell's load and write the table
set table [open $::env(CLOCK_CENSUS_TSV) w]
puts $table [join {clock instance role level master driver fanout sinks pin_ff wire_ff load_ff} \t]
set levels {}
foreach name $tree_cells {
    set sinks_driven [expr {[info exists driven($name)] ? $driven($name) : 0}]
    set role [role_of $name $tree_master($name) $sinks_driven]
    set tree_role($name) $role
    set net $tree_net($name)
    set fanout 0
    set pin_ff 0.0
    set wire_ff 0.0
    if {$net ne ""} {
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set pin_ff [expr {[$net pin_capacitance $scene max] * 1e15}]
        set wire_ff [expr {[$net wire_capacitance $scene max] * 1e15}]
    }
    set level $tree_level($name)
    set driver [expr {$tree_parent($name) eq "" ? "-" : $tree_parent($name)}]
    puts $table [join [list $tree_clock($name) $name $role $level $tree_master($name) $driver $fanout $sinks_driven \
        [format %.2f $pin_ff] [format %.2f $wire_ff] [format %.2f [expr {$pin_ff + $wire_ff}]]] \t]
    incr count($role,$level)
    incr role_cells($role)
    set role_pin($role) [expr {([info exists role_pin($role)] ? $role_pin($role) : 0.0) + $pin_ff}]
    set role_wire($role) [expr {([info exists role_wire($role)] ? $role_wire($role) : 0.0) + $wire_ff}]
    if {$role eq "gate" && $sinks_driven > 0} {
        incr gates_with_sinks
    }
    if {[lsearch -exact $levels $level] < 0} {
        lappend levels $level
    }
}
foreach clock {clk_core clk_reg} {
    foreach sink $sinks($clock) {
        lassign $sink name master kind level parent
        if {$kind ne "other"} {
            puts $table [join [list $clock $name $kind [expr {$level + 1}] $master [expr {$parent eq "" ? "-" : $parent}] - - - - -] \t]
        }
    }
}
close $table
puts "clock_census: wrote $::env(CLOCK_CENSUS_TSV)"

# Print the counts by role and level
puts ""
puts [format "%-6s %7s %7s %7s %7s %7s %7s" level {*}$roles sinks]
foreach level [lsort -integer [concat $levels [array names sink_level]]] {
    if {[info exists printed($level)]} {
        continue
    }
    set printed($level) 1
    set line [format "%-6d" $level]
    foreach role $roles {
        append line [format " %7d" [expr {[info exists count($role,$level)] ? $count($role,$level) : 0}]]
    }
    append line [format " %7d" [expr {[info exists sink_level($level)] ? $sink_level($level) : 0}]]
    puts $line
}
puts "sinks: [expr {[info exists sink_count(register)] ? $sink_count(register) : 0}] registers,\
    [expr {[info exists sink_count(sram)] ? $sink_count(sram) : 0}] SRAMs;\
    sink level counts the cells between the port and the clock pin"
puts "gates that drive registers or SRAMs directly: [expr {[info exists gates_with_sinks] ? $gates_with_sinks : 0}]"

# Print the capacitance of each role's output nets
puts ""
puts [format "%-8s %6s %10s %10s %10s" role cells pin_pf wire_pf load_pf]
foreach role $roles {
    if {![info exists role_cells($role)]} {
        continue
    }
    puts [format "%-8s %6d %10.2f %10.2f %10.2f" $role $role_cells($role) \
        [expr {$role_pin($role) / 1000.0}] [expr {$role_wire($role) / 1000.0}] [expr {($role_pin($role) + $role_wire($role)) / 1000.0}]]
}

# Print a register's branch stage by stage
proc print_branch {clock pin parent} {
    global block scene tree_parent tree_input tree_output tree_net tree_master tree_role
    set stages {}
    for {set name $parent} {$name ne ""} {set name $tree_parent($name)} {
        set stages [linsert $stages 0 $name]
    }
    puts [format "%-5s %-60s %-14s %-8s %6s %8s %11s %8s" stage cell master role fanout load_ff arrival_ns slew_ns]
    set port_net [get_nets [[[$block findBTerm $clock] getNet] getName]]
    set first_input $tree_input([lindex $stages 0])
    puts [format "%-5s %-60s %-14s %-8s %6d %8.1f %11.3f %8.3f" port $clock - - \
        [llength [get_pins -quiet -of_objects $port_net -filter "direction == input"]] [expr {[$port_net capacitance $scene max] * 1e15}] \
        [get_property $first_input arrival_max_rise] [get_property $first_input slew_max]]
    set index 0
    foreach name $stages {
        incr index
        set net $tree_net($name)
        set load [expr {($net eq "") ? 0.0 : [$net capacitance $scene max] * 1e15}]
        set fanout [expr {($net eq "") ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
        puts [format "%-5d %-60s %-14s %-8s %6d %8.1f %11.3f %8.3f" $index $name $tree_master($name) $tree_role($name) \
            $fanout $load [get_property $tree_output($name) arrival_max_rise] [get_property $tree_output($name) slew_max]]
    }
    puts [format "%-5s %-60s %-14s %-8s %6s %8s %11.3f %8.3f" sink [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
        register - - [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# Find the deepest register of each clock, the latest among equals, and the latest of all
foreach clock {clk_core clk_reg} {
    set deepest ""
    set latest ""
    foreach sink $sinks($clock) {
        lassign $sink name master kind level parent pin
        if {$kind ne "register"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$latest eq "" || $arrival > [lindex $latest 1]} {
            set latest [list $level $arrival $pin $parent]
        }
        if {$deepest eq "" || $level > [lindex $deepest 0] || ($level == [lindex $deepest 0] && $arrival > [lindex $deepest 1])} {
            set deepest [list $level $arrival $pin $parent]
        }
    }
    foreach label {deepest latest} {
        lassign [set $label] level arrival pin parent
        puts ""
        puts [format "clock_census: %s %s register %s, %d cells, arrival %.3f ns at slow" $label $clock [get_full_name $pin] $level $arrival]
        print_branch $clock $pin $parent
    }
}
puts ""
puts "clock_census: PASS"
exit 0

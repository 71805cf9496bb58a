# Clock tree

source [file join [file dirname [info script]] post_load.tcl]
load_stage 6_scan_stitch
set_wires
set_dont_use_cells
read_constraints
free_test_controls
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_floor [expr {round($strip_y * $dbu)}]

# Clone the clock gates by region
source [file join $stage_dir clock_gates.tcl]
clone_clock_gates $gate_max_sinks $gate_max_span $gate_min_sinks

# Buffer the SRAM outputs at their pins
# The pin nets are kept from repair, which would otherwise rebuffer them by load alone.
source [file join $stage_dir sram_outputs.tcl]
buffer_sram_outputs $sram_masters $sram_output_buffer $capture_distance
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical *memory.memory] -filter "direction == output"]]

# Give each SRAM its own buffer on data nets that several SRAMs share
buffer_shared_sram_inputs $sram_masters $sram_input_buffer {A_DIN*}

# Legalize the gate copies and the moved flops
detailed_placement

# Give each tie cell at most 8 loads
# Synthesis ties every unused flop reset and each SRAM's mask and delay pins to one cell, whose net then
# breaks the kit's fanout and slew limits, and repair_design leaves constant nets alone.
repair_tie_fanout -max_fanout 8 sg13g2_tiehi/L_HI
repair_tie_fanout -max_fanout 8 sg13g2_tielo/L_LO
estimate_parasitics -placement
report_stage placed

# Repair slew, capacitance and fanout
# Scan enable, the resets and the wide enables reach thousands of pins, and the kit's fanout limit of 8
# holds on every net, so they are buffered before the tree is built.
repair_design -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage repaired

# Build the trees of clk_core and clk_reg
# The kit's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks. The trunk to the
# gate copies crosses the die, and buffers 600 um apart gave it four levels where 200 um gave nine,
# which cut the mean insertion delay at slow from 3.19 to 2.96 ns. The nets keep the default rule,
# since a non-default rule on the tree can stop repair_timing afterwards (ODB-0445).
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 600 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -apply_ndr none \
    -delay_buffer_derate $clock_delay_buffer_derate \
    -repair_clock_nets

# Take out the tree builder's delay buffers, which the balance pass below replaces
if {$clock_balance} {
    source [file join $stage_dir clock_balance.tcl]
    puts "Tree delay buffers removed: [remove_tree_delay_buffers]"
}

# Take out the delay buffers in front of the SRAM clock pins
# The tree builder delays each SRAM's clock to match the registers. An SRAM needs 0.8 ns of hold on
# its inputs at slow, and its read paths bind, so an early SRAM clock helps both. The chain of
# single-load delay buffers ahead of each A_CLK, and ahead of a gate copy that serves it alone, is
# removed.
set delay_buffers_removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    while {1} {
        set net [$clock_pin getNet]
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
            break
        }
        if {[string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
            set clock_pin [[$driver getInst] findITerm CLK]
            continue
        }
        if {![string match delaybuf* [[$driver getInst] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set input_net [[$buffer findITerm A] getNet]
        $clock_pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $clock_pin connect $input_net
        incr delay_buffers_removed
    }
}
puts "Delay buffers removed ahead of SRAM clock pins: $delay_buffers_removed"

# Move each clock gate to the centre of its loads
# The tree builder puts the root of each gate's branch among the registers, away from the copy's
# place, and the gate's weak output then drives a long wire.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    lassign [group_centre $loads] x y
    lassign [$inst getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > 50 * $dbu} {
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        incr gates_moved
    }
}
puts "Clock gates moved to their loads: $gates_moved"

# Buffer each clock gate whose loads are not beside it
# A gate copy's output drove 225 fF at global route with 1.4 ns of slew, since the tree's nets are
# left out of repair. A strong buffer beside the gate takes every load that is further than 20 um.
set gate_buffers 0
set gate_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] gate_x gate_y
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $gate_x) + abs($y - $gate_y) > 20 * $dbu} {
                lappend far $iterm
            }
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set name "[$inst getName]_drive"
    set buffer [odb::dbInst_create $block $gate_buffer_master $name]
    set driven [odb::dbNet_create $block "${name}_net"]
    $driven setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $driven
    }
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    incr gate_buffers
}
puts "Clock gates given a drive buffer: $gate_buffers"

# Split tree buffers that drive more than 8 sinks
# On small gated nets the builder drives up to 16 sinks from one buffer. A copy of the buffer on the
# same input takes each further group of 8, ordered by position, so the depth stays the same.
proc split_loads {inst limit} {
    set block [ord::get_db_block]
    set output [$inst findITerm X]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend sinks [list [lindex [$iterm getAvgXY] 1] $iterm]
        }
    }
    if {[llength $sinks] <= $limit} {
        return 0
    }
    set sinks [lmap item [lsort -integer -index 0 $sinks] {lindex $item 1}]
    set input_net [[$inst findITerm A] getNet]
    set copies 0
    for {set first $limit} {$first < [llength $sinks]} {incr first $limit} {
        incr copies
        set name "[$inst getName]_split_$copies"
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set copy_net [odb::dbNet_create $block "${name}_net"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $copy_net
        set x 0
        set y 0
        set group [lrange $sinks $first [expr {$first + $limit - 1}]]
        foreach iterm $group {
            lassign [$iterm getAvgXY] found sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
    return $copies
}
set copies 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        incr copies [split_loads $inst 8]
    }
}
puts "Tree buffers added to keep 8 sinks a buffer: $copies"

# Buffer the far sinks of each leaf net
# The few registers without a gate hang on leaf nets that cross the die, and their clock pins saw
# 190 ps of slew at slow on 172 fF of wire. Sinks more than clock_leaf_reach from the driver go behind a
# buffer at the centre of each group of them.
proc buffer_far_sinks {inst distance_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($distance_um * $dbu)}]
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
        return 0
    }
    lassign [$output getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_*lgcp* $master]} {
            return 0
        }
        if {![string match sg13g2_*df* $master] && ![string match sg13g2_dll* $master] && ![string match RM_* $master]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
            lappend far [list $x $y $iterm]
        }
    }
    if {[llength $far] == 0} {
        return 0
    }
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set added 0
    foreach group [split_sinks $far 8 [expr {$distance_um / 2}]] {
        lassign [group_centre $group] x y
        set name "[$inst getName]_far_$added"
        set buffer [odb::dbInst_create $block $master $name]
        set buffered [odb::dbNet_create $block "${name}_net"]
        $buffered setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $buffered
        }
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        incr added
    }
    return $added
}
set far_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && ![string match *_far_* [$inst getName]]} {
        incr far_buffers [buffer_far_sinks $inst $clock_leaf_reach]
    }
}
puts "Tree buffers added for far sinks: $far_buffers"
global_connect

# Move tree buffers and clock gates out of the north strip
# Revision B gives the strip to the neighbouring block, and the root and the gates must not move then.
proc clock_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
        return 1
    }
    if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        return 1
    }
    if {[string match sg13g2_buf* $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                return 1
            }
        }
    }
    return 0
}
set moved 0
foreach inst [$block getInsts] {
    if {![clock_cell $inst]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > $strip_floor} {
        $inst setLocation [$box xMin] [expr {$strip_floor - [$box getDY] - round(2 * 3.78 * $dbu)}]
        incr moved
    }
}
puts "Clock cells moved out of the north strip: $moved"

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Balance the branches on the placed wires
# clk_reg is delayed to clk_core's latest arrival, since one tester clock drives both ports in shift.
if {$clock_balance} {
    set ::clock_tree_built 1
    read_constraints
    lassign [balance_clock clk_core $clock_balance_buffer $clock_balance_step clkbal_core] core_low core_high
    balance_clock clk_reg $clock_balance_buffer $clock_balance_step clkbal_reg $core_high
    global_connect
    detailed_placement
    check_placement -verbose
}

# Check that no clock cell is left in the strip
set in_strip 0
foreach inst [$block getInsts] {
    if {[clock_cell $inst] && [[$inst getBBox] yMax] > $strip_floor} {
        puts "In the north strip: [$inst getName]"
        incr in_strip
    }
}
if {$in_strip > 0} {
    utl::error FLW 71 "$in_strip clock cells lie in the north strip."
}

# Report the tree with the port budgets counted from it
set ::clock_tree_built 1
read_constraints
free_test_controls
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage cts

save_stage 7_cts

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

# Buffer each clock port beside its pin
# The chip's tree then sees one input and a short wire, and the block's trunk starts at its edge. A
# port in the north strip gets its buffer just south of the strip, which revision B gives away.
set clock_roots {}
foreach {port root_buffer} [list clk_core $clock_root_buffer clk_reg $clock_reg_delay] {
    set root_master [[ord::get_db] findMaster $root_buffer]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set root [odb::dbInst_create $block $root_master ${port}_root]
    set root_net [odb::dbNet_create $block ${port}_root_net]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $root_net
    set pin_box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$root_master getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min($strip_floor - [$root_master getHeight] - round(2 * 3.78 * $dbu), [$pin_box yMin]))}]

    # Step off any SRAM and its halo, up or down, whichever is nearer
    set halo [expr {round(($macro_halo + 2) * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x + [$root_master getWidth] > [$box xMin] - $halo && $x < [$box xMax] + $halo
                && $y + [$root_master getHeight] > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            set below [expr {[$box yMin] - $halo - [$root_master getHeight]}]
            set above [expr {[$box yMax] + $halo}]
            set y [expr {$y - $below < $above - $y ? $below : $above}]
        }
    }
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    lappend clock_roots $root
}

# Buffer the SRAM outputs at their pins
# The pin nets are kept from repair, which would otherwise rebuffer them by load alone.
source [file join $stage_dir sram_outputs.tcl]
buffer_sram_outputs $sram_masters $sram_output_buffer $capture_distance
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical *memory.memory] -filter "direction == output"]]

# Give each SRAM its own buffer on data nets that several SRAMs share
buffer_shared_sram_inputs $sram_masters $sram_input_buffer {A_DIN*}

# Clone the clock gates by region
source [file join $stage_dir clock_gates.tcl]
clone_clock_gates $gate_max_sinks $gate_max_span $gate_min_sinks

# Give each gate copy, and each group of registers without a gate, the same two-level branch
build_gate_branches {clk_core_root_net clk_reg_root_net}

# Legalize the gate copies, their branches and the moved flops, and fix the clock roots
detailed_placement
foreach root $clock_roots {
    set port [$block findBTerm [string map {_root ""} [$root getName]]]
    set distance [expr {double(abs([[$port getBBox] xMin] - [lindex [$root getLocation] 0]) \
        + abs([[$port getBBox] yMin] - [lindex [$root getLocation] 1])) / $dbu}]
    puts [format "Clock root %s: %.1f um from its pin" [$root getName] $distance]
    if {$distance > $clock_root_reach} {
        utl::error FLW 72 "Clock root [$root getName] lies $distance um from its pin."
    }
    $root setPlacementStatus FIRM
}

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

# Build the trunks of clk_core and clk_reg
# A buffer at the centre of each clock's sinks takes the root's wire, and levels of four below it,
# each at the centre of its group, reach the gate copies, the gate stand-ins and the ungated SRAMs in
# groups of at most clock_trunk_group. Every sink then lies the same number of buffers below its
# root, which is what balances the tree. The tree builder's own trunk had sinks one level apart.
# clk_reg's few registers lie near its port, and in shift one tester clock drives both ports, so its
# root and centre are delay cells that bring it near clk_core's insertion delay without a chain.
set trunk_masters {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}
build_trunk clk_core_root_net sg13g2_buf_16 $trunk_masters $clock_trunk_group clk_core_trunk
build_trunk clk_reg_root_net $clock_reg_delay $trunk_masters $clock_trunk_group clk_reg_trunk

global_connect

# Move tree buffers and clock gates out of the north strip
# Revision B gives the strip to the neighbouring block, and the root and the gates must not move then.
proc clock_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
        return 1
    }
    if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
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

# Trim the branches by drive strength on the placed wires
# Each trunk level from the top takes the offset of its quadrant, the drive buffers that of a gate
# copy's branch, and the leaf buffers the rest. Drive and leaf buffers stop at size 8, since a larger
# input loads the weak gate or the drive buffer above more than it gains. clk_reg is trimmed to
# clk_core's median, since one tester clock drives both ports in shift.
source [file join $stage_dir clock_trim.tcl]
set ::clock_tree_built 1
read_constraints
set trunk_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set drive_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
foreach pattern {clk_core_trunk_? clk_core_trunk_?_? clk_core_trunk_?_?_? clk_core_trunk_?_?_?_?} {
    trim_branches clk_core $pattern $trunk_sizes $clock_trim_tolerance $clock_trim_rounds
}
trim_branches clk_core *_drive_* $drive_sizes $clock_trim_tolerance $clock_trim_rounds
set core_median [trim_branches clk_core *_leaf_* $leaf_sizes $clock_trim_tolerance $clock_trim_rounds]
trim_branches clk_reg *_drive_* $drive_sizes $clock_trim_tolerance $clock_trim_rounds $core_median
trim_branches clk_reg *_leaf_* $leaf_sizes $clock_trim_tolerance $clock_trim_rounds $core_median
detailed_placement
check_placement -verbose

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

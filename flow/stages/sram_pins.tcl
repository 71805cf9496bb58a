# Buffer the SRAM inputs that a routed net reaches with too much slew
# The shot FIFO's second bank has its pins on its bottom edge, while the logic that drives its data
# inputs sits above it, so each such net runs round the bank's end: 1.6 to 1.9 mm. On the run of
# commit b376fd9 (flow's extraction of the routed database, before the last pass) five A_DIN pins of
# u_shot_output.banks[1] read 0.61 to 0.81 ns of slew against the views' 0.595 ns, behind buf_8 and
# buf_4 drivers: the wire's own resistance sets it, so no driver size mends it, and buffering fails on
# the routed database (RSZ-0075). Each such pin gets a buffer of its own beside it, so that the long
# wire ends at a standard-cell input (limit 2.507 ns) and the pin's own net is short.

# The SRAM views' max_transition at their inputs at slow, in ns (sign-off's limit column)
set sram_input_slew_limit 0.5952

# Buffer every SRAM input pin whose slew at any loaded corner exceeds limit; returns the count
proc buffer_slow_sram_inputs {buffer_master limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        utl::error FLW 92 "Missing master $buffer_master."
    }
    set buffers 0
    foreach pin [get_pins -of_objects [get_cells -hierarchical *memory.memory] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set name "[$inst getName]_[regsub -all {[][]} [[$iterm getMTerm] getName] _]_slew"
        set buffer [odb::dbInst_create $block $master $name]
        set buffered [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        $iterm disconnect
        $iterm connect $buffered
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        puts [format "SRAM pin %s: slew %.3f ns, buffered" [get_full_name $pin] $slew]
        incr buffers
    }
    puts "SRAM input pins buffered for slew: $buffers"
    return $buffers
}

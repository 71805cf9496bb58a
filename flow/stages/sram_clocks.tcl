# Buffer the SRAM clock pins that the tree reaches with too much slew
# The tree clocks each SRAM early from a leaf net that also feeds distant tree cells. On the run of
# commit f7757b9, lane[0].u_lane_queue's A_CLK read 0.150 ns of slew at slow in the project's clock
# check, just over its 0.150 ns bar: its leaf net, clknet_leaf_53_clk_core, also reaches a balance
# buffer 850 um away, so the wire's resistance sets the slew at the pin. Such a pin gets a clock
# buffer of its own beside it, so that the pin's net is short.

# The project's clock check's bar on clock-pin slew at slow, in ns, and the buffer
set sram_clock_slew_limit 0.150
set sram_clock_buffer sg13g2_buf_8

# Buffer every SRAM clock pin whose slew at any loaded corner exceeds limit; returns the count
proc buffer_slow_sram_clocks {buffer_master limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        utl::error FLW 114 "Missing master $buffer_master."
    }
    set buffers 0
    foreach cell [get_cells -hierarchical *memory.memory] {
        set pin [get_pins -of_objects $cell -filter "name == A_CLK"]
        if {[llength $pin] != 1} {
            utl::error FLW 115 "No A_CLK pin on [get_full_name $cell]."
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            utl::error FLW 116 "No slew at [get_full_name $pin]."
        }
        if {$slew <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set name "[$inst getName]_A_CLK_slew"
        set buffer [odb::dbInst_create $block $master $name]
        set buffered [odb::dbNet_create $block "${name}_net"]
        $buffered setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        $iterm disconnect
        $iterm connect $buffered
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        puts [format "SRAM clock pin %s: slew %.3f ns, buffered" [get_full_name $pin] $slew]
        incr buffers
    }
    puts "SRAM clock pins buffered for slew: $buffers"
    return $buffers
}

# Upsize the clock buffers that reach a register clock pin with too much slew
# The tree stage's trim steps leaf and drive buffers down to size 1 or 2 where their registers are
# early, and on the run of commit d7b4415 a size-2 leaf gave 0.240 ns of clock-pin slew at slow at
# its tree stage. Each round steps every such driver one size up; returns the count.
proc upsize_slow_clock_drivers {limit rounds} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set drivers [dict create]
        foreach clock {clk_core clk_reg} {
            foreach pin [all_registers -clock $clock -clock_pins] {
                set slew [get_property $pin slew_max]
                if {![string is double -strict $slew]} {
                    utl::error FLW 117 "No slew at [get_full_name $pin]."
                }
                if {$slew <= $limit} {
                    continue
                }
                foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        dict set drivers [[$iterm getInst] getName] $slew
                    }
                }
            }
        }
        set resized 0
        dict for {name slew} $drivers {
            set inst [[ord::get_db_block] findInst $name]
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$index < 0 || $index == [llength $sizes] - 1} {
                puts [format "Clock driver %s: slew %.3f ns, not resized" $name $slew]
                continue
            }
            replace_cell [get_cells $name] [lindex $sizes [expr {$index + 1}]]
            incr resized
        }
        puts "Clock drivers upsized for slew, round $round: $resized"
        incr total $resized
        if {$resized == 0} {
            break
        }
    }
    return $total
}

# Give each register clock pin that its size-16 clock buffer still reaches with too much slew a
# buffer of its own beside it
# On the run of commit 22aea17 the settle pass left five size-16 clock buffers over the slew bar at
# slow, among them u_shot_output.gate.gate_clone_3_drive_0, whose far register
# u_shot_output.write_pointer[0] read 168.9 ps at typical in sign-off. Splitting such a buffer's loads
# with a sibling buffer (commits 528ec33 and 69bf12b) loaded the gate copy's weak output and made the
# pin worse (224.9 ps). A buffer beside the pin, fed from the same net, gives the pin a short wire, as
# for the SRAM clock pins above; it delays that one register by the buffer. Returns the count.
proc buffer_slow_register_clocks {buffer_master limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        utl::error FLW 136 "Missing master $buffer_master."
    }
    set slow {}
    foreach clock {clk_core clk_reg} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                utl::error FLW 134 "No slew at [get_full_name $pin]."
            }
            if {$slew <= $limit} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16"} {
                    lappend slow [list $iterm $slew]
                }
            }
        }
    }
    set buffers 0
    foreach entry $slow {
        lassign $entry iterm slew
        set net [$iterm getNet]
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set name "[$inst getName]_[[$iterm getMTerm] getName]_slew"
        set buffer [odb::dbInst_create $block $master $name]
        set buffered [odb::dbNet_create $block "${name}_net"]
        if {$buffer eq "NULL" || $buffered eq "NULL"} {
            utl::error FLW 137 "Cannot add the clock pin buffer $name."
        }
        $buffered setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        $iterm disconnect
        $iterm connect $buffered
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        puts [format "Register clock pin %s/%s: slew %.3f ns, buffered" [$inst getName] [[$iterm getMTerm] getName] $slew]
        incr buffers
    }
    puts "Register clock pins buffered for slew: $buffers"
    return $buffers
}

# Upsize the drivers that exceed their capacitance limit on the routed extraction
# repair_design sized none of them on the routed database of the run of commit 22aea17, where
# u_shot_output.prefetch.head[0]'s sg13g2_sdfrbpq_1 drove its wire over its 300 fF limit at slow. Each
# such driver steps to the next drive strength of its cell, where the library has one. Returns the
# count.
proc upsize_overloaded_drivers {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -digits 4
    set text [sta::redirect_string_end]
    set resized 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $inst_name]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 135 "Cannot find the instance of $inst_name/$pin_name."
        }
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*)_([0-9]+)$} $name -> base size]} {
            puts "Overloaded driver $inst_name/$pin_name ($name): no larger size"
            continue
        }
        set next ""
        foreach larger {2 4 8 16} {
            if {$larger > $size && [[ord::get_db] findMaster ${base}_$larger] ne "NULL"} {
                set next ${base}_$larger
                break
            }
        }
        if {$next eq ""} {
            puts "Overloaded driver $inst_name/$pin_name ($name): no larger size"
            continue
        }
        replace_cell [get_cells [$inst getName]] $next
        puts "Overloaded driver $inst_name/$pin_name: $name to $next"
        incr resized
    }
    puts "Drivers upsized for capacitance: $resized"
    return $resized
}

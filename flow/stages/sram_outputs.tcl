# SRAM output buffers

# Buffer every SRAM data output beside its pin
# The SRAM views are characterized up to 64 fF on A_DOUT, and the walk logic behind a pin spreads over
# the bank's channel. A buffer at the pin takes every load except the capture flops, whose D pins stay
# on the pin's own short net, and a capture flop that global placement left far away is moved beside it.
proc buffer_sram_outputs {masters buffer_master capture_distance_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]
    set capture_distance [expr {round($capture_distance_um * $dbu)}]
    set buffers 0
    set captures 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set capture {}
            set others {}
            foreach load [$net getITerms] {
                if {$load eq $iterm || [$load getIoType] ne "INPUT"} {
                    continue
                }
                set load_master [[[$load getInst] getMaster] getName]
                if {[string match sg13g2_*df* $load_master] && [[$load getMTerm] getName] eq "D"} {
                    lappend capture $load
                } else {
                    lappend others $load
                }
            }
            incr captures [llength $capture]

            # Move far capture flops to the pin
            foreach load $capture {
                set flop [$load getInst]
                lassign [$flop getLocation] flop_x flop_y
                if {abs($flop_x - $pin_x) + abs($flop_y - $pin_y) > $capture_distance} {
                    $flop setLocation $pin_x $pin_y
                    incr moved
                }
            }
            if {[llength $others] == 0} {
                continue
            }

            # Hand the other loads to a buffer at the pin
            set name "[$inst getName]_[regsub -all {[][]} [[$iterm getMTerm] getName] _]_buffer"
            set buffer [odb::dbInst_create $block $master $name]
            set buffered [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffered
            foreach load $others {
                $load disconnect
                $load connect $buffered
            }
            $buffer setLocation $pin_x $pin_y
            $buffer setPlacementStatus PLACED
            $buffer setSourceType TIMING
            incr buffers
        }
    }
    puts "SRAM output buffers: $buffers; capture flops on pin nets: $captures, moved beside the pin: $moved"
    return $buffers
}

# Buffer each SRAM's data input on a net that reaches several SRAMs
# Banks written with the same data share one net per bit. The release run of commit ad44808 routed such
# nets round the stacked banks to the far bank's pins, and sign-off read up to 2.245 ns of slew against
# the views' 0.595 ns at every miss (A_DIN of the shot FIFO, vertex loader and event banks), which the
# routed ECO's repair did not mend. Each SRAM pin on such a net gets a buffer of its own at the pin, so
# that the shared net ends at the buffers and each pin's own net is short.
proc buffer_shared_sram_inputs {masters buffer_master pin_pattern} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set buffers 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set sram_pins {}
        set srams {}
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $masters && [$iterm getIoType] eq "INPUT" \
                    && [string match $pin_pattern [[$iterm getMTerm] getName]]} {
                lappend sram_pins $iterm
                lappend srams [$inst getName]
            }
        }
        # constant nets are handled by the tie repair
        if {!$driven || [llength [lsort -unique $srams]] < 2} {
            continue
        }
        incr nets
        foreach iterm $sram_pins {
            set inst [$iterm getInst]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set name "[$inst getName]_[regsub -all {[][]} [[$iterm getMTerm] getName] _]_input"
            set buffer [odb::dbInst_create $block $master $name]
            set buffered [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffered
            $iterm disconnect
            $iterm connect $buffered
            $buffer setLocation $pin_x $pin_y
            $buffer setPlacementStatus PLACED
            $buffer setSourceType TIMING
            incr buffers
        }
    }
    puts "SRAM input buffers: $buffers on $nets nets shared by several SRAMs"
    return $buffers
}

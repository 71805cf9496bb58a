# Drive the nets that the global route detours round an SRAM
# The stages before global route time a net on a Steiner tree that runs straight across the SRAMs, so
# a driver and a load placed on either side of a bank (785 um wide) look 130 to 270 um apart, while
# the router takes the net round the bank's end. On the run of commit 0e6b0db, sign-off's one setup
# miss (-0.507 ns, pending_y_end[5]) ended on such a net, _63579_ (a21oi_2) driving 288 fF with
# 1.86 ns of slew, and all 7 slew and 4 capacitance misses were such nets, among them an SRAM data
# input (u_shot_output.banks[1] A_DIN[57]) that a repair buffer on the far side of its bank drove.
# repair_design on global-route parasitics finds them but rebuffers on the straight Steiner tree,
# so it leaves them. This pass finds them from the global route's guides (total guide length
# against the pins' half-perimeter) and gives each weak driver a strong one: a buffer or inverter
# driver is resized, any other driver gets a buffer beside it that takes over all its loads.

# Guide length of a routed net in database units: the long side of each guide box, summed
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    }
    return $length
}

# Signal nets driven by a cell whose guides exceed ratio times the pins' half-perimeter plus
# extra_um, and min_um in all, and whose driver's master does not match strong_pattern.
# Clock nets, nets with ports and dont_touch nets and drivers are left alone.
proc find_detoured_nets {min_um ratio extra_um strong_pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set length [guide_length $net]
        if {$length < $min_um * $dbu} {
            continue
        }
        set xs {}
        set ys {}
        set driver ""
        set clock 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {$ok} {
                lappend xs $x
                lappend ys $y
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$driver eq "" || $clock || [llength $xs] < 2} {
            continue
        }
        set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$length < $ratio * $hpwl + $extra_um * $dbu} {
            continue
        }
        set inst [$driver getInst]
        if {[regexp $strong_pattern [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        lappend found [list $net $driver [expr {$length / $dbu}] [expr {$hpwl / $dbu}]]
    }
    return $found
}

# Resize or buffer the drivers of the detoured nets; returns {resized buffered}
proc drive_detoured_nets {min_um ratio extra_um strong_buffer strong_inverter} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set buffer_master [$db findMaster $strong_buffer]
    set inverter_master [$db findMaster $strong_inverter]
    if {$buffer_master eq "NULL" || $inverter_master eq "NULL"} {
        utl::error FLW 91 "Missing master $strong_buffer or $strong_inverter."
    }
    # A buf_4 on such a net gave an SRAM data pin 0.849 ns of slew against 0.595 ns (run of 0e6b0db).
    set strong_pattern "^([regsub -all {_[0-9]+$} $strong_buffer {}]|[regsub -all {_[0-9]+$} $strong_inverter {}])_(8|16)\$"
    set resized 0
    set buffered 0
    foreach found [find_detoured_nets $min_um $ratio $extra_um $strong_pattern] {
        lassign $found net driver length hpwl
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        puts [format "Detour %s: guides %.0f um, pins' half-perimeter %.0f um, driver %s (%s)" \
                  [$net getName] $length $hpwl [$inst getName] $master]
        if {[regexp {_buf_[0-9]+$} $master]} {
            $inst swapMaster $buffer_master
            incr resized
            continue
        }
        if {[regexp {_inv_[0-9]+$} $master]} {
            $inst swapMaster $inverter_master
            incr resized
            continue
        }
        lassign [$driver getAvgXY] ok x y
        set name "[regsub -all {[][\\$]} [$inst getName] _]_detour"
        incr buffered
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set loads [odb::dbNet_create $block "${name}_net"]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $loads
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $loads
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
    }
    puts "Detoured nets: $resized drivers resized, $buffered buffers added"
    return [list $resized $buffered]
}

# Clock latency balancing after the tree is built and edited

# The tree builder balances its branches on its own delay model, and the edits after it (gate drive
# buffers, far-sink buffers, buffers split by load, SRAM clocks taken early) change branch delays
# again. The closure run's routed tree read 2.31 to 4.47 ns of insertion delay at slow, and its worst
# setup paths had 0.9 to 1.3 ns of that spread against them. This pass times the finished tree and
# delays each early branch at its root, top down, so that every register's clock arrives within a
# step of the latest one. SRAM clock pins stay early on purpose and are left out.

# The clock input of a tree cell: a buffer's A or a clock gate's CLK
proc balance_input_pin {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# The cell that drives a net, or NULL at a port
proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Time the clock pins of every register of a clock
# Returns a dict from register instance name to {arrival inst}.
proc balance_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        # SRAMs read as memories, not macros, in the timer
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            utl::error FLW 80 "No clock arrival at [get_full_name $pin]."
        }
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrivals [[$iterm getInst] getName] [list $arrival $iterm]
    }
    return $arrivals
}

# The latest register arrival below each tree cell, with each tree cell's parent
proc balance_tree {arrivals} {
    set latest [dict create]
    set parent [dict create]
    set direct [dict create]
    dict for {name entry} $arrivals {
        lassign $entry arrival iterm
        set net [$iterm getNet]
        set child ""
        set first [balance_driver $net]
        if {$first ne "NULL"} {
            dict lappend direct [$first getName] [list $arrival $iterm]
        }
        while {$net ne "NULL"} {
            set driver [balance_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            set key [$driver getName]
            if {![dict exists $latest $key] || [dict get $latest $key] < $arrival} {
                dict set latest $key $arrival
            }
            if {$child ne ""} {
                dict set parent $child $key
            }
            set child $key
            set input [balance_input_pin $driver]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    return [list $latest $parent $direct]
}

# One round: delay each early branch at the highest tree cell whose registers are all early
# goal is the arrival to meet, step the delay that one chain buffer adds. Returns a dict from each
# delayed tree cell to its buffer count.
proc balance_round {latest parent direct goal step master prefix round} {
    set block [ord::get_db_block]
    set depth [dict create]
    foreach key [dict keys $latest] {
        set level 0
        set node $key
        while {[dict exists $parent $node]} {
            set node [dict get $parent $node]
            incr level
        }
        dict set depth $key $level
    }
    set order [lsort -command [list apply {{depth a b} {expr {[dict get $depth $a] - [dict get $depth $b]}}} $depth] [dict keys $latest]]
    set added [dict create]
    set delayed [dict create]
    set lib_master [[ord::get_db] findMaster $master]
    foreach key $order {
        set above 0.0
        if {[dict exists $parent $key]} {
            set above [dict get $added [dict get $parent $key]]
        }
        set need [expr {$goal - [dict get $latest $key] - $above}]
        set count [expr {int(floor($need / $step))}]
        set inst [$block findInst $key]
        set input [balance_input_pin $inst]
        if {$count < 1 || $input eq "NULL" || [$input getNet] eq "NULL"} {
            dict set added $key $above
            continue
        }
        # Put the chain between the cell's clock input and the net that fed it
        set net [$input getNet]
        lassign [$inst getLocation] x y
        $input disconnect
        for {set index 0} {$index < $count} {incr index} {
            set name "${prefix}_${round}_[dict size $delayed]_$index"
            set buffer [odb::dbInst_create $block $lib_master $name]
            set output_net [odb::dbNet_create $block "${name}_net"]
            $output_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $output_net
        }
        $input connect $net
        dict set delayed $key [list $count "${prefix}_${round}_[dict size $delayed]_0" "${prefix}_${round}_[dict size $delayed]_[expr {$count - 1}]"]
        dict set added $key [expr {$above + $count * $step}]
    }

    # Delay the registers that a tree cell drives beside other tree cells
    # A leaf buffer or gate that also drives a far-sink buffer or another gate is as late as its
    # latest branch, so its own registers are delayed by a chain that feeds them alone.
    set sink_master [[ord::get_db] findMaster sg13g2_buf_4]
    set has_children [dict create]
    dict for {child key} $parent {
        dict set has_children $key 1
    }
    dict for {key sinks} $direct {
        if {![dict exists $has_children $key] || ![dict exists $added $key]} {
            continue
        }
        set early [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 0}]]
        set count [expr {int(floor(($goal - $early - [dict get $added $key]) / $step))}]
        if {$count < 1} {
            continue
        }
        set inst [$block findInst $key]
        set net [[lindex $sinks 0 1] getNet]
        set x 0.0
        set y 0.0
        foreach sink $sinks {
            lassign [[lindex $sink 1] getAvgXY] found sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        set x [expr {round($x / [llength $sinks])}]
        set y [expr {round($y / [llength $sinks])}]
        set chain_name "${prefix}_${round}_[dict size $delayed]"
        for {set index 0} {$index < $count} {incr index} {
            set name "${chain_name}_$index"
            # The last buffer drives the registers and their wire
            set buffer [odb::dbInst_create $block [expr {$index == $count - 1 ? $sink_master : $lib_master}] $name]
            set output_net [odb::dbNet_create $block "${name}_net"]
            $output_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $output_net
        }
        foreach sink $sinks {
            set iterm [lindex $sink 1]
            $iterm disconnect
            $iterm connect $net
        }
        dict set delayed "$key/registers" [list $count "${chain_name}_0" "${chain_name}_[expr {$count - 1}]"]
    }
    return $delayed
}

# The median of a list of numbers
proc balance_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Balance one clock to its latest register, or to a given target
# The first round takes a long step, so that it delays each branch too little rather than too much;
# later rounds take the delay that a chain buffer was measured to add. Returns the last spread.
# With placed 0 the pass times the parasitics already loaded (a routed database's extraction) and
# leaves the new buffers for the caller to legalize.
proc balance_clock {clock master step prefix {target ""} {rounds 6} {placed 1}} {
    set delayed [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        if {$placed} {
            estimate_parasitics -placement
        }
        set arrivals [balance_arrivals $clock]
        lassign [balance_tree $arrivals] latest parent direct
        set values [lmap entry [dict values $arrivals] {lindex $entry 0}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set goal [expr {$target eq "" ? $high : max($target, $high)}]
        # Measure the delay that each chain buffer of the last round added
        set measured {}
        dict for {key chain} $delayed {
            lassign $chain count first last
            set start [get_property [get_pins $first/A] arrival_max_rise]
            set end [get_property [get_pins $last/X] arrival_max_rise]
            lappend measured [expr {($end - $start) / $count}]
        }
        if {[llength $measured] > 0} {
            set step [expr {1.1 * [balance_median $measured]}]
            puts [format "Clock balance %s round %d: a chain buffer added %.3f ns (median of %d chains), next step %.3f ns" \
                $clock $round [balance_median $measured] [llength $measured] $step]
        }
        puts [format "Clock balance %s round %d: %d registers, insertion %.3f to %.3f ns, goal %.3f ns" \
            $clock $round [llength $values] $low $high $goal]
        if {$round == $rounds - 1} {
            break
        }
        set delayed [balance_round $latest $parent $direct $goal $step $master $prefix $round]
        set buffers [tcl::mathop::+ 0 {*}[lmap chain [dict values $delayed] {lindex $chain 0}]]
        puts [format "Clock balance %s round %d: %d branches delayed by %d buffers" $clock $round [dict size $delayed] $buffers]
        if {$buffers == 0} {
            break
        }
        if {$placed} {
            detailed_placement
        }
    }
    # List the latest registers and the tree cells above them
    set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $arrivals {list $name [lindex $entry 0]}]]
    foreach item [lrange $ranked 0 4] {
        lassign $item name arrival
        set chain {}
        set iterm [lindex [dict get $arrivals $name] 1]
        set driver [balance_driver [$iterm getNet]]
        while {$driver ne "NULL"} {
            lappend chain "[$driver getName]([[$driver getMaster] getName])"
            if {![dict exists $parent [$driver getName]]} {
                break
            }
            set driver [[ord::get_db_block] findInst [dict get $parent [$driver getName]]]
        }
        puts [format "Clock balance %s: %.3f ns at %s through %d cells: %s" $clock $arrival $name [llength $chain] [join [lrange $chain 0 11] " "]]
    }
    return [list $low $high]
}

# Take out the tree builder's delay buffers
# Their chains balance the branches on the builder's own model, which the edits after it then
# undo; balance_clock delays the branches again on the finished tree.
proc remove_tree_delay_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf* [$inst getName]]} {
            continue
        }
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        if {[llength [$output_net getBTerms]] > 0} {
            continue
        }
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbNet_destroy $output_net
        incr removed
    }
    return $removed
}

# Clock gate cloning

# Split a list of {x y iterm} points until every group is small and compact
# Each cut is at the median along the longer side of the group's box, so the groups stay balanced.
proc split_sinks {points max_sinks max_span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $max_sinks && $width <= $max_span && $height <= $max_span} {
        return [list $points]
    }
    if {[llength $points] < 2} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
        [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

# Fold each group of fewer than min_sinks sinks into the group with the nearest centre
# A copy for one or two registers costs a tree branch of its own and gains nothing.
proc group_centre {group} {
    set x 0.0
    set y 0.0
    foreach point $group {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}
proc merge_small_groups {groups min_sinks} {
    set large {}
    set small {}
    foreach group $groups {
        if {[llength $group] >= $min_sinks} {
            lappend large $group
        } else {
            lappend small $group
        }
    }
    if {[llength $large] == 0} {
        return [list [concat {*}$groups]]
    }
    foreach group $small {
        lassign [group_centre $group] x y
        set best 0
        set best_distance inf
        for {set index 0} {$index < [llength $large]} {incr index} {
            lassign [group_centre [lindex $large $index]] large_x large_y
            set distance [expr {abs($large_x - $x) + abs($large_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lset large $best [concat [lindex $large $best] $group]
    }
    return $large
}

# Clone each clock gate so that every copy serves one region
# A gate whose registers lie across the die makes a tree branch that spans it, and the tree builder then
# delays every other branch to match. Each copy takes the original's clock, enable and scan enable, and
# is placed at the centre of its registers, so the branch below it stays short.
proc clone_clock_gates {max_sinks max_span_um min_sinks} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set max_span [expr {round($max_span_um * $dbu)}]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set points {}
        set macro_groups {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    lappend macro_groups [list [list $x $y $iterm]]
                } else {
                    lappend points [list $x $y $iterm]
                }
            }
        }
        if {[llength $points] == 0 && [llength $macro_groups] == 0} {
            continue
        }

        # Give each SRAM clock pin a copy of its own beside the pin
        # In a group with registers the tree builder drove the SRAM from the gate over a wire of its
        # own, and the gate's weak output put 1.3 ns of slew on it at global route.
        set groups $macro_groups
        if {[llength $points] > 0} {
            set groups [concat [merge_small_groups [split_sinks $points $max_sinks $max_span] $min_sinks] $groups]
        }
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathfunc::double [expr [join [lmap point $group {lindex $point 0}] +]]] / [llength $group])}]
            set y [expr {round([tcl::mathfunc::double [expr [join [lmap point $group {lindex $point 1}] +]]] / [llength $group])}]
            if {$index == 0} {
                set target $gate
            } else {
                set name "[$gate getName]_clone_$index"
                set target [odb::dbInst_create $block [$gate getMaster] $name]
                foreach pin {CLK GATE SCE} {
                    [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set clone_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
                $clone_net setSigType CLOCK
                [$target findITerm GCLK] connect $clone_net
                foreach point $group {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $clone_net
                }
                incr clones
            }
            $target setLocation $x $y
            $target setPlacementStatus PLACED
            incr index
        }
        puts [format "Clock gate %s: %d sinks in %d regions" [$gate getName] [llength $points] [llength $groups]]
    }
    puts "Clock gate copies added: $clones"
    return $clones
}

# Add a clock buffer at a point, fed from a net; returns the net that it drives
proc add_clock_buffer {master name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output_net
}

# Move the sinks of a list of {x y iterm} points onto a net
proc move_sinks {points net} {
    foreach point $points {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
}

# Build a two-level branch below a clock net
# Drive buffers beside the source each feed up to eight leaf buffers, and each leaf buffer takes up
# to eight sinks at the centre of its group, so every branch has the same depth.
proc build_branch {net points x y name} {
    global clock_drive_buffer clock_leaf_buffer clock_leaf_diameter
    set block [ord::get_db_block]
    set drive_master [[ord::get_db] findMaster $clock_drive_buffer]
    set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
    set groups [split_sinks $points 8 [expr {round($clock_leaf_diameter * [$block getDbUnitsPerMicron])}]]

    # Split by count alone where the diameter gives more than one drive buffer's eight leaves
    # A gate copy with two drive buffers on its weak output was the latest branch of the tree.
    if {[llength $groups] > 8 && [llength $points] <= 64} {
        set groups [split_sinks $points 8 inf]
    }

    set drives 0
    set leaves 0
    for {set first 0} {$first < [llength $groups]} {incr first 8} {
        set drive_net [add_clock_buffer $drive_master "${name}_drive_$drives" $net $x $y]
        set drive [$block findInst "${name}_drive_$drives"]
        incr drives
        foreach group [lrange $groups $first [expr {$first + 7}]] {
            # Hang a lone sink on the drive net, which keeps single-load buffers to two in a row
            # A register alone in its branch then misses a leaf's delay, so its drive buffer becomes a
            # delay cell of about that delay.
            if {[llength $group] == 1} {
                move_sinks $group $drive_net
                if {[llength $groups] == 1} {
                    $drive swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
                }
                continue
            }
            lassign [group_centre $group] leaf_x leaf_y
            move_sinks $group [add_clock_buffer $leaf_master "${name}_leaf_$leaves" $drive_net $leaf_x $leaf_y]
            incr leaves
        }
    }
    return [list $drives $leaves]
}

# The register and latch clock pins on a net, as {x y iterm} points
proc register_sinks {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]] || [string match sg13g2_buf* [$master getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend points [list $x $y $iterm]
    }
    return $points
}

# Give every clock gate copy its branch, and registers without a gate a stand-in for one
# The stand-in is a buffer in the gate's place, so that ungated registers sit at a gated register's
# depth. SRAM clock pins keep their own gate copy with no branch, so that they stay early.
proc build_gate_branches {root_nets} {
    global clock_gate_standin gate_max_sinks gate_max_span
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set branches 0
    set drives 0
    set leaves 0
    foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set points [register_sinks $net]
        if {[llength $points] == 0} {
            continue
        }
        lassign [$gate getLocation] x y
        lassign [build_branch $net $points $x $y [$gate getName]] added_drives added_leaves
        incr branches
        incr drives $added_drives
        incr leaves $added_leaves
    }
    set standin_master [[ord::get_db] findMaster $clock_gate_standin]
    set standins 0
    foreach root_net $root_nets {
        set net [$block findNet $root_net]
        set points [register_sinks $net]
        if {[llength $points] == 0} {
            continue
        }
        set max_span [expr {round($gate_max_span * $dbu)}]
        foreach group [split_sinks $points $gate_max_sinks $max_span] {
            lassign [group_centre $group] x y
            set name "${root_net}_standin_$standins"
            set standin_net [add_clock_buffer $standin_master $name $net $x $y]
            move_sinks $group $standin_net
            lassign [build_branch $standin_net $group $x $y $name] added_drives added_leaves
            incr standins
            incr branches
            incr drives $added_drives
            incr leaves $added_leaves
        }
    }
    puts "Clock branches: $branches ($standins behind a gate stand-in), $drives drive buffers, $leaves leaf buffers"
}

# Split points into four groups of equal count, by the median of the longer side and then of each half
proc split_four {points} {
    set halves {}
    foreach part [split_two $points] {
        lappend halves {*}[split_two $part]
    }
    return [lmap part $halves {expr {[llength $part] > 0 ? $part : [continue]}}]
}
proc split_two {points} {
    if {[llength $points] < 2} {
        return [list $points {}]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Build one level of a trunk and the levels below it
# Each buffer stands at the centre of its group and feeds four groups of equal count, so that every
# sink lies the same number of buffers below the root.
proc build_trunk_level {net points levels masters name} {
    set block [ord::get_db_block]
    if {$levels == 0} {
        move_sinks $points $net
        return 0
    }
    set master [[ord::get_db] findMaster [lindex $masters 0]]
    set added 0
    set index 0
    foreach part [split_four $points] {
        lassign [group_centre $part] x y
        set buffered [add_clock_buffer $master "${name}_$index" $net $x $y]
        incr added
        incr added [build_trunk_level $buffered $part [expr {$levels - 1}] [lrange $masters 1 end] "${name}_$index"]
        incr index
    }
    return $added
}

# Build the trunk from a clock root to every sink on its net
# A buffer at the centre of the sinks takes the root's wire, and levels of four below it reach groups
# of at most group_sinks.
proc build_trunk {root_net center_master level_masters group_sinks name} {
    set block [ord::get_db_block]
    set net [$block findNet $root_net]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend points [list $x $y $iterm]
    }
    set levels 0
    while {[llength $points] > $group_sinks * (4 ** $levels)} {
        incr levels
    }
    lassign [group_centre $points] x y
    set center_net [add_clock_buffer [[ord::get_db] findMaster $center_master] "${name}_center" $net $x $y]
    set masters [lrange $level_masters end-[expr {$levels - 1}] end]
    set added [build_trunk_level $center_net $points $levels $masters $name]
    puts "Clock trunk $name: [llength $points] sinks, $levels levels of four below the centre, [expr {$added + 1}] buffers"
}

# Clock branch trim

# Step a buffer one drive strength up or down, within the sizes given
proc trim_step {inst direction sizes} {
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    set next [expr {$index + $direction}]
    if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
        return 0
    }
    replace_cell [get_cells [$inst getName]] [lindex $sizes $next]
    return 1
}

# The median of a list of numbers
proc trim_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The clock arrivals of the registers below each buffer that the pattern names
# Times every register clock pin of the clock, SRAMs left out, and walks up from each to the first
# buffer whose name matches. Returns a dict from buffer name to its registers' arrivals, with every
# register's arrival under the empty name.
proc trim_below {clock pattern} {
    set below [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            utl::error FLW 130 "No clock arrival at [get_full_name $pin]."
        }
        dict lappend below "" $arrival
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            if {[string match $pattern [$driver getName]]} {
                dict lappend below [$driver getName] $arrival
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                set input [$driver findITerm CLK]
            }
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    return $below
}

# Resize the branch buffers whose registers are early or late
# Each round times every register clock pin of the clocks on the placed wires, SRAMs left out, and
# steps each buffer named by the pattern one drive strength down when the mean arrival of the
# registers below it is more than the tolerance before the median, or the target where one is given,
# or up when it is after. A weaker buffer delays its branch without a cell in series. Returns the
# median of the last round.
proc trim_branches {clock pattern sizes tolerance rounds {target ""}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        # Estimate the wires again, since a replaced cell leaves its nets without parasitics
        estimate_parasitics -placement
        set below [trim_below $clock $pattern]
        set values [dict get $below ""]
        dict unset below ""
        set median [trim_median $values]
        set goal [expr {$target eq "" ? $median : $target}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set changed 0
        set block [ord::get_db_block]
        dict for {name arrivals} $below {
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set inst [$block findInst $name]
            if {$mean < $goal - $tolerance} {
                incr changed [trim_step $inst -1 $sizes]
            } elseif {$mean > $goal + $tolerance} {
                incr changed [trim_step $inst 1 $sizes]
            }
        }
        puts [format "Clock trim %s round %d: %d registers, %.3f to %.3f ns, median %.3f ns, goal %.3f ns, %d of %d %s buffers resized" \
            $clock $round [llength $values] $low $high $median $goal $changed [dict size $below] $pattern]
        if {$changed == 0} {
            break
        }
    }
    return $median
}

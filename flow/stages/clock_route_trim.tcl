# Clock branch trim on the routed database

# The tree stage trims each branch by drive strength on placement estimates (clock_trim.tcl), which
# cannot show the wires that the router gives the clock nets. After the clock tree is routed again
# on the routed database (clock_route.tcl), this pass trims the same buffers on its extraction, from
# the trunk down. A resized buffer keeps its pins, so the extraction stays on its nets and every
# round times the routed wires; the route stage then reroutes the nets of each changed cell.

source [file join [file dirname [file normalize [info script]]] clock_trim.tcl]

# Resize the buffers whose registers are early or late against a goal, on the loaded parasitics
# Each round steps each buffer that the pattern names one size down when the mean arrival of its
# registers lies more than the tolerance before the goal and its latest register before the
# ceiling, and one size up when the mean lies after the goal. A buffer that a step down took past
# the ceiling is stepped back and held, since a trunk buffer above both early and late branches,
# slowed for its early ones, made its late ones the latest of the clock (3.289 ns against 2.884 ns
# before, in the settle pass of the run of commit 1439943). With up_only set, buffers are only made
# stronger, for the leaf buffers whose weaker sizes would slow the register clock pins' edges.
# A buffer moves in one direction only, so that a step larger than the tolerance band cannot make
# it flip between two sizes. Returns the number of buffers left resized.
proc route_trim_branches {clock pattern sizes tolerance rounds goal ceiling {up_only 0}} {
    set block [ord::get_db_block]
    set total 0
    set held [dict create]
    set last [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set below [trim_below $clock $pattern]
        if {![dict exists $below ""]} {
            utl::error FLW 133 "No register of $clock to trim."
        }
        set values [dict get $below ""]
        dict unset below ""
        set changed 0
        set slowed {}
        dict for {name arrivals} $below {
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set inst [$block findInst $name]
            set latest [tcl::mathfunc::max {*}$arrivals]
            set before [expr {[dict exists $last $name] ? [dict get $last $name] : 0}]
            if {$mean < $goal - $tolerance && $latest < $ceiling && !$up_only && ![dict exists $held $name] && $before <= 0} {
                if {[trim_step $inst -1 $sizes]} {
                    incr changed
                    lappend slowed $name
                    dict set last $name -1
                }
            } elseif {$mean > $goal + $tolerance && $before >= 0} {
                if {[trim_step $inst 1 $sizes]} {
                    incr changed
                    dict set last $name 1
                }
            }
        }
        # Step back the buffers that a step down took past the ceiling
        set undone 0
        if {[llength $slowed] > 0} {
            set after [trim_below $clock $pattern]
            foreach name $slowed {
                if {[dict exists $after $name] && [tcl::mathfunc::max {*}[dict get $after $name]] > $ceiling} {
                    trim_step [$block findInst $name] 1 $sizes
                    dict set held $name 1
                    incr undone
                }
            }
        }
        puts [format "Routed clock trim %s round %d: %d registers, %.3f to %.3f ns, goal %.3f ns, %d of %d %s buffers resized, %d stepped back" \
            $clock $round [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $goal \
            $changed [dict size $below] $pattern $undone]
        incr total [expr {$changed - $undone}]
        if {$changed - $undone == 0} {
            break
        }
    }
    return $total
}

# Trim clk_core from the trunk down to a goal taken from its registers' arrivals
# The goal is the given fraction of the way up the sorted arrivals before the trim. Since a weaker
# buffer only slows its branch, a goal near the latest register makes every register late, and one
# near the median leaves the late branches where they are. No branch whose latest register lies past
# the goal by more than the reach is slowed. Trunk buffers range from size 4 to 16 and drive buffers
# from 1 to 8, as at the tree stage; leaf buffers are only made stronger, up to size 8, so that no
# register clock pin gets a slower edge and the leaves' input load stays near the tree stage's.
proc route_trim_tree {fraction tolerance rounds reach} {
    set values [lsort -real [dict get [trim_below clk_core clk_core_trunk_?] ""]]
    set goal [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
    set ceiling [expr {$goal + $reach}]
    puts [format "Routed clock trim clk_core: %d registers, %.3f to %.3f ns, goal %.3f ns at %.2f of the arrivals, ceiling %.3f ns" \
        [llength $values] [lindex $values 0] [lindex $values end] $goal $fraction $ceiling]
    set trunk_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    foreach pattern {clk_core_trunk_? clk_core_trunk_?_? clk_core_trunk_?_?_? clk_core_trunk_?_?_?_?} {
        incr resized [route_trim_branches clk_core $pattern $trunk_sizes $tolerance $rounds $goal $ceiling]
    }
    incr resized [route_trim_branches clk_core *_drive_* {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
        $tolerance $rounds $goal $ceiling]
    incr resized [route_trim_branches clk_core *_leaf_* {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} $tolerance $rounds $goal $ceiling 1]
    set values [lsort -real [dict get [trim_below clk_core clk_core_trunk_?] ""]]
    puts [format "Routed clock trim clk_core: %d buffers resized, %.3f to %.3f ns after it" $resized [lindex $values 0] [lindex $values end]]
    return $goal
}

# Trim clk_reg's stand-in branch to its gated registers
# clk_reg's four ungated registers (the reset and acknowledge synchronizers) hang below a stand-in
# buffer in place of a gate copy, and the smallest buffer is about 0.5 ns faster there than the
# port gate's sg13g2_slgcp_1 and its drive (1.971 against 2.458 to 2.518 ns on the first run's
# routed ECO database). Delay cells with the buffer's pins extend the sizes below sg13g2_buf_1, so
# that the stand-in alone can slow the branch, in the gate's place; its drive buffer stays a buffer.
# The goal is the median of clk_reg's registers.
proc route_trim_reg {tolerance rounds} {
    set values [lsort -real [dict get [trim_below clk_reg *_standin_*] ""]]
    set goal [lindex $values [expr {[llength $values] / 2}]]
    set sizes {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    set resized 0
    foreach pattern {*_standin_? *_standin_??} {
        incr resized [route_trim_branches clk_reg $pattern $sizes $tolerance $rounds $goal [expr {$goal + 1.0}]]
    }
    set values [lsort -real [dict get [trim_below clk_reg *_standin_*] ""]]
    puts [format "Routed clock trim clk_reg: goal %.3f ns, %d cells resized, %.3f to %.3f ns after it" $goal $resized \
        [lindex $values 0] [lindex $values end]]
    foreach name [concat [dict keys [trim_below clk_reg *_standin_?]] [dict keys [trim_below clk_reg *_standin_??]]] {
        if {$name ne ""} {
            puts "Routed clock trim clk_reg: $name is [[[[ord::get_db_block] findInst $name] getMaster] getName]"
        }
    }
}

# Reroute the detoured nets of the failing setup paths

# The settle pass sizes cells only, and its reroute can leave a net that crosses an SRAM row taken a
# long way round the bank. On the run of commit 21f068e the settle pass kept -0.194 ns on paths from
# u_active_edge_updater.old_entries.head to the old-entry FIFO's clock gates, all through net32246:
# a buf_16 north of table_bank[3] drove one load 160 um south of it over 2,038 um of guides
# (0.428 pF). Such a net gets no stronger driver, since it has the strongest one, but routed alone
# with every other net's wires in place it can take the short way round the bank, as the clock nets
# do in the closing pass. This stage unroutes the nets on paths below the slack floor whose routed
# guides exceed their pins' spread, and eco_route.tcl routes them again.
#   ECO_INPUT       routed database, ECO_OUTPUT the database to write with those nets unrouted
#   ECO_PARASITICS  folder of its extraction, ECO_ROUTED the name of its SPEF files

source [file join [file dirname [file normalize [info script]]] post_load.tcl]
source [file join $stage_dir detours.tcl]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_stage $input
set_wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A path counts below this slack, and a net on it is detoured when its guides exceed ratio times
# its pins' half-perimeter plus extra um
set slack_floor 0.02
set path_limit 200
set ratio 2.0
set extra_um 150

set parasitics [file join $build_dir $::env(ECO_PARASITICS)]
read_parasitics $parasitics $::env(ECO_ROUTED)
set ::clock_tree_built 1
read_constraints
read_parasitics $parasitics $::env(ECO_ROUTED)
report_stage ${output}_before

# Collect the nets of the paths below the floor
set chosen {}
set paths [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
               -slack_max $slack_floor -sort_by_slack]
puts "Setup paths below $slack_floor ns: [llength $paths]"
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        dict set chosen [$net getName] $net
    }
}

# Unroute the detoured ones
set listed {}
dict for {name net} $chosen {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [guide_length $net]
    if {$length < $ratio * $hpwl + $extra_um * $dbu} {
        continue
    }
    puts [format "Reroute %s: guides %.0f um, pins' half-perimeter %.0f um" \
              $name [expr {$length / double($dbu)}] [expr {$hpwl / double($dbu)}]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
    lappend listed $name
}
puts "Detoured nets to reroute: [llength $listed]"

# The route stage fills the rows again at its end
remove_fillers
set channel [open [file join $build_dir ${output}_nets.txt] w]
puts $channel [join $listed \n]
close $channel
save_stage $output

namespace eval clock_balance_routed {

variable target_skew 0.40        ;# ns at the slow corner: the aim of 0.45 less the kit-update ECO's 0.05 (release 1.1)
variable guard 0.03              ;# ns kept under the latest arrival
variable launch_margin 0.15      ;# ns of setup slack kept on the paths that a lifted leaf launches
variable gate_pad_cell sky130_fd_sc_hd__clkbuf_8
variable rounds 4
variable max_added 20           ;# the tree must meet its skew without lifts; at most a few, the shortest first
variable trims 8                 ;# resizes tried over the latest sinks before lifting
variable lift_guess 0.15         ;# ns at the slow corner, the least lift of one clock buffer, to choose where to lift
variable added 0
variable serial 0

# Registers and SRAM clock pins of clk_core by leaf net, from the tree walk of scripts/clock_branches.tcl
proc leaves_of_core {} {
    set by_leaf [dict create]
    foreach name [concat $::clock_branches::register_pins $::clock_branches::macro_pins] {
        set branch $::clock_branches::branch_of_pin($name)
        if {$::clock_branches::clock_of_branch($branch) ne "clk_core"} continue
        dict lappend by_leaf [$::clock_branches::leaf_of_pin($name) getName] $name
    }
    return $by_leaf
}

proc spread_slow {names} {
    set values {}
    foreach name $names {
        if {[info exists ::clock_branches::slow_arrival($name)]} {
            lappend values $::clock_branches::slow_arrival($name)
        }
    }
    if {[llength $values] == 0} {
        error "clock_balance_routed: no slow arrival at [lindex $names 0]"
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The worst setup slack at any output of the instances whose clock pins are named
proc launch_slack {names} {
    set block [ord::get_db_block]
    set worst 1e9
    foreach name $names {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            error "clock_balance_routed: no pin $name in the database"
        }
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set slack [get_property [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"] slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# A buffer or inverter of the tree drives a net inside one branch; a clock gate, a branch root or the port starts
# a branch, and a lift never climbs past one, so that a gate's enable timing and the other branches stay as built.
proc starts_branch {inst} {
    return [expr {[regexp {dlclkp_} [[$inst getMaster] getName]]
                  || [regexp {_free_root_\d+$|^clkbuf_regs_} [$inst getName]]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# The net at the input of the tree buffer that drives this net, or NULL where the net starts a branch
proc parent_net {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return "NULL"
    }
    set inst [$driver getInst]
    if {[starts_branch $inst] || ![regexp {__(clkbuf|clkinv|buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        return "NULL"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return "NULL"
    }
    return [$input getNet]
}

# The loads that a lift on this net moves behind its buffer: every input but a clock gate's or a branch root's
proc lift_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [starts_branch [$iterm getInst]]} continue
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $loads
}

# No lift joins a pad or another lift in series (the tree keeps at most two pads in a chain).
proc next_to_pad {net} {
    foreach iterm [$net getITerms] {
        if {[regexp {^clock_(lift|pad)_} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# One buffer between the net's driver and its loads lifts every register and SRAM below the net.
proc lift_net {net_name sink} {
    variable gate_pad_cell
    variable added
    variable serial
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set driver [driver_of $net]
    # The lift takes the driver's own cell, or a clkbuf_8 behind a clock gate, so that the loads keep their
    # transition.
    set master [[$driver getInst] getMaster]
    set cell [expr {[regexp {__clkbuf_\d+$} [$master getName]] ? [$master getName] : $gate_pad_cell}]
    set box [$driver getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr added
    incr serial
    while {[$block findInst clock_lift_$serial] ne "NULL" || [$block findNet clock_lift_net_$serial] ne "NULL"} {
        incr serial
    }
    set loads {}
    foreach name [lift_loads $net] {
        lappend loads [sta::find_pin $name]
    }
    insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
        -buffer_name clock_lift_$serial -net_name clock_lift_net_$serial
    # insert_buffer appends a number to the names given, so the new buffer is found as the driver that the lifted
    # sinks' path now passes: the net's only load.
    set inst "NULL"
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^clock_lift_} [[$iterm getInst] getName]]} {
            set inst [$iterm getInst]
        }
    }
    if {$inst eq "NULL" || [$inst getMaster] ne [[ord::get_db] findMaster $cell]} {
        error "clock_balance_routed: no new $cell on $net_name after insert_buffer (sink $sink)"
    }
    # The changed nets are estimated from placement until the round routes them, and every other net keeps its
    # extracted parasitics.
    estimate_nets_of $inst
    return [$inst getName]
}

# The slow arrivals of the named sinks, read from the timer again after a lift
proc update_arrivals {names} {
    foreach name $names {
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock_balance_routed: no slow arrival at $name"
        }
        set ::clock_branches::slow_arrival($name) $arrival
    }
}

# The slow-corner arrival range over the named sinks, read from the timer now
proc leaf_range {names} {
    set values {}
    foreach name $names {
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock_balance_routed: no slow arrival at $name"
        }
        lappend values $arrival
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc estimate_nets_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
    }
}

# Takes a lift buffer out again: its registers go back to the net that feeds it.
proc unpad {inst} {
    variable added
    set block [ord::get_db_block]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set sta_input [sta::find_net [$input_net getName]]
    set sta_output [sta::find_net [$output_net getName]]
    foreach load $loads {
        disconnect_pin $sta_output [sta::find_pin $load]
        connect_pin $sta_input [sta::find_pin $load]
    }
    delete_instance [sta::find_instance [$inst getName]]
    delete_net $sta_output
    est::estimate_parasitic_net $sta_input
    incr added -1
}

# The latest sinks set the floor that every lift aims at. Where a clkbuf_8 or smaller drives them, or the tree
# buffer above it, a clkbuf_16 in its place is tried, and kept only if it brings the latest arrival down; a resize
# adds no cell. On run 23's base layout the latest 11 sinks (4.685 ns) sat behind a clkbuf_8 leaf of one
# adaptation region, 0.087 ns after any other branch.
proc trim_latest {} {
    variable trims
    set strongest [lindex [get_lib_cells */sky130_fd_sc_hd__clkbuf_16] 0]
    set block [ord::get_db_block]
    set tried [dict create]
    set trimmed 0
    for {set step 0} {$step < $trims} {incr step} {
        set latest -1e9
        set latest_leaf ""
        dict for {leaf names} [leaves_of_core] {
            lassign [spread_slow $names] low high
            if {$high > $latest} {
                set latest $high
                set latest_leaf $leaf
            }
        }
        set net [$block findNet $latest_leaf]
        set candidate "NULL"
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[regexp {__clkbuf_(1|2|4|8)$} [[$inst getMaster] getName]] && ![dict exists $tried [$inst getName]]
                && ![starts_branch $inst]} {
                set candidate $inst
                break
            }
            set net [parent_net $net]
        }
        if {$candidate eq "NULL"} break
        dict set tried [$candidate getName] 1
        # The whole branch below the resized buffer's input is timed again: its siblings see a larger input load.
        set top [[$candidate findITerm A] getNet]
        set sinks {}
        dict for {leaf names} [leaves_of_core] {
            set net [$block findNet $leaf]
            while {$net ne "NULL"} {
                if {$net eq $top} {
                    lappend sinks {*}$names
                    break
                }
                set net [parent_net $net]
            }
        }
        set old_master [[$candidate getMaster] getName]
        replace_cell [sta::find_instance [$candidate getName]] $strongest
        estimate_nets_of $candidate
        update_arrivals $sinks
        set new_latest -1e9
        dict for {leaf names} [leaves_of_core] {
            lassign [spread_slow $names] low high
            set new_latest [expr {max($new_latest, $high)}]
        }
        if {$new_latest < $latest - 0.001} {
            incr trimmed
            puts [format "clock_balance_routed: %s %s to clkbuf_16, clk_core latest %.3f to %.3f ns" \
                [$candidate getName] $old_master $latest $new_latest]
        } else {
            replace_cell [sta::find_instance [$candidate getName]] [lindex [get_lib_cells */$old_master] 0]
            estimate_nets_of $candidate
            update_arrivals $sinks
            puts [format "clock_balance_routed: %s kept as %s (latest %.3f ns as clkbuf_16)" \
                [$candidate getName] $old_master $new_latest]
        }
    }
    return $trimmed
}

proc balance {} {
    variable target_skew
    variable guard
    variable launch_margin
    variable rounds
    variable added
    variable max_added
    variable lift_guess
    ::clock_branches::walk_clock_trees
    ::clock_branches::measure_arrivals
    set trimmed [trim_latest]
    set latest -1e9
    dict for {leaf names} [leaves_of_core] {
        lassign [spread_slow $names] low high
        set latest [expr {max($latest, $high)}]
    }
    puts "clock_balance_routed: $trimmed buffers over the latest sinks resized to clkbuf_16"
    set floor [expr {$latest - $target_skew}]
    set ceiling [expr {$latest - $guard}]
    puts [format "clock_balance_routed: clk_core latest %.3f ns at the slow corner, lifting sinks under %.3f\
 and keeping them under %.3f" $latest $floor $ceiling]
    set strongest sky130_fd_sc_hd__clkbuf_16
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        set lifted 0
        set swapped 0
        set kept_room 0
        set kept_launch 0
        set kept_limit 0
        set lifts {}
        # Each leaf's path up its branch, and the sinks below each net of it
        set under [dict create]
        set path_of [dict create]
        set short_leaves {}
        dict for {leaf names} [leaves_of_core] {
            set path {}
            set net [$block findNet $leaf]
            while {$net ne "NULL"} {
                lappend path [$net getName]
                dict lappend under [$net getName] {*}$names
                set net [parent_net $net]
            }
            dict set path_of $leaf $path
            lassign [spread_slow $names] low high
            if {$low < $floor} {
                lappend short_leaves [list $low $leaf $names]
            }
        }
        foreach entry [lsort -real -index 0 $short_leaves] {
            lassign $entry low leaf names
            # A lift higher up in this round may have raised the leaf already.
            lassign [spread_slow $names] low high
            if {$low >= $floor} continue
            if {$added >= $max_added} {
                incr kept_limit
                continue
            }
            # The highest net of the leaf's path whose sinks all stay under the ceiling takes the lift, so that one
            # buffer raises a whole short subtree; lower nets are tried when it overshoots or costs launch slack.
            set done 0
            set reason room
            foreach net_name [lreverse [dict get $path_of $leaf]] {
                set sinks [dict get $under $net_name]
                lassign [spread_slow $sinks] sub_low sub_high
                if {$sub_high + $lift_guess > $ceiling} {
                    set reason room
                    continue
                }
                set net [$block findNet $net_name]
                set driver [driver_of $net]
                if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [next_to_pad $net]
                    || [llength [lift_loads $net]] == 0} continue
                # The round repairs setup by resizing alone, so sinks whose paths are short of setup are not lifted.
                if {[launch_slack $sinks] < $launch_margin} {
                    set reason launch
                    continue
                }
                # The driver's cell first; if the sinks then end over the ceiling or their paths lose too much
                # setup, the strongest clock buffer, whose lift is smallest, and else a lower net.
                set pad [$block findInst [lift_net $net_name [lindex $sinks 0]]]
                lassign [leaf_range $sinks] new_low new_high
                set slack [launch_slack $sinks]
                if {($new_high > $ceiling || $slack < $launch_margin) && [[$pad getMaster] getName] ne $strongest} {
                    replace_cell [sta::find_instance [$pad getName]] [lindex [get_lib_cells */$strongest] 0]
                    estimate_nets_of $pad
                    lassign [leaf_range $sinks] new_low new_high
                    set slack [launch_slack $sinks]
                    incr swapped
                }
                if {$new_high > $ceiling || $slack < $launch_margin} {
                    set reason [expr {$new_high > $ceiling ? "room" : "launch"}]
                    unpad $pad
                    update_arrivals $sinks
                    continue
                }
                update_arrivals $sinks
                lappend lifts [expr {$new_low - $sub_low}]
                puts [format "clock_balance_routed: %s on net %s (%d sinks), %.3f-%.3f to %.3f-%.3f ns"\
                    [$pad getName] $net_name [llength $sinks] $sub_low $sub_high\
                    $new_low $new_high]
                incr lifted
                set done 1
                break
            }
            if {!$done} {
                if {$reason eq "launch"} {
                    incr kept_launch
                } else {
                    incr kept_room
                }
            }
        }
        ::clock_branches::walk_clock_trees
        ::clock_branches::measure_arrivals
        set low_now 1e9
        set high_now -1e9
        dict for {leaf names} [leaves_of_core] {
            lassign [spread_slow $names] low high
            set low_now [expr {min($low_now, $low)}]
            set high_now [expr {max($high_now, $high)}]
        }
        set mean_lift [expr {[llength $lifts] ? [tcl::mathop::+ 0.0 {*}$lifts] / [llength $lifts] : 0}]
        puts [format "clock_balance_routed: round %d lifted %d subtrees by %.3f ns on average (%d on a clkbuf_16);\
 short leaves kept: %d by the ceiling, %d by launch slack, %d over the limit of lifts; clk_core %.3f to %.3f ns,\
 skew %.3f" $round $lifted $mean_lift $swapped $kept_room $kept_launch $kept_limit \
            $low_now $high_now [expr {$high_now - $low_now}]]
        if {$lifted == 0} break
    }
    puts "clock_balance_routed: $added lift buffers"
}
}

# The tree walk, the arrivals and the branch report come from scripts/clock_branches.tcl, without its padding.
set ::env(CLOCK_BRANCH_PAD) 0
set ::env(CLOCK_BRANCH_REPORT) $::env(REPORTS_DIR)/6_repair_clock_branches_before.rpt
namespace eval clock_branches {
    variable estimate_all_nets 0
}
source $::env(PROJECT_DIR)/scripts/clock_branches.tcl
clock_balance_routed::balance
set clock_branch_report [open $::env(REPORTS_DIR)/6_repair_clock_branches_after.rpt w]
clock_branches::write_branch_report $clock_branch_report "After $clock_balance_routed::added clock buffers on leaves"
close $clock_branch_report
unset ::env(CLOCK_BRANCH_PAD)

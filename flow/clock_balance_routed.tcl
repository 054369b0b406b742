namespace eval clock_balance_routed {

variable target_skew 0.45        ;# ns at the slow corner, the tree's aim
variable guard 0.03              ;# ns kept under the latest arrival
variable launch_margin 0.15      ;# ns of setup slack kept on the paths that a lifted leaf launches
variable gate_pad_cell sky130_fd_sc_hd__clkbuf_8
variable rounds 4
variable max_added 20           ;# the tree must meet its skew without lifts; at most a few, the shortest first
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

proc leaf_driver {leaf} {
    foreach iterm [[[ord::get_db_block] findNet $leaf] getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc pad_leaf {leaf driver names} {
    variable gate_pad_cell
    variable added
    variable serial
    # The lift takes the driver's own cell, or a clkbuf_8 behind a clock gate, so that the pins keep their
    # transition.
    set master [[$driver getInst] getMaster]
    set cell [expr {[regexp {__clkbuf_\d+$} [$master getName]] ? [$master getName] : $gate_pad_cell}]
    set box [$driver getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set block [ord::get_db_block]
    incr added
    incr serial
    while {[$block findInst clock_lift_$serial] ne "NULL" || [$block findNet clock_lift_net_$serial] ne "NULL"} {
        incr serial
    }
    # The buffer takes the leaf's registers and SRAMs only: a clock gate or buffer on the same net keeps its
    # place, so that its subtree is not lifted with them.
    set loads {}
    foreach name $names {
        lappend loads [sta::find_pin $name]
    }
    insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
        -buffer_name clock_lift_$serial -net_name clock_lift_net_$serial
    # The new buffer is the one that now drives the leaf's registers.
    set inst "NULL"
    set sink [lindex $names 0]
    foreach iterm [[[$block findITerm $sink] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
        }
    }
    if {$inst eq "NULL" || [$inst getMaster] ne [[ord::get_db] findMaster $cell]} {
        error "clock_balance_routed: no new $cell drives $sink after insert_buffer on $leaf"
    }
    # The changed nets are estimated from placement until the round routes them, and every other net keeps its
    # extracted parasitics.
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
    }
    return [$inst getName]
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

proc balance {} {
    variable target_skew
    variable guard
    variable launch_margin
    variable rounds
    variable added
    variable max_added
    ::clock_branches::walk_clock_trees
    ::clock_branches::measure_arrivals
    set latest -1e9
    dict for {leaf names} [leaves_of_core] {
        lassign [spread_slow $names] low high
        set latest [expr {max($latest, $high)}]
    }
    set floor [expr {$latest - $target_skew}]
    set ceiling [expr {$latest - $guard}]
    puts [format "clock_balance_routed: clk_core latest %.3f ns at the slow corner, lifting leaves under %.3f\
 and keeping them under %.3f" $latest $floor $ceiling]
    set strongest sky130_fd_sc_hd__clkbuf_16
    for {set round 1} {$round <= $rounds} {incr round} {
        set lifted 0
        set swapped 0
        set kept_room 0
        set kept_launch 0
        set kept_driver 0
        set kept_limit 0
        set lifts {}
        set short_leaves {}
        dict for {leaf names} [leaves_of_core] {
            lassign [spread_slow $names] low high
            if {$low < $floor} {
                lappend short_leaves [list $low $leaf $names]
            }
        }
        foreach entry [lsort -real -index 0 $short_leaves] {
            lassign $entry low leaf names
            lassign [spread_slow $names] low high
            if {$added >= $max_added} {
                incr kept_limit
                continue
            }
            set driver [leaf_driver $leaf]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
                incr kept_driver
                continue
            }
            if {$high >= $ceiling} {
                incr kept_room
                continue
            }
            # The round repairs setup by resizing alone, so a leaf whose paths are short of setup is not lifted.
            if {[launch_slack $names] < $launch_margin} {
                incr kept_launch
                continue
            }
            # The driver's cell first; if the leaf then ends over the ceiling or its paths lose too much setup,
            # the strongest clock buffer, whose lift is smallest, and else none.
            set pad [[ord::get_db_block] findInst [pad_leaf $leaf $driver $names]]
            lassign [leaf_range $names] new_low new_high
            set slack [launch_slack $names]
            if {($new_high > $ceiling || $slack < $launch_margin) && [[$pad getMaster] getName] ne $strongest} {
                replace_cell [sta::find_instance [$pad getName]] [lindex [get_lib_cells */$strongest] 0]
                estimate_nets_of $pad
                lassign [leaf_range $names] new_low new_high
                set slack [launch_slack $names]
                incr swapped
            }
            if {$new_high > $ceiling || $slack < $launch_margin} {
                if {$new_high > $ceiling} {
                    incr kept_room
                } else {
                    incr kept_launch
                }
                unpad $pad
                continue
            }
            lappend lifts [expr {$new_low - $low}]
            puts [format "clock_balance_routed: %s on leaf %s, %.3f to %.3f ns" [$pad getName] $leaf $low $new_low]
            incr lifted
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
        puts [format "clock_balance_routed: round %d lifted %d leaves by %.3f ns on average (%d on a clkbuf_16);\
 short leaves kept: %d by the ceiling, %d by launch slack, %d without a driver to buffer, %d over the limit\
 of lifts; clk_core %.3f to %.3f ns, skew %.3f" $round $lifted $mean_lift $swapped $kept_room $kept_launch $kept_driver \
            $kept_limit \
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

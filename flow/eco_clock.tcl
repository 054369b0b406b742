set project_dir [file normalize [file join [file dirname [info script]] ..]]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The leaf and branch steps below stay off unless ECO_CLOCK_TREE is 1. In run 11 they split 59 leaves and added
# 35 pads, after which hold repair added 470 buffers, and detailed routing stalled at 12,227 violations, most of
# them shorts in the accumulator bank, from its fifth pass to its sixty-fourth.
if {![info exists ::env(ECO_CLOCK_TREE)] || $::env(ECO_CLOCK_TREE) != 1} {
    puts "eco_clock: leaf slew and branch padding left out (ECO_CLOCK_TREE is not 1)"
    return
}

# LEAF SLEW
# Sign-off holds the clock's transition at the registers to 150 ps at the typical corner, about 0.24 ns at the
# slow one (run 10's extracted nets, where slow read 1.6 times typical). A leaf over 0.21 ns at the slow corner
# gets a clkbuf_16 driver, and a leaf that already has one is split: a copy of the driver, on the same input,
# takes the half of the sinks that lies further from it. Run 10's long leaves ran along the accumulator bank's
# word rows, and past the SRAM clock pins.
set leaf_slew_limit 0.21
set leaf_buffer sky130_fd_sc_hd__clkbuf_16

proc clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "CLK" && ![regexp {dlclkp_} [[[$iterm getInst] getMaster] getName]]) || $pin in {clk0 clk1}} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_leaf {net driver number} {
    set block [ord::get_db_block]
    set buffer [$driver getInst]
    lassign [iterm_centre $driver] driver_x driver_y
    set sinks {}
    set x_values {}
    set y_values {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [iterm_centre $iterm] x y
        lappend sinks [list $iterm $x $y]
        lappend x_values $x
        lappend y_values $y
    }
    if {[llength $sinks] < 2} {
        return 0
    }
    set axis [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]
        >= [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values] ? 1 : 2}]
    set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    set low_mean [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2.0}]
    set high_mean [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2.0}]
    set moved [expr {abs($high_mean - $driver_position) >= abs($low_mean - $driver_position) ? $high : $low}]

    set name [$buffer getName]_split_$number
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    est::estimate_parasitic_net [sta::find_net ${name}_net]
    est::estimate_parasitic_net [sta::find_net [[[$buffer findITerm A] getNet] getName]]
    return 1
}

set leaf_splits 0
set leaf_resizes 0
for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    foreach net [clock_leaves] {
        set slew [worst_sink_slew $net]
        if {$slew <= $leaf_slew_limit} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
            puts [format "eco_clock: leaf %s at %.3f ns has no clock buffer driver, left as it is" [$net getName] $slew]
            continue
        }
        if {[[[$driver getInst] getMaster] getName] ne $leaf_buffer} {
            replace_cell [get_cells [[$driver getInst] getName]] $leaf_buffer
            est::estimate_parasitic_net [sta::find_net [$net getName]]
            incr leaf_resizes
            incr changed
        } elseif {[split_leaf $net $driver [incr leaf_splits]]} {
            incr changed
        }
    }
    puts "eco_clock: leaf slew round $round changed $changed leaves"
    if {$changed == 0} break
}
set over 0
foreach net [clock_leaves] {
    if {[worst_sink_slew $net] > $leaf_slew_limit} {
        incr over
    }
}
puts "eco_clock: $leaf_resizes leaf drivers resized, $leaf_splits leaves split, $over leaves still over $leaf_slew_limit ns"

# BRANCH BALANCE
# Routed clock wires differ from the placement estimate that the tree was balanced on: run 10's skew read 0.61 ns
# at the slow corner after the tree and 0.97 ns on sign-off's extracted nets. The branches are padded again on
# the extracted parasitics. A link there adds about 0.18 ns at the slow corner (run 11's pads after the gates).
namespace eval clock_branches {
    variable estimate_all_nets 0
    variable pad_delay 0.20
}
set ::env(CLOCK_BRANCH_REPORT) $::env(REPORTS_DIR)/6_eco_clock_branches.rpt
source $project_dir/scripts/clock_branches.tcl

namespace eval clock_leaf_slew {

variable limit                                  ;# ns at the slow corner, set by the caller for its parasitics
if {![info exists limit]} {
    error "clock_leaf_slew: set clock_leaf_slew::limit (ns, slow corner) before sourcing this script"
}
variable sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
variable rounds 6
# A caller that times the clock on extracted nets can forbid splits (variable split 0): a split's new buffer and
# leaf are estimated from placement until they are routed, and on run 15's routed layout one split leaf came out
# 0.2 to 0.5 ns later than that estimate, which the hold repair in the same session did not see.
variable split
if {![info exists split]} {
    set split 1
}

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

# The centre of an SRAM's clock pins lies over the macro, where legalisation finds no site within reach (a third
# split of an FFT leaf, in a trial on run 11's tree). Such a point moves to the nearest macro edge inside the
# core, 10 um out.
proc outside_macros {x y} {
    set block [ord::get_db_block]
    set margin [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list \
            [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
        set core [$block getCoreArea]
        set inside {}
        foreach move $moves {
            lassign $move distance move_x move_y
            if {$move_x > [$core xMin] && $move_x < [$core xMax] && $move_y > [$core yMin] && $move_y < [$core yMax]} {
                lappend inside $move
            }
        }
        lassign [lindex [lsort -integer -index 0 $inside] 0] distance x y
    }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $margin))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $margin))}]
    return [list $x $y]
}

# A copy of the driver, on the same input, takes the half of the sinks that lies further from it.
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
    lassign [outside_macros [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]] x y
    # The copy is not legal yet. The caller legalises after this script.
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    est::estimate_parasitic_net [sta::find_net ${name}_net]
    est::estimate_parasitic_net [sta::find_net [[[$buffer findITerm A] getNet] getName]]
    return 1
}

# Split names continue from the highest already in the database.
variable split_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_split_(\d+)$} [$inst getName] -> number] && $number > $split_count} {
        set split_count $number
    }
}
# LEAF REPAIR
# A leaf over the limit gets a driver one size up, and a clkbuf_16 leaf is split.
variable splits 0
variable resizes 0
for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    foreach net [clock_leaves] {
        set slew [worst_sink_slew $net]
        if {$slew <= $limit} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set master_name [[[$driver getInst] getMaster] getName]
        set size_index [lsearch -exact $sizes $master_name]
        if {$size_index < 0} {
            puts [format "clock_leaf_slew: leaf %s at %.3f ns is driven by %s, left as it is" \
                [$net getName] $slew $master_name]
            continue
        }
        if {$size_index < [llength $sizes] - 1} {
            replace_cell [get_cells [[$driver getInst] getName]] [lindex $sizes [expr {$size_index + 1}]]
            est::estimate_parasitic_net [sta::find_net [$net getName]]
            incr resizes
            incr changed
        } elseif {!$split} {
            puts [format "clock_leaf_slew: leaf %s at %.3f ns is driven by %s and splits are off, left as it is" \
                [$net getName] $slew $master_name]
        } elseif {[split_leaf $net $driver [incr split_count]]} {
            incr splits
            incr changed
        }
    }
    puts "clock_leaf_slew: round $round changed $changed leaves"
    if {$changed == 0} break
}
variable over 0
foreach net [clock_leaves] {
    if {[worst_sink_slew $net] > $limit} {
        incr over
    }
}
puts "clock_leaf_slew: $resizes leaf drivers sized up, $splits leaves split, $over leaves still over $limit ns"

}

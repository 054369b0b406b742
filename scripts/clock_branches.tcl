namespace eval clock_branches {

variable target_skew
if {![info exists target_skew]} {
    set target_skew 0.45
}
# Branches whose gate name matches aimed_branches balance under their own latest-sink aim (slow corner), with
# their floor the target skew below it, where the caller sets one.
variable aimed_branches
variable aimed_latest
if {![info exists aimed_branches]} {
    set aimed_branches {^$}
    set aimed_latest 1e9
}
# Every branch balances under latest_aim (slow corner) where the clock's own latest sink lies above it.
variable latest_aim
if {![info exists latest_aim]} {
    set latest_aim 1e9
}
variable pad_cell sky130_fd_sc_hd__clkbuf_2
variable pad_delay                              ;# slow corner, one link of a branch's chain
if {![info exists pad_delay]} {
    set pad_delay 0.30
}
variable gate_slack_margin 0.50                 ;# enable setup kept in hand for routing
variable leaf_pad_cell sky130_fd_sc_hd__clkbuf_8
variable macro_pad_cell sky130_fd_sc_hd__clkbuf_8
variable macro_pad_delay 0.50                   ;# slow corner, a pad on an SRAM clock pin (run 11, extracted)
variable leaf_pad_delay 0.70                    ;# slow corner, driving a leaf of about 30 registers
variable pad_rounds 8
variable max_chain 2                            ;# pads in series at one point of the tree
variable slow_pad_cell sky130_fd_sc_hd__clkbuf_1
variable slow_pad_delay 0.40                    ;# slow corner, used where two clkbuf_2 links fall short
variable chain_links
if {![info exists chain_links]} {
    array set chain_links {}
}
# On a routed database the nets keep their extracted parasitics, and only the nets that a pad changes are
# estimated again.
variable estimate_all_nets
if {![info exists estimate_all_nets]} {
    set estimate_all_nets 1
}
# Pad names continue from the highest already in the database, so that a later pass never repeats one.
variable pad_count 0
variable pad_added 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {clock_pad_(\d+)$} [$inst getName] -> number] && $number > $pad_count} {
        set pad_count $number
    }
}

proc estimate_pad_nets {load} {
    variable estimate_all_nets
    if {$estimate_all_nets} return
    set net [get_nets -of_objects $load]
    set pad [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $pad -filter "direction == input"]]
}

# TREE WALK
# Sinks fall into branches by the last clock gate above them, by the free-branch root buffer that
# cts_pre.tcl puts above the registers that no gate serves, or by the buffer (clkbuf_regs_*) through which the
# tree builder feeds a gate's registers apart from its gates and SRAMs, so that those registers pad on their own. Registers are found by their CLK pin, so that
# the gates' own CLK pins count as branch points rather than sinks. An SRAM's clk1 serves the disabled
# port 1, so it is reported but neither counted in the skew nor padded.
proc walk_clock_trees {} {
    variable branch_of_pin
    variable leaf_of_pin
    variable macro_pins
    variable spare_pins
    variable register_pins
    variable gate_of_branch
    variable input_of_branch
    variable parent_of_branch
    variable clock_of_branch
    array unset branch_of_pin
    array unset leaf_of_pin
    array unset gate_of_branch
    array unset input_of_branch
    array unset parent_of_branch
    array unset clock_of_branch
    set macro_pins {}
    set spare_pins {}
    set register_pins {}
    set block [ord::get_db_block]
    foreach port {clk_core clk_conv} {
        set clock_of_branch($port) $port
        set parent_of_branch($port) ""
        set queue [list [[$block findBTerm $port] getNet] $port]
        while {[llength $queue] > 0} {
            set queue [lassign $queue net branch]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                set pin_name [[$iterm getMTerm] getName]
                set full_name "[$inst getName]/$pin_name"
                if {([regexp {dlclkp_} $master_name] && $pin_name eq "CLK")
                    || [regexp {_free_root_\d+$|^clkbuf_regs_} [$inst getName]]} {
                    set gate_branch [$inst getName]
                    set gate_of_branch($gate_branch) $inst
                    set input_of_branch($gate_branch) $full_name
                    set parent_of_branch($gate_branch) $branch
                    set clock_of_branch($gate_branch) $port
                    set output [expr {$pin_name eq "CLK" ? "GCLK" : "X"}]
                    lappend queue [[$inst findITerm $output] getNet] $gate_branch
                } elseif {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+)_\d+$} $master_name]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet] $branch
                        }
                    }
                } elseif {[[$inst getMaster] isBlock]} {
                    if {$pin_name eq "clk0"} {
                        lappend macro_pins $full_name
                    } else {
                        lappend spare_pins $full_name
                    }
                    set branch_of_pin($full_name) $branch
                    set leaf_of_pin($full_name) $net
                } elseif {$pin_name eq "CLK"} {
                    lappend register_pins $full_name
                    set branch_of_pin($full_name) $branch
                    set leaf_of_pin($full_name) $net
                }
            }
        }
    }
}

# ARRIVALS
# With both corners loaded, the latest arrival is the slow corner's with the late derate, and the earliest
# is the fast corner's with the early derate.
proc measure_arrivals {} {
    variable macro_pins
    variable spare_pins
    variable register_pins
    variable slow_arrival
    variable fast_arrival
    array unset slow_arrival
    array unset fast_arrival
    foreach name [concat $register_pins $macro_pins $spare_pins] {
        set pin [sta::find_pin $name]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} continue
        set slow_arrival($name) $late
        set fast_arrival($name) $early
    }
}

proc spread {names corner} {
    upvar #0 ::clock_branches::${corner}_arrival arrival
    set values {}
    foreach name $names {
        if {[info exists arrival($name)]} {
            lappend values $arrival($name)
        }
    }
    if {[llength $values] == 0} {
        return {}
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc sinks_by_branch {} {
    variable branch_of_pin
    variable register_pins
    set found {}
    foreach name $register_pins {
        dict lappend found $branch_of_pin($name) $name
    }
    return $found
}

proc sinks_of_clock {clock} {
    variable branch_of_pin
    variable register_pins
    variable macro_pins
    variable clock_of_branch
    set found {}
    foreach name [concat $register_pins $macro_pins] {
        if {$clock_of_branch($branch_of_pin($name)) eq $clock} {
            lappend found $name
        }
    }
    return $found
}

# REPORT
proc write_branch_report {file title} {
    variable macro_pins
    variable spare_pins
    variable branch_of_pin
    variable slow_arrival
    variable fast_arrival
    puts $file "$title\n"
    foreach clock {clk_core clk_conv} {
        set sinks [sinks_of_clock $clock]
        set line "$clock: [llength $sinks] sinks"
        foreach corner {slow fast} {
            lassign [spread $sinks $corner] low mean high
            append line [format ", %s %.3f to %.3f ns (skew %.3f)" $corner $low $high [expr {$high - $low}]]
        }
        puts $file $line
    }
    puts $file "\nBranch insertion delay (ns), slow corner late and fast corner early\n"
    puts $file [format "%-60s %6s %7s %7s %7s %7s %7s %7s" branch sinks slow_min slow_avg slow_max fast_min fast_avg fast_max]
    dict for {branch names} [sinks_by_branch] {
        set line [format "%-60s %6d" $branch [llength $names]]
        foreach corner {slow fast} {
            lassign [spread $names $corner] low mean high
            append line [format " %7.3f %7.3f %7.3f" $low $mean $high]
        }
        puts $file $line
    }
    puts $file "\nSRAM clock pins (ns)\n"
    puts $file [format "%-50s %-40s %7s %7s" pin branch slow fast]
    foreach name [lsort [concat $macro_pins $spare_pins]] {
        puts $file [format "%-50s %-40s %7.3f %7.3f" $name $branch_of_pin($name) $slow_arrival($name) $fast_arrival($name)]
    }
    puts $file ""
}

# PADDING
# A branch whose earliest sink, its sub-branches included, lies more than the target below the clock's latest
# sink, or below its own aim, gets a chain of clock buffers at its clock gate's output (or in front of its
# free-root or register buffer), as long as its latest sink stays below that latest sink. The latest sink is
# taken once, before any padding, so that padded branches never chase each other upwards. Only the highest such
# branch is padded, with a chain as long as its shortfall needs. An SRAM's clk0 gets a buffer of its own, and
# registers that stay short after the rounds get one on their leaf net.
proc room_in_chain {key} {
    variable max_chain
    variable chain_links
    if {![info exists chain_links($key)]} {
        set chain_links($key) 0
    }
    return [expr {$max_chain - $chain_links($key)}]
}

proc pad_pins {pins cell} {
    variable pad_count
    variable pad_added
    incr pad_count
    incr pad_added
    set iterm [[ord::get_db_block] findITerm [lindex $pins 0]]
    set box [$iterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set loads {}
    foreach name $pins {
        lappend loads [sta::find_pin $name]
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
    estimate_pad_nets [lindex $loads 0]
}

# A clock gate's chain stands at its output, between the gate and its tree, where it stops with the gate in
# idle. In front of the gate, run 10's 314 pads ran in idle and drew 1.0 mW of the 8.6 mW idle standard-cell
# power (placement parasitics, typical corner). Each new link goes next to the gate, ahead of the earlier ones.
# A link at the output makes the gate's own clock earlier, and so shortens its enable's setup. In run 11 that
# left the adaptation engine's unit gate 0.63 ns short, its enable coming from a register 11 ns down the tree,
# so a link goes in front of the gate once the enable's slack is within a link and a margin.
proc enable_slack {gate} {
    set slack [get_property [sta::find_pin "[$gate getName]/GATE"] slack_max]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return $slack
}

proc pad_after_gate {gate cell} {
    variable pad_count
    variable pad_added
    incr pad_count
    incr pad_added
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $loads] == 0} {
        error "clock_branches: [$gate getName] drives no clock load"
    }
    set box [[$gate findITerm GCLK] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
    estimate_pad_nets [lindex $loads 0]
}

proc ancestors {branch} {
    variable parent_of_branch
    set found {}
    while {$parent_of_branch($branch) ne ""} {
        set branch $parent_of_branch($branch)
        lappend found $branch
    }
    return $found
}

proc covered {branch short} {
    foreach ancestor [ancestors $branch] {
        if {$ancestor in $short} {
            return 1
        }
    }
    return 0
}

proc subtree_sinks {} {
    variable branch_of_pin
    variable register_pins
    variable macro_pins
    set found {}
    foreach name [concat $register_pins $macro_pins] {
        set branch $branch_of_pin($name)
        foreach owner [concat [list $branch] [ancestors $branch]] {
            dict lappend found $owner $name
        }
    }
    return $found
}

# The reference is the clock's latest sink but for its last half percent, so that a few late sinks do not pull
# every branch up to them. Those sinks stay where they are and count in the skew. It is never above the aim.
proc take_reference {} {
    variable reference
    variable slow_arrival
    variable latest_aim
    foreach clock {clk_core clk_conv} {
        set values {}
        foreach name [sinks_of_clock $clock] {
            if {[info exists slow_arrival($name)]} {
                lappend values $slow_arrival($name)
            }
        }
        set values [lsort -real $values]
        set reference($clock) [expr {min($latest_aim, [lindex $values [expr {int(floor(0.995 * ([llength $values] - 1)))}]])}]
    }
    # No pad can bring a branch down, so a branch over the aim before padding is listed in the log.
    dict for {branch names} [sinks_by_branch] {
        lassign [spread $names slow] low mean high
        if {$high ne "" && $high > $latest_aim} {
            puts [format "clock_branches: %s over the %.2f ns aim before padding, latest sink %.3f ns" $branch \
                $latest_aim $high]
        }
    }
}

# Floor and latest arrival of a branch
proc branch_limits {branch clock} {
    variable reference
    variable target_skew
    variable aimed_branches
    variable aimed_latest
    set latest $reference($clock)
    if {[regexp $aimed_branches $branch]} {
        set latest [expr {min($latest, $aimed_latest)}]
    }
    return [list [expr {$latest - $target_skew}] $latest]
}

proc pad_round {} {
    variable reference
    variable gate_of_branch
    variable input_of_branch
    variable clock_of_branch
    variable branch_of_pin
    variable macro_pins
    variable slow_arrival
    variable target_skew
    variable pad_delay
    variable pad_cell
    variable macro_pad_cell
    variable macro_pad_delay
    variable gate_slack_margin
    variable chain_links
    variable max_chain
    variable slow_pad_cell
    variable slow_pad_delay
    set padded 0
    set subtrees [subtree_sinks]
    foreach clock {clk_core clk_conv} {
        set short {}
        dict for {branch names} $subtrees {
            if {$clock_of_branch($branch) ne $clock || ![info exists gate_of_branch($branch)]} continue
            lassign [branch_limits $branch $clock] floor latest
            lassign [spread $names slow] branch_low branch_mean branch_high
            if {$branch_low < $floor && $branch_high + $pad_delay < $latest} {
                lappend short $branch
                set needed [expr {int(ceil(($floor - $branch_low) / $pad_delay))}]
                set room [expr {int(floor(($latest - $branch_high) / $pad_delay))}]
                set chain($branch) [expr {min(max(1, min($needed, $room)), [room_in_chain $branch])}]
                set shortfall($branch) [expr {$floor - $branch_low}]
                set headroom($branch) [expr {$latest - $branch_high}]
            }
        }
        foreach branch $short {
            if {[covered $branch $short] || $chain($branch) < 1} continue
            set cell $pad_cell
            if {$shortfall($branch) > $max_chain * $pad_delay && $headroom($branch) > $chain($branch) * $slow_pad_delay} {
                set cell $slow_pad_cell
            }
            for {set link 0} {$link < $chain($branch)} {incr link} {
                incr chain_links($branch)
                set gate $gate_of_branch($branch)
                if {[regexp {dlclkp_} [[$gate getMaster] getName]] && [enable_slack $gate] > $pad_delay + $gate_slack_margin} {
                    pad_after_gate $gate $cell
                } else {
                    pad_pins [list $input_of_branch($branch)] $cell
                }
            }
            incr padded
        }
        foreach name $macro_pins {
            if {$clock_of_branch($branch_of_pin($name)) ne $clock} continue
            lassign [branch_limits $branch_of_pin($name) $clock] floor latest
            if {[covered $branch_of_pin($name) $short] || $branch_of_pin($name) in $short} continue
            if {$slow_arrival($name) < $floor && $slow_arrival($name) + $macro_pad_delay < $latest
                && [room_in_chain $name] > 0} {
                incr chain_links($name)
                pad_pins [list $name] $macro_pad_cell
                incr padded
            }
        }
    }
    return $padded
}

# A short leaf whose driver is a clock buffer gets a chain in front of that buffer, in the same links as a
# branch, which lifts it by about a link at a time. A leaf that a gate drives directly gets a leaf pad instead.
proc leaf_driver {leaf} {
    set net [[ord::get_db_block] findNet $leaf]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {__clkbuf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc pad_leaves {} {
    variable pad_delay
    variable pad_cell
    variable reference
    variable register_pins
    variable macro_pins
    variable leaf_of_pin
    variable branch_of_pin
    variable clock_of_branch
    variable target_skew
    variable leaf_pad_delay
    variable leaf_pad_cell
    variable pad_count
    variable pad_added
    variable chain_links
    set padded 0
    foreach clock {clk_core clk_conv} {
        set by_leaf {}
        foreach name [concat $register_pins $macro_pins] {
            if {$clock_of_branch($branch_of_pin($name)) eq $clock} {
                dict lappend by_leaf [$leaf_of_pin($name) getName] $name
            }
        }
        dict for {leaf names} $by_leaf {
            lassign [branch_limits $branch_of_pin([lindex $names 0]) $clock] floor latest
            lassign [spread $names slow] leaf_low leaf_mean leaf_high
            set driver [leaf_driver $leaf]
            if {$driver ne "" && $leaf_low < $floor} {
                set needed [expr {int(ceil(($floor - $leaf_low) / $pad_delay))}]
                set room [expr {int(floor(($latest - $leaf_high) / (1.5 * $pad_delay)))}]
                set room [expr {min($room, [room_in_chain $driver/A])}]
                if {$room < 1} continue
                for {set link 0} {$link < min($needed, $room)} {incr link} {
                    incr chain_links($driver/A)
                    pad_pins [list $driver/A] $pad_cell
                }
                incr padded
            } elseif {$driver eq "" && $leaf_low < $floor && $leaf_high + $leaf_pad_delay < $latest
                && [room_in_chain $leaf] > 0} {
                incr chain_links($leaf)
                incr pad_count
                incr pad_added
                insert_buffer -buffer_cell $leaf_pad_cell -net [sta::find_net $leaf] -buffer_name clock_pad_$pad_count \
                    -net_name clock_pad_net_$pad_count
                estimate_pad_nets [sta::find_pin [lindex $names 0]]
                incr padded
            }
        }
    }
    return $padded
}

proc remeasure {} {
    variable estimate_all_nets
    if {$estimate_all_nets} {
        estimate_parasitics -placement
    }
    walk_clock_trees
    measure_arrivals
}

}

set clock_branch_report [open $::env(CLOCK_BRANCH_REPORT) w]
clock_branches::walk_clock_trees
clock_branches::measure_arrivals
clock_branches::write_branch_report $clock_branch_report "Before padding"

if {![info exists ::env(CLOCK_BRANCH_PAD)] || $::env(CLOCK_BRANCH_PAD)} {
    clock_branches::take_reference
    for {set round 1} {$round <= $clock_branches::pad_rounds} {incr round} {
        set padded [clock_branches::pad_round]
        puts "clock_branches: round $round padded $padded branches and SRAMs"
        if {$padded == 0} break
        clock_branches::remeasure
    }
    set padded [clock_branches::pad_leaves]
    puts "clock_branches: padded $padded leaf nets"
    clock_branches::remeasure
    clock_branches::write_branch_report $clock_branch_report "After $clock_branches::pad_added pad buffers"
}
close $clock_branch_report
puts "clock_branches: report in $::env(CLOCK_BRANCH_REPORT), $clock_branches::pad_added pad buffers"

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each macro goes back on the tree below the net that drove it before the tree was built, on the leaf net
# whose driver stands nearest its clock pin, so that it is clocked with the unit's registers beside it.
proc clock_leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+)_\d+$} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {dlclkp_} [$master getName]]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            lappend leaves $net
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

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer at a point, on a new net of its own, for the SRAM leaves
proc clock_buffer {master name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output_net
}

# The point 10 um out from the macro edge nearest a pin, inside the core. The clk1 pins lie on the core edge, at
# the macros' outer corners, so their nearest edge is often the wrong one.
proc beside_macro {inst iterm} {
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set macro_box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set margin [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set edges [list [list [expr {abs($pin_y - [$macro_box yMax])}] $pin_x [expr {[$macro_box yMax] + $margin}]] \
        [list [expr {abs($pin_y - [$macro_box yMin])}] $pin_x [expr {[$macro_box yMin] - $margin}]] \
        [list [expr {abs($pin_x - [$macro_box xMax])}] [expr {[$macro_box xMax] + $margin}] $pin_y] \
        [list [expr {abs($pin_x - [$macro_box xMin])}] [expr {[$macro_box xMin] - $margin}] $pin_y]]
    set inside {}
    foreach edge $edges {
        lassign $edge distance x y
        if {$x >= [$core xMin] + $margin && $x <= [$core xMax] - $margin
            && $y >= [$core yMin] + $margin && $y <= [$core yMax] - $margin} {
            lappend inside $edge
        }
    }
    if {[llength $inside] == 0} {
        error "cts_post: no point inside the core beside [$inst getName]/[[$iterm getMTerm] getName]"
    }
    return [lrange [lindex [lsort -integer -index 0 $inside] 0] 1 2]
}

set hung 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set property [odb::dbStringProperty_find $inst moire_clock_net]
    if {$property eq "NULL"} {
        error "cts_post: [$inst getName] carries no clock net from cts_pre.tcl"
    }
    set branch [$block findNet [$property getValue]]
    if {$branch eq "NULL"} {
        error "cts_post: clock net [$property getValue] of [$inst getName] is gone after the tree"
    }
    lassign [box_centre [[$inst findITerm clk0] getBBox]] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_nets $branch] {
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        lassign [box_centre [$driver getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts_post: no register leaf below [$branch getName] for [$inst getName]"
    }
    # Each SRAM gets a clkbuf_16 leaf driver of its own at its clock pins, on the net one level above the nearest
    # leaf's driver where that net comes from a buffer below the branch root, never from the gate itself, so that
    # the SRAM's wide clock pins and their wire load no register leaf. Hung on a register leaf, the capture memories' clock pins came
    # 0.3 to 0.4 ns after the registers at ss in run 23, and T0 lies about 400 um from the table gate's nearest leaf.
    set source_net [[[[net_driver $best] getInst] findITerm A] getNet]
    set upper_driver [net_driver $source_net]
    if {$upper_driver ne "" && [regexp {__clkbuf_\d+$} [[[$upper_driver getInst] getMaster] getName]]} {
        set upper_net [[[$upper_driver getInst] findITerm A] getNet]
        set top_driver [net_driver $upper_net]
        if {$top_driver ne "" && [regexp {__clkbuf_\d+$} [[[$top_driver getInst] getMaster] getName]]} {
            set source_net $upper_net
        }
    }
    set leaf_net [clock_buffer sky130_fd_sc_hd__clkbuf_16 clock_sram_leaf_$hung $source_net \
        {*}[beside_macro $inst [$inst findITerm clk0]]]
    [$inst findITerm clk0] connect $leaf_net

    # Port 1 is disabled, but its clk1 pin sits at the far corner of the macro, 1,050 um from clk0 on a capture
    # memory. On one leaf with clk0 it took the leaf over the slew limit, and the split then hung that wire on the
    # branch root (0.40 pF, 0.69 ns at ss, the latest sinks of run 28). clk1 therefore gets a leaf driver of its
    # own beside it, fed by a clkbuf_16 beside the gate, so that the wire loads neither the root nor a leaf. The
    # insertion-delay limit counts clk1 too, so its path starts at the gate rather than below the SRAM leaf.
    set gate_driver [[net_driver $branch] getInst]
    set feed_net [clock_buffer sky130_fd_sc_hd__clkbuf_16 clock_sram_feed_$hung $branch {*}[$gate_driver getLocation]]
    set port1_net [clock_buffer sky130_fd_sc_hd__clkbuf_16 clock_sram_leaf_port1_$hung $feed_net \
        {*}[beside_macro $inst [$inst findITerm clk1]]]
    [$inst findITerm clk1] connect $port1_net
    puts [format "cts_post: %s clk0 on %s and clk1 on %s (below %s), nearest leaf driver %.0f um away" \
        [$inst getName] [$leaf_net getName] [$port1_net getName] [$branch getName] [expr {$best_distance / 1000.0}]]
    incr hung
}
if {$hung != 7} {
    error "cts_post: expected 7 SRAM macros, hung $hung"
}

# CONSTRAINTS
# Port budgets follow the built tree, so the SDC is read again now that clocks are propagated.
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement

# BANNED CELLS
# The kit update bans these, so no repair may add them.
set eco_banned_cells [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*
    */sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__xor2_1 */sky130_fd_sc_hd__xnor2_1
    */sky130_fd_sc_hd__xor3_1 */sky130_fd_sc_hd__mux4_1}]
set_dont_use $eco_banned_cells

# GATE OUTPUTS
# The builder puts a gated tree's root buffer at the centre of its sinks, and the gate's own output then drives
# the wire to it. From the unit gate of the adaptation engine that was 0.3 pF and a 2.3 ns transition at ss. A
# gate whose output net spans more than 300 um drives it through a clkbuf_16 beside the gate.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {dlclkp_} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set x_values {}
    set y_values {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend x_values $x
        lappend y_values $y
    }
    set span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]
        + [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
    if {$span <= 300 * $dbu} continue
    lassign [$inst getLocation] x y
    incr gate_buffers
    insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_gate_drive_$gate_buffers -net_name clock_gate_drive_net_$gate_buffers
}
puts "cts_post: $gate_buffers clock gates drive their trees through a clkbuf_16"
estimate_parasitics -placement

# LEAF SIZES
# The builder drives every leaf with a clkbuf_16, whose internal power ran at 6.3 mW in release 1.1. Each leaf
# driver larger than a clkbuf_8 starts as one, and the leaf slew repair below takes it up one size at a time
# until its sinks meet the limit.
set leaf_start_size sky130_fd_sc_hd__clkbuf_8
if {[info exists ::env(CLOCK_LEAF_START_SIZE)]} {
    set leaf_start_size $::env(CLOCK_LEAF_START_SIZE)
}
set leaf_sized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set drives_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1} && ![regexp {dlclkp_} [[[$iterm getInst] getMaster] getName]]} {
            set drives_sinks 1
        }
    }
    if {$driver eq "" || !$drives_sinks} continue
    if {![regexp {__clkbuf_\d+$} [[$driver getMaster] getName]]
        || [regexp {_port_buffer$|_free_root_\d+$|^clock_sram_leaf_} [$driver getName]]} continue
    if {[[$driver getMaster] getArea] <= [[[ord::get_db] findMaster $leaf_start_size] getArea]} continue
    replace_cell [get_cells [$driver getName]] $leaf_start_size
    incr leaf_sized
}
puts "cts_post: $leaf_sized leaf drivers start as $leaf_start_size"
estimate_parasitics -placement

# LEAF SLEW
# Sign-off's extraction of run 25's frozen layout read a leaf's slowest register at tt at up to 0.81 times its
# slew at ss on placement parasitics here, worst on bank word leaves of 8 or 9 registers over 460 um. A limit of
# 0.16 ns keeps the frozen layout under 130 ps at tt, so that the 11.45 ps that the kit-update ECO added in run
# 25 stays under 145 ps.
namespace eval clock_leaf_slew {
    variable limit 0.16
}
source $project_dir/flow/clock_leaf_slew.tcl
detailed_placement
estimate_parasitics -placement

# IDLE CLOCK BUFFERS
source $project_dir/flow/idle_clock_sizes.tcl
# The leaves that the sizing slowed past the limit go up a size again.
source $project_dir/flow/clock_leaf_slew.tcl
detailed_placement
estimate_parasitics -placement

# BRANCH BALANCE
# The tree is balanced to 0.35 ns at ss on placement parasitics, under the frozen aim of 0.45 ns, because routing
# spreads it further and no clock buffer is added after routing.
# The bank's word branches balance between 4.45 and 4.80 ns at ss, under the clock's own reference. Sign-off's
# extraction of run 25 read the padded words 0.02 to 0.10 ns under this estimate and the latest sinks of the
# other branches 0.26 ns or more under it, because pad chains and a word's short nets are not overestimated
# here as the trunk's and the large regions' long nets are. Padded to the reference, the words were the latest
# sinks (4.844 ns against 4.942 here). Under 4.80 they come out at 4.78 ns or less, and the 0.154 ns that the
# kit-update ECO added in run 25 then stays under 4.95 ns.
# Every other branch balances under 5.00 ns. Extraction read run 25's unpadded branches 0.25 to 0.35 ns under
# this estimate and the ECO added up to 0.20 ns to them, so 5.00 here keeps the ECO's latest sink at 4.95 ns.
namespace eval clock_branches {
    variable target_skew 0.35
    variable aimed_branches {^u_adapt/bank/term}
    variable aimed_latest 4.80
    variable latest_aim 5.00
}
if {[info exists ::env(CLOCK_TARGET_SKEW)]} {
    set clock_branches::target_skew $::env(CLOCK_TARGET_SKEW)
}
set ::env(CLOCK_BRANCH_REPORT) $::env(REPORTS_DIR)/4_clock_branches.rpt
source $project_dir/scripts/clock_branches.tcl

# TIMING REPAIR
# Flow mode times the scan enable from clk_core's mean latency, which the crossing bound into clk_conv leaves
# out, so its paths to chain 8 read several ns over that bound, and setup repair once stalled on the scan enable
# without reaching the functional paths. Setup repair therefore leaves it aside, and hold repair takes it.
estimate_parasitics -placement
set_false_path -setup -from [get_ports scan_en]
repair_timing_helper -setup
unset_path_exceptions -setup -from [get_ports scan_en]
repair_timing_helper -hold

# LEGALISATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# BRANCH BALANCE AFTER REPAIR
# Repair and legalisation moved the arrivals by up to 0.45 ns (run 09), so the branches are padded once more.
set ::env(CLOCK_BRANCH_REPORT) $::env(REPORTS_DIR)/4_clock_branches_final.rpt
source $project_dir/scripts/clock_branches.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLY PINS
# Tree, pad and repair buffers join the supplies only here, since the stock flow connects them at the end.
global_connect

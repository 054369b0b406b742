source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/access_nets.tcl

# INPUTS
foreach name {REHEARSAL_SOURCE USED_SPARES PROJECT_SDC_FILE} {
    if {![env_var_exists_and_non_empty $name]} {
        error "rehearsal: $name is not set"
    }
}
if {![file isfile $::env(REHEARSAL_SOURCE)]} {
    error "rehearsal: no routed database at $::env(REHEARSAL_SOURCE)"
}

# DESIGN
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(REHEARSAL_SOURCE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![design_is_routed]} {
    error "rehearsal: $::env(REHEARSAL_SOURCE) is not routed"
}
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)

# The flow's hook gives the layer adjustments and the routing layers, clock nets on met3 and met4.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

# STARTING STATE
# Every instance's master, place, orientation and status, fill and taps included. A metal-only change keeps all
# of them.
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
puts "rehearsal: [dict size $cells_before] instances in $::env(REHEARSAL_SOURCE)"

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
    global dbu
    return [format %.1f [expr {$value / double($dbu)}]]
}

# FLAG REGISTERS
# The new bit joins the register file's flags: set by an event, cleared by a write of one to its bit in the
# flag register, reset with the flags and clocked on their free branch.
set flags {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ingress/u_register_file/flags\\\[[0-9]+\\\]} [$inst getName]]} {
        lappend flags $inst
    }
}
if {[llength $flags] == 0} {
    error "rehearsal: no flag registers u_ingress/u_register_file/flags\[*\]"
}
set flag_bit [llength $flags]
set sum_x 0
set sum_y 0
foreach inst $flags {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set flags_x [expr {$sum_x / [llength $flags]}]
set flags_y [expr {$sum_y / [llength $flags]}]
puts "rehearsal: [llength $flags] flag registers round ([microns $flags_x], [microns $flags_y]) um, new bit $flag_bit"

# CLOCK BRANCH
# The leaves of the flags and the net one level above them, which drives those leaves.
set leaf_nets [dict create]
set branch ""
foreach inst $flags {
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaf_nets [$leaf getName] $leaf
    set leaf_driver [driver $leaf]
    if {$leaf_driver eq "NULL"} {
        error "rehearsal: leaf [$leaf getName] has no driver"
    }
    set above [[[$leaf_driver getInst] findITerm A] getNet]
    if {$branch ne "" && $above ne $branch} {
        error "rehearsal: the flags hang on more than one branch ([$branch getName], [$above getName])"
    }
    set branch $above
}
set branch_driver [driver $branch]
set branch_sinks {}
foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
        lappend branch_sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
puts "rehearsal: flag leaves [join [dict keys $leaf_nets] {, }]; branch [$branch getName] from\
    [[$branch_driver getInst] getName], [llength $branch_sinks] sinks"

# CLEAR STROBE
# The one net in the fan-in of every flag's D within two cells: the inverted write strobe of the flag register,
# which each flag's own write-data bit qualifies.
proc fanin_nets {net depth} {
    set nets [list [$net getName]]
    set source [driver $net]
    if {$depth == 0 || $source eq "NULL"} {
        return $nets
    }
    foreach iterm [[$source getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets {*}[fanin_nets [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $nets
}
set shared ""
foreach inst $flags {
    set cone [lsort -unique [fanin_nets [[$inst findITerm D] getNet] 2]]
    if {$shared eq ""} {
        set shared $cone
        continue
    }
    set kept {}
    foreach name $shared {
        if {$name in $cone} {
            lappend kept $name
        }
    }
    set shared $kept
}
if {[llength $shared] != 1} {
    error "rehearsal: the flags' D cones share [llength $shared] nets ($shared), not one strobe"
}
set strobe [$block findNet [lindex $shared 0]]

# EVENT AND DATA
# The bad-packet event stands for the new event, since it is registered and next to the register file.
set event [$block findNet {u_ingress/event_bad_packet}]
set write_data [$block findNet "u_ingress/write_data\\\[$flag_bit\\\]"]
foreach {label net} [list event $event "write data bit $flag_bit" $write_data] {
    if {$net eq "NULL"} {
        error "rehearsal: no $label net"
    }
}

# ISLAND
# The island nearest the flags whose spares all stand tied off.
set islands [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_i([0-9]{3})_} [$inst getName] -> index]} {
        dict lappend islands $index $inst
    }
}
proc is_tied {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ![string match spare_i*_tie* [$net getName]]} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_i*_tie* [$net getName]]} {
            return 0
        }
    }
    return 1
}
set island ""
dict for {index members} $islands {
    set xl ""
    set free 1
    foreach inst $members {
        set box [$inst getBBox]
        if {$xl eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
        }
        set xl [expr {min($xl, [$box xMin])}]
        set yl [expr {min($yl, [$box yMin])}]
        set xh [expr {max($xh, [$box xMax])}]
        set yh [expr {max($yh, [$box yMax])}]
        if {![string match *_tie_* [$inst getName]] && ![is_tied $inst]} {
            set free 0
        }
    }
    if {!$free} continue
    set distance [expr {abs(($xl + $xh) / 2 - $flags_x) + abs(($yl + $yh) / 2 - $flags_y)}]
    if {$island eq "" || $distance < $island_distance} {
        set island $index
        set island_distance $distance
    }
}
if {$island eq ""} {
    error "rehearsal: no island with every spare tied off"
}
puts "rehearsal: island $island, [microns $island_distance] um from the flags"
proc spare {suffix} {
    global block island
    set inst [$block findInst spare_i${island}_$suffix]
    if {$inst eq "NULL"} {
        error "rehearsal: island $island has no spare $suffix"
    }
    return $inst
}
set flop [spare dfrtp_0]

# RESET
# Of the reset nets that reach the flags, the one whose buffer stands nearest the island's flop.
lassign [centre $flop] flop_x flop_y
set reset ""
foreach inst $flags {
    set net [[$inst findITerm RESET_B] getNet]
    lassign [centre [[driver $net] getInst]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$reset eq "" || $distance < $reset_distance} {
        set reset $net
        set reset_distance $distance
    }
}
puts "rehearsal: reset [$reset getName], its buffer [microns $reset_distance] um from the flop"

# CHANGE
# D = (Q and not (strobe and data)) or event, in the form that synthesis gave the other flags: an inverter on the
# data bit, an o21ai with the inverted strobe and Q, an inverter on the event and a nand2 into D. The island's
# clkbuf_4 takes the branch and drives the flop, and the mux2 stands for the read path.
set changed_nets [dict create]
set used [dict create]
set restore_nets {}
proc rewire {inst pin net} {
    global changed_nets used restore_nets
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "rehearsal: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    foreach item [list $inst $old $net] {
        if {$item ne "NULL" && [$item isDoNotTouch]} {
            $item setDoNotTouch 0
            lappend restore_nets $item
        }
    }
    if {$old ne "NULL"} {
        dict set changed_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed_nets [$net getName] $net
    dict set used [$inst getName] 1
    puts "rehearsal: [$inst getName]/$pin [expr {$old eq {NULL} ? {open} : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "rehearsal: net $name exists already"
    }
    return $net
}

log_cmd global_route -start_incremental

set data_n [new_net flag${flag_bit}_write_data_n]
set keep_n [new_net flag${flag_bit}_keep_n]
set event_n [new_net flag${flag_bit}_event_n]
set next [new_net flag${flag_bit}_next]
set flag [new_net flag${flag_bit}]
set flag_clock [new_net flag${flag_bit}_clock]
$flag_clock setSigType CLOCK

rewire [spare inv_0] A $write_data
rewire [spare inv_0] Y $data_n
rewire [spare o21ai_0] A1 $data_n
rewire [spare o21ai_0] A2 $strobe
rewire [spare o21ai_0] B1 $flag
rewire [spare o21ai_0] Y $keep_n
rewire [spare inv_1] A $event
rewire [spare inv_1] Y $event_n
rewire [spare nand2_0] A $keep_n
rewire [spare nand2_0] B $event_n
rewire [spare nand2_0] Y $next
rewire [spare clkbuf_0] A $branch
rewire [spare clkbuf_0] X $flag_clock
rewire $flop CLK $flag_clock
rewire $flop D $next
rewire $flop RESET_B $reset
rewire $flop Q $flag
rewire [spare mux2_0] A1 $flag

# REROUTE
# Every net whose pins changed loses its wires and is routed again. No other net is touched.
proc unroute {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
unroute $changed_nets
puts "rehearsal: [dict size $used] spares used, [dict size $changed_nets] nets to route: [lsort [dict keys $changed_nets]]"
access_nets_unroute rehearsal
log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_rehearsal.rpt

# DETAILED ROUTE
# Options as in the stock detailed route, without via repair on the power grid, as in the kit-update ECO.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5 \
    -output_drc $::env(REPORTS_DIR)/6_rehearsal_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log
access_nets_route rehearsal $route_args

# ANTENNAS
# A changed net over a ratio takes one of the island's diodes, since no cell can be added after tape-out. The
# detailed router also moves nets near the change while it clears its violations (8 in run 32's first attempt),
# and such a net over a ratio loses its wires and is routed again. Two rounds at most, each a detailed route.
proc antenna_nets {report} {
    global block
    set count [check_antennas -report_file $report]
    if {$count == 0} {
        return {}
    }
    set file [open $report]
    set names [regexp -all -inline -line {^Net: *(\S+)} [read $file]]
    close $file
    if {[llength $names] / 2 != $count} {
        error "rehearsal: check_antennas found $count nets and $report names [expr {[llength $names] / 2}]"
    }
    set nets {}
    foreach {match name} $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "rehearsal: antenna report names net $name, which is not in the database"
        }
        lappend nets $net
    }
    return $nets
}

set diodes [list [spare diode_0] [spare diode_1]]
set tie_net [$block findNet spare_i${island}_tie0_lo]
for {set round 1} {$round <= 2} {incr round} {
    set violating [antenna_nets $::env(REPORTS_DIR)/6_rehearsal_antennas_$round.log]
    set own {}
    foreach net $violating {
        if {[dict exists $changed_nets [$net getName]]} {
            lappend own $net
        }
    }
    puts "rehearsal: round $round: [llength $violating] nets over an antenna ratio, [llength $own] of them changed\
        nets: [lmap net $violating {$net getName}]"
    if {[llength $violating] == 0} break
    if {[llength $own] > [llength $diodes]} {
        error "rehearsal: [llength $own] changed nets break an antenna rule and the island has [llength $diodes] diodes left"
    }
    log_cmd global_route -start_incremental
    set reroute [dict create]
    foreach net $violating {
        if {$net in $own} {
            set diodes [lassign $diodes diode]
            rewire $diode DIODE $net
            dict set reroute [$tie_net getName] $tie_net
        }
        dict set reroute [$net getName] $net
    }
    unroute $reroute
    log_cmd global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_rehearsal_antennas_$round.rpt
    access_nets_route rehearsal $route_args
}
set antenna_violations [llength [antenna_nets $::env(REPORTS_DIR)/6_rehearsal_antennas.log]]
puts "rehearsal: $antenna_violations nets with antenna violations after routing"

set violations [drt::detailed_route_num_drvs]
puts "rehearsal: $violations routing violations after detailed routing"
if {![design_is_routed -verbose]} {
    error "rehearsal: nets left unrouted"
}

# DONT_TOUCH
# The spares and tie nets go back to dont_touch, used ones included, so that later repairs leave the change alone.
foreach item $restore_nets {
    $item setDoNotTouch 1
}
foreach net [list $data_n $keep_n $event_n $next $flag $flag_clock] {
    $net setDoNotTouch 1
}

# METAL ONLY
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed_cells "$name added"
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        lappend changed_cells "$name [dict get $cells_before $name] -> [cell_state $inst]"
    }
}
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend changed_cells "$name removed"
    }
}
if {[llength $changed_cells] > 0} {
    error "rehearsal: [llength $changed_cells] instances changed: [lrange $changed_cells 0 4]"
}
puts "rehearsal: every instance keeps its master, place, orientation and status"

# USED SPARES
set output [open $::env(USED_SPARES) w]
foreach name [lsort [dict keys $used]] {
    puts $output $name
}
close $output
puts "rehearsal: [dict size $used] used spares written to $::env(USED_SPARES)"

log_cmd write_db $::env(RESULTS_DIR)/6_final.odb
if {$violations > 0} {
    error "rehearsal: detailed routing left $violations violations, see $::env(REPORTS_DIR)/6_rehearsal_drc.rpt"
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/access_nets.tcl
source $::env(PROJECT_DIR)/flow/violator_nets.tcl

# INPUTS
foreach name {REPAIR_SOURCE REPAIR_SPEF_DIR PROJECT_SDC_FILE FILL_CELLS} {
    if {![env_var_exists_and_non_empty $name]} {
        error "repair: $name is not set"
    }
}
if {![file isfile $::env(REPAIR_SOURCE)]} {
    error "repair: no routed database at $::env(REPAIR_SOURCE)"
}
set spef_files [dict create]
foreach corner $::env(CORNERS) {
    set spef [file join $::env(REPAIR_SPEF_DIR) 6_2_extract_$corner.spef]
    if {![file isfile $spef]} {
        error "repair: no SPEF for corner $corner at $spef"
    }
    dict set spef_files $corner $spef
}

# DESIGN
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(REPAIR_SOURCE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
if {![design_is_routed]} {
    error "repair: $::env(REPAIR_SOURCE) is not routed"
}

# ANTENNAS BEFORE
set antennas_before [check_antennas -report_file $::env(REPORTS_DIR)/6_repair_antennas_before.log]

# PARASITICS
# The SDC places the port delays at the clocks' mean arrival, so the parasitics go in ahead of it. A load that the
# SDC sets after a SPEF is read is timed wrongly until the SPEF is read again, hence the second reading. The
# corners were extracted in a session of their own (flow/extract_corners.tcl), since extraction here would drop
# the router's patches from the database that this round writes.
proc read_repair_parasitics {spef_files} {
    dict for {corner spef} $spef_files {
        log_cmd read_spef -corner $corner $spef
    }
}

read_repair_parasitics $spef_files
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
read_repair_parasitics $spef_files

# FIGURES
proc report_repair_figures {stage} {
    foreach corner $::env(CORNERS) {
        puts [format "repair %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f (ns)" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    puts [format "repair %s: %d max slew and %d max capacitance violators" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set report $::env(REPORTS_DIR)/6_repair_${stage}_violators.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    return $report
}

# GLOBAL ROUTE SETTINGS
# The flow's global route hook gives the layer adjustments and routing layers. It also leaves the scan enable
# out of setup timing, as the flow does in every repair, and the figures here leave it out too, since sign-off
# holds it constant in both modes.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set before_report [report_repair_figures before]

# BANNED CELLS
# The kit update bans these, so no repair may add them.
set_dont_use $::env(DONT_USE_CELLS)
set banned_cells [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*
    */sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__xor2_1 */sky130_fd_sc_hd__xnor2_1
    */sky130_fd_sc_hd__xor3_1 */sky130_fd_sc_hd__mux4_1}]
set_dont_use $banned_cells

# SPARE CELLS
# The spare islands and their tie nets stay exactly as placed, for metal-only changes after tape-out. The spare
# flops are dont_touch here too, since this round builds no tree.
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr spares
}
foreach net [$block getNets] {
    if {[string match spare_i*_tie* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "repair: $spares spare cells and their tie nets held out of the repairs"

# SCAN PORT NAMES
# Scan stitching named the port buffers after their ports (scan_port_buffer_scan_out[8]). Sign-off's reading of
# its own SPEF does not find such a name, so run 10's power and drop checks stopped and 36 port nets lost their
# parasitics. Port nets keep their ports' names. The renaming comes before the starting state is taken, so that
# the renamed nets keep their wires: rerouting them left 3 shorts at the north edge in run 11.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match scan_port_* $name] || ![regexp {[][]} $name]} continue
    $inst rename [regsub -all {[][]} $name _]
    incr renamed
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match scan_port_* $name] || ![regexp {[][]} $name] || [llength [$net getBTerms]] > 0} continue
    $net rename [regsub -all {[][]} $name _]
    incr renamed
}
puts "repair: $renamed scan port buffers and nets renamed without brackets"

# STARTING STATE
# Every cell's master and location, and every net's pins, so that the cells and nets that the repairs touch can
# be told from the rest afterwards.
log_cmd remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# INCREMENTAL ROUTE
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd global_route -start_incremental

# REPAIR
# Nets that the repairs create or change are estimated from placement, and every other net keeps the parasitics
# read above. On a routed design repair_timing switches to routed parasitics and builds its buffer trees on the
# global route, which a routed database holds only as guides. That stopped it with RSZ-0074 or a crash, so it
# runs with the routing check answering no. Removing a buffer merges two nets' global routes, which stopped it
# with GRT-0703 for the same reason, so setup repair keeps every buffer.
est::set_parasitics_src placement

# CLOCK LEAF SLEW
# Sign-off holds the transition at the register clock pins to 150 ps at the typical corner. On run 15's base
# layout three pins broke it (238, 194 and 173 ps, on two leaves that run 500 um across the read engine and the
# IFFT), although the tree's own repair (flow/cts_post.tcl) had passed them on placement parasitics. On sign-off's
# extracted nets the slow corner read those pins 1.58 to 1.66 times the typical one, so a leaf whose worst sink is
# over 0.225 ns at the slow corner here (150 ps x 1.58, less 5%) gets a larger driver. Its nets are estimated from
# placement until the round's extraction. Leaves are not split here: on run 15's base layout the round split the
# read engine's leaf (a clkbuf_16 over 500 um), and the routed split came out so much later than its placement
# estimate that hold at ss fell from +0.124 to -0.162 ns on the read engine's scan inputs.
namespace eval clock_leaf_slew {
    variable limit 0.225
    variable split 0
}
source $::env(PROJECT_DIR)/flow/clock_leaf_slew.tcl

# CLOCK BALANCE ON EXTRACTED ARRIVALS
# The tree is balanced on placement parasitics (flow/cts_post.tcl), to 0.689 ns at ss on run 17's placed layout,
# and sign-off read 0.820 ns on the routed one, against a limit of 0.6. The flow's own extraction of run 15's base
# layout gave the same skew as sign-off's (0.795 against 0.796 ns at ss), so the short leaves are lifted here on
# the extracted arrivals (flow/clock_balance_routed.tcl).
source $::env(PROJECT_DIR)/flow/clock_balance_routed.tcl

# REPAIR MODE
# With POST_ROUTE_REPAIR set to hold, timing repair takes hold only: run 11's sign-off found hold misses on two or
# three scan input paths outside the bank, where the flow's estimate had left them met. With full, setup is
# repaired too. On run 11's layout setup, slew and capacitance repairs together changed 1,049 cells in and around
# the accumulator bank, and detailed routing stalled at 10,392 violations, most of them shorts among the bank's
# nets. Slew and capacitance are repaired below in both modes, on the nets that break a limit only.
set repair_mode $::env(POST_ROUTE_REPAIR)
if {$repair_mode ni {hold full}} {
    error "repair: POST_ROUTE_REPAIR is $repair_mode; it takes hold or full"
}
rename design_is_routed design_is_routed_check
proc design_is_routed {args} {
    return 0
}
if {$repair_mode eq "full"} {
    repair_timing_helper -setup -skip_buffer_removal
}
repair_timing_helper -hold
rename design_is_routed {}
rename design_is_routed_check design_is_routed

# SLEW AND CAPACITANCE
# repair_design estimates every net from placement again, which discards the SPEF, so it comes after the timing
# repairs and acts only on the nets that break a slew or capacitance limit on the extracted parasitics read before
# the round: every other net is marked dont_touch for it. Unrestricted, on run 11's layout, it changed 1,049 cells
# in and around the bank and detailed routing stalled; run 15's base layout had two such nets, an SRAM address
# and a predistorter gain register's input, 1.032 and 1.008 ns at ss against 1.0. The address net runs 600 um
# from a buf_6 to the SRAM pin with 33 antenna diodes on it; with the flow's 20% slew margin the repair judged it
# met on its placement estimate and left it, and it read 1.03 ns again once routed and extracted. These nets have
# already shown that their estimate reads low, so their repair aims 40% under the limit.
set repair_nets [violator_nets $before_report]
puts "repair: [dict size $repair_nets] nets over a slew or capacitance limit on the extracted parasitics"
if {[dict size $repair_nets] > 0} {
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $repair_nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    set flow_slew_margin $::env(SLEW_MARGIN)
    set ::env(SLEW_MARGIN) 40
    repair_design_helper
    set ::env(SLEW_MARGIN) $flow_slew_margin
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# LEGALISATION
# Cells that kept their master and place are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net whose pins changed, or that reaches a cell that was added, resized or moved, loses its wires and is
# routed again. Every other net keeps its routing.
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed_cells $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [net_pins $net]
    set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {!$changed} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "repair: [dict size $changed_cells] cells added, resized or moved, $rerouted nets to route again"
access_nets_unroute repair
log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# DETAILED ROUTE
# Options as in the stock detailed route. A pin without an access point (DRT-1231) can stop the router on a net
# that the repairs did not touch. Its net then loses its wires too, and the router starts again.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
    lappend route_args -drc_report_iter_step 5
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/6_repair_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

# With congestion allowed, as the flow's global route has it, the antenna repair's incremental route marks the
# guides that cross an overfull gcell, and the detailed router then refuses every guide (DRT-0352, in the first
# repair round on the routed database). The marks are taken off, as the flow's own detailed route routes those gcells
# clean. A pin without an access point (DRT-1231) stops the session, and flow/access_retry.sh runs the round again
# with that pin's net listed (flow/access_nets.tcl).
proc route_repair {route_args} {
    set block [ord::get_db_block]
    set unmarked 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} continue
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            $copy setIsJumper [$guide isJumper]
            odb::dbGuide_destroy $guide
            incr unmarked
        }
    }
    puts "repair: congestion marks taken off $unmarked guides"
    access_nets_route repair $route_args
}

route_repair $route_args

# ANTENNAS
# Every violation is repaired here, those that the routed database already had too (run 15's base layout kept
# one net at a ratio of 415 against 400 after the flow's rounds), in three rounds at most, since each round costs a
# detailed route. The first two take the flow's repair_antennas, and then diodes beside each violating pin on the
# nets that it left (flow/antenna_diodes.tcl). At no margin, run 23's round inserted 6 and then 12 diodes, and the
# detailed route left one T3 address net 3.5% over its side-area ratio (13,690 against 13,232.6 on met3), so the
# global-route stage's margin of 30% is taken in both. repair_antennas also reroutes every net within its margin
# (398 diodes in run 35's first round, after which 10 nets broke a rule where 2 had), so the last round adds
# diodes beside the violating pins only, and routes only their nets again.
source $::env(PROJECT_DIR)/flow/antenna_diodes.tcl

proc antenna_diodes_round {plan} {
    if {[llength $plan] == 0} {
        return
    }
    log_cmd global_route -start_incremental
    set nets [antenna_diodes::insert $plan]
    antenna_diodes::legalise
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    log_cmd global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_antennas.rpt
}

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_round_limit [expr {min(3, $::env(MAX_REPAIR_ANTENNAS_ITER_DRT))}]
    for {set antenna_round 1} {$antenna_round <= $antenna_round_limit} {incr antenna_round} {
        set report $::env(REPORTS_DIR)/6_repair_antennas_round$antenna_round.log
        if {[check_antennas -report_file $report] == 0} break
        if {$antenna_round < $antenna_round_limit} {
            set counts [antenna_diodes::net_diodes]
            repair_antennas -ratio_margin 30
            antenna_diodes_round [antenna_diodes::plan $report 30 1 $counts]
        } else {
            antenna_diodes_round [antenna_diodes::plan $report 30]
        }
        route_repair $route_args
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_repair_antennas.log

set violations [drt::detailed_route_num_drvs]
puts "repair: $violations routing violations after detailed routing"
if {$violations > 0} {
    error "repair: detailed routing left $violations violations, see $::env(REPORTS_DIR)/6_repair_drc.rpt"
}
if {![design_is_routed -verbose]} {
    error "repair: nets left unrouted"
}

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
# The database is written before extraction, which drops the router's patches.
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
report_design_area

# FIGURES AFTER
# Each corner is extracted with the kit's rules for its extreme (maximum for slow, minimum for fast).
set rc_extremes [dict create slow max fast min]
foreach corner $::env(CORNERS) {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_extremes $corner].calibre
    define_process_corner -ext_model_index 0 X
    log_cmd extract_parasitics -ext_model_file $rules
    log_cmd write_spef $::env(OBJECTS_DIR)/6_repair_$corner.spef
    log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/6_repair_$corner.spef
}
puts "repair: parasitics after the round extracted with the kit's OpenRCX rules"
report_repair_figures after

# CONSTRAINTS
if {[llength [get_ports -quiet scan_en]] > 0} {
    unset_path_exceptions -setup -from [get_ports scan_en]
}
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

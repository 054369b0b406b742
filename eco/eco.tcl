source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/access_nets.tcl
source $::env(PROJECT_DIR)/flow/violator_nets.tcl

# INPUTS
foreach name {ECO_SOURCE ECO_KIT ECO_REPAIR ECO_ROUND ECO_SPEF_NAME ECO_RESULT PROJECT_SDC_FILE FILL_CELLS} {
    if {![env_var_exists_and_non_empty $name]} {
        error "eco: $name is not set"
    }
}
if {![file isfile $::env(ECO_SOURCE)]} {
    error "eco: no frozen database at $::env(ECO_SOURCE)"
}
set tech_lef $::env(ECO_KIT)/sky130_fd_sc_hd.tlef
set banned_list $::env(ECO_KIT)/banned_cells.txt
foreach file [list $tech_lef $banned_list $::env(LAYER_PARASITICS_FILE)] {
    if {![file isfile $file]} {
        error "eco: no updated kit file at $file; run eco/kit_update.py"
    }
}
if {![string match $::env(ECO_KIT)/* $::env(LAYER_PARASITICS_FILE)]} {
    error "eco: LAYER_PARASITICS_FILE is $::env(LAYER_PARASITICS_FILE), not the updated kit's"
}
set spef_files [dict create]
foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_NAME)_$corner.spef
    if {![file isfile $spef]} {
        error "eco: no SPEF of $::env(ECO_SOURCE) for corner $corner at $spef"
    }
    dict set spef_files $corner $spef
}
set repair_mode $::env(ECO_REPAIR)
if {$repair_mode ni {hold full}} {
    error "eco: ECO_REPAIR is $repair_mode; it takes hold or full"
}
set round $::env(ECO_ROUND)
if {$round ni {1 2 3}} {
    error "eco: ECO_ROUND is $round; it takes 1 (the kit update), 2 or 3 (repair of the routed ECO layout)"
}
# Setup repair aims at this slack at the slow corner, since release 1.1's ECO ended at +0.003 ns at ss. A later
# round leaves a routed ECO layout as it is only when it reaches the same aim.
set setup_aim 0.05

# DESIGN
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_SOURCE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {![design_is_routed]} {
    error "eco: $::env(ECO_SOURCE) is not routed"
}

# UPDATED TECHNOLOGY
# The database carries the technology that it was built with. The capacitance entries of met1 to met3 are copied
# from the updated LEF, read into a database of its own. The updated layer estimate then follows, and set_layer_rc
# writes its own per-area figures over them, which is what the flow's estimates use.
set kit_db [odb::dbDatabase_create]
if {[odb::read_lef $kit_db $tech_lef] eq "NULL" || [$kit_db getTech] eq "NULL"} {
    error "eco: $tech_lef could not be read"
}
foreach layer_name {met1 met2 met3} {
    set layer [$tech findLayer $layer_name]
    set updated [[$kit_db getTech] findLayer $layer_name]
    if {$layer eq "NULL" || $updated eq "NULL"} {
        error "eco: no layer $layer_name in the database or in $tech_lef"
    }
    puts [format "eco: %s capacitance %.5g pF/um2 and edge %.5g pF/um from the updated LEF" $layer_name \
        [$updated getCapacitance] [$updated getEdgeCapacitance]]
    $layer setCapacitance [$updated getCapacitance]
    $layer setEdgeCapacitance [$updated getEdgeCapacitance]
}
odb::dbDatabase_destroy $kit_db
log_cmd source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
# As in the post-route repair round, the SPEF goes in before and after the SDC, which places the port delays at
# the clocks' mean arrival and sets loads that are timed wrongly until the SPEF is read again.
proc read_eco_parasitics {spef_files} {
    dict for {corner spef} $spef_files {
        log_cmd read_spef -corner $corner $spef
    }
}

read_eco_parasitics $spef_files
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
read_eco_parasitics $spef_files

# FIGURES
proc report_eco_figures {stage} {
    foreach corner $::env(CORNERS) {
        puts [format "eco %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f (ns)" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    puts [format "eco %s: %d max slew and %d max capacitance violators" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set report $::env(REPORTS_DIR)/6_eco_round$::round\_${stage}_violators.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    return $report
}

# GLOBAL ROUTE SETTINGS
# The flow's hook gives the layer adjustments, the routing layers and the padding of tie cells, and leaves the
# scan enable out of setup repair. Its false path is taken off again before the constraints are written.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set before_report [report_eco_figures before]

# BANNED CELLS
set banned_file [open $banned_list]
set banned_names [split [string trim [read $banned_file]] "\n"]
close $banned_file
set banned_cells {}
foreach name $banned_names {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
        error "eco: banned cell $name is in no Liberty library"
    }
    lappend banned_cells {*}$cells
}
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $banned_cells

# SPARE CELLS
# The spare islands and their tie nets stay exactly as frozen, for metal-only changes after tape-out.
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
puts "eco: $spares spare cells and their tie nets held out of the repairs"

# NOTHING LEFT TO REPAIR
# The second and third rounds work on the routed ECO layout and its extracted parasitics. When that layout reaches
# the setup aim and meets hold and the electrical limits, it stands as it is. Routing again after a round's resizes
# moves its slack: in run 37's ECO the second round sized the slow corner to +0.061 ns on the extracted wires, and
# sign-off read the routed result at -0.0016 ns on one endpoint, so a third round repairs what the second one's
# routing took back.
if {$round >= 2} {
    set setup_met [expr {$repair_mode eq "hold" || [sta::worst_slack -max] >= $setup_aim}]
    set hold_met [expr {[sta::worst_slack -min] >= 0}]
    if {$setup_met && $hold_met && [dict size [violator_nets $before_report]] == 0} {
        puts "eco: the routed ECO layout needs no repair in round $round"
        if {[llength [get_ports -quiet scan_en]] > 0} {
            unset_path_exceptions -setup -from [get_ports scan_en]
        }
        log_cmd write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
        log_cmd write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
report_design_area
        return
    }
}

# CLOCK NETS AND REGISTERS
# A resized register is wider and moves, and then its clock leaf is routed again with its data nets. In run 13's
# ECO repair_design resized 516 flops, 423 of them in the bank, and the rerouted bank leaves took detours of up to
# 400 fF. Every register and clock gate family in the design is set aside from the repairs, so they buffer a
# register's output net instead, which changes that net alone. The registers are not marked dont_touch, because
# the resizer then refuses to buffer any net that reaches one (RSZ-3006, RSZ-3009). Every clock net is marked
# dont_touch, so that no repair changes it and it keeps its wires. A net that is dont_touch already keeps it after
# the repairs: a spare flop's clock pin is on its island's tie net.
set clock_pins [get_pins -hierarchical * -filter "is_clock==1"]
set register_families [dict create]
foreach register [concat [all_registers] [get_cells -of_objects $clock_pins]] {
    set master [[sta::sta_to_db_inst $register] getMaster]
    if {[$master isBlock]} continue
    dict set register_families [regsub {_[0-9]+$} [$master getName] ""] 1
}
foreach family [dict keys $register_families] {
    set_dont_use [get_lib_cells */${family}_*]
}
puts "eco: register families set aside from the repairs: [lsort [dict keys $register_families]]"

set protected_nets [dict create]
foreach net [get_nets -of_objects $clock_pins] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isDoNotTouch]} continue
    dict set protected_nets [$db_net getName] $db_net
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        dict set protected_nets [$net getName] $net
    }
}
dict for {name net} $protected_nets {
    $net setDoNotTouch 1
}
puts "eco: [dict size $protected_nets] clock nets kept out of the repairs"

# A wire is told by its entry and shape counts. getLength returns a pointer in Tcl, not a number.
proc wire_signature {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? "none" : "[$wire length]:[$wire count]"}]
}

set clock_wires_before [dict create]
dict for {name net} $protected_nets {
    dict set clock_wires_before $name [wire_signature $net]
}

# STARTING STATE
# Every cell's master and place and every net's pins, so that what the ECO touches can be told from the rest.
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

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd global_route -start_incremental

# REPLACEMENTS
# Logic cells take the drive-2 cell of the same function. Delay and clock delay cells take the buffer of their
# drive with the same pins, and hold repair below restores the delay that a data path still needs.
set replacements {
    {^sky130_fd_sc_hd__xor2_1$}                sky130_fd_sc_hd__xor2_2
    {^sky130_fd_sc_hd__xnor2_1$}               sky130_fd_sc_hd__xnor2_2
    {^sky130_fd_sc_hd__xor3_1$}                sky130_fd_sc_hd__xor3_2
    {^sky130_fd_sc_hd__mux4_1$}                sky130_fd_sc_hd__mux4_2
    {^sky130_fd_sc_hd__dlygate4sd[0-9]+_1$}    sky130_fd_sc_hd__buf_1
    {^sky130_fd_sc_hd__dlymetal6s[0-9]+s_1$}   sky130_fd_sc_hd__buf_1
    {^sky130_fd_sc_hd__clkdlybuf4s[0-9]+_1$}   sky130_fd_sc_hd__clkbuf_1
    {^sky130_fd_sc_hd__clkdlybuf4s[0-9]+_2$}   sky130_fd_sc_hd__clkbuf_2
}
set db [ord::get_db]
set replaced [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $banned_names} continue
    set target ""
    foreach {pattern allowed} $replacements {
        if {[regexp $pattern $master_name]} {
            set target $allowed
            break
        }
    }
    if {$target eq "" || $target in $banned_names} {
        error "eco: no allowed replacement for [$inst getName] ($master_name)"
    }
    set master [$db findMaster $target]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "eco: [$inst getName] could not take $target in place of $master_name"
    }
    dict incr replaced "$master_name -> $target"
}
dict for {swap count} $replaced {
    puts "eco: replaced $count $swap"
}
puts "eco: [tcl::mathop::+ 0 {*}[dict values $replaced]] banned instances replaced"

# REPAIR
# A routed design makes the resizer build buffer trees on a global route that the database holds only as guides,
# which stopped it with RSZ-0074 in the post-route repair round, so it runs with the routing check answering no.
# Setup repair only resizes: new buffers in the accumulator bank stalled detailed routing in run 11, and removing a
# buffer merges two global routes (GRT-0703).
# Setup repair runs on the parasitics extracted with the updated rules, with no estimate source set, so that a
# resized cell is timed on the wires that its nets keep. With the placement estimate set, each net that a resize
# touched was timed on its estimate instead: in run 27's second round a buffer before the first correlation lane's
# multiplier went from buf_6 to clkbuf_8 on an estimate of its fanout net, the round read +0.058 ns, and the same
# cells read -0.117 ns on the extracted wires and -0.110 ns at sign-off. Hold repair and the slew repair below add
# buffers, whose new nets have no extracted wires, so the placement estimate is set after setup repair: nets that
# those repairs touch are estimated from placement with the updated layer capacitance, and every other net keeps
# its extracted parasitics.
report_eco_figures replaced

rename design_is_routed design_is_routed_check
proc design_is_routed {args} {
    return 0
}
if {$repair_mode eq "full"} {
    log_cmd repair_timing -setup -setup_margin $setup_aim -sequence "sizeup,swap" -skip_buffer_removal \
        -skip_gate_cloning -repair_tns $::env(TNS_END_PERCENT) -verbose
    report_eco_figures sized
}
est::set_parasitics_src placement
repair_timing_helper -hold
rename design_is_routed {}
rename design_is_routed_check design_is_routed

# repair_design estimates every net from placement again, which discards the SPEF, so it comes last. It may
# change only the nets that break a limit on the extracted parasitics, read before the round or after its timing
# repair. Every other net is marked dont_touch for it, because in run 13 it acted on the placement estimate of
# every net and resized 1,420 cells, each of which took all of its nets back to the router.
# These nets have shown that their estimate reads low, so their repair aims 40% under the limit, as in the frozen
# flow's post-route round. In run 17's ECO, the second round found the net of
# u_adapt/lane[0].correlation/c_real[11] at 1.05 ns before it, left it off its list once its timing repair had
# resized a load, and sign-off read it at 1.04 ns on 10 pins; the nets that the same round repaired with the
# flow's 20% aim passed.
set timed_report [report_eco_figures timed]
set repair_nets [dict merge [violator_nets $before_report] [violator_nets $timed_report]]
puts "eco: [dict size $repair_nets] nets over a slew or capacitance limit before the round or after its timing repair"
if {$repair_mode eq "full" && [dict size $repair_nets] > 0} {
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
dict for {name net} $protected_nets {
    $net setDoNotTouch 0
}
report_eco_figures repaired

# LEGALISATION
# Cells that kept their master and place are locked, so that only replaced, resized and new cells move. The
# SRAMs are FIRM and stay where they are.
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
set added 0
set resized 0
set moved 0
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne $state} {
        set before [dict get $cells_before $name]
        if {[lindex $before 0] ne [lindex $state 0]} {
            incr resized
        }
        if {[lrange $before 1 end] ne [lrange $state 1 end]} {
            incr moved
        }
    } else {
        continue
    }
    dict set changed_cells $name 1
}
set removed 0
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [net_pins $net]
    set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins}]
    # The later rounds also route again every net that still broke a limit, since those are mostly detours
    # that the first round's congestion forced.
    if {$round >= 2 && [dict exists $repair_nets [$net getName]]} {
        set changed 1
    }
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
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved; $rerouted nets to route again"
access_nets_unroute eco
log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
# Options as in the stock detailed route, except that the power grid's vias are never repaired, since the grid
# must stay as frozen.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5 \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log

# Guides that cross an overfull gcell are marked congested by the incremental route, and the detailed router then
# refuses them all (DRT-0352), so the marks are taken off first. A pin without an access point (DRT-1231) stops the
# session, and flow/access_retry.sh runs the round again with that pin's net listed (flow/access_nets.tcl).
proc route_eco {route_args} {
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
    puts "eco: congestion marks taken off $unmarked guides"
    access_nets_route eco $route_args
}

route_eco $route_args

# ANTENNAS
# Rerouted long nets can break the rule again. Two rounds at most, since each costs a detailed route.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 2} {
    repair_antennas
    route_eco $route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

set violations [drt::detailed_route_num_drvs]
puts "eco: $violations routing violations after detailed routing"
if {$violations > 0} {
    error "eco: detailed routing left $violations violations, see $::env(REPORTS_DIR)/6_eco_drc.rpt"
}
if {![design_is_routed -verbose]} {
    error "eco: nets left unrouted"
}

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# CLOCK WIRES
set clock_rerouted 0
dict for {name signature} $clock_wires_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] ne $signature} {
        incr clock_rerouted
    }
}
puts "eco: $clock_rerouted of [dict size $clock_wires_before] clock nets have other wires after routing"

# CONSTRAINTS
if {[llength [get_ports -quiet scan_en]] > 0} {
    unset_path_exceptions -setup -from [get_ports scan_en]
}
log_cmd write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
report_design_area

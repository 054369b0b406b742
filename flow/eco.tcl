source $::env(SCRIPTS_DIR)/load.tcl

# INPUTS
foreach name {ECO_SOURCE PROJECT_SDC_FILE FILL_CELLS} {
    if {![env_var_exists_and_non_empty $name]} {
        error "eco: $name is not set"
    }
}
if {![file isfile $::env(ECO_SOURCE)]} {
    error "eco: no routed database at $::env(ECO_SOURCE)"
}
set spef_dir [env_var_or_empty SPEF_DIR]
set spef_files [dict create]
if {$spef_dir ne ""} {
    foreach corner $::env(CORNERS) {
        # Sign-off names each SPEF after its corner's Liberty (ss_100C_1v60 for the slow one).
        set lib_file [lindex $::env([string toupper $corner]_LIB_FILES) 0]
        if {![regexp {__([^_]+_[^_]+_[^_.]+)\.lib$} [file tail $lib_file] -> lib_corner]} {
            error "eco: no corner name in $lib_file"
        }
        set spef [file join $spef_dir $lib_corner.spef]
        if {![file isfile $spef]} {
            error "eco: no SPEF for corner $corner at $spef"
        }
        dict set spef_files $corner $spef
    }
}

# DESIGN
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_SOURCE)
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
    error "eco: $::env(ECO_SOURCE) is not routed"
}

# ANTENNAS BEFORE
set antennas_before [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_before.log]

# PARASITICS
# The SDC places the port delays at the clocks' mean arrival, so the parasitics go in ahead of it. A load that the
# SDC sets after a SPEF is read is timed wrongly until the SPEF is read again, hence the second reading. Without
# sign-off's SPEF the wires are estimated from placement. The global route kept in a routed database serves no
# estimate (GRT-0008), and extraction here would drop the router's patches from the database.
proc read_eco_parasitics {spef_files} {
    if {[dict size $spef_files] > 0} {
        dict for {corner spef} $spef_files {
            log_cmd read_spef -corner $corner $spef
        }
    } else {
        log_cmd estimate_parasitics -placement
    }
}

read_eco_parasitics $spef_files
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
read_eco_parasitics $spef_files
if {[dict size $spef_files] > 0} {
    puts "eco: parasitics extracted by sign-off, [join [dict values $spef_files] {, }]"
} else {
    puts "eco: parasitics ESTIMATED from placement (no SPEF_DIR given)"
}

# FIGURES
proc report_eco_figures {stage} {
    foreach corner $::env(CORNERS) {
        puts [format "eco %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f (ns)" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    puts [format "eco %s: %d max slew and %d max capacitance violators" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_eco_${stage}_violators.rpt
}

# GLOBAL ROUTE SETTINGS
# The flow's global route hook gives the layer adjustments and routing layers. It also leaves the scan enable
# out of setup timing, as the flow does in every repair, and the figures here leave it out too, since sign-off
# holds it constant in both modes.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
report_eco_figures before

# BANNED CELLS
# The kit update bans these, so no repair may add them.
set_dont_use $::env(DONT_USE_CELLS)
set eco_banned_cells [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*
    */sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__xor2_1 */sky130_fd_sc_hd__xnor2_1
    */sky130_fd_sc_hd__xor3_1 */sky130_fd_sc_hd__mux4_1}]
set_dont_use $eco_banned_cells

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
puts "eco: $renamed scan port buffers and nets renamed without brackets"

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
if {[dict size $spef_files] > 0} {
    est::set_parasitics_src placement
} else {
    estimate_parasitics -placement
}

# CLOCK LEAVES AND BRANCHES
source $::env(PROJECT_DIR)/flow/eco_clock.tcl

# ANTENNA BUFFERS
# A net that the flow's antenna rounds left over its ratio gets a buffer at the pin that breaks it, so that the
# long wire ends on the buffer's gate. Run 10 left one such net, on a table SRAM's address pin, where diodes in
# five rounds had not brought the ratio under the limit.
set antenna_pins {}
set antenna_file [open $::env(REPORTS_DIR)/6_eco_antennas_before.log]
set antenna_pin ""
foreach line [split [read $antenna_file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        set antenna_pin $pin
    } elseif {[string match *VIOLATED* $line] && $antenna_pin ne "" && $antenna_pin ni $antenna_pins} {
        lappend antenna_pins $antenna_pin
    }
}
close $antenna_file
if {$antennas_before > 0 && [llength $antenna_pins] == 0} {
    error "eco: check_antennas counted $antennas_before violations, and no violating pin was read from its report"
}
# With ECO_ANTENNA_BUFFERS set to 0 the pins are left as they are. In run 11 the one buffer stood in the
# accumulator bank, and detailed routing ended with 7 shorts around it.
if {[info exists ::env(ECO_ANTENNA_BUFFERS)] && $::env(ECO_ANTENNA_BUFFERS) == 0} {
    set antenna_pins {}
}
set antenna_buffers 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name $antenna_pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: antenna pin $name is not in the design"
    }
    set box [[$block findITerm $name] getBBox]
    incr antenna_buffers
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list $pin] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name eco_antenna_buffer_$antenna_buffers -net_name eco_antenna_net_$antenna_buffers
    set load_net [get_nets -of_objects $pin]
    est::estimate_parasitic_net $load_net
    est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects \
        [get_cells -of_objects [get_pins -of_objects $load_net -filter "direction == output"]] -filter "direction == input"]]
}
puts "eco: $antenna_buffers antenna buffers at the pins that the flow's rounds left over their ratio"
if {$antenna_buffers > 0} {
    set antennas_before 0
}
# With ECO_REPAIR set to 0 the round makes only the changes above. On run 11's layout the repairs changed 1,049
# cells in and around the accumulator bank, and detailed routing stalled at 10,392 violations, most of them
# shorts among the bank's nets, from its sixth pass on.
# With ECO_REPAIR set to hold, only hold is repaired: run 11's sign-off found hold misses on two or three scan
# input paths outside the bank, where the flow's estimate had left them met.
set eco_repair [expr {![info exists ::env(ECO_REPAIR)] ? 1 : $::env(ECO_REPAIR)}]
if {$eco_repair ni {0 1 hold}} {
    error "eco: ECO_REPAIR is $eco_repair; it takes 0, 1 or hold"
}
if {$eco_repair eq "hold"} {
    rename design_is_routed design_is_routed_check
    proc design_is_routed {args} {
        return 0
    }
    repair_timing_helper -hold
    rename design_is_routed {}
    rename design_is_routed_check design_is_routed
} elseif {$eco_repair} {
    rename design_is_routed design_is_routed_check
    proc design_is_routed {args} {
        return 0
    }
    repair_timing_helper -setup -skip_buffer_removal
    repair_timing_helper -hold
    rename design_is_routed {}
    rename design_is_routed_check design_is_routed

    # repair_design estimates every net from placement again, which discards the SPEF, so it comes after the
    # timing repairs and only where a slew or capacitance limit is still broken.
    set electrical_violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $electrical_violators slew and capacitance violators after timing repair"
    if {$electrical_violators > 0} {
        repair_design_helper
    }
} else {
    puts "eco: timing and electrical repairs left out (ECO_REPAIR is 0)"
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
puts "eco: [dict size $changed_cells] cells added, resized or moved, $rerouted nets to route again"
log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

# With congestion allowed, as the flow's global route has it, the antenna repair's incremental route marks the
# guides that cross an overfull gcell, and the detailed router then refuses every guide (DRT-0352, in the first
# ECO run on the routed database). The marks are taken off, as the flow's own detailed route routes those gcells
# clean.
proc route_eco {route_args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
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
        set failed [catch {tee -variable route_log [list log_cmd detailed_route {*}$route_args]} message]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
        if {[llength $pins] == 0} {
            error $message
        }
        foreach {match pin} $pins {
            set separator [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: DRT-1231 on $pin, which is not in the database"
            }
            set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
            if {$net eq "NULL"} {
                error "eco: DRT-1231 on $pin, which has no net"
            }
            puts "eco: DRT-1231 on $pin, net [$net getName] routed again"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    error "eco: detailed routing stopped on pins without access points three times"
}

route_eco $route_args

# ANTENNAS
# The leftover nets got buffers above, so every violation is new and is repaired, in two rounds at most: each
# round costs a detailed route.
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 0
    while {[check_antennas] > $antennas_before && $antenna_rounds < min(2, $::env(MAX_REPAIR_ANTENNAS_ITER_DRT))} {
        repair_antennas
        route_eco $route_args
        incr antenna_rounds
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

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
    log_cmd write_spef $::env(OBJECTS_DIR)/6_eco_$corner.spef
    log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco_$corner.spef
}
puts "eco: parasitics after the ECO extracted with the kit's OpenRCX rules"
report_eco_figures after

# CONSTRAINTS
if {[llength [get_ports -quiet scan_en]] > 0} {
    unset_path_exceptions -setup -from [get_ports scan_en]
}
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

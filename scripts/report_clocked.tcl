set project_dir [file normalize [file join [file dirname [info script]] ..]]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [glob $project_dir/build/kit/*.lib]

# CORNERS
define_corners slow fast
foreach lib [concat $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_libs] {
    read_liberty -corner fast $lib
}

read_db $::env(STAGE_DB)
set ::clock_tree_built 1
cd $project_dir
source flow/moire_tx.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(PARASITICS) eq "global_routing"} {
    read_guides [file join [file dirname $::env(STAGE_DB)] route.guide]
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# SUMMARY
puts "[file tail $::env(STAGE_DB)], mode $mode, $::env(PARASITICS) parasitics, propagated clocks"
foreach corner {slow fast} {
    puts [format "%s: setup WNS %.3f ns, TNS %.1f ns; hold WNS %.3f ns, TNS %.2f ns" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# HOLD BUFFERS
# The resizer names its hold buffers holdN. Cell area leaves out macros, taps, fill and decap.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 cell area" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# CLOCKS
set ::env(CLOCK_BRANCH_PAD) 0
source $project_dir/scripts/clock_branches.tcl
set branch_file [open $::env(CLOCK_BRANCH_REPORT)]
puts [join [lrange [split [read $branch_file] \n] 0 4] \n]
close $branch_file
report_clock_skew -setup
report_clock_skew -hold

# WORST PATHS
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

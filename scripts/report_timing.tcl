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

read_db $::env(PLACED_DB)
cd $project_dir
source flow/moire_tx.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# SUMMARY
puts "mode $mode, placement parasitics, ideal clocks"
foreach corner {slow fast} {
    puts [format "%s: setup WNS %.3f ns, TNS %.1f ns; hold WNS %.3f ns" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
}

# WORST PATHS
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

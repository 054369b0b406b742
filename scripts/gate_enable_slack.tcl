proc fail {message} {
    puts "GATE ENABLE SLACK FAIL: $message"
    exit 2
}
if {![info exists ::env(STAGE_DB)] || ![file exists $::env(STAGE_DB)]} {
    fail "usage: STAGE_DB=DATABASE openroad -no_init -exit scripts/gate_enable_slack.tcl (a database after the tree)"
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [glob -nocomplain $project_dir/build/kit/*.lib]
if {[llength $sram_libs] == 0} {
    fail "no SRAM Liberty in build/kit (make kit)"
}

# DESIGN
# Both corners in one session, as the flow's repair loads them, on placement parasitics.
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
estimate_parasitics -placement

# GATE ENABLES
set rows {}
foreach inst [get_cells -hierarchical *] {
    if {![string match *dlclkp* [get_property $inst ref_name]]} continue
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == GATE"]
    lappend rows [list [get_property $pin slack_max] [get_property $pin slack_min] [get_full_name $inst]]
}
if {[llength $rows] == 0} {
    fail "no clock gate in $::env(STAGE_DB)"
}
puts "gate_enable_slack: [llength $rows] gates, mode $mode"
foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
    puts [format "setup %.3f ns, hold %.3f ns, %s" {*}$row]
}
foreach row [lrange [lsort -real -index 1 $rows] 0 4] {
    puts [format "hold %.3f ns, setup %.3f ns, %s" [lindex $row 1] [lindex $row 0] [lindex $row 2]]
}

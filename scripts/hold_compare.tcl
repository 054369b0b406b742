proc fail {message} {
    puts "HOLD COMPARE FAIL: $message"
    exit 2
}
foreach name {STAGE_DB PARASITICS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [glob -nocomplain $project_dir/build/kit/*.lib]
if {[llength $sram_libs] == 0} {
    fail "no SRAM Liberty in build/kit (make kit)"
}
# Both corners in one session, as the flow's repair loads them
define_corners slow fast
foreach lib [concat $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_libs] {
    read_liberty -corner fast $lib
}
if {[catch {read_db $::env(STAGE_DB)} message]} {
    fail "cannot read $::env(STAGE_DB): $message"
}
set ::clock_tree_built 1
cd $project_dir
source flow/moire_tx.sdc

# PARASITICS
# global_routing estimates the nets from the global routes stored in the database, as the flow does at its
# global-route stage.
switch -- $::env(PARASITICS) {
    global_routing {
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        estimate_parasitics -global_routing
    }
    spef {
        foreach {corner name} {slow SPEF_SLOW fast SPEF_FAST} {
            if {![info exists ::env($name)] || ![file exists $::env($name)]} {
                fail "$name is not set or names no file"
            }
            read_spef -corner $corner $::env($name)
        }
    }
    default {
        fail "PARASITICS is global_routing or spef, not $::env(PARASITICS)"
    }
}

puts [format "hold_compare: %s, %s parasitics, mode %s; fast-corner hold WNS %.3f ns" \
    [file tail $::env(STAGE_DB)] $::env(PARASITICS) $mode [worst_slack -corner fast -min]]
# HOLD PATHS
# start is the arrival at the launching register's output (its clock arrival and clock-to-output delay), and
# required is the capture clock's arrival with uncertainty, pessimism removal and the register's hold time.
# A search frees the paths of the one before, so each path is printed before the next search.
proc print_path {path} {
    if {$path eq ""} {
        fail "no hold path found"
    }
    set end_pin [get_full_name [get_property $path endpoint]]
    set start_pin [get_full_name [get_property $path startpoint]]
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set data [get_property [lindex $points end] arrival]
    set required [get_property [lindex $points end] required]
    set slack [get_property $path slack]
    foreach value [list $start $data $required $slack] {
        if {![string is double -strict $value]} {
            fail "unparsed figure '$value' on the path to $end_pin"
        }
    }
    puts [format "%-60s %-45s %8.3f %8.3f %8.3f %8.3f" $end_pin $start_pin $start $data $required $slack]
}

puts [format "%-60s %-45s %8s %8s %8s %8s" endpoint startpoint start data required slack]
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    foreach name $::env(ENDPOINTS) {
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1} {
            fail "no single pin $name"
        }
        print_path [lindex [find_timing_paths -path_delay min -corner fast -to $pins] 0]
    }
} else {
    set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
    set found {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count $count] {
        lappend found [list [get_property $path slack] $path]
    }
    foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
        print_path [lindex $entry 1]
    }
}

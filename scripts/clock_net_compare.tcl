proc fail {message} {
    puts "CLOCK NET COMPARE FAIL: $message"
    exit 2
}
foreach name {STAGE_DB PARASITICS OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set corner ss_100C_1v60
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_libs [glob -nocomplain $project_dir/build/kit/*.lib]
if {[llength $sram_libs] == 0} {
    fail "no SRAM Liberty in build/kit (make kit)"
}
define_corners $corner
foreach lib [concat [list $cell_lib] $sram_libs] {
    read_liberty -corner $corner $lib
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
        if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
            fail "no SPEF given or found"
        }
        read_spef -corner $corner $::env(SPEF)
    }
    default {
        fail "PARASITICS is global_routing or spef, not $::env(PARASITICS)"
    }
}

proc arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $value] ? $value : ""}]
}

# TREE NETS
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set out [open $::env(OUT) w]
puts $out "# net driver cell loads driver_arrival input_arrival wire_fF pin_fF driver_slew latest_wire_delay ($corner, $::env(PARASITICS))"
set queue [list [[$block findBTerm clk_core] getNet]]
set seen [dict create]
set sink_low 1e9
set sink_high -1e9
set lines 0
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set net_name [$net getName]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set driver_name clk_core
    set cell port
    set driver_arrival 0.0
    set input_arrival 0.0
    set slew 0.0
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set driver_name "[$inst getName]/[[$driver getMTerm] getName]"
        set cell [[$inst getMaster] getName]
        set driver_arrival [arrival $driver_name]
        set slew [get_property [sta::find_pin $driver_name] slew_max_rise]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input_arrival [arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {$driver_arrival eq "" || $input_arrival eq ""} {
            fail "no arrival at $driver_name or its clock input"
        }
    }
    set latest_wire 0.0
    set count 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set value [arrival $name]
        if {$value eq ""} continue
        incr count
        set latest_wire [expr {max($latest_wire, $value - $driver_arrival)}]
        if {[regexp {__(clkbuf|clkinv|buf|inv)_\d+$|dlclkp_} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK clk0}} {
            set sink_low [expr {min($sink_low, $value)}]
            set sink_high [expr {max($sink_high, $value)}]
        }
    }
    set sta_net [sta::find_net $net_name]
    set wire [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    set pins [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
    puts $out [format "%s %s %s %d %.4f %.4f %.3f %.3f %.4f %.4f" $net_name $driver_name $cell $count \
        $driver_arrival $input_arrival $wire $pins $slew $latest_wire]
    incr lines
}
puts $out [format "# sinks %.4f %.4f" $sink_low $sink_high]
close $out
if {$lines < 2 || $sink_high < $sink_low} {
    fail "the walk from clk_core found no tree"
}
puts [format "clock_net_compare: %d nets, clk_core sinks %.3f to %.3f ns at %s, %s" $lines $sink_low $sink_high \
    $corner $::env(PARASITICS)]

proc fail {message} {
    puts "CLOCK POWER ESTIMATE FAIL: $message"
    exit 2
}
if {![info exists ::env(STAGE_DB)]} {
    fail "usage: STAGE_DB=DATABASE \[SIGNOFF_DIR=build/signoff/moire_tx\] \[IDLE=1\] openroad -no_init -exit scripts/clock_power_estimate.tcl"
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "$project_dir/build/signoff/moire_tx"}]
set activity_file $signoff_dir/activity/activity.tcl
set ports_sdc $signoff_dir/power/ports.sdc
foreach file [list $::env(STAGE_DB) $activity_file $ports_sdc] {
    if {![file exists $file]} {
        fail "no $file"
    }
}
set sram_libs [glob -nocomplain $project_dir/build/kit/*.lib]
if {[llength $sram_libs] == 0} {
    fail "no SRAM Liberty in build/kit (make kit)"
}

# DESIGN
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# Sign-off's workload activity, by name, on every pin that still exists. A clock cell takes the activity of the
# gate above it (a region clone takes its original gate's), and the trunk and free branches the clock's own. With
# IDLE set every gate is closed.
namespace eval ::so {}
source $activity_file
proc named_activity {name} {
    set key [string map {\\ {} / .} $name]
    if {[info exists ::so::activity($key)]} {
        return $::so::activity($key)
    }
    return ""
}

set block [ord::get_db_block]
set queue [list [list [[$block findBTerm clk_core] getNet] {1.6e8 0.5} trunk] \
    [list [[$block findBTerm clk_conv] getNet] {3.2e7 0.5} trunk]]
set seen {}
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net activity group
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {clkbuf|clkinv|dlclkp|__buf_|__inv_} $master]} continue
        if {[regexp {dlclkp} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set branch_activity $activity
        set branch_group $group
        if {[regexp {_free_root_\d+$} $name]} {
            set branch_group free
        }
        if {[regexp {dlclkp} $master]} {
            regsub {_region_\d+$} $name {} original
            set gate_activity [named_activity $original/GCLK]
            if {$gate_activity ne ""} {
                set branch_activity $gate_activity
            }
            if {[info exists ::env(IDLE)]} {
                set branch_activity {0 0}
            }
            set branch_group [expr {[regexp {bank/term} $name] ? "bank" : "gated"}]
        }
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} continue
            set pin_name [[$pin getMTerm] getName]
            if {$pin_name in {GATE SCE}} continue
            set sta_pin [sta::find_pin "$name/$pin_name"]
            if {$sta_pin eq "NULL"} continue
            if {[regexp {dlclkp} $master] && $pin_name eq "CLK"} {
                sta::set_power_pin_activity $sta_pin {*}$activity
            } else {
                sta::set_power_pin_activity $sta_pin {*}$branch_activity
            }
            if {[$pin isOutputSignal]} {
                set output [$pin getNet]
            }
        }
        if {$output ne ""} {
            foreach sink [$output getITerms] {
                if {[$sink isInputSignal] && [[$sink getMTerm] getName] in {CLK clk0 clk1}
                    && ![regexp {dlclkp} [[[$sink getInst] getMaster] getName]]} {
                    set sta_pin [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
                    if {$sta_pin ne "NULL"} {
                        sta::set_power_pin_activity $sta_pin {*}$branch_activity
                    }
                }
            }
            lappend queue [list $output $branch_activity $branch_group]
        }
        lappend members($branch_group) $name
    }
}

# POWER
set total 0.0
foreach group [lsort [array names members]] {
    set sum 0.0
    foreach name $members($group) {
        lassign [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] internal switching leakage power
        set sum [expr {$sum + $power}]
    }
    puts [format "clock power %-6s %5d cells %7.3f mW" $group [llength $members($group)] [expr {$sum * 1e3}]]
    set total [expr {$total + $sum}]
}
puts [format "clock power total %.3f mW" [expr {$total * 1e3}]]

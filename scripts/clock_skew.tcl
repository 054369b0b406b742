proc fail {message} {
    puts "CLOCK SKEW FAIL: $message"
    exit 2
}

foreach name {STAGE_DB CORNER SIGNOFF_MODE SLEW_LIMIT_NS LISTED_PINS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set; run scripts/clock_skew.sh"
    }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CORNER)
set slew_limit $::env(SLEW_LIMIT_NS)

# LIBERTY
# The SRAMs have only a typical view, which stands in at every corner.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_libs [glob -nocomplain $project_dir/build/kit/*.lib]
if {![file exists $cell_lib]} {
    fail "no cell Liberty for corner $corner at $cell_lib"
}
if {[llength $sram_libs] == 0} {
    fail "no SRAM Liberty in build/kit (make kit)"
}
define_corners $corner
foreach lib [concat [list $cell_lib] $sram_libs] {
    read_liberty -corner $corner $lib
}

# DATABASE AND CONSTRAINTS
if {[catch {read_db $::env(STAGE_DB)} message]} {
    fail "cannot read $::env(STAGE_DB): $message"
}
set ::clock_tree_built 1
cd $project_dir
source flow/moire_tx.sdc

# PARASITICS
set guide [file join [file dirname $::env(STAGE_DB)] route.guide]
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    set spef [file join $::env(SPEF_DIR) $corner.spef]
    if {![file exists $spef]} {
        fail "no SPEF for corner $corner at $spef"
    }
    if {[catch {read_spef -corner $corner $spef} message]} {
        fail "cannot read $spef: $message"
    }
    set parasitics "spef"
    set parasitics_note "extracted, $spef"
} elseif {[file exists $guide]} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    read_guides $guide
    estimate_parasitics -global_routing
    set parasitics "global_routing"
    set parasitics_note "estimated from the global route in $guide"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement"
    set parasitics_note "estimated from placement (no SPEF_DIR, no route.guide beside the database)"
}
puts "database:        $::env(STAGE_DB)"
puts "corner, mode:    $corner, $mode, propagated clocks"
puts "parasitics:      $parasitics_note"

# REGISTERS
# The timer's edge-triggered clock pins give every flop and both clock pins of each SRAM. The clock gates are
# latches in Liberty, so they stay out and count as branch points. Pins are keyed by their database names, which
# keep the escaped brackets that the timer's names drop. Spare flops are left out while their clock pins stay
# on their islands' tie nets. A spare flop that a metal-only change has clocked counts like any register.
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[string match spare_* [[$iterm getInst] getName]]
            && ($net eq "NULL" || [string match spare_i*_tie* [$net getName]])} continue
    dict set register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}

# TREE WALK
# The walk follows every cell output from each clock port, so a tree built from unusual cells still reaches its
# registers. An SRAM's clk1 serves the disabled port 1 and is neither a sink nor a tree pin for skew and slew,
# but the tree still clocks it, so it counts for insertion delay.
set block [ord::get_db_block]
set sinks_of [dict create]
set port1_pins_of [dict create]
set clock_of_sink [dict create]
set tree_pins [dict create]
set clock_as_data {}
set visited [dict create]
foreach port {clk_core clk_conv} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "the database has no clock port $port"
    }
    dict set sinks_of $port {}
    dict set port1_pins_of $port {}
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] $port
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin_name [[$iterm getMTerm] getName]
            set full_name "[$inst getName]/$pin_name"
            if {[dict exists $register_pins $full_name]} {
                if {[[$inst getMaster] isBlock] && $pin_name ne "clk0"} {
                    dict lappend port1_pins_of $port $full_name
                    continue
                }
                dict lappend sinks_of $port $full_name
                dict set clock_of_sink $full_name $port
                dict set tree_pins $full_name $port
                continue
            }
            if {[dict exists $register_pins "[$inst getName]/CLK"] || [[$inst getMaster] isBlock]} {
                lappend clock_as_data $full_name
                continue
            }
            dict set tree_pins $full_name $port
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    dict set tree_pins "[$inst getName]/[[$output getMTerm] getName]" $port
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

set off_tree {}
dict for {name flag} $register_pins {
    if {![dict exists $clock_of_sink $name] && ![regexp {/clk1$} $name]} {
        lappend off_tree $name
    }
}

# ARRIVALS
# One corner is loaded, so the late arrival carries the late derate of this corner alone.
proc arrival_spread {names} {
    set low ""
    set high ""
    set untimed {}
    foreach name $names {
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend untimed $name
            continue
        }
        if {$low eq "" || $arrival < [lindex $low 0]} {
            set low [list $arrival $name]
        }
        if {$high eq "" || $arrival > [lindex $high 0]} {
            set high [list $arrival $name]
        }
    }
    return [list $low $high $untimed]
}

set untimed {}
foreach port {clk_core clk_conv} {
    set names [dict get $sinks_of $port]
    if {[llength $names] == 0} {
        fail "$port reaches no register"
    }
    lassign [arrival_spread $names] low($port) high($port) port_untimed
    lappend untimed {*}$port_untimed
    if {$low($port) eq ""} {
        fail "$port has no clock arrival at any of its [llength $names] registers"
    }
    set macros [llength [lsearch -all -regexp $names {/clk0$}]]
    puts [format "%-16s %d registers and %d SRAM clk0 pins, arrival %.3f to %.3f ns, skew %.3f ns" "$port:" \
        [expr {[llength $names] - $macros}] $macros [lindex $low($port) 0] [lindex $high($port) 0] \
        [expr {[lindex $high($port) 0] - [lindex $low($port) 0]}]]
    puts "                 earliest [lindex $low($port) 1], latest [lindex $high($port) 1]"

    set port1_pins [dict get $port1_pins_of $port]
    lassign [arrival_spread [concat $names $port1_pins]] first($port) last($port) port_untimed
    lappend untimed {*}[lsearch -all -inline -regexp $port_untimed {/clk1$}]
    puts [format "%-16s %.3f to %.3f ns over those pins and %d SRAM clk1 pins, latest %s" "insertion delay:" \
        [lindex $first($port) 0] [lindex $last($port) 0] [llength $port1_pins] [lindex $last($port) 1]]
}

# CLOCK-PATH SLEW
# The worst of rise and fall at the pin, as the timer checks set_max_transition.
set worst_slew 0.0
set worst_pin ""
set over {}
set no_slew {}
dict for {name port} $tree_pins {
    set slew [get_property [sta::find_pin $name] slew_max]
    if {![string is double -strict $slew]} {
        lappend no_slew $name
        continue
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
    if {$slew > $slew_limit} {
        lappend over [list $slew $name $port]
    }
}
puts [format "%-16s %d pins, worst %.3f ns at %s" "clock-path slew:" [dict size $tree_pins] $worst_slew $worst_pin]
set over [lsort -real -decreasing -index 0 $over]
foreach entry [lrange $over 0 [expr {$::env(LISTED_PINS) - 1}]] {
    lassign $entry slew name port
    puts [format "over %.2f ns:    %.3f ns %s (%s)" $slew_limit $slew $name $port]
}
if {[llength $over] > $::env(LISTED_PINS)} {
    puts "                 and [expr {[llength $over] - $::env(LISTED_PINS)}] more pins"
}

# STRUCTURE
foreach {label names} [list "off both trees:" $off_tree "clock as data:" $clock_as_data "no arrival:" $untimed \
                           "no slew:" $no_slew] {
    if {[llength $names] > 0} {
        puts [format "%-16s %d pins, first %s" $label [llength $names] [lindex $names 0]]
    }
}

# RESULT
set fields [list corner $corner mode $mode parasitics $parasitics]
foreach port {clk_core clk_conv} {
    lappend fields ${port}_sinks [llength [dict get $sinks_of $port]] \
        ${port}_min [format %.3f [lindex $low($port) 0]] ${port}_max [format %.3f [lindex $high($port) 0]] \
        ${port}_skew [format %.3f [expr {[lindex $high($port) 0] - [lindex $low($port) 0]}]] \
        ${port}_earliest [lindex $low($port) 1] ${port}_latest [lindex $high($port) 1] \
        ${port}_insertion_min [format %.3f [lindex $first($port) 0]] \
        ${port}_insertion_max [format %.3f [lindex $last($port) 0]] \
        ${port}_insertion_pins [expr {[llength [dict get $sinks_of $port]] + [llength [dict get $port1_pins_of $port]]}] \
        ${port}_insertion_latest [lindex $last($port) 1]
}
lappend fields tree_pins [dict size $tree_pins] worst_slew [format %.3f $worst_slew] worst_slew_pin $worst_pin \
    slew_over [llength $over] off_tree [llength $off_tree] clock_as_data [llength $clock_as_data] \
    untimed [expr {[llength $untimed] + [llength $no_slew]}]
set line "RESULT"
foreach {key value} $fields {
    append line " $key=$value"
}
puts $line

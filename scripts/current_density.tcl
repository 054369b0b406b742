proc fail {message} {
    puts "CURRENT DENSITY FAIL: $message"
    exit 2
}

foreach name {DATABASE CELL_LIB SPEF ACTIVITY WIRE_CAPS CLOCK_RATES SIGNAL_NETS WORK} {
    if {![info exists ::env($name)]} {
        fail "$name is not set; run scripts/current_density.sh"
    }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set work $::env(WORK)

# FAST CORNER
set sram_libs [glob -nocomplain $project_dir/build/kit/*.lib]
if {[llength $sram_libs] != 2} {
    fail "the run-time SRAM views are missing from build/kit (make kit)"
}
define_corners fast
foreach lib [concat [list $::env(CELL_LIB)] $sram_libs] {
    read_liberty -corner fast $lib
}
set scene [sta::find_scene fast]
if {[catch {read_db $::env(DATABASE)} message]} {
    fail "cannot read $::env(DATABASE): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set file [open $work/dbu.txt w]
puts $file $dbu
close $file
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
cd $project_dir
source flow/moire_tx.sdc
set_propagated_clock [all_clocks]
if {[catch {read_spef -corner fast $::env(SPEF)} message]} {
    fail "cannot read $::env(SPEF): $message"
}
puts "database:        $::env(DATABASE)"
puts "timing:          [file tail $::env(CELL_LIB)], $::env(SPEF)"

# WORKLOAD ACTIVITY
# Sign-off's activity file keys each pin by its flat name with '.' for the hierarchy and without escapes. Only its
# table is read, since its own loop would annotate the timer, which this check does not need.
namespace eval ::so {}
set file [open $::env(ACTIVITY)]
set entries 0
while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
        incr entries
    }
}
close $file
if {$entries == 0} {
    fail "no pin activity in $::env(ACTIVITY)"
}

proc activity_key {name} {
    return [string map {\\ {} / .} $name]
}

# SUPPLY SHAPES
# Every special wire and pin box of VDD and VSS, and every via with its cut layer and cut count.
proc via_layers {via} {
    if {[$via hasParams]} {
        set params [$via getViaParams]
        set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        return [list [[$params getCutLayer] getName] [[$params getBottomLayer] getName] \
                    [[$params getTopLayer] getName] $cuts]
    }
    set cuts 0
    set cut_layer ""
    set metals {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
        } elseif {[lsearch $metals $layer] < 0} {
            lappend metals $layer
        }
    }
    if {$cut_layer eq "" || [llength $metals] != 2} {
        fail "via [$via getName] has no cut or not two metal layers"
    }
    set metals [lsort -command {apply {{a b} {expr {[$a getRoutingLevel] - [$b getRoutingLevel]}}}} $metals]
    return [list $cut_layer [[lindex $metals 0] getName] [[lindex $metals 1] getName] $cuts]
}

set shapes [open $work/supply_shapes.tsv w]
set vias [open $work/supply_vias.tsv w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "the database has no net $net_name"
    }
    set shape_count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                puts $vias [join [concat $net_name [$via getName] [via_layers $via] $x $y \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
            } else {
                puts $shapes [join [list $net_name [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
                incr shape_count
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $shapes [join [list $net_name [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
                incr shape_count
            }
        }
    }
    # The solver also conducts through the SRAMs' supply rings, which are pin shapes of the macros.
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts $shapes [join [list $net_name [$layer getName] \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] "\t"]
        }
    }
    if {$shape_count == 0} {
        fail "$net_name has no special wires"
    }
}
close $shapes
close $vias

# CLOCK NETS
# Every net reached from a clock port through cell outputs, up to the register and SRAM clock pins. Clock gates
# are passed, so gated branches count at the full rate of their clock.
array set clock_rate $::env(CLOCK_RATES)
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
set clock_of [dict create]
foreach port [array names clock_rate] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "the database has no clock port $port"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $clock_of [$net getName]]} {
            continue
        }
        dict set clock_of [$net getName] $port
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $register_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                || [dict exists $register_pins "[$inst getName]/CLK"] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

# DRIVERS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm [$bterm getName]]
        }
    }
    return {}
}

# SIGNAL RANKING
# Switched charge per second is capacitance times toggle rate, the supply being the same for every net. The wire
# capacitance is the largest of sign-off's corners.
set wire_cap [dict create]
set file [open $::env(WIRE_CAPS)]
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name farads
    dict set wire_cap $name $farads
}
close $file
set candidates {}
set signal_count 0
set no_activity {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_of [$net getName]]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    incr signal_count
    set key [activity_key [lindex $driver 2]]
    if {![info exists ::so::activity($key)]} {
        lappend no_activity [$net getName]
        continue
    }
    set rate [lindex $::so::activity($key) 0]
    set name_key [string map {\\ {}} [$net getName]]
    if {![dict exists $wire_cap $name_key]} {
        fail "net [$net getName] is not in sign-off's SPEF"
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        fail "timing has no net [$net getName]"
    }
    set farads [expr {[$sta_net pin_capacitance $scene max] + [dict get $wire_cap $name_key]}]
    lappend candidates [list [$net getName] [expr {$farads * $rate}]]
}
if {$signal_count == 0} {
    fail "the database has no routed signal nets"
}
if {[llength $no_activity] > 0.05 * $signal_count} {
    fail "the workload activity names the drivers of only [expr {$signal_count - [llength $no_activity]}] of $signal_count signal nets"
}
set chosen [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$::env(SIGNAL_NETS) - 1}]]
puts "signal nets:     $signal_count routed, [llength $no_activity] without workload activity, [llength $chosen] chosen"
set file [open $work/no_activity.txt w]
puts $file [join $no_activity "\n"]
close $file

# NET TABLES
# Each chosen net gets its driver's transitions, its toggle rate, its pins with their shapes and capacitance, and
# its routed wire decoded into segments and vias with the width of their rule.
proc default_width {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}

set nets_file [open $work/nets.tsv w]
set pins_file [open $work/pins.tsv w]
set wires_file [open $work/wires.tsv w]
set selected {}
dict for {name port} $clock_of {
    lappend selected [list $name clock $port $clock_rate($port)]
}
foreach item $chosen {
    lassign $item name
    set net [$block findNet $name]
    set driver [driver_of $net]
    lappend selected [list $name signal - [lindex $::so::activity([activity_key [lindex $driver 2]]) 0]]
}
set unrouted {}
foreach item $selected {
    lassign $item name class clock rate
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} {
        fail "$class net $name has no driver"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set driver_name [lindex $driver 2]
    set sta_pin [sta::find_pin $driver_name]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        fail "timing has no driver pin $driver_name"
    }
    set rise [get_property $sta_pin slew_min_rise]
    set fall [get_property $sta_pin slew_min_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        fail "no transition at $driver_name"
    }
    set name_key [string map {\\ {}} $name]
    if {![dict exists $wire_cap $name_key]} {
        fail "net $name is not in sign-off's SPEF"
    }
    puts $nets_file [join [list $name $class $clock $rate $driver_name $rise $fall \
        [dict get $wire_cap $name_key]] "\t"]

    # PINS
    foreach iterm [$net getITerms] {
        set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "timing has no pin $pin_name"
        }
        set liberty_port [$pin liberty_port]
        if {$liberty_port eq "NULL" || $liberty_port eq ""} {
            fail "no Liberty pin for $pin_name"
        }
        set farads 0.0
        if {$role eq "load"} {
            set farads [$liberty_port capacitance $scene max]
        }
        set line [list $name $pin_name $role $farads]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            lappend line [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
        puts $pins_file [join $line "\t"]
    }
    foreach bterm [$net getBTerms] {
        set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}]
        set line [list $name [$bterm getName] $role 0.0]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend line [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        puts $pins_file [join $line "\t"]
    }

    # WIRES
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set width [default_width $net $layer]
                set last ""
            } \
            $odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    set point [$decoder getPoint]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 1]
                }
                if {$last ne "" && $point ne $last} {
                    puts $wires_file [join [list $name wire [$layer getName] {*}$last {*}$point $width] "\t"]
                }
                set last $point
            } \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_VIA {
                if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [$decoder getVia]
                }
                lassign [via_layers $via] cut_layer bottom top cuts
                if {$last eq ""} {
                    fail "net $name has a via without a point"
                }
                puts $wires_file [join [list $name via $cut_layer {*}$last {*}$last $cuts $bottom $top] "\t"]
                set layer [$tech findLayer [expr {[$layer getName] eq $bottom ? $top : $bottom}]]
                set width [default_width $net $layer]
            }
    }
}
close $nets_file
close $pins_file
close $wires_file
set clock_count [dict size $clock_of]
puts "clock nets:      $clock_count reached from [join [array names clock_rate] {, }]"
if {[llength $unrouted] > 0} {
    puts "unrouted:        [llength $unrouted] chosen nets have no routed wire ([join [lrange $unrouted 0 4] {, }])"
    fail "[llength $unrouted] chosen nets have no routed wire"
}
puts "CURRENT DENSITY TABLES WRITTEN"

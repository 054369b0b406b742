set placed_db $::env(PLACED_DB)
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc check_item {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# FLOW SETTINGS
set config {}
set file [open $project_dir/flow/config.mk]
foreach line [split [read $file] "\n"] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set config $name $value
    }
}
close $file
foreach {name expected} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 GPL_TIMING_DRIVEN 1 SYNTH_HIERARCHICAL 1} {
    set value [expr {[dict exists $config $name] ? [dict get $config $name] : "unset"}]
    check_item "settings/$name" [expr {$value eq $expected}] "flow/config.mk has $value, the target is $expected"
}
lassign [dict get $config CORE_AREA] config_xl config_yl config_xh config_yh
set config_ratio [expr {($config_xh - $config_xl) / ($config_yh - $config_yl)}]
check_item settings/aspect_ratio [expr {abs($config_ratio - 1.4) <= 0.05}] "CORE_AREA gives [format %.3f $config_ratio] to 1"

read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE AND UTILIZATION
# Utilization is standard cells and macros over the core, taps and fill left out.
set ratio [expr {double([$core dx]) / [$core dy]}]
check_item outline/aspect_ratio [expr {abs($ratio - 1.4) <= 0.05}] "core is [format %.3f $ratio] to 1"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check_item outline/utilization [expr {abs($utilization - 45.0) <= 5.0}] \
    "[format %.1f $utilization]% of the core, outside 45% +- 5"
puts [format "utilization %.1f%%: cells %.0f um2, macros %.0f um2, core %.0f um2" $utilization $cell_area $macro_area $core_area]

# MACROS
set roles {
    F  {*u_fft_ram/*}       MY
    T0 {*u_t0/*}            R180
    T1 {*u_t1/*}            R180
    T2 {*u_t2/*}            MX
    T3 {*u_t3/*}            MX
    CX {*output_memory/*}   MX
    CY {*feedback_memory/*} R180
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check_item macros/count [expr {[llength $macros] == 7}] "[llength $macros] macros, the target is 7"

foreach {role pattern orientation} $roles {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        check_item macros/$role 0 "$pattern matches [llength $found] macros"
        continue
    }
    set macro($role) [lindex $found 0]
    set bbox [$macro($role) getBBox]
    set box($role) [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
    check_item macros/$role/orientation [expr {[$macro($role) getOrient] eq $orientation}] \
        "[$macro($role) getOrient], the target is $orientation"
    check_item macros/$role/fixed [expr {[$macro($role) getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "placement status [$macro($role) getPlacementStatus]"
    set top [lindex $box($role) 3]
    set offset [expr {fmod($top - 0.8, 6.9)}]
    set offset [expr {min($offset, 6.9 - $offset)}]
    check_item macros/$role/top_edge [expr {$offset <= 0.3}] \
        "top edge at [format %.2f $top] um is [format %.2f $offset] um from 0.8 um above a multiple of 6.9 um"
}

if {[array size macro] == 7} {
    set core_xl [microns [$core xMin]]
    set core_yl [microns [$core yMin]]
    set core_xh [microns [$core xMax]]
    set core_yh [microns [$core yMax]]

    # Flush with the core edge on the sides that the floorplan gives each macro.
    set flush {F {west north} T0 {west south} T1 south T2 south T3 {east south} CX east CY west}
    foreach {role sides} $flush {
        lassign $box($role) xl yl xh yh
        foreach side $sides {
            set gap [dict get [list west [expr {$xl - $core_xl}] south [expr {$yl - $core_yl}] \
                east [expr {$core_xh - $xh}] north [expr {$core_yh - $yh}]] $side]
            check_item macros/$role/flush_$side [expr {abs($gap) < 0.01}] "[format %.2f $gap] um from the core's $side edge"
        }
    }

    # West to east along the south edge, with the two table channels about 100 um wide.
    set order_ok [expr {[lindex $box(T0) 2] < [lindex $box(T1) 0] && [lindex $box(T1) 2] < [lindex $box(T2) 0] \
        && [lindex $box(T2) 2] < [lindex $box(T3) 0]}]
    check_item macros/table_order $order_ok "T0 to T3 do not run west to east"
    foreach {west east} {T0 T1 T2 T3} {
        set channel [expr {[lindex $box($east) 0] - [lindex $box($west) 2]}]
        check_item channels/$west-$east [expr {abs($channel - 100.0) <= 5.0}] "[format %.2f $channel] um wide, the target is about 100 um"
    }
    foreach role {CX CY} {
        set above [expr {[lindex $box($role) 1] - max([lindex $box(T0) 3], [lindex $box(T3) 3])}]
        check_item macros/$role/above_tables [expr {$above >= 60.0}] "[format %.2f $above] um above the tables"
    }

    # Every other pair at least 60 um apart.
    set roles_list [array names macro]
    foreach first $roles_list {
        foreach second $roles_list {
            if {[string compare $first $second] >= 0} continue
            if {"$first $second" in {{T0 T1} {T2 T3}}} continue
            lassign $box($first) axl ayl axh ayh
            lassign $box($second) bxl byl bxh byh
            set gap [expr {max($bxl - $axh, $axl - $bxh, $byl - $ayh, $ayl - $byh)}]
            check_item spacing/$first-$second [expr {$gap >= 60.0 - 0.01}] "[format %.2f $gap] um apart"
        }
    }

    # No blockage in the table channels, whose pin edges the read registers sit against.
    foreach {west east} {T0 T1 T2 T3} {
        set channel_xl [lindex $box($west) 2]
        set channel_xh [lindex $box($east) 0]
        set blocked {}
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[microns [$area xMax]] > $channel_xl && [microns [$area xMin]] < $channel_xh \
                && [microns [$area yMin]] < [lindex $box($west) 3]} {
                lappend blocked [$blockage getId]
            }
        }
        check_item channels/$west-$east/open [expr {[llength $blocked] == 0}] "placement blockages [join $blocked {, }] stand in it"
    }
}

# Macro edges facing each other across a channel without pins carry a soft blockage.
proc faces_pins {inst side} {
    set box [$inst getBBox]
    set reach [expr {[[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        switch $side {
            east  { if {[$pin xMax] > [$box xMax] - $reach} { return 1 } }
            west  { if {[$pin xMin] < [$box xMin] + $reach} { return 1 } }
            north { if {[$pin yMax] > [$box yMax] - $reach} { return 1 } }
            south { if {[$pin yMin] < [$box yMin] + $reach} { return 1 } }
        }
    }
    return 0
}

proc soft_blocked {xl yl xh yh} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] <= $xl && [$area yMin] <= $yl && [$area xMax] >= $xh && [$area yMax] >= $yh} {
            return 1
        }
    }
    return 0
}

set limit [expr {150 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$b xMin] > [$a xMax] && [$b xMin] - [$a xMax] <= $limit && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            if {![faces_pins $first east] && ![faces_pins $second west]} {
                check_item "channels/[$first getName]-[$second getName]" \
                    [soft_blocked [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]] \
                    "a channel without pins has no soft blockage"
            }
        }
        if {[$b yMin] > [$a yMax] && [$b yMin] - [$a yMax] <= $limit && min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])} {
            if {![faces_pins $first north] && ![faces_pins $second south]} {
                check_item "channels/[$first getName]-[$second getName]" \
                    [soft_blocked [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]] \
                    "a channel without pins has no soft blockage"
            }
        }
    }
}

# PINS
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set north [concat scan_en test_mode enc_valid enc_ready enc_last [bus enc_data 32] clk_core rst_core_n \
    sts_valid sts_ready sts_last [bus sts_data 32]]
set south [concat dac_valid [bus dac_i 12] [bus dac_q 12] obs_valid [bus obs_i 12] [bus obs_q 12] clk_conv rst_conv_n]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south {scan_in[8]} {scan_out[8]}

set wrong {}
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend wrong "$name unplaced"
        continue
    }
    foreach shape [[lindex $pins 0] getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > 4} {
            lappend high $name
        }
    }
    set pin [[lindex $pins 0] getBBox]
    if {[$pin yMax] == [$die yMax]} {
        set edge north
    } elseif {[$pin yMin] == [$die yMin]} {
        set edge south
    } elseif {[$pin xMin] == [$die xMin]} {
        set edge west
    } else {
        set edge east
    }
    if {$name in $north} {
        set target north
    } elseif {$name in $south} {
        set target south
    } else {
        set target unlisted
    }
    if {$edge ne $target} {
        lappend wrong "$name on the $edge edge (target $target)"
    }
}
check_item pins/edges [expr {[llength $wrong] == 0}] "[llength $wrong] ports: [join [lrange $wrong 0 9] {; }]"
check_item pins/layers [expr {[llength $high] == 0}] "ports above met4: [join [lrange $high 0 9] {, }]"

# POWER GRID
# Full-width met5 straps of each supply, 3.2 um wide, one of each net every 100 um.
set die_xh [microns [$die xMax]]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set centres {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
            if {[$shape xMin] == [$die xMin] && [$shape xMax] == [$die xMax]} {
                if {abs([microns [expr {[$shape yMax] - [$shape yMin]}]] - 3.2) < 0.001} {
                    lappend centres [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                }
            }
        }
    }
    set centres [lsort -real -unique $centres]
    set strap_centres($net_name) $centres
    set pitches_ok 1
    for {set index 1} {$index < [llength $centres]} {incr index} {
        if {abs([lindex $centres $index] - [lindex $centres [expr {$index - 1}]] - 100.0) > 0.01} {
            set pitches_ok 0
        }
    }
    check_item grid/$net_name/met5 [expr {[llength $centres] >= 17 && $pitches_ok}] \
        "[llength $centres] full-width met5 straps, pitch 100 um held: $pitches_ok"
}

# Every supply pin of every instance, SRAMs and cells added by placement included, sits on its net.
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check_item grid/supply_pins [expr {[llength $loose] == 0}] \
    "[llength $loose] supply pins off their nets: [join [lrange $loose 0 9] {, }]"

# The sign-off configuration feeds each strap at its two ends.
set file [open $project_dir/signoff/moire_tx.toml]
set toml [read $file]
close $file
foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $toml -> body]} {
        check_item power_sources/$net_name 0 "no sources.$net_name in signoff/moire_tx.toml"
        continue
    }
    set points [regexp -all -inline {\["met5", ([0-9.]+), ([0-9.]+)\]} $body]
    set stray {}
    set fed {}
    foreach {match x y} $points {
        set on_strap 0
        foreach centre $strap_centres($net_name) {
            if {abs($y - $centre) < 1.6} {
                set on_strap 1
                dict incr fed $centre
            }
        }
        if {!$on_strap || ($x > 5.0 && $x < $die_xh - 5.0)} {
            lappend stray "($x, $y)"
        }
    }
    set unfed 0
    foreach centre $strap_centres($net_name) {
        if {![dict exists $fed $centre] || [dict get $fed $centre] != 2} {
            incr unfed
        }
    }
    check_item power_sources/$net_name [expr {[llength $stray] == 0 && $unfed == 0}] \
        "[llength $stray] points off a strap end, $unfed straps not fed at both ends"
}

# SCAN CHAINS
proc is_port {object} {
    return [string match *dbBTerm $object]
}

# Chains are traced from each scan_in port through scan inputs, across buffers only, to its scan_out port.
proc sinks_through_buffers {net} {
    set sinks {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
    }
    return $sinks
}

proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [lindex [$net getBTerms] 0]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_through_buffers $net]
        if {$driver eq "NULL"} {
            return none
        }
        if {[is_port $driver]} {
            return [$driver getName]
        }
        set gate [$driver getInst]
        if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} {
            return "[$gate getName]"
        }
        set net [[$gate findITerm CLK] getNet]
    }
}

# A first stage feeds only the data pin of one other flop, and takes a flop of the other clock or a reset
# port within a few gates of its data pin, or a reset port straight into its reset pin.
proc functional_sinks {net} {
    set sinks {}
    foreach sink [sinks_through_buffers $net] {
        if {![is_port $sink] && [[$sink getMTerm] getName] eq "SCD"} continue
        lappend sinks $sink
    }
    return $sinks
}

proc foreign_source {net own depth} {
    set driver [driver_through_buffers $net]
    if {$driver eq "NULL"} {
        return 0
    }
    if {[is_port $driver]} {
        return [string match rst_* [$driver getName]]
    }
    set inst [$driver getInst]
    if {[regexp {__s?df} [[$inst getMaster] getName]]} {
        return [expr {[clock_of $inst] ne $own}]
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            if {[foreign_source [$iterm getNet] $own [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc is_first_stage {inst} {
    set sinks [functional_sinks [[$inst findITerm Q] getNet]]
    if {[llength $sinks] != 1} {
        return 0
    }
    set sink [lindex $sinks 0]
    if {[is_port $sink] || [[$sink getMTerm] getName] ne "D"} {
        return 0
    }
    if {[foreign_source [[$inst findITerm D] getNet] [clock_of $inst] 4]} {
        return 1
    }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set source [driver_through_buffers [$iterm getNet]]
        if {$source ne "NULL" && [is_port $source] && [string match rst_* [$source getName]]} {
            return 1
        }
    }
    return 0
}

# Spare flops are left out: they are non-scan by design, tied off and on no clock until a metal-only change uses
# one.
set scan_flops 0
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[regexp {__s?e?df} $master_name]} {
            incr spare_flops
        }
        continue
    }
    if {[regexp {__sdf} $master_name]} {
        incr scan_flops
    } elseif {[regexp {__(e?df|dl[xr])} $master_name]} {
        lappend plain_flops [$inst getName]
    }
}
check_item scan/all_flops_scan [expr {[llength $plain_flops] == 0}] \
    "[llength $plain_flops] flops without scan: [join [lrange $plain_flops 0 9] {, }]"
puts "spare flops left out of the scan checks: $spare_flops"

set chained {}
for {set chain 0} {$chain <= 8} {incr chain} {
    set expected_clock [expr {$chain < 8 ? "clk_core" : "clk_conv"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set problems {}
    set length 0
    set last "NULL"
    set net [$scan_in getNet]
    while {1} {
        set next {}
        set reached_out 0
        foreach sink [sinks_through_buffers $net] {
            if {[is_port $sink]} {
                if {[$sink getName] eq "scan_out\[$chain\]"} {
                    set reached_out 1
                }
            } elseif {[[$sink getMTerm] getName] eq "SCD"} {
                lappend next [$sink getInst]
            }
        }
        if {$reached_out} break
        if {[llength $next] != 1} {
            lappend problems "[llength $next] scan inputs follow [expr {$last eq {NULL} ? {the port} : [$last getName]}]"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $chained [$inst getName]]} {
            lappend problems "[$inst getName] is on two chains"
            break
        }
        dict set chained [$inst getName] $chain
        incr length
        set clock [clock_of $inst]
        if {$clock ne $expected_clock} {
            lappend problems "[$inst getName] is clocked by $clock"
        }
        if {$last ne "NULL" && [is_first_stage $last]} {
            if {[[lindex [functional_sinks [[$last findITerm Q] getNet]] 0] getInst] ne $inst} {
                lappend problems "first stage [$last getName] is not followed by its second stage"
            }
        }
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$last ne "NULL" && [is_first_stage $last]} {
        lappend problems "the chain ends on first stage [$last getName]"
    }
    check_item scan/chain_$chain [expr {[llength $problems] == 0 && $length > 0}] \
        "[llength $problems] problems: [join [lrange $problems 0 4] {; }]"
    puts "chain $chain: $length flops on $expected_clock"
}
check_item scan/every_flop_chained [expr {[dict size $chained] == $scan_flops}] \
    "[dict size $chained] of $scan_flops scan flops are on a chain"

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0

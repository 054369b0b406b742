set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches back through buffers and clock gates.
proc clock_port {net} {
    global clock_port_of
    set start $net
    while {![info exists clock_port_of($net)]} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set clock_port_of($net) [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {__(s?dlclkp)_} $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by $master_name, which the stitcher does not trace"
        }
    }
    set clock_port_of($start) $clock_port_of($net)
    return $clock_port_of($net)
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
        lappend flops $inst
        set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
    }
}

# STRINGS
# A flop whose output feeds only the data pin of one other flop, as a synchronizer's first stage does, is
# followed by that flop in its chain, so that no chain ends on a first stage.
foreach inst $flops {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength [[[$inst findITerm Q] getNet] getBTerms]] > 0 || [llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [info exists domain($next)] && $domain($next) eq $domain($inst)} {
        set follower($inst) $next
        set led($next) 1
    }
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set strings(clk_core) {}
set strings(clk_conv) {}
foreach inst $flops {
    if {[info exists led($inst)]} continue
    set members [list $inst]
    set seen($inst) 1
    while {[info exists follower([lindex $members end])] && ![info exists seen($follower([lindex $members end]))]} {
        set next $follower([lindex $members end])
        lappend members $next
        set seen($next) 1
    }
    lappend strings($domain($inst)) [concat [location $inst] [list $members]]
}
foreach inst $flops {
    if {![info exists seen($inst)]} {
        error "scan_stitch: [$inst getName] sits on a loop of flops that feed only each other"
    }
}
foreach port [array names strings] {
    if {$port ni {clk_core clk_conv}} {
        error "scan_stitch: flops clocked from port $port, which has no chain"
    }
}

# CHAIN ORDER
# Core flops fall into eight strips of equal count from west to east. Each strip runs north to south in its
# west half and back north in its east half, so both ends of a chain lie near the north edge.
proc serpentine {group} {
    set sorted [lsort -integer -index 0 $group]
    set half [expr {[llength $sorted] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $sorted $half end]]
    set order {}
    foreach item [concat $down $up] {
        lappend order {*}[lindex $item 2]
    }
    return $order
}

set core_strings [lsort -integer -index 0 $strings(clk_core)]
set core_count 0
foreach item $core_strings {
    incr core_count [llength [lindex $item 2]]
}
set chain_index 0
set group {}
set filled 0
foreach item $core_strings {
    lappend group $item
    incr filled [llength [lindex $item 2]]
    if {$chain_index < 7 && $filled >= ($chain_index + 1) * $core_count / 8.0} {
        set chain($chain_index) [serpentine $group]
        incr chain_index
        set group {}
    }
}
set chain($chain_index) [serpentine $group]
for {incr chain_index} {$chain_index < 8} {incr chain_index} {
    set chain($chain_index) {}
}
set chain(8) [serpentine $strings(clk_conv)]

# CHAIN ENDS
# Each chain ends on a flop with an asynchronous reset, so that scan_out is known after reset in functional
# mode. The reset flop nearest the end of the order moves there, unless it belongs to a synchronizer string.
proc end_on_reset {order stringed} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {[dict exists $stringed $inst]} continue
        if {[regexp {__sdf[rs]tp_} [[$inst getMaster] getName]]} {
            return [concat [lreplace $order $index $index] [list $inst]]
        }
    }
    error "scan_stitch: a chain has no flop with an asynchronous reset to end on"
}

set stringed [dict create]
foreach inst [concat [array names follower] [array names led]] {
    dict set stringed $inst 1
}

# A strip that holds only flops without a reset, as over the accumulator bank, takes the nearest free reset
# flop of a chain that has more than one.
proc reset_flops {order stringed} {
    set found {}
    foreach inst $order {
        if {![dict exists $stringed $inst] && [regexp {__sdf[rs]tp_} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

for {set index 0} {$index <= 8} {incr index} {
    if {[llength $chain($index)] == 0 || [llength [reset_flops $chain($index) $stringed]] > 0} continue
    lassign [location [lindex $chain($index) end]] end_x end_y
    set best ""
    for {set donor 0} {$donor <= 8} {incr donor} {
        if {$donor == $index || ($donor == 8) != ($index == 8)} continue
        set candidates [reset_flops $chain($donor) $stringed]
        if {[llength $candidates] < 2} continue
        foreach inst $candidates {
            lassign [location $inst] x y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
                set best_donor $donor
            }
        }
    }
    if {$best eq ""} {
        error "scan_stitch: chain $index has no flop with an asynchronous reset and no chain can spare one"
    }
    set chain($best_donor) [lsearch -all -inline -not -exact $chain($best_donor) $best]
    lappend chain($index) $best
    puts [format "scan_stitch: chain %d borrows %s from chain %d, %.0f um from its end" $index [$best getName] \
        $best_donor [expr {$best_distance / 1000.0}]]
}

for {set index 0} {$index <= 8} {incr index} {
    if {[llength $chain($index)] > 0} {
        set chain($index) [end_on_reset $chain($index) $stringed]
    }
}

# STITCHING
# A port buffer stands between every scan port and its chain. The RTL ties scan_out low, and those ties go.
proc drop_ties {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {__conb_} [[$inst getMaster] getName]]} continue
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

proc port_buffer {port_name side} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    drop_ties $port_net
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {__buf_} [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    # Names without brackets: sign-off did not find scan_port_buffer_scan_out[8] in its own SPEF (run 10).
    set plain_name [regsub -all {[][]} $port_name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_port_buffer_$plain_name"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "scan_port_net_$plain_name"]
    if {$side eq "in"} {
        foreach iterm [$port_net getITerms] {
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm X] connect $port_net
        [$buffer findITerm A] connect $inner
    }
    return $buffer
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    return [$iterm getNet]
}

unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_nets scan_en]
port_buffer scan_en in

for {set index 0} {$index <= 8} {incr index} {
    if {[llength $chain($index)] == 0} {
        error "scan_stitch: chain $index is empty"
    }
    set source [[[port_buffer "scan_in\[$index\]" in] findITerm X] getNet]
    foreach inst $chain($index) {
        [$inst findITerm SCD] connect $source
        set source [output_net $inst]
    }
    set out_buffer [port_buffer "scan_out\[$index\]" out]
    set old_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] connect $source
    if {$old_net ne "NULL"} {
        drop_ties $old_net
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    puts "scan_stitch: chain $index has [llength $chain($index)] flops"
}

proc fail {message} {
    puts "HOLD AREA FAIL: $message"
    exit 2
}

foreach name {DATABASE LIMIT_PCT SPEC_LIMIT_PCT FROZEN_AIM_PCT CLOCK_PORTS REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set; run scripts/hold_area.sh"
    }
}
if {![file exists $::env(DATABASE)]} {
    fail "no database at $::env(DATABASE)"
}
if {[catch {read_db $::env(DATABASE)} message]} {
    fail "cannot read $::env(DATABASE): $message"
}
set block [[[ord::get_db] getChip] getBlock]

# CLOCK TREE
# A built tree leaves each clock port driving buffers or inverters only. Before clock tree synthesis the port
# net reaches register clock pins directly, and hold is not yet repaired.
set unbuilt {}
foreach port $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "the database has no clock port $port"
    }
    set sinks 0
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr sinks
        if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s)[a-z0-9]*_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            incr direct
        }
    }
    if {$direct > 0} {
        lappend unbuilt "$port reaches $direct of $sinks sinks without a buffer"
    }
}

# CELLS
# Hold repair names its buffers hold<N> (the resizer's makeUniqueInstName("hold")). Fill, tap and decap cells
# and the macros are left out of the cell area, and antenna diodes count as cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set odd_holds {}
set banned [dict create]
set banned_instances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master isPad]} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {__(fill|tapvpwrvgnd|decap)_} $master_name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {(^|/)hold[0-9]+$} $name]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters $master_name
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf4s|dlybuf)[a-z0-9]*_[0-9]+$} $master_name]} {
            lappend odd_holds "$name ($master_name)"
        }
    }
    if {[regexp {__(dlygate4sd[0-9]+_[0-9]+|dlymetal6s[0-9]+s_[0-9]+|clkdlybuf4s[0-9]+_[0-9]+|xor2_1|xnor2_1|xor3_1|mux4_1)$} \
             $master_name]} {
        dict incr banned $master_name
        lappend banned_instances "$name $master_name"
    }
}
if {$cell_area <= 0.0} {
    fail "the database has no standard cells"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set hold_area [expr {$hold_area / $dbu / $dbu}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]

# REPORT
puts "database:        $::env(DATABASE)"
puts [format "cell area:       %.1f um2 (no fill, tap, decap or macros)" $cell_area]
puts [format "hold buffers:    %d instances named hold<N>, %.1f um2" $hold_count $hold_area]
dict for {master count} $hold_masters {
    puts [format "                 %6d %s" $count $master]
}
puts [format "hold area:       %.2f%% of cell area" $hold_pct]
puts [format "limit:           %.2f%% (the specification's), frozen aim %.2f%%" $::env(SPEC_LIMIT_PCT) $::env(FROZEN_AIM_PCT)]
if {[llength $odd_holds] > 0} {
    puts "not buffers:     [join $odd_holds {, }]"
}

set report [open $::env(REPORT) w]
foreach line $banned_instances {
    puts $report $line
}
close $report
if {[dict size $banned] == 0} {
    puts "banned cells:    none"
} else {
    puts "banned cells:    [llength $banned_instances] instances (information; listed in $::env(REPORT))"
    dict for {master count} $banned {
        puts [format "                 %6d %s" $count $master]
    }
}

# VERDICT
if {[llength $unbuilt] > 0} {
    puts "clock tree:      not built ([join $unbuilt {; }])"
    fail "no clock tree is built, so hold is not yet repaired; the check needs a database after clock tree synthesis"
}
puts "clock tree:      built"
if {$hold_pct > $::env(LIMIT_PCT)} {
    puts [format "HOLD AREA FAIL: %.2f%% of cell area is over %.2f%%" $hold_pct $::env(LIMIT_PCT)]
    exit 1
}
if {$hold_pct > $::env(FROZEN_AIM_PCT)} {
    puts [format "frozen aim:      missed, %.2f%% is over %.2f%%" $hold_pct $::env(FROZEN_AIM_PCT)]
} else {
    puts "frozen aim:      met"
}
puts [format "HOLD AREA PASS: %.2f%% of cell area, limit %.2f%%" $hold_pct $::env(LIMIT_PCT)]

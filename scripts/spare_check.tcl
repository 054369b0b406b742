proc cannot_run {message} {
    puts "SPARE CHECK FAIL: cannot run: $message"
    exit 2
}
foreach name {DATABASE ISLANDS} {
    if {![info exists ::env($name)]} {
        cannot_run "$name is not set; run scripts/spare_check.sh"
    }
}
if {![file isfile $::env(DATABASE)]} {
    cannot_run "no database at $::env(DATABASE)"
}
if {[catch {read_db $::env(DATABASE)} message]} {
    cannot_run "cannot read $::env(DATABASE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    cannot_run "$::env(DATABASE) holds no block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {150 * $dbu}]

# SPARE STATE
# One line a spare: master, location, orientation and the net of every signal pin. The comparison with a frozen
# database goes through this file, since one session holds one database.
proc spare_state {inst} {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
            [$inst getITerms]] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend state "[[$iterm getMTerm] getName]=[expr {$net eq {NULL} ? {-} : [$net getName]}]"
    }
    return $state
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spares [$inst getName] $inst
    }
}
if {[info exists ::env(STATE_OUTPUT)]} {
    set output [open $::env(STATE_OUTPUT) w]
    foreach name [lsort [dict keys $spares]] {
        puts $output [concat $name [spare_state [dict get $spares $name]]]
    }
    close $output
    puts "spare_check: [dict size $spares] spares written to $::env(STATE_OUTPUT)"
    exit 0
}

# ISLAND LIST
if {![file isfile $::env(ISLANDS)]} {
    cannot_run "no island list at $::env(ISLANDS)"
}
set file [open $::env(ISLANDS)]
set islands {}
foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 9 || ![regexp {^[0-9]{3}$} [lindex $line 0]]} {
        cannot_run "unparsed line in $::env(ISLANDS): $line"
    }
    lappend islands [lindex $line 0]
}
close $file
if {[llength $islands] == 0} {
    cannot_run "$::env(ISLANDS) lists no islands"
}

set failures {}
proc miss {item message} {
    global failures
    lappend failures "$item: $message"
}

proc first {items} {
    set shown [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} {
        append shown ", ..."
    }
    return $shown
}

# ISLAND MIX AND NAMES
set mix {
    inv_0 inv_2  inv_1 inv_2  nand2_0 nand2_2  nand2_1 nand2_2  nor2_0 nor2_2  nor2_1 nor2_2
    a21oi_0 a21oi_2  o21ai_0 o21ai_2  nand3_0 nand3_2  nor3_0 nor3_2  xor2_0 xor2_2  xnor2_0 xnor2_2  mux2_0 mux2_2
    diode_0 diode_2  diode_1 diode_2
    holdbuf_0 buf_1  holdbuf_1 buf_1  buf_0 buf_4  clkbuf_0 clkbuf_4  dfrtp_0 dfrtp_2  dfrtp_1 dfrtp_2
    tie_0 conb_1  tie_1 conb_1
}
set missing {}
set wrong_master {}
set unlisted {}
dict for {name inst} $spares {
    if {![regexp {^spare_i([0-9]{3})_([a-z0-9]+_[0-9]+)$} $name -> index suffix]
            || $index ni $islands || ![dict exists $mix $suffix]} {
        lappend unlisted $name
    }
}
set complete 0
foreach index $islands {
    set whole 1
    dict for {suffix cell} $mix {
        set name spare_i${index}_$suffix
        if {![dict exists $spares $name]} {
            lappend missing $name
            set whole 0
        } elseif {[[[dict get $spares $name] getMaster] getName] ne "sky130_fd_sc_hd__$cell"} {
            lappend wrong_master "$name is [[[dict get $spares $name] getMaster] getName]"
            set whole 0
        }
    }
    incr complete $whole
}
puts "islands: $complete of [llength $islands] complete, [dict size $spares] spare cells"
if {[llength $missing] > 0} {
    miss islands "[llength $missing] spares missing: [first $missing]"
}
if {[llength $wrong_master] > 0} {
    miss islands "[llength $wrong_master] spares of the wrong cell: [first $wrong_master]"
}
if {[llength $unlisted] > 0} {
    miss islands "[llength $unlisted] spares outside the list and mix: [first $unlisted]"
}

# BANNED CELLS
set banned {}
dict for {name inst} $spares {
    set master_name [[$inst getMaster] getName]
    if {[regexp {__(dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|xor2_1|xnor2_1|xor3_1|mux4_1)(_[0-9]+)?$} \
            $master_name]} {
        lappend banned "$name ($master_name)"
    }
}
puts "banned: [llength $banned] spares of a banned cell"
if {[llength $banned] > 0} {
    miss banned "[first $banned]"
}

# USED SPARES
# A metal-only change lists the spares that it uses. Their pins leave the tie-off item, and each listed name
# must be a spare with at least one pin off its tie nets.
set used [dict create]
if {[info exists ::env(USED_LIST)] && $::env(USED_LIST) ne ""} {
    if {![file isfile $::env(USED_LIST)]} {
        cannot_run "no list of used spares at $::env(USED_LIST)"
    }
    set file [open $::env(USED_LIST)]
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        if {[llength $line] != 1} {
            cannot_run "unparsed line in $::env(USED_LIST): $line"
        }
        dict set used $line 1
    }
    close $file
}

# TIE-OFF AND OPEN OUTPUTS
# Flops take data and clock from tie cell 1's LO and reset from its HI, every other input tie cell 0's LO. A
# tie net reaches its own island alone.
set tie_problems {}
set placement_problems {}
set still_tied {}
dict for {name inst} $spares {
    if {![regexp {^spare_i([0-9]{3})_([a-z0-9]+)_([0-9]+)$} $name -> index kind]} continue
    if {![$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
        lappend placement_problems "$name is [$inst getPlacementStatus]"
    }
    set spare_problems {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$kind eq "tie"} {
            set expected [dict get {0,LO spare_i@_tie0_lo 0,HI {no net} 1,LO spare_i@_tie1_lo 1,HI spare_i@_tie1_hi} \
                [string index $name end],$pin]
        } elseif {[$iterm isOutputSignal]} {
            set expected "no net"
        } elseif {$kind eq "dfrtp"} {
            set expected [expr {$pin eq "RESET_B" ? "spare_i@_tie1_hi" : "spare_i@_tie1_lo"}]
        } else {
            set expected spare_i@_tie0_lo
        }
        set expected [string map [list @ $index] $expected]
        if {$net_name ne $expected} {
            lappend spare_problems "$name/$pin on $net_name, not $expected"
        }
    }
    if {![dict exists $used $name]} {
        lappend tie_problems {*}$spare_problems
    } elseif {[llength $spare_problems] == 0} {
        lappend still_tied $name
    }
}
set not_spares {}
dict for {name flag} $used {
    if {![dict exists $spares $name] || ![regexp {^spare_i[0-9]{3}_[a-z0-9]+_[0-9]+$} $name]} {
        lappend not_spares $name
    }
}
foreach net [$block getNets] {
    if {![regexp {^spare_i([0-9]{3})_tie[01]_(lo|hi)$} [$net getName] -> index]} continue
    foreach iterm [$net getITerms] {
        if {![string match spare_i${index}_* [[$iterm getInst] getName]]} {
            lappend tie_problems "[$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend tie_problems "[$net getName] reaches a port"
    }
}
puts "ties: [llength $tie_problems] spare pins off their tie nets or outputs connected"
if {[llength $tie_problems] > 0} {
    miss ties "[llength $tie_problems] problems: [first $tie_problems]"
}
if {[dict size $used] > 0} {
    puts "used: [dict size $used] spares listed as used and left out of the tie-off item"
}
if {[llength $still_tied] > 0} {
    miss used "[llength $still_tied] listed spares still on their tie nets: [first $still_tied]"
}
if {[llength $not_spares] > 0} {
    miss used "[llength $not_spares] listed names are no spare: [first $not_spares]"
}
puts "placement: [llength $placement_problems] spares not fixed"
if {[llength $placement_problems] > 0} {
    miss placement "[first $placement_problems]"
}

# SRAM CHANNELS
# A channel is the region between the facing edges of two macros under 150 um apart, over the stretch where the
# edges face each other, as scripts/spare_islands.py finds it. Islands stay out of channels and 10 um clear of
# every macro, and channel cells are reached from the islands at the mouths.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set channel_width [expr {150 * $dbu}]
set channels {}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        lassign [lindex $macros $first] axl ayl axh ayh
        lassign [lindex $macros $second] bxl byl bxh byh
        set low [expr {max($ayl, $byl)}]
        set high [expr {min($ayh, $byh)}]
        if {$low < $high} {
            set gap_xl [expr {$axh <= $bxl ? $axh : $bxh}]
            set gap_xh [expr {$axh <= $bxl ? $bxl : $axl}]
            if {$gap_xh > $gap_xl && $gap_xh - $gap_xl < $channel_width} {
                lappend channels [list $gap_xl $low $gap_xh $high]
            }
        }
        set low [expr {max($axl, $bxl)}]
        set high [expr {min($axh, $bxh)}]
        if {$low < $high} {
            set gap_yl [expr {$ayh <= $byl ? $ayh : $byh}]
            set gap_yh [expr {$ayh <= $byl ? $byl : $ayl}]
            if {$gap_yh > $gap_yl && $gap_yh - $gap_yl < $channel_width} {
                lappend channels [list $low $gap_yl $high $gap_yh]
            }
        }
    }
}
proc in_channel {x y} {
    global channels
    foreach channel $channels {
        lassign $channel xl yl xh yh
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
            return 1
        }
    }
    return 0
}
puts "channels: [llength $channels] SRAM channels between macros under 150 um apart"

# ISLAND BOXES
# The box round each island's cells, and its centre.
set island_boxes [dict create]
dict for {name inst} $spares {
    if {![regexp {^spare_i([0-9]{3})_} $name -> index]} continue
    set box [$inst getBBox]
    if {[dict exists $island_boxes $index]} {
        lassign [dict get $island_boxes $index] xl yl xh yh
        dict set island_boxes $index [list [expr {min($xl, [$box xMin])}] [expr {min($yl, [$box yMin])}] \
            [expr {max($xh, [$box xMax])}] [expr {max($yh, [$box yMax])}]]
    } else {
        dict set island_boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set centres {}
dict for {index box} $island_boxes {
    lassign $box xl yl xh yh
    lappend centres [list $index [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]]
}

# CLEARANCE
set clearance [expr {10 * $dbu}]
set crowded {}
dict for {index box} $island_boxes {
    lassign $box xl yl xh yh
    foreach macro $macros {
        lassign $macro mxl myl mxh myh
        set dx [expr {max($mxl - $xh, $xl - $mxh, 0)}]
        set dy [expr {max($myl - $yh, $yl - $myh, 0)}]
        if {hypot($dx, $dy) < $clearance} {
            lappend crowded [format "island %s %.1f um from a macro" $index [expr {hypot($dx, $dy) / $dbu}]]
        }
    }
    foreach channel $channels {
        lassign $channel cxl cyl cxh cyh
        if {$xl < $cxh && $cxl < $xh && $yl < $cyh && $cyl < $yh} {
            lappend crowded "island $index in a channel"
        }
    }
}
puts "clearance: [llength $crowded] islands in an SRAM channel or within 10 um of a macro"
if {[llength $crowded] > 0} {
    miss clearance "[first $crowded]"
}

# REACH
# Every cell that is not a spare, tap, fill or decap lies within 150 um Manhattan of an island centre, or
# within 800 um if it is in a channel. Cells are sorted into 50 um squares, each with the islands that can reach
# some point of it, so that the nearest of those is the nearest island whenever it is within 150 um.
set channel_reach [expr {800 * $dbu}]
set square [expr {50 * $dbu}]
set candidates [dict create]
proc square_islands {column row} {
    global square centres reach candidates
    set key $column,$row
    if {![dict exists $candidates $key]} {
        set xl [expr {$column * $square}]
        set yl [expr {$row * $square}]
        set found {}
        foreach centre $centres {
            lassign $centre index x y
            set dx [expr {max($xl - $x, $x - ($xl + $square), 0)}]
            set dy [expr {max($yl - $y, $y - ($yl + $square), 0)}]
            if {$dx + $dy <= $reach} {
                lappend found $centre
            }
        }
        dict set candidates $key $found
    }
    return [dict get $candidates $key]
}

proc nearest_island {x y centres} {
    set nearest ""
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

if {[llength $centres] == 0} {
    miss reach "no island in the database to measure the reach from"
    set centres [list [list none -1000000000 -1000000000]]
}
set checked 0
set channel_checked 0
set out_of_reach {}
set channel_far {}
set worst [list "" -1]
set channel_worst [list "" -1]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {[regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        cannot_run "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[in_channel $x $y]} {
        incr channel_checked
        set nearest [nearest_island $x $y $centres]
        if {$nearest > [lindex $channel_worst 1]} {
            set channel_worst [list [$inst getName] $nearest]
        }
        if {$nearest > $channel_reach} {
            lappend channel_far [list [$inst getName] $nearest]
        }
        continue
    }
    incr checked
    set nearest [nearest_island $x $y [square_islands [expr {$x / $square}] [expr {$y / $square}]]]
    if {$nearest eq "" || $nearest > $reach} {
        set nearest [nearest_island $x $y $centres]
        lappend out_of_reach [list [$inst getName] $nearest]
    }
    if {$nearest > [lindex $worst 1]} {
        set worst [list [$inst getName] $nearest]
    }
}
if {$checked == 0} {
    cannot_run "no placed cells to measure the reach of"
}

proc reach_line {label far count limit worst} {
    global dbu
    lassign $worst worst_name worst_distance
    set worst_text [expr {$worst_name eq "" ? "" : [format ", worst %s at %.1f um" $worst_name \
        [expr {$worst_distance / double($dbu)}]]}]
    if {[llength $far] > 0} {
        return [format "%d of %d cells %s beyond %d um of an island centre%s" [llength $far] $count $label $limit $worst_text]
    }
    return [format "all %d cells %s within %d um of an island centre%s" $count $label $limit $worst_text]
}
set line [reach_line "outside the channels" $out_of_reach $checked 150 $worst]
puts "reach: $line"
if {[llength $out_of_reach] > 0} {
    miss reach $line
}
set line [reach_line "in the channels" $channel_far $channel_checked 800 $channel_worst]
puts "reach in channels: $line"
if {[llength $channel_far] > 0} {
    miss "reach in channels" $line
}
if {[info exists ::env(REACH_LIST)]} {
    set output [open $::env(REACH_LIST) w]
    foreach item [lsort -integer -decreasing -index 1 [concat $out_of_reach $channel_far]] {
        puts $output [format "%s %.1f" [lindex $item 0] [expr {[lindex $item 1] / double($dbu)}]]
    }
    close $output
}

# AGAINST THE FROZEN DATABASE
if {[info exists ::env(FROZEN_STATE)]} {
    set file [open $::env(FROZEN_STATE)]
    set frozen [dict create]
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} continue
        dict set frozen [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    if {[dict size $frozen] == 0} {
        cannot_run "the frozen database's spare state $::env(FROZEN_STATE) is empty"
    }
    set changes [dict create gone {} added {} master {} place {} pins {}]
    dict for {name state} $frozen {
        if {![dict exists $spares $name]} {
            dict lappend changes gone $name
            continue
        }
        set now [spare_state [dict get $spares $name]]
        if {[lindex $now 0] ne [lindex $state 0]} {
            dict lappend changes master "$name [lindex $state 0] -> [lindex $now 0]"
        } elseif {[lrange $now 1 3] ne [lrange $state 1 3]} {
            dict lappend changes place "$name ([join [lrange $state 1 3]] -> [join [lrange $now 1 3]])"
        } elseif {$now ne $state} {
            dict lappend changes pins "$name"
        }
    }
    dict for {name inst} $spares {
        if {![dict exists $frozen $name]} {
            dict lappend changes added $name
        }
    }
    set changed 0
    dict for {kind items} $changes {
        incr changed [llength $items]
    }
    puts "against: [dict size $frozen] frozen spares, $changed changed"
    foreach {kind label} {gone "missing" added "not in the frozen database" master "of another cell"
            place "moved or turned" pins "with another net on a pin"} {
        set items [dict get $changes $kind]
        if {[llength $items] > 0} {
            miss changed "[llength $items] spares $label: [first $items]"
        }
    }
}

foreach failure $failures {
    puts "SPARE CHECK FAIL: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "SPARE CHECK PASS"
exit 0

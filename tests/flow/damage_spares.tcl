read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {150 * $dbu}]

proc island_centre {index} {
    set xl ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_i${index}_* [$inst getName]]} continue
        set box [$inst getBBox]
        if {$xl eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
        }
        set xl [expr {min($xl, [$box xMin])}]
        set yl [expr {min($yl, [$box yMin])}]
        set xh [expr {max($xh, [$box xMax])}]
        set yh [expr {max($yh, [$box yMax])}]
    }
    if {$xl eq ""} {
        error "damage_spares: island $index has no cells"
    }
    return [list [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]]
}

# ISLANDS FROM THE LIST
# The island removed is an even one with no odd island in its reach, the one with the most cells in reach, so
# that the cells round its centre lose their cover.
set file [open flow/spare_islands.txt]
set islands {}
foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend islands $line
}
close $file
set removed ""
foreach line $islands {
    lassign $line index i j colour x y moved count
    if {$colour ne "even"} continue
    set alone 1
    foreach other $islands {
        lassign $other other_index other_i other_j other_colour other_x other_y
        if {$other_colour eq "odd" && abs($other_x - $x) + abs($other_y - $y) <= 150} {
            set alone 0
        }
    }
    if {$alone && ($removed eq "" || $count > $removed_count)} {
        set removed $index
        set removed_count $count
    }
}
if {$removed eq ""} {
    error "damage_spares: no even island stands alone"
}
set others {}
foreach line $islands {
    if {[lindex $line 0] ne $removed} {
        lappend others [lindex $line 0]
    }
}

# A CELL LEFT WITHOUT COVER
lassign [island_centre $removed] removed_x removed_y
set centres {}
foreach index $others {
    lappend centres [island_centre $index]
}
set uncovered ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    if {[regexp {__(tapvpwrvgnd|fill|decap)_} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $removed_x) + abs($y - $removed_y) > $reach} continue
    set covered 0
    foreach centre $centres {
        if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        set uncovered [$inst getName]
        break
    }
}
if {$uncovered eq ""} {
    error "damage_spares: removing island $removed leaves every cell covered"
}

# ISLAND REMOVED
# The database refuses to change a dont_touch cell or net, so each damage lifts the flag first.
set removed_nets {}
foreach net [$block getNets] {
    if {[string match spare_i${removed}_tie* [$net getName]]} {
        $net setDoNotTouch 0
        lappend removed_nets $net
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_i${removed}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net $removed_nets {
    odb::dbNet_destroy $net
}
puts "removed island: $removed"
puts "uncovered cell: $uncovered"

# A SPARE SWAPPED TO A BANNED CELL
set swapped spare_i[lindex $others 0]_xor2_0
[$block findInst $swapped] setDoNotTouch 0
[$block findInst $swapped] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__xor2_1]
puts "banned spare: $swapped"

# A SPARE INPUT ON ANOTHER ISLAND'S TIE NET
set rewired spare_i[lindex $others 1]_nand2_0
[$block findInst $rewired] setDoNotTouch 0
set iterm [[$block findInst $rewired] findITerm A]
[$iterm getNet] setDoNotTouch 0
$iterm disconnect
set other_net [$block findNet spare_i[lindex $others 2]_tie0_lo]
$other_net setDoNotTouch 0
$iterm connect $other_net
puts "rewired pin: $rewired/A"

# A SPARE MOVED BY ONE SITE
set moved spare_i[lindex $others 3]_inv_0
set inst [$block findInst $moved]
$inst setDoNotTouch 0
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 460}] $y
$inst setPlacementStatus LOCKED
puts "moved spare: $moved"

# A SPARE TAKEN INTO USE
# Its input leaves the tie net for a net of its own, as a metal-only change would connect it.
set taken spare_i[lindex $others 4]_nor2_0
set iterm [[$block findInst $taken] findITerm A]
[$block findInst $taken] setDoNotTouch 0
[$iterm getNet] setDoNotTouch 0
$iterm disconnect
$iterm connect [odb::dbNet_create $block damage_taken_spare]
puts "used spare: $taken"
puts "tied spare: spare_i[lindex $others 5]_nor2_0"

write_db $::env(DAMAGED_DB)

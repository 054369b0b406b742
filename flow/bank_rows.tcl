# The accumulator bank's array is set out by one rule, which bank_array.tcl places the registers by and
# spare_cells.tcl keeps the islands off. bank_layout returns a dict: words, one {row_y row} entry a word, the
# lower left corner of every register and gate in word order, and the x extent of the whole array.
proc ::bank_layout {block} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # WORDS
    # Real and imaginary words of one term share their read selects, so they take neighbouring rows.
    set words {}
    for {set term 0} {$term < 90} {incr term} {
        lappend words "term\\\[$term\\\].real_value"
        if {[$block findInst "u_adapt/bank/term\\\[$term\\\].complex.imag_gate/u_gate"] ne "NULL"} {
            lappend words "term\\\[$term\\\].complex.imag_value"
        }
    }
    if {[llength $words] != 168} {
        error "bank_layout: expected 168 words, found [llength $words]"
    }

    # ARRAY OUTLINE
    # Columns follow the tap pitch of 27.6 um, so that every register sits just right of a tap. Words take every
    # other row, which leaves the rows between for the read trees.
    set column_count 40
    set center_x 1890.0
    set top_y 1900.0
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

    set taps_by_row [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__tapvpwrvgnd_1"} continue
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }

    set word_rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set bbox [$row getBBox]
        if {$row_y / double($dbu) > $top_y - $row_height} continue
        if {[$bbox xMin] > ($center_x - 600.0) * $dbu || [$bbox xMax] < ($center_x + 600.0) * $dbu} continue
        lappend word_rows [list $row_y $row]
    }
    set word_rows [lsort -integer -decreasing -index 0 $word_rows]
    set chosen {}
    for {set index 0} {$index < 2 * [llength $words]} {incr index 2} {
        lappend chosen [lindex $word_rows $index]
    }
    if {[llength $chosen] != [llength $words] || [lindex $chosen end] eq ""} {
        error "bank_layout: found [llength $word_rows] rows below $top_y um, need [expr {2 * [llength $words]}]"
    }

    # REGISTER AND GATE SITES
    # A word's gate sits in its row between the two middle columns.
    set tap_width [[[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1] getWidth]
    set flop_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_1]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set registers {}
    set gates {}
    set x_min ""
    set x_max ""
    foreach word $words entry $chosen {
        lassign $entry row_y row
        set taps [lsort -integer [dict get $taps_by_row $row_y]]
        set first [lsearch -bisect -integer $taps [expr {int(($center_x - 0.5 * $column_count * 27.6) * $dbu)}]]
        incr first
        for {set bit 0} {$bit < $column_count} {incr bit} {
            set inst [$block findInst "u_adapt/bank/$word\\\[$bit\\\]\$_DFF_P_"]
            if {$inst eq "NULL"} {
                error "bank_layout: no register u_adapt/bank/$word\[$bit\]"
            }
            set tap_x [lindex $taps [expr {$first + $bit}]]
            if {$tap_x eq ""} {
                error "bank_layout: row at [expr {$row_y / double($dbu)}] um has no tap for column $bit"
            }
            set x [expr {$tap_x + $tap_width}]
            lappend registers [list $inst $x $row_y]
            set x_min [expr {$x_min eq "" ? $tap_x : min($x_min, $tap_x)}]
            set x_max [expr {$x_max eq "" ? $x + [[$inst getMaster] getWidth] : max($x_max, $x + [[$inst getMaster] getWidth])}]
        }

        regsub {_value$} $word {_gate/u_gate} gate_name
        set gate [$block findInst "u_adapt/bank/$gate_name"]
        if {$gate eq "NULL"} {
            error "bank_layout: no clock gate u_adapt/bank/$gate_name"
        }
        set gap_x [expr {[lindex $taps [expr {$first + $column_count / 2 - 1}]] + $tap_width + [$flop_master getWidth]}]
        lappend gates [list $gate [expr {$gap_x + 3 * $site_width}] $row_y]
    }
    return [dict create words $words rows $chosen registers $registers gates $gates \
        column_count $column_count top_y $top_y x_min $x_min x_max $x_max]
}

source [file join [file dirname [info script]] bank_rows.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank [bank_layout $block]

# SITES ALREADY TAKEN
# Spare islands are fixed before this step and must have kept off every word row over the array. A fixed cell
# on a register or gate site means that spare_cells.tcl and this script no longer share the array's rule.
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} continue
    set box [$inst getBBox]
    dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set clashes {}
foreach item [concat [dict get $bank registers] [dict get $bank gates]] {
    lassign $item inst x y
    if {![dict exists $fixed_by_row $y]} continue
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    foreach span [dict get $fixed_by_row $y] {
        if {[lindex $span 0] < $right && $x < [lindex $span 1]} {
            lappend clashes "[lindex $span 2] on the site of [$inst getName]"
        }
    }
}
if {[llength $clashes] > 0} {
    error "bank_array: [llength $clashes] fixed cells stand on the array's sites, first [lindex $clashes 0]"
}

# PLACEMENT
# One word to a row and one bit to a column, FIRM through global placement until global_place_post.tcl releases
# them. Left to the placer, the registers gathered by bit, so every word's clock and select nets spanned the
# bank and global routing overflowed there. Placed freely, all 168 word gates gathered at the east edge of the
# array, and every word clock entered its row from there.
set rows [dict create]
foreach entry [dict get $bank rows] {
    dict set rows [lindex $entry 0] [lindex $entry 1]
}
set placed 0
foreach item [concat [dict get $bank registers] [dict get $bank gates]] {
    lassign $item inst x y
    $inst setOrient [[dict get $rows $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
}
set bottom_y [expr {[lindex [dict get $bank rows] end 0] / double($dbu)}]
puts [format "bank_array: %d registers and their word gates in %d rows from y %.2f to %.2f um, %d columns, x %.2f to %.2f um" \
    [llength [dict get $bank registers]] [llength [dict get $bank rows]] $bottom_y [dict get $bank top_y] \
    [dict get $bank column_count] [expr {[dict get $bank x_min] / double($dbu)}] [expr {[dict get $bank x_max] / double($dbu)}]]

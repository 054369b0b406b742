set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gcell [expr {round(6.9 * $dbu)}]  ;# 15 met2 pitches, the router's tile on this kit

proc cut_rows_in {block xl yl xh yh} {
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $yl || [$box yMin] >= $yh || [$box xMax] <= $xl || [$box xMin] >= $xh} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] row_x row_y
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set left_sites [expr {($xl - $row_x) / $site_width}]
        set right_x [expr {$row_x + int(ceil(double($xh - $row_x) / $site_width)) * $site_width}]
        set right_sites [expr {([$box xMax] - $right_x) / $site_width}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient $direction $left_sites $site_width
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $right_x $row_y $orient $direction $right_sites $site_width
        }
        incr cut
    }
    return $cut
}

# NORTH PIN EDGES
# The global router blocks every vertical edge of a gcell row that a macro obstruction reaches into, less one
# track for each pin. The SRAM obstructions stop 0.62 um inside the top edge, so the row holding a north pin edge
# is blocked over the whole macro width and a cell placed there has no vertical track out. The rows are cut from
# the pin edge up to the first gcell boundary beyond the obstruction.
set ::pin_edge_keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]

    set pin_y_sum 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        incr pin_y_sum $y
        incr pin_count
    }
    if {$pin_count == 0 || $pin_y_sum / $pin_count < ([$box yMin] + [$box yMax]) / 2} continue

    # Only the four upright orientations occur; R180 and MX turn the master upside down.
    set orient [$inst getOrient]
    if {$orient ni {R0 R180 MX MY}} {
        error "pin_edge_rows: [$inst getName] is placed $orient"
    }
    set flipped [expr {$orient in {R180 MX}}]
    set obstruction_top [$box yMin]
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getType] ne "ROUTING"} continue
        if {$flipped} {
            set top [expr {[$box yMin] + [$master getHeight] - [$obstruction yMin]}]
        } else {
            set top [expr {[$box yMin] + [$obstruction yMax]}]
        }
        set obstruction_top [expr {max($obstruction_top, $top)}]
    }
    set keepout_top [expr {($obstruction_top / $gcell + 1) * $gcell}]
    set rows [cut_rows_in $block [$box xMin] [$box yMax] [$box xMax] $keepout_top]
    lappend ::pin_edge_keepouts [list [$box xMin] [$box yMax] [$box xMax] $keepout_top]
    puts [format "pin_edge_rows: %s obstruction ends at %.2f um, rows cut up to %.2f um (%d rows)" \
        [$inst getName] [expr {$obstruction_top / double($dbu)}] [expr {$keepout_top / double($dbu)}] $rows]
}

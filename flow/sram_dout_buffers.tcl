set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gcell [expr {round(6.9 * $dbu)}]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set input_box [[$buffer_master findMTerm A] getBBox]
set input_offset [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
set buffer_width [$buffer_master getWidth]

# FIXED CELLS BY ROW
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest row outside the macro edge that the pin stands on, in the direction the pin faces.
proc row_beyond_edge {block pin_x edge_y facing} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$pin_x < [$box xMin] || $pin_x >= [$box xMax]} continue
        if {$facing eq "north" && [$box yMin] >= $edge_y} {
            if {$best eq "" || [$box yMin] < [[$best getBBox] yMin]} {
                set best $row
            }
        }
        if {$facing eq "south" && [$box yMax] <= $edge_y} {
            if {$best eq "" || [$box yMax] > [[$best getBBox] yMax]} {
                set best $row
            }
        }
    }
    return $best
}

# DATA OUTPUT BUFFERS
# The resizer adds no buffer on a macro output, so each data output drives one buf_4 at its pin, and the wire
# beyond it is repaired as any other net.
set added 0
set kept 0
set new_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin_name [[$iterm getMTerm] getName]
        if {![string match {dout*} $pin_name]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        # A net that already runs from the pin to one dont_touch buffer is left as it is.
        set loads [lsearch -all -inline -not [$net getITerms] $iterm]
        if {[$net isDoNotTouch] && [llength $loads] == 1 && [[lindex $loads 0] getInst] ne "NULL"
            && [[[lindex $loads 0] getInst] isDoNotTouch]} {
            incr kept
            continue
        }

        lassign [$iterm getAvgXY] found pin_x pin_y
        if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
            set facing north
            set edge_y [$box yMax]
        } else {
            set facing south
            set edge_y [$box yMin]
        }
        set row [row_beyond_edge $block $pin_x $edge_y $facing]
        if {$row eq ""} {
            error "sram_dout_buffers: no row beyond the $facing edge of [$inst getName] at its $pin_name"
        }
        # Sites by distance from the pin, those with the input in the pin's gcell column first, since the router
        # leaves a pin edge one track for each pin and nothing beside it.
        set site_width [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set row_box [$row getBBox]
        set column [expr {$pin_x / $gcell}]
        set candidates {}
        for {set step -24} {$step <= 24} {incr step} {
            set x [expr {$row_x + (($pin_x - $input_offset - $row_x) / $site_width + $step) * $site_width}]
            if {$x < [$row_box xMin] || $x + $buffer_width > [$row_box xMax]} continue
            set outside [expr {($x + $input_offset) / $gcell != $column}]
            lappend candidates [list $outside [expr {abs($x + $input_offset - $pin_x)}] $x]
        }
        set x ""
        foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
            set free 1
            foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
                if {[lindex $candidate 2] < [lindex $span 1] && [lindex $candidate 2] + $buffer_width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set x [lindex $candidate 2]
                break
            }
        }
        if {$x eq ""} {
            error "sram_dout_buffers: no free site beside [$inst getName] at its $pin_name"
        }
        dict lappend taken $row_y [list $x [expr {$x + $buffer_width}]]

        # Names without brackets, which sign-off's SPEF lookup did not match for the scan port buffers.
        set base [regsub -all {[][/]+} "[$inst getName]/$pin_name" _]
        set base [string trimright $base _]
        set buffer [odb::dbInst_create $block $buffer_master ${base}_buffer]
        set pin_net [odb::dbNet_create $block ${base}_pin]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $pin_net
        [$buffer findITerm X] connect $net
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x $row_y
        $buffer setPlacementStatus FIRM
        lappend new_buffers $buffer $pin_net
        incr added
    }
}

# global_connect skips dont_touch cells, so the new buffers join the supply nets first. Each buffer and its
# input net are then dont_touch, so that repair can neither remove nor resize the buffer nor put anything between
# it and the pin.
global_connect
foreach {buffer pin_net} $new_buffers {
    $buffer setDoNotTouch 1
    $pin_net setDoNotTouch 1
}
puts "sram_dout_buffers: $added buffers added at SRAM data outputs, $kept already in place"

# The flow sources this hook inside a procedure, so its state lives in a namespace of its own.
namespace eval spare_cells {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # ISLAND MIX
    # Two rows of cells, packed in listed order. Each tie cell keeps one empty site on either side, with island cells beyond
    # the gaps, so that no other cell can be legalised against it (npc.2). A holdbuf is a buf_1 for hold repair.
    set logic_row {
        inv_2 inv_0     nand2_2 nand2_0  nor2_2 nor2_0   a21oi_2 a21oi_0  xor2_2 xor2_0
        gap {} conb_1 tie_0 gap {}
        xnor2_2 xnor2_0 o21ai_2 o21ai_0  nor2_2 nor2_1   nand2_2 nand2_1  inv_2 inv_1  mux2_2 mux2_0
        diode_2 diode_0  diode_2 diode_1
    }
    set flop_row {
        buf_1 holdbuf_0  buf_4 buf_0  nand3_2 nand3_0  dfrtp_2 dfrtp_0
        gap {} conb_1 tie_1 gap {}
        dfrtp_2 dfrtp_1  nor3_2 nor3_0  clkbuf_4 clkbuf_0  buf_1 holdbuf_1
    }
    set site_width 460
    foreach {master_name suffix} [concat $logic_row $flop_row] {
        if {$master_name eq "gap"} continue
        set master [$db findMaster sky130_fd_sc_hd__$master_name]
        if {$master eq "NULL"} {
            error "spare_cells: no master sky130_fd_sc_hd__$master_name"
        }
        set width($master_name) [$master getWidth]
    }
    set width(gap) $site_width

    # ROWS
    # Rows at one height are kept together, since the floorplan cuts some of them at the SRAM pin edges.
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
        set row_height [$box dy]
        if {[[$row getSite] getWidth] != $site_width} {
            error "spare_cells: row [$row getName] has sites of [[$row getSite] getWidth], not $site_width"
        }
    }
    set row_levels [lsort -integer [dict keys $row_segments]]

    # TAKEN SITES
    # Taps, macros, and every placement blockage, soft ones too.
    proc take {xl yl xh yh} {
        variable taken
        variable row_levels
        variable row_height
        foreach level $row_levels {
            if {$level + $row_height <= $yl || $level >= $yh} continue
            dict lappend taken $level [list $xl $xh]
        }
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    # BANK WORD ROWS
    # bank_array.tcl later sets the accumulator bank's registers FIRM on every other row over the array, whatever
    # stands there, so those rows are taken over the array and two sites beyond. It fails if a spare stands on
    # one of its sites. Islands over the bank take the rows between.
    source [file join [file dirname [info script]] bank_rows.tcl]
    set bank [bank_layout $block]
    set bank_xl [expr {[dict get $bank x_min] - 2 * $site_width}]
    set bank_xh [expr {[dict get $bank x_max] + 2 * $site_width}]
    foreach entry [dict get $bank rows] {
        dict lappend taken [lindex $entry 0] [list $bank_xl $bank_xh]
    }

    proc is_free {level xl xh} {
        variable taken
        if {![dict exists $taken $level]} {
            return 1
        }
        foreach span [dict get $taken $level] {
            if {[lindex $span 0] < $xh && $xl < [lindex $span 1]} {
                return 0
            }
        }
        return 1
    }

    # A unit is a cell, or a tie cell with its gaps and both neighbours, which must stand on one run of free sites.
    proc row_units {cells} {
        variable width
        set units {}
        set index 0
        while {$index < [llength $cells]} {
            if {[lindex $cells $index] eq "gap"} {
                set members [lrange [lindex $units end] 0 end]
                set units [lrange $units 0 end-1]
                foreach {master_name suffix} [lrange $cells $index [expr {$index + 7}]] {
                    lappend members $master_name $suffix
                }
                lappend units $members
                incr index 8
            } else {
                lappend units [lrange $cells $index [expr {$index + 1}]]
                incr index 2
            }
        }
        return $units
    }

    proc unit_width {unit} {
        variable width
        set total 0
        foreach {master_name suffix} $unit {
            incr total $width($master_name)
        }
        return $total
    }

    # A row's cells from a start near the island centre, inside the island box. Each run of free sites between taken
    # ones takes the first remaining units that fit, in listed order, so that small cells fill the room before a tap.
    proc free_run {level x} {
        variable taken
        set run_end ""
        if {[dict exists $taken $level]} {
            foreach span [dict get $taken $level] {
                lassign $span span_xl span_xh
                if {$span_xl <= $x && $x < $span_xh} {
                    return [list 0 $span_xh]
                }
                if {$span_xl > $x && ($run_end eq "" || $span_xl < $run_end)} {
                    set run_end $span_xl
                }
            }
        }
        return [list 1 $run_end]
    }

    proc pack_row {level start xh cells} {
        variable site_width
        variable width
        set remaining [row_units $cells]
        set cursor $start
        set placed {}
        while {[llength $remaining] > 0 && $cursor < $xh} {
            lassign [free_run $level $cursor] free run_end
            if {!$free} {
                # Onto the next site at or after the taken span.
                set cursor [expr {$start + (($run_end - $start + $site_width - 1) / $site_width) * $site_width}]
                continue
            }
            if {$run_end eq "" || $run_end > $xh} {
                set run_end $xh
            }
            set left {}
            foreach unit $remaining {
                if {$cursor + [unit_width $unit] > $run_end} {
                    lappend left $unit
                    continue
                }
                foreach {master_name suffix} $unit {
                    if {$master_name ne "gap"} {
                        lappend placed $master_name $suffix $cursor
                    }
                    incr cursor $width($master_name)
                }
            }
            set remaining $left
            if {[llength $remaining] > 0} {
                set cursor [expr {$start + (($run_end - $start + $site_width - 1) / $site_width) * $site_width}]
            }
        }
        if {[llength $remaining] > 0} {
            return {}
        }
        return $placed
    }

    proc fit_row {level centre_x cells} {
        variable row_segments
        variable site_width
        variable island_width
        set total 0
        foreach unit [row_units $cells] {
            incr total [unit_width $unit]
        }
        set box_xl [expr {$centre_x - $island_width / 2}]
        set box_xh [expr {$centre_x + $island_width / 2}]
        foreach segment [dict get $row_segments $level] {
            lassign $segment xl xh orient origin_x
            if {$centre_x < $xl || $centre_x >= $xh} continue
            set low [expr {max($xl, $box_xl)}]
            set high [expr {min($xh, $box_xh)}]
            set centred [expr {$origin_x + (($centre_x - $total / 2 - $origin_x) / $site_width) * $site_width}]
            for {set step 0} {$step <= 2 * $island_width / $site_width} {incr step} {
                set shift [expr {($step % 2 == 0 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
                set start [expr {$centred + $shift}]
                if {$start < $low || $start + $total > $high} continue
                set placed [pack_row $level $start $high $cells]
                if {[llength $placed] > 0} {
                    return [list $orient $placed]
                }
            }
        }
        return {}
    }

    # ISLANDS
    set list_file [file join [file dirname [info script]] spare_islands.txt]
    set file [open $list_file]
    set lines [split [read $file] "\n"]
    close $file

    # The island box is the generator's, from the list's header.
    set island_width ""
    foreach line $lines {
        if {[regexp {island box ([0-9.]+) x [0-9.]+ um} $line -> box_width]} {
            set island_width [expr {round($box_width * $dbu)}]
        }
    }
    if {$island_width eq ""} {
        error "spare_cells: $list_file gives no island box"
    }

    set created {}
    set island_count 0
    foreach line $lines {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 9 || ![regexp {^[0-9]{3}$} [lindex $line 0]]} {
            error "spare_cells: unparsed line in $list_file: $line"
        }
        lassign $line index i j colour x_um y_um
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]

        # Row pairs from the one whose middle is nearest the island centre outward, the nearer first.
        set home -1
        for {set level_index 0} {$level_index < [llength $row_levels]} {incr level_index} {
            if {[lindex $row_levels $level_index] <= $y - $row_height / 2} {
                set home $level_index
            }
        }
        # Over the bank every other row is a word row, so two neighbouring rows are tried first and then two with
        # one row between.
        set placed {}
        foreach spacing {1 2} {
            foreach offset {0 -1 1 -2 2 -3 3} {
                set lower [expr {$home + $offset}]
                if {$lower < 0 || $lower + $spacing >= [llength $row_levels]} continue
                set lower_level [lindex $row_levels $lower]
                set upper_level [lindex $row_levels [expr {$lower + $spacing}]]
                if {$upper_level - $lower_level != $spacing * $row_height} continue
                set logic [fit_row $lower_level $x $logic_row]
                set flops [fit_row $upper_level $x $flop_row]
                if {[llength $logic] > 0 && [llength $flops] > 0} {
                    set placed [list $lower_level $logic $upper_level $flops]
                    break
                }
            }
            if {[llength $placed] > 0} break
        }
        if {[llength $placed] == 0} {
            error [format "spare_cells: island %s at (%.2f, %.2f) um finds no two free rows within three rows of its centre" \
                $index $x_um $y_um]
        }

        set tie0_lo [odb::dbNet_create $block spare_i${index}_tie0_lo]
        set tie1_lo [odb::dbNet_create $block spare_i${index}_tie1_lo]
        set tie1_hi [odb::dbNet_create $block spare_i${index}_tie1_hi]
        foreach net [list $tie0_lo $tie1_lo $tie1_hi] {
            if {$net eq "NULL"} {
                error "spare_cells: island $index has a tie net name that is already taken"
            }
        }
        foreach {level row} $placed {
            lassign $row orient cells
            foreach {master_name suffix x_cell} $cells {
                set name spare_i${index}_$suffix
                set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master_name] $name]
                if {$inst eq "NULL"} {
                    error "spare_cells: instance $name already exists"
                }
                $inst setOrient $orient
                $inst setLocation $x_cell $level
                # LOCKED, which DEF writes as FIXED, as the taps have it. global_place_post.tcl releases FIRM cells.
                $inst setPlacementStatus LOCKED
                set box [$inst getBBox]
                dict lappend taken $level [list [$box xMin] [$box xMax]]

                # TIE-OFF
                # Flops hold reset inactive with data and clock low. Every other input is low from tie cell 0.
                if {$suffix eq "tie_0"} {
                    [$inst findITerm LO] connect $tie0_lo
                } elseif {$suffix eq "tie_1"} {
                    [$inst findITerm LO] connect $tie1_lo
                    [$inst findITerm HI] connect $tie1_hi
                } elseif {$master_name eq "dfrtp_2"} {
                    [$inst findITerm D] connect $tie1_lo
                    [$inst findITerm CLK] connect $tie1_lo
                    [$inst findITerm RESET_B] connect $tie1_hi
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie0_lo
                        }
                    }
                }
                lappend created $inst
            }
        }
        lappend tie_nets $tie0_lo $tie1_lo $tie1_hi
        incr island_count
    }
    if {$island_count == 0} {
        error "spare_cells: $list_file lists no islands"
    }

    # SUPPLIES AND DONT_TOUCH
    # global_connect skips dont_touch cells, so the spares join the supply nets first. The flops stay without
    # dont_touch, because the tree builder stops on a dont_touch register (ODB-0370).
    global_connect
    foreach inst $created {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "spare_cells: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
        if {![string match "*__dfrtp_*" [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts "spare_cells: $island_count islands, [llength $created] spare cells placed and fixed"
}

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]

proc cell_index {edges value} {
    set low 0
    set high [expr {[llength $edges] - 2}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $edges $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

# DEMAND
# Each guide is one track in every gcell that it covers. Demand over the layer's tracks in the gcell gives the
# share in use, before the layer adjustments, and a gcell shows its fullest layer.
set layers {met1 met2 met3 met4}
foreach name $layers {
    set layer [$tech findLayer $name]
    set pitch($name) [$layer getPitch]
    set across($name) [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
}
array set demand {}
set guides 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {$name ni $layers} continue
        set box [$guide getBox]
        set column_low [cell_index $xs [$box xMin]]
        set column_high [cell_index $xs [expr {[$box xMax] - 1}]]
        set row_low [cell_index $ys [$box yMin]]
        set row_high [cell_index $ys [expr {[$box yMax] - 1}]]
        for {set row $row_low} {$row <= $row_high} {incr row} {
            for {set column $column_low} {$column <= $column_high} {incr column} {
                incr demand($name,$column,$row)
            }
        }
        incr guides
    }
}
if {$guides == 0} {
    error "congestion_picture: $::env(ROUTED_DB) holds no route guides"
}

# PICTURE
# One pixel a gcell, row 0 at the north edge. Dark blue is 0, green half the tracks, yellow 80%, red all.
proc heat_colour {share} {
    set stops {{0.0 20 30 80} {0.5 40 170 70} {0.8 240 220 40} {1.0 230 40 30}}
    if {$share >= 1.0} {
        return {230 40 30}
    }
    for {set index 1} {$index < [llength $stops]} {incr index} {
        lassign [lindex $stops [expr {$index - 1}]] low red_low green_low blue_low
        lassign [lindex $stops $index] high red_high green_high blue_high
        if {$share <= $high} {
            set t [expr {($share - $low) / ($high - $low)}]
            return [list [expr {int($red_low + $t * ($red_high - $red_low))}] \
                [expr {int($green_low + $t * ($green_high - $green_low))}] \
                [expr {int($blue_low + $t * ($blue_high - $blue_low))}]]
        }
    }
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

set over 0
set raw ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set values [list 0]
    set y_low [lindex $ys $row]
    set y_high [lindex $ys [expr {$row + 1}]]
    for {set column 0} {$column < $columns} {incr column} {
        set x_low [lindex $xs $column]
        set x_high [lindex $xs [expr {$column + 1}]]
        set x_middle [expr {($x_low + $x_high) / 2}]
        set y_middle [expr {($y_low + $y_high) / 2}]
        set in_macro 0
        foreach box $macro_boxes {
            if {$x_middle > [$box xMin] && $x_middle < [$box xMax] && $y_middle > [$box yMin] && $y_middle < [$box yMax]} {
                set in_macro 1
                break
            }
        }
        if {$in_macro} {
            lappend values 90 90 110
            continue
        }
        set share 0.0
        foreach name $layers {
            if {![info exists demand($name,$column,$row)]} continue
            set span [expr {$across($name) eq "y" ? $y_high - $y_low : $x_high - $x_low}]
            set tracks [expr {max(1.0, double($span) / $pitch($name))}]
            set share [expr {max($share, $demand($name,$column,$row) / $tracks)}]
        }
        if {$share >= 1.0} {
            incr over
        }
        lappend values {*}[heat_colour $share]
    }
    append raw [binary format c* $values]
}

proc chunk {type data} {
    set body [encoding convertto ascii $type]$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set png [binary format c* {137 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $columns $rows 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
set file [open $::env(PICTURE) wb]
puts -nonewline $file $png
close $file
puts "congestion_picture: $guides guides, $columns x $rows gcells, $over gcells at or over their tracks; wrote $::env(PICTURE)"

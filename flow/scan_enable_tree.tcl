# The flow sources this hook inside a procedure, so what the procedures below share is declared global.
global scan_buffer_sizes scan_wire_cap_per_um scan_dbu scan_macro_boxes scan_core scan_buffer_count scan_level_count scan_leaf_size scan_largest_load
set block [ord::get_db_block]
set db [ord::get_db]

# SOURCE NET
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_enable_tree: port scan_en is missing or unconnected"
}
set source_net [$port getNet]
set port_buffer ""
set port_loads {}
foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
    }
}
if {[llength $port_loads] == 1} {
    set inst [[lindex $port_loads 0] getInst]
    if {[regexp {__buf_} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        set port_buffer $inst
        set source_net [[$inst findITerm X] getNet]
    }
}
if {[$source_net getSigType] eq "CLOCK"} {
    error "scan_enable_tree: net [$source_net getName] is a clock net"
}

# SINKS
set sinks {}
foreach iterm [$source_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        error "scan_enable_tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is a clock pin on [$source_net getName]"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_cap [get_property [lindex [get_lib_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance]
    lappend sinks [list $x $y $iterm $pin_cap]
}
if {[llength $sinks] == 0} {
    error "scan_enable_tree: [$source_net getName] has no sinks"
}

# BUFFER SIZES
# Loads are in pF at the slow corner. The smaller buffers take only light loads, because their delay at ss
# grows quickly with load. The buf_16 limit keeps its output slew near 0.75 ns, under the 1.0 ns transition
# limit.
set scan_wire_cap_per_um 0.00018 ;# met1 to met3 average
set scan_buffer_sizes {
    sky130_fd_sc_hd__buf_4 0.05
    sky130_fd_sc_hd__buf_8 0.12
    sky130_fd_sc_hd__buf_16 0.50
}
set scan_largest_load 0.50
set scan_leaf_size 40
set scan_dbu [$block getDefUnits]

proc buffer_for {load} {
    global scan_buffer_sizes
    foreach {master limit} $scan_buffer_sizes {
        if {$load <= $limit} {
            return $master
        }
    }
    return $master
}

# Net length is estimated from the bounding box of the driver and its loads, as a Steiner tree through that
# many points spread over the box.
proc wire_estimate {x y points} {
    global scan_wire_cap_per_um scan_dbu
    set x_low $x
    set x_high $x
    set y_low $y
    set y_high $y
    foreach point $points {
        lassign $point px py
        set x_low [expr {min($x_low, $px)}]
        set x_high [expr {max($x_high, $px)}]
        set y_low [expr {min($y_low, $py)}]
        set y_high [expr {max($y_high, $py)}]
    }
    set width [expr {double($x_high - $x_low) / $scan_dbu}]
    set height [expr {double($y_high - $y_low) / $scan_dbu}]
    set count [expr {[llength $points] + 1}]
    set length [expr {max($width + $height, 0.7 * sqrt($count * $width * $height) + ($width + $height) / 2)}]
    return [expr {$length * $scan_wire_cap_per_um}]
}

proc centroid {points} {
    set x_sum 0
    set y_sum 0
    set weight 0
    foreach point $points {
        lassign $point x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr weight
    }
    return [list [expr {round($x_sum / double($weight))}] [expr {round($y_sum / double($weight))}]]
}

# BISECTION
proc bisect {points levels} {
    if {$levels == 0 || [llength $points] < 2} {
        return [list $points]
    }
    set x_values [lsort -integer [lmap point $points {lindex $point 0}]]
    set y_values [lsort -integer [lmap point $points {lindex $point 1}]]
    set index 0
    if {[lindex $y_values end] - [lindex $y_values 0] > [lindex $x_values end] - [lindex $x_values 0]} {
        set index 1
    }
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
                   [bisect [lrange $sorted $half end] [expr {$levels - 1}]]]
}

# PLACEMENT SITES
# A centroid can fall on a macro. The buffer then goes to the nearest point just outside that macro, so
# that detailed placement does not carry it far from its loads.
set scan_macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend scan_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set scan_core [$block getCoreArea]

proc place_buffer {inst x y} {
    global scan_macro_boxes scan_core
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set margin [expr {2 * $height}]
    foreach box $scan_macro_boxes {
        lassign $box x_low y_low x_high y_high
        if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
        set moves [list \
            [list [expr {$x - $x_low}] [expr {$x_low - $margin}] $y] \
            [list [expr {$x_high - $x}] [expr {$x_high + $margin}] $y] \
            [list [expr {$y - $y_low}] $x [expr {$y_low - $margin}]] \
            [list [expr {$y_high - $y}] $x [expr {$y_high + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    set left [expr {min(max($x - $width / 2, [$scan_core xMin]), [$scan_core xMax] - $width)}]
    set bottom [expr {min(max($y - $height / 2, [$scan_core yMin]), [$scan_core yMax] - $height)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

# TREE
# A node takes three bisections when its buffer can drive the resulting eight children, and fewer when the
# children lie too far apart, as they do near the root. Each call returns the new buffer as a load point.
set scan_buffer_count 0
set scan_level_count 0

proc build_node {points depth} {
    global scan_buffer_count scan_level_count scan_leaf_size scan_largest_load
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_level_count [expr {max($scan_level_count, $depth + 1)}]
    lassign [centroid $points] x y

    if {[llength $points] <= $scan_leaf_size} {
        set loads $points
    } else {
        set input_cap [get_property [lindex [get_lib_pins sky130_fd_sc_hd__buf_16/A] 0] capacitance]
        set needed [expr {int(ceil(log(double([llength $points]) / $scan_leaf_size) / log(2)))}]
        for {set levels [expr {min(3, $needed)}]} {$levels > 1} {incr levels -1} {
            set groups [bisect $points $levels]
            set estimate [lmap group $groups {concat [centroid $group] [list {} $input_cap]}]
            set load [wire_estimate $x $y $estimate]
            foreach point $estimate {
                set load [expr {$load + [lindex $point 3]}]
            }
            if {$load <= $scan_largest_load} break
        }
        set groups [bisect $points $levels]
        set loads [lmap group $groups {build_node $group [expr {$depth + 1}]}]
    }

    set load [wire_estimate $x $y $loads]
    foreach point $loads {
        set load [expr {$load + [lindex $point 3]}]
    }
    set master [buffer_for $load]
    set name "scan_en_tree_${depth}_$scan_buffer_count"
    incr scan_buffer_count
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm X] connect $net
    foreach point $loads {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $net
    }
    place_buffer $inst $x $y
    set pin_cap [get_property [lindex [get_lib_pins $master/A] 0] capacitance]
    return [list $x $y [$inst findITerm A] $pin_cap]
}

set root [build_node $sinks 0]
[lindex $root 2] connect $source_net

# PORT BUFFER
# The stitched port buffer is sized for the wire to the root like any tree buffer.
if {$port_buffer ne ""} {
    set box [$port_buffer getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set load [expr {[wire_estimate $x $y [list $root]] + [lindex $root 3]}]
    set master [buffer_for $load]
    if {[[$port_buffer getMaster] getName] ne $master} {
        $port_buffer swapMaster [$db findMaster $master]
    }
}

puts "scan_enable_tree: [llength $sinks] sinks, $scan_buffer_count buffers, $scan_level_count levels"

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_microns {box} {
    return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

set output [open $::env(OUTPUT) w]
puts $output "database $::env(DATABASE)"
puts $output "core [box_microns [$block getCoreArea]]"

# MACROS AND CELLS
# Taps, fill and decap are physical only and are left out. A cell line gives its centre and size.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $output "macro [$inst getName] [box_microns [$inst getBBox]]"
        continue
    }
    if {[regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "cell_dump: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    puts $output [format "cell %s %s %.3f %.3f %s %s" [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [microns [$master getWidth]] [microns [$master getHeight]]]
    incr cells
}
puts $output "end $cells"
close $output
puts "cell_dump: $cells cells written to $::env(OUTPUT)"

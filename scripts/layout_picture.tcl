read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 900
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# CANVAS
# One RGB triple a pixel, row 0 at the north edge.
proc paint {xl yl xh yh colour {mode fill}} {
    upvar #0 pixels pixels
    global scale width height
    set left [expr {max(0, int($xl * $scale))}]
    set right [expr {min($width - 1, int($xh * $scale))}]
    set top [expr {max(0, $height - 1 - int($yh * $scale))}]
    set bottom [expr {min($height - 1, $height - 1 - int($yl * $scale))}]
    for {set row $top} {$row <= $bottom} {incr row} {
        for {set column $left} {$column <= $right} {incr column} {
            if {$mode eq "outline" && $row != $top && $row != $bottom && $column != $left && $column != $right} continue
            set pixels([expr {$row * $width + $column}]) $colour
        }
    }
}

array set pixels {}
set core [$block getCoreArea]
paint [$die xMin] [$die yMin] [$die xMax] [$die yMax] {40 40 40}
paint [$core xMin] [$core yMin] [$core xMax] [$core yMax] {70 70 70}

# STANDARD CELLS
# Flops take the colour of their scan chain's clock, other cells a neutral tone.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    if {[regexp {__sdf} [$master getName]]} {
        set colour {235 190 60}
    } else {
        set colour {120 170 120}
    }
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour
}

# CONVERTER DOMAIN
# Flops whose clock pin traces back to clk_conv are drawn apart from the core domain.
set conv_nets {}
set queue [list [[$block findBTerm clk_conv] getNet]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $conv_nets [$net getId]]} continue
    dict set conv_nets [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {__sdf} $master_name]} {
            set box [$inst getBBox]
            paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {230 90 200}
        } elseif {[regexp {__(clk)?(buf|inv)_|__s?dlclkp_} $master_name]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

# MACROS, BLOCKAGES AND PINS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {60 90 160}
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {150 180 240} outline
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        paint [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] {255 150 60}
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {230 230 80} outline
}
set reach [expr {int(6 / $scale)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        paint [expr {[$box xMin] - $reach / 3}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach / 3}] \
            [expr {[$box yMax] + $reach}] {240 60 60}
    }
}

# SPARE ISLANDS
# Each island is outlined 20 um beyond its cells, which would otherwise be a pixel or two high.
foreach inst [$block getInsts] {
    if {![regexp {^spare_i([0-9]{3})_} [$inst getName] -> index]} continue
    set box [$inst getBBox]
    if {[info exists island_box($index)]} {
        lassign $island_box($index) xl yl xh yh
        set island_box($index) [list [expr {min($xl, [$box xMin])}] [expr {min($yl, [$box yMin])}] \
            [expr {max($xh, [$box xMax])}] [expr {max($yh, [$box yMax])}]]
    } else {
        set island_box($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set margin [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach index [array names island_box] {
    lassign $island_box($index) xl yl xh yh
    paint $xl $yl $xh $yh {80 230 230}
    paint [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}] {80 230 230} outline
}

# PNG
set background {40 40 40}
set raw ""
for {set row 0} {$row < $height} {incr row} {
    set values [list 0]
    for {set column 0} {$column < $width} {incr column} {
        set index [expr {$row * $width + $column}]
        lappend values {*}[expr {[info exists pixels($index)] ? $pixels($index) : $background}]
    }
    append raw [binary format c* $values]
}

proc chunk {type data} {
    set body [encoding convertto ascii $type]$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set png [binary format c* {137 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
set file [open $::env(PICTURE) wb]
puts -nonewline $file $png
close $file
puts "wrote $::env(PICTURE): $width x $height pixels"

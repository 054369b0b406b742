read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# T0 BACK IN R0
foreach inst [$block getInsts] {
    if {[string match {*u_t0/*} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# ENC_VALID ON THE SOUTH EDGE
set pin [lindex [[$block findBTerm enc_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

# CHAIN 0 CUT BEFORE ITS PORT
set port_net [[$block findBTerm {scan_out[0]}] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set buffer_input [[$iterm getInst] findITerm A]
        $buffer_input disconnect
    }
}

# AN SRAM OFF ITS SUPPLY
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {*u_t3/*} [$inst getName]]} {
        [$inst findITerm vccd1] disconnect
    }
}

write_db $::env(DAMAGED_DB)

# TIE CELL PADDING
# A conb_1 that abuts some cells breaks the kit's npc.2 rule, so legalisation keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# BANNED CELLS
# The kit update bans these, so the repairs after global routing may not add them.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*
    */sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__xor2_1 */sky130_fd_sc_hd__xnor2_1
    */sky130_fd_sc_hd__xor3_1 */sky130_fd_sc_hd__mux4_1}]

# LAYER ADJUSTMENTS
# Set here rather than for the placer, which would inflate cells with them. met1 and met2 keep more room for pin
# access and the rails, which detailed routing needs there. met3 and met4 carry the long routes through the
# channels between the SRAMs.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4 -clock met3-met4

# SRAM EDGES
# The gcells along an SRAM's edges lie partly over the macro, so the adjustment above left too few tracks for
# the pins there, and every overflow at the first routes of the tables and capture memories sat in the gcell
# row over their pin edges. No cell stands over the macro, so those gcells keep their met2 and met4 tracks.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set band 7.0
    set x_low [expr {[$box xMin] / double($dbu) - $band}]
    set y_low [expr {[$box yMin] / double($dbu) - $band}]
    set x_high [expr {[$box xMax] / double($dbu) + $band}]
    set y_high [expr {[$box yMax] / double($dbu) + $band}]
    foreach edge [list [list $x_low [expr {$y_high - 2 * $band}] $x_high $y_high] \
                       [list $x_low $y_low $x_high [expr {$y_low + 2 * $band}]]] {
        set_global_routing_region_adjustment $edge -layer met2 -adjustment 0.0
        set_global_routing_region_adjustment $edge -layer met4 -adjustment 0.0
    }
}

# SCAN ENABLE
# Setup repair leaves the scan enable aside, as after the tree (cts_post.tcl), and global_route_post.tcl
# restores its check before the constraints are written.
set_false_path -setup -from [get_ports scan_en]

# CLOCK RULES
# The tree gives its nets double spacing. Over the accumulator bank, 168 word trees of 40 registers each span
# the bank, and the router stripped the rule from about 27 of them each round of five iterations without
# reaching an end. Only the two trunk trees keep it.
set stripped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[regexp {^clknet_.*_clk_(core|conv)(_regs)?$} [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr stripped
}
puts "global_route_pre: clock spacing rule taken off $stripped nets"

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
# access and the rails, which detailed routing needs there. The last overflow lay first on the horizontal
# layers where the bank array's rows meet the logic beside it (runs 08 and 09), then in the gcells over the
# capture memories' pin edge, where the obstruction leaves each gcell zero to two vertical tracks and any
# adjustment rounds one away (run 10). met4 is 30% used, so it keeps all its tracks.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.00
set_routing_layers -signal met1-met4 -clock met3-met4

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

# TIE CELL PADDING
# A conb_1 that abuts some cells breaks the kit's npc.2 rule, so legalisation keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers. Their clock
# pins are taken off before the tree is built, and cts_post.tcl hangs them on the tree of the net that drove
# them. The net's name is kept on the instance, so the later step also works from a written database.
set block [ord::get_db_block]
set disconnected 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_net [[$inst findITerm clk0] getNet]
    if {$clock_net eq "NULL"} {
        error "cts_pre: [$inst getName] has no net on clk0"
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $clock_net} {
            error "cts_pre: [$inst getName]/$pin is on [[$iterm getNet] getName], not on the clk0 net [$clock_net getName]"
        }
        $iterm disconnect
    }
    odb::dbStringProperty_create $inst moire_clock_net [$clock_net getName]
    puts "cts_pre: [$inst getName] clk0 and clk1 taken off [$clock_net getName]"
    incr disconnected
}
if {$disconnected != 7} {
    error "cts_pre: expected 7 SRAM macros, found $disconnected"
}

# PORT BUFFERS
# The tree builder puts its root buffer at the centre of the sinks, and clk_core's port sits on the north edge
# 1.9 mm away, so the port's own driver saw 0.4 pF of wire and a 1.8 ns transition at ss. A buffer at each clock
# port drives that wire instead.
foreach port {clk_core clk_conv} {
    set port_net [[$block findBTerm $port] getNet]
    set buffered_net [odb::dbNet_create $block ${port}_port]
    $buffered_net setSigType CLOCK
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${port}_port_buffer]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $buffered_net
    }
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm X] connect $buffered_net
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2720)}]
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    puts "cts_pre: $port buffered by ${port}_port_buffer"
}

# FREE BRANCH
# The registers that no unit gate serves (ingress, crossing control, synchronizers) toggle in idle. Left on the
# trunk beside the gates, they were balanced against the gated branches leaf by leaf, with 236 clkbuf_16 that
# kept running in idle. Behind one root buffer of their own, the tree builder balances them in front of that
# buffer instead.
set core_net [$block findNet clk_core_port]
set free_sinks {}
set sum_x 0
set sum_y 0
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {dlclkp_} [[[$iterm getInst] getMaster] getName]]} continue
    lappend free_sinks $iterm
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
if {[llength $free_sinks] == 0} {
    error "cts_pre: no free registers on clk_core"
}
set free_net [odb::dbNet_create $block clk_core_free]
$free_net setSigType CLOCK
set free_root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_core_free_root]
[$free_root findITerm A] connect $core_net
[$free_root findITerm X] connect $free_net
foreach iterm $free_sinks {
    $iterm disconnect
    $iterm connect $free_net
}
$free_root setLocation [expr {$sum_x / [llength $free_sinks]}] [expr {$sum_y / [llength $free_sinks]}]
$free_root setPlacementStatus PLACED
puts "cts_pre: [llength $free_sinks] free clk_core sinks moved behind clk_core_free_root"

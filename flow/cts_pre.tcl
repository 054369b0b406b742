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

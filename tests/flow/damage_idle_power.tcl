read_db $::env(DATABASE)
set block [ord::get_db_block]

# FREE-RUNNING CLOCK NET
# Before clock tree synthesis the port net itself; after it, the net of the root buffer.
set clock [[$block findBTerm clk_core] getNet]
foreach iterm [$clock getITerms] {
    if {[string match clkbuf_0_* [[$iterm getInst] getName]]} {
        set clock [[[$iterm getInst] findITerm X] getNet]
        break
    }
}

# TOGGLING FLOPS ON THE FREE CLOCK
# Each flop feeds its inverted output back to its data pin, so it toggles on every core edge, idle or not.
# Its reset comes from the reset port, which also lets the power analysis reach it from an input.
set flop_master [[ord::get_db] findMaster sky130_fd_sc_hd__dfrtp_1]
set reset [[$block findBTerm rst_core_n] getNet]
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1]
set location [[[lindex [$clock getITerms] 0] getInst] getLocation]
for {set index 0} {$index < $::env(FLOPS)} {incr index} {
    set flop [odb::dbInst_create $block $flop_master "free_toggle_$index"]
    set inverter [odb::dbInst_create $block $inverter_master "free_toggle_inverter_$index"]
    set state [odb::dbNet_create $block "free_toggle_state_$index"]
    set next [odb::dbNet_create $block "free_toggle_next_$index"]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm RESET_B] connect $reset
    [$flop findITerm Q] connect $state
    [$inverter findITerm A] connect $state
    [$inverter findITerm Y] connect $next
    [$flop findITerm D] connect $next
    foreach inst [list $flop $inverter] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
}
puts "added $::env(FLOPS) toggling flops on [$clock getName]"
write_db $::env(DAMAGED_DB)

read_db $::env(DATABASE)
set block [ord::get_db_block]
set stages $::env(STAGES)

# LEAF DRIVERS
# A leaf is a clkbuf_8 or clkbuf_16 on clk_core's tree whose net reaches only flop clock pins, 12 of them at
# least. After the tree stage most leaves are still clkbuf_8.
proc flop_leaf {inst} {
    if {![regexp {__clkbuf_(8|16)$} [[$inst getMaster] getName]]} {
        return {}
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {__sdf} [[[$iterm getInst] getMaster] getName]]} {
            return {}
        }
        lappend flops $iterm
    }
    return $flops
}

proc clock_port {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    set flops [flop_leaf $inst]
    if {[llength $flops] >= 12 && [clock_port $inst] eq "clk_core"} {
        lappend leaves $inst $flops
    }
    if {[llength $leaves] >= 4} {
        break
    }
}
if {[llength $leaves] < 4} {
    puts "DAMAGE FAIL: fewer than two clk_core leaves of 12 flops or more"
    exit 1
}

# LATE REGISTER
# A chain of clock delay buffers goes in front of one register of the first leaf.
lassign $leaves first_driver first_flops
set register [lindex $first_flops 0]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set location [[$register getInst] getLocation]
set source [$register getNet]
$register disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master "clock_damage_delay_$stage"]
    set delayed [odb::dbNet_create $block "clock_damage_net_$stage"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $delayed
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set source $delayed
}
$register connect $source
puts "delayed register: [[$register getInst] getName]/CLK"

# WEAK LEAF DRIVER
# The second leaf's driver becomes a clkbuf_1, and four clkinv_16 inputs (38 fF each) load its net.
set weak_driver [lindex $leaves 2]
$weak_driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set leaf_net [[$weak_driver findITerm X] getNet]
set load_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
for {set load 0} {$load < 4} {incr load} {
    set inst [odb::dbInst_create $block $load_master "clock_damage_load_$load"]
    [$inst findITerm A] connect $leaf_net
    $inst setLocation {*}[$weak_driver getLocation]
    $inst setPlacementStatus PLACED
}
puts "weak leaf driver: [$weak_driver getName]/X, [llength [lindex $leaves 3]] flops and 4 added loads"

write_db $::env(DAMAGED_DB)

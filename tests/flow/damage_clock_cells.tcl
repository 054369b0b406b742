read_db $::env(DATABASE)
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set data_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]

# A buffer goes between a pin and its net, placed on the pin's cell.
proc insert_buffer {iterm master name} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set source [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    return $name
}

# SINKS
set flops {}
set memory ""
set gate ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$memory eq "" && [[$inst getMaster] isBlock] && [[$inst findITerm clk0] getNet] ne "NULL"} {
        set memory $inst
    } elseif {$gate eq "" && [regexp {__sdlclkp_} $master]} {
        set gate $inst
    } elseif {[llength $flops] < 30 && [regexp {__sdf[a-z]*tp_} $master]
              && [[$inst findITerm CLK] getNet] ne "NULL" && [[$inst findITerm D] getNet] ne "NULL"} {
        lappend flops $inst
    }
}
if {$memory eq "" || $gate eq "" || [llength $flops] < 30} {
    puts "DAMAGE FAIL: no SRAM, clock gate or 30 scan flops with connected pins"
    exit 1
}

# CELLS THAT MUST NOT COUNT
# Buffers on flop data pins and on a clock gate's enable reach no clock pin, and a resized leaf driver keeps
# its name.
for {set index 0} {$index < 3} {incr index} {
    puts "data buffer: [insert_buffer [[lindex $flops end-$index] findITerm D] $data_buffer data_damage_buffer_$index]"
}
puts "enable buffer: [insert_buffer [$gate findITerm GATE] $data_buffer enable_damage_buffer]"
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_} [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
        puts "resized: [$inst getName]"
        break
    }
}

# ADDED CLOCK BUFFERS
# One before an SRAM clock pin, one before a clock gate's clock pin and the rest before flop clock pins. The
# first copy holds LIMIT of them and the second one more.
set limit $::env(LIMIT)
set pins [list [$memory findITerm clk0] [$gate findITerm CLK]]
foreach flop [lrange $flops 0 [expr {$limit - 2}]] {
    lappend pins [$flop findITerm CLK]
}
set index 0
foreach pin [lrange $pins 0 end-1] {
    puts "clock buffer: [insert_buffer $pin $clock_buffer clock_damage_buffer_$index] before [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    incr index
}
write_db $::env(AT_LIMIT_DB)
set pin [lindex $pins end]
puts "clock buffer: [insert_buffer $pin $clock_buffer clock_damage_buffer_$index] before [[$pin getInst] getName]/[[$pin getMTerm] getName]"
write_db $::env(OVER_LIMIT_DB)

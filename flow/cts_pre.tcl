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

# REGIONS
# A tree built over registers spread across the die is deep and uneven, so large groups of sinks are cut into
# regions first: halves at the median of the longer side, until a region holds at most 200 sinks within 800 um
# (half the perimeter of its bounding box). A group of fewer than 32 sinks is not cut further, so that a few
# outlying registers join their neighbours' region rather than forming one of their own.
# At 400 sinks the latest branches that no pad had reached were the regions of 203 to 366 sinks (the MAC, the
# ingress register file, the shaper datapath), where one clkbuf_16 level drove 12 to 16 leaf drivers over up to
# 500 um (0.46 to 0.53 ns at ss, runs 25 and 28).
set region_sinks 200
set region_span [expr {800 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

proc sink_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_regions {iterms max_sinks max_span} {
    set x_values {}
    set y_values {}
    foreach iterm $iterms {
        lassign [sink_centre $iterm] x y
        lappend x_values $x
        lappend y_values $y
    }
    set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
    set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
    if {[llength $iterms] <= $max_sinks && ($width + $height <= $max_span || [llength $iterms] < 32)} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [sink_centre $iterm] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low {}
    set high {}
    foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
        lappend low [lindex $entry 1]
    }
    foreach entry [lrange $keyed $half end] {
        lappend high [lindex $entry 1]
    }
    return [concat [split_regions $low $max_sinks $max_span] [split_regions $high $max_sinks $max_span]]
}

proc region_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [sink_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# FREE REGISTERS
# The registers that no unit gate serves (ingress, crossing control, synchronizers) toggle in idle. Each region
# of them gets a root buffer of its own on the port's net, so that they sit one stage below the trunk like a
# gate's registers, and the builder adds no delay buffers in front of them.
foreach port {clk_core clk_conv} {
    set port_net [$block findNet ${port}_port]
    set free_sinks {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {dlclkp_} [[[$iterm getInst] getMaster] getName]]} continue
        lappend free_sinks $iterm
    }
    if {[llength $free_sinks] == 0} {
        error "cts_pre: no free registers on $port"
    }
    set region 0
    foreach sinks [split_regions $free_sinks $region_sinks $region_span] {
        incr region
        set free_net [odb::dbNet_create $block ${port}_free_$region]
        $free_net setSigType CLOCK
        set free_root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] \
            ${port}_free_root_$region]
        [$free_root findITerm A] connect $port_net
        [$free_root findITerm X] connect $free_net
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $free_net
        }
        lassign [region_centre $sinks] x y
        $free_root setLocation $x $y
        $free_root setPlacementStatus PLACED
    }
    puts "cts_pre: [llength $free_sinks] free $port sinks in $region regions"
}

# CLOCK GATES
# Synthesis leaves each gate beside its enable logic, and its output then drove the wire to the builder's root
# buffer at the centre of its registers (0.9 ns at ss from the adaptation gate). Each gate moves to the centre of
# its registers instead. A gate with 60 sinks or more is cloned once for each region, every clone on the gate's
# own clock, enable and test enable. The SRAMs that the gate clocked count as sinks here, so that a table far
# from its unit's registers gets a clone beside it, and each SRAM is later hung on the region that holds it. A
# gate that drives more than 100 sinks is an sdlclkp_4.
set clone_sinks 60
set strong_gate_sinks 100
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {dlclkp_} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend sram_pins [[odb::dbStringProperty_find $inst moire_clock_net] getValue] [$inst findITerm clk0]
    }
}
set clones 0
foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set macro_pins {}
    if {[dict exists $sram_pins [$gate_net getName]]} {
        set macro_pins [dict get $sram_pins [$gate_net getName]]
    }
    if {[llength $sinks] == 0} continue
    set regions [list [concat $sinks $macro_pins]]
    if {[llength $sinks] + [llength $macro_pins] >= $clone_sinks} {
        set regions [split_regions [concat $sinks $macro_pins] $region_sinks $region_span]
    }
    set region 0
    foreach members $regions {
        set region_net_name [expr {$region == 0 ? [$gate_net getName] : "[$gate_net getName]_region_$region"}]
        if {$region == 0} {
            set region_gate $gate
        } else {
            set region_gate [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region_$region"]
            foreach pin {CLK GATE SCE} {
                [$region_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set region_net [odb::dbNet_create $block $region_net_name]
            $region_net setSigType CLOCK
            [$region_gate findITerm GCLK] connect $region_net
            incr clones
        }
        set register_count 0
        foreach iterm $members {
            if {$iterm in $macro_pins} {
                [odb::dbStringProperty_find [$iterm getInst] moire_clock_net] setValue $region_net_name
                continue
            }
            incr register_count
            if {$region > 0} {
                $iterm disconnect
                $iterm connect $region_net
            }
        }
        lassign [region_centre $members] x y
        $region_gate setLocation $x $y
        $region_gate setPlacementStatus PLACED
        if {$register_count > $strong_gate_sinks} {
            $region_gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
        }
        incr region
    }
}
puts "cts_pre: [llength $gates] clock gates at the centres of their registers, $clones region clones"

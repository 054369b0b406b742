set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every flop takes its scan twin here, before the core is sized.
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp)_([0-9]+)$} $master_name -> family drive]} {
        if {[regexp {^sky130_fd_sc_hd__(s?e?df|dl[xr])} $master_name]} {
            error "scan_replace: [$inst getName] is a $master_name, which has no scan twin in the flow"
        }
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${family}_$drive]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    # The scan input stays open until placement has put the flops in order.
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan_replace: $replaced flops replaced by scan flops"

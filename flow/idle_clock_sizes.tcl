set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# FREE BRANCHES AND TRUNK LEAVES
# The free registers, the trunk and the gates' clock pins keep toggling while the units are gated off. The tree
# builder makes each buffer a clkbuf_16, and here the free branches' buffers and the trunk's last buffers in
# front of the gates are sized by their load, after the leaf slew repair has split its leaves: most free leaves drive a handful of
# registers within 200 um, and a trunk leaf a few gate clock pins. The trunk's other buffers keep the builder's
# sizes, since their delay sets every branch's.
set resized 0
set queue {}
foreach port {clk_core clk_conv} {
    lappend queue [list [[$block findBTerm $port] getNet] 0]
}
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net free
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {__clkbuf_\d+$} $master_name]} continue
        set output [[$inst findITerm X] getNet]
        set below_free [expr {$free || [regexp {_free_root_\d+$} [$inst getName]]}]
        lappend queue [list $output $below_free]
        if {[regexp {_port_buffer$} [$inst getName]]} continue
        if {!$below_free} {
            set trunk_leaf 1
            foreach load [$output getITerms] {
                if {![$load isInputSignal]} continue
                set load_name [[$load getInst] getName]
                set load_master [[[$load getInst] getMaster] getName]
                if {![regexp {dlclkp_} $load_master] && ![regexp {_free_root_\d+$} $load_name]} {
                    set trunk_leaf 0
                }
            }
            if {!$trunk_leaf} continue
        }
        set loads 0
        set registers 0
        set x_values {}
        set y_values {}
        foreach load [$output getITerms] {
            lassign [[$load getInst] getLocation] x y
            lappend x_values $x
            lappend y_values $y
            if {![$load isInputSignal]} continue
            incr loads
            if {[[$load getMTerm] getName] eq "CLK" && ![regexp {dlclkp_} [[[$load getInst] getMaster] getName]]} {
                incr registers
            }
        }
        set span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]
            + [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
        if {($span <= 150 * $dbu && $loads <= 2) || (!$below_free && $span <= 200 * $dbu && $loads <= 8)} {
            set size sky130_fd_sc_hd__clkbuf_4
        } elseif {$registers == $loads && $span <= 200 * $dbu && $loads <= 16} {
            # A leaf of the free branch drives 2 to 12 registers within 200 um. As clkbuf_4 rather than clkbuf_8,
            # run 10's 121 leaves drew 0.38 mW less in idle (placement parasitics), and the branch's spread at
            # ss went from 0.309 to 0.362 ns before padding.
            set size sky130_fd_sc_hd__clkbuf_4
        } elseif {$span <= 600 * $dbu && $loads <= 16} {
            set size sky130_fd_sc_hd__clkbuf_8
        } else {
            continue
        }
        if {$master_name ne $size} {
            replace_cell [get_cells [$inst getName]] $size
            incr resized
        }
    }
}
puts "idle_clock_sizes: $resized free-branch and trunk-leaf buffers sized down"
estimate_parasitics -placement

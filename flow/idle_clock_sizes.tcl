set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# TRUNK AND FREE BRANCH
# The walk follows clock buffers only, so it covers the trunk above the unit gates and the free branch, which
# keep toggling while the units are gated off. The tree builder makes each of them a clkbuf_16, and here each is
# sized by its load: a delay buffer drives one light pin, and most free leaves a handful of registers within
# 200 um.
set resized 0
set queue {}
foreach port {clk_core clk_conv} {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {__clkbuf_\d+$} $master_name]} continue
        set output [[$inst findITerm X] getNet]
        lappend queue $output
        if {[regexp {_port_buffer$|_free_root$} [$inst getName]]} continue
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
        if {$span <= 150 * $dbu && $loads <= 2} {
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
puts "idle_clock_sizes: $resized trunk and free-branch buffers sized down"
estimate_parasitics -placement

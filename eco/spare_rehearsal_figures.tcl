proc fail {message} {
    puts "REHEARSAL FIGURES FAIL: $message"
    exit 2
}

foreach name {DATABASE SPEF_DIR CORNER USED_SPARES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set; run eco/spare_rehearsal_measure.sh"
    }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CORNER)

# LIBERTY
# The SRAMs have only a typical view, which stands in at every corner.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_libs [glob -nocomplain $project_dir/build/kit/*.lib]
if {![file isfile $cell_lib]} {
    fail "no cell Liberty for corner $corner at $cell_lib"
}
if {[llength $sram_libs] == 0} {
    fail "no SRAM Liberty in build/kit (make kit)"
}
define_corners $corner
foreach lib [concat [list $cell_lib] $sram_libs] {
    read_liberty -corner $corner $lib
}

# DATABASE, CONSTRAINTS AND PARASITICS
# The SPEF goes in before and after the SDC, which places the port delays at the clocks' mean arrival.
if {[catch {read_db $::env(DATABASE)} message]} {
    fail "cannot read $::env(DATABASE): $message"
}
set block [ord::get_db_block]
set spef [file join $::env(SPEF_DIR) $corner.spef]
if {![file isfile $spef]} {
    fail "no SPEF for corner $corner at $spef"
}
read_spef -corner $corner $spef
set ::clock_tree_built 1
cd $project_dir
source flow/moire_tx.sdc
read_spef -corner $corner $spef
puts "database:        $::env(DATABASE)"
puts "corner:          $corner, func, propagated clocks"
puts "parasitics:      $spef"

# CELL STATE
# Every instance's master, place, orientation and status, fill and taps included.
if {[info exists ::env(CELLS_OUTPUT)] && $::env(CELLS_OUTPUT) ne ""} {
    set lines {}
    foreach inst [$block getInsts] {
        lappend lines "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]\
            [$inst getPlacementStatus]"
    }
    set output [open $::env(CELLS_OUTPUT) w]
    puts $output [join [lsort $lines] "\n"]
    close $output
    puts "cells:           [llength $lines] instances written to $::env(CELLS_OUTPUT)"
}

# WIRE STATE
# Each signal net's wire told by its entry and shape counts, so that the nets that the router touched can be
# told from the rest.
if {[info exists ::env(WIRES_OUTPUT)] && $::env(WIRES_OUTPUT) ne ""} {
    set lines {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        lappend lines "[$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire length]:[$wire count]"}]"
    }
    set output [open $::env(WIRES_OUTPUT) w]
    puts $output [join [lsort $lines] "\n"]
    close $output
    puts "wires:           [llength $lines] signal nets written to $::env(WIRES_OUTPUT)"
}

# USED SPARES
if {![file isfile $::env(USED_SPARES)]} {
    fail "no list of used spares at $::env(USED_SPARES)"
}
set file [open $::env(USED_SPARES)]
set used [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""]
close $file
set flop [$block findInst [lsearch -inline $used spare_i*_dfrtp_*]]
set buffer [$block findInst [lsearch -inline $used spare_i*_clkbuf_*]]
if {$flop eq "NULL" || $buffer eq "NULL"} {
    fail "$::env(USED_SPARES) names no spare flop and clkbuf of this database"
}

# BRANCH
# The net that the change clocks from. On the database before the change BRANCH names it.
if {[info exists ::env(BRANCH)] && $::env(BRANCH) ne ""} {
    set branch [$block findNet $::env(BRANCH)]
} else {
    set branch [[$buffer findITerm A] getNet]
}
if {$branch eq "NULL" || [string match spare_i*_tie* [$branch getName]]} {
    fail "no clock branch to measure"
}
set changed [expr {[[$buffer findITerm A] getNet] eq $branch}]
puts "branch:          [$branch getName] ([expr {$changed ? "drives [$buffer getName]" : "before the change"}])"

proc arrival {pin} {
    set value [get_property [sta::find_pin $pin] arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "no clock arrival at $pin"
    }
    return $value
}

# SINKS OF THE BRANCH
# The leaf drivers on the branch and the registers under them, without the change's own buffer and flop. Antenna
# diodes drive nothing and are left out.
set leaf_pins {}
set register_pins {}
foreach iterm [$branch getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
    set inst [$iterm getInst]
    set outputs {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs $output
        }
    }
    if {[llength $outputs] == 0} continue
    lappend leaf_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach output $outputs {
        foreach sink [[$output getNet] getITerms] {
            if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} {
                lappend register_pins "[[$sink getInst] getName]/CLK"
            }
        }
    }
}
if {[llength $register_pins] == 0} {
    fail "no register under [$branch getName]"
}
set fields [list corner $corner branch [$branch getName]]
foreach pin $leaf_pins {
    puts [format "leaf driver:     %-40s %.3f ns" $pin [arrival $pin]]
    lappend fields leaf:$pin [format %.3f [arrival $pin]]
}
set low ""
set high ""
foreach pin $register_pins {
    set value [arrival $pin]
    if {$low eq "" || $value < $low} {
        set low $value
    }
    if {$high eq "" || $value > $high} {
        set high $value
    }
}
puts [format "branch window:   %d registers, %.3f to %.3f ns" [llength $register_pins] $low $high]
lappend fields branch_registers [llength $register_pins] branch_min [format %.3f $low] branch_max [format %.3f $high]

# NEW FLOP
if {$changed} {
    set clock_pin [$flop getName]/CLK
    set data_pin [$flop getName]/D
    set flop_arrival [arrival $clock_pin]
    set slew [get_property [sta::find_pin $clock_pin] slew_max]
    set setup [get_property [sta::find_pin $data_pin] slack_max]
    set hold [get_property [sta::find_pin $data_pin] slack_min]
    foreach {label value} [list "setup slack" $setup "hold slack" $hold] {
        if {![string is double -strict $value]} {
            fail "no $label at $data_pin"
        }
    }
    puts [format "new flop:        %s arrival %.3f ns, slew %.3f ns (%s %.3f ns)" $clock_pin $flop_arrival $slew \
        [$buffer getName]/A [arrival [$buffer getName]/A]]
    puts [format "new flop:        %s setup slack %.3f ns, hold slack %.3f ns" $data_pin $setup $hold]
    lappend fields flop_arrival [format %.3f $flop_arrival] flop_slew [format %.3f $slew] \
        setup_slack [format %.3f $setup] hold_slack [format %.3f $hold]
    report_checks -to [get_pins $data_pin] -path_delay max -fields {slew cap fanout} -digits 3
    report_checks -to [get_pins $data_pin] -path_delay min -fields {slew cap fanout} -digits 3
    report_checks -from [get_pins $clock_pin] -path_delay min_max -digits 3
}

# WIRES
# Routed length of the branch and of every net on a used spare but the tie nets. On the database before the
# change WIRE_NETS names the same nets.
set nets [list $branch]
if {[info exists ::env(WIRE_NETS)]} {
    # Split on spaces, not read as a Tcl list, which would drop the backslashes of the database's names.
    foreach name [split [string trim $::env(WIRE_NETS)] " "] {
        set net [$block findNet $name]
        if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
        }
    }
}
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [string match spare_i*_tie* [$net getName]]
                || $net in $nets} continue
        lappend nets $net
    }
}
foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    tee -variable text [list report_wire_length -net [$net getName] -detailed_route -verbose]
    if {[regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} {
        lappend fields length:[$net getName] $length
    }
}

# ANTENNAS
# Each net that took a used diode is checked as routed, and again with the diode off the net in this session
# alone, which shows the ratio that the diode repaired. The wire to the diode stays, so that ratio is a little
# high.
if {[info exists ::env(ANTENNA_DETAIL)] && $::env(ANTENNA_DETAIL) eq "1"} {
    foreach name [lsearch -all -inline $used spare_i*_diode_*] {
        set iterm [[$block findInst $name] findITerm DIODE]
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match spare_i*_tie* [$net getName]]} continue
        puts "antenna:         [$net getName] with $name"
        lappend fields antenna_with:[$net getName] [check_antennas -net [$net getName] -verbose]
        $net setDoNotTouch 0
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        puts "antenna:         [$net getName] without $name"
        lappend fields antenna_without:[$net getName] [check_antennas -net [$net getName] -verbose]
    }
}

set line "RESULT"
foreach {key value} $fields {
    append line " $key=$value"
}
puts $line

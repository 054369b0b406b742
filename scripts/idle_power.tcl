proc fail {message} {
    puts "IDLE POWER FAIL: $message"
    exit 2
}

foreach name {DATABASE IDLE_VCD WORKLOAD_VCD SCOPE CLOCK_PORTS LIMIT_PCT WORK} {
    if {![info exists ::env($name)]} {
        fail "$name is not set; run scripts/idle_power.sh"
    }
}

# TYPICAL CORNER
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_libs [glob -nocomplain build/kit/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $sram_libs] != 2} {
    fail "the SRAM Liberty copies are missing under build/kit (make kit)"
}
read_liberty $cell_lib

# SRAM READ DATA
# OpenSTA carries recorded activity only to pins that it reaches from the inputs, and it does not pass a
# clock-to-output arc, so the read data pins and the buffers behind them would count as idle. Run-time
# copies of the SRAM views therefore time the read data as combinational from the clock.
foreach lib $sram_libs {
    set file [open $lib]
    set text [read $file]
    close $file
    if {[regsub -all {timing_type : falling_edge;} $text {timing_type : combinational;} text] != 2} {
        fail "$lib does not have the two falling-edge read data arcs"
    }
    set copy [file join $::env(WORK) [file tail $lib]]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
}
read_db $::env(DATABASE)
set block [[[ord::get_db] getChip] getBlock]
set ::env(SIGNOFF_MODE) func
source flow/moire_tx.sdc

# CLOCKS
# Clocks are propagated once a tree is built, which leaves each clock port driving buffers or inverters only.
set built 1
foreach port $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "the database has no clock port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]
            && ![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s)[a-z0-9]*_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            set built 0
        }
    }
}
if {$built} {
    set_propagated_clock [all_clocks]
    puts "clocks:          propagated through the built tree"
} else {
    puts "clocks:          ideal, no clock tree in the database; the clock port nets are driven from outside, so their switching power is left out"
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "parasitics:      extracted, $::env(SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics:      ESTIMATED from placement (estimate_parasitics -placement), no extracted SPEF given"
}

# STANDARD-CELL POWER
# Standard-cell power is the design's total less that of the SRAM macros.
set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] != 7} {
    fail "expected 7 SRAM macros, found [llength $macros]"
}
set scene [sta::cmd_scene]
set power {}
foreach run {idle workload} {
    set vcd $::env([string toupper $run]_VCD)
    if {![file exists $vcd]} {
        fail "no activity file $vcd"
    }
    read_vcd -scope $::env(SCOPE) $vcd
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated]} {
        fail "$run: no pin activity read from $vcd"
    }
    set unannotated 0
    regexp {unannotated\s+([0-9]+)} $annotation -> unannotated
    set pins [expr {$annotated + $unannotated}]
    if {$annotated < 0.95 * $pins} {
        fail "$run: the activity file names only $annotated of $pins pins"
    }
    set parts [lrange [sta::design_power $scene] 0 3]
    foreach macro $macros {
        set macro_parts [sta::instance_power $macro $scene]
        set parts [lmap total $parts part $macro_parts {expr {$total - $part}}]
    }
    lassign $parts internal switching leakage total

    # Pins that the propagation never reached keep no activity, whatever the recording says.
    set unused 0
    foreach pin [get_pins -hierarchical *] {
        if {[lindex [get_property $pin activity] 2] eq "unknown"} {
            incr unused
        }
    }
    if {$unused > 0.01 * $pins} {
        fail "$run: the power analysis left the recorded activity of $unused pins unused"
    }
    if {!($total > 0.0)} {
        fail "$run: no standard-cell power, so the activity did not reach the netlist"
    }
    puts [format "%-16s %.3f mW standard cells (internal %.3f, switching %.3f, leakage %.4f mW)" \
              $run: [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    puts [format "                 activity recorded on %d of %d pins, %d of them left unused" $annotated $pins $unused]
    dict set power $run $total
}

# VERDICT
set ratio [expr {100.0 * [dict get $power idle] / [dict get $power workload]}]
puts [format "ratio:           idle is %.2f%% of full load, limit %.1f%%" $ratio $::env(LIMIT_PCT)]
if {$ratio > $::env(LIMIT_PCT)} {
    puts [format "IDLE POWER FAIL: idle standard-cell power is %.2f%% of full load, over %.1f%%" $ratio $::env(LIMIT_PCT)]
    exit 1
}
puts [format "IDLE POWER PASS: %.2f%% of full load" $ratio]

proc fail {message} {
    puts "CLOCK CELLS FAIL: $message"
    exit 2
}

foreach name {DATABASE OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set; run scripts/clock_cells_added.sh"
    }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set comparing [info exists ::env(REFERENCE_NAMES)]

# LIBERTY
# Clock pins are the ones that Liberty marks as clocks, so the kit's views are read at one corner.
if {$comparing} {
    set corner tt_025C_1v80
    set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    set sram_libs [glob -nocomplain $project_dir/build/kit/*.lib]
    if {![file exists $cell_lib]} {
        fail "no cell Liberty at $cell_lib"
    }
    if {[llength $sram_libs] == 0} {
        fail "no SRAM Liberty in build/kit (make kit)"
    }
    foreach lib [concat [list $cell_lib] $sram_libs] {
        read_liberty $lib
    }
}

if {[catch {read_db $::env(DATABASE)} message]} {
    fail "cannot read $::env(DATABASE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(DATABASE) holds no block"
}

# REFERENCE NAMES
# The reference session only writes each instance's name and master.
if {!$comparing} {
    set file [open $::env(OUT) w]
    set count 0
    foreach inst [$block getInsts] {
        puts $file "[$inst getName] [[$inst getMaster] getName]"
        incr count
    }
    close $file
    puts "CLOCK CELLS NAMES WRITTEN: $count instances"
    exit 0
}

set reference [dict create]
set file [open $::env(REFERENCE_NAMES)]
foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
        set fields [split $line " "]
        dict set reference [lindex $fields 0] [lindex $fields 1]
    }
}
close $file
if {[dict size $reference] == 0} {
    fail "no instance names in $::env(REFERENCE_NAMES)"
}

# CLOCK PINS
# Every pin with Liberty's clock attribute: register and SRAM clock pins, and the clock pins of the clock gates.
set clock_pins [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
    dict set clock_pins [sta::sta_to_db_pin $pin] 1
}
if {[dict size $clock_pins] == 0} {
    fail "no clock pin found by Liberty's clock attribute"
}

# A cell with a clock pin of its own (register, SRAM or clock gate) ends the walk, because its other inputs are
# data or enables.
proc sequential {inst} {
    foreach iterm [$inst getITerms] {
        if {[dict exists $::clock_pins $iterm]} {
            return 1
        }
    }
    return 0
}

# CLOCK NETS
# A net is a clock net when it reaches a clock pin directly or through the inputs of combinational cells. Each
# such net's driver is a clock cell, and its sinks are the clock pins that its net reaches.
proc reached {net} {
    if {[dict exists $::reach [$net getName]]} {
        return [dict get $::reach [$net getName]]
    }
    dict set ::reach [$net getName] 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[dict exists $::clock_pins $iterm]} {
            incr count
            continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr count [reached [$output getNet]]
            }
        }
    }
    dict set ::reach [$net getName] $count
    return $count
}

set reach [dict create]
set clock_cells [dict create]
set queue {}
dict for {iterm flag} $clock_pins {
    if {[$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
    }
}
set visited [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        dict set clock_cells [$inst getName] [list $inst $net]
        if {[sequential $inst]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
}

# COMPARISON
# Cells are matched by name alone, so a cell that kept its name under another master counts as resized.
set added {}
set resized 0
dict for {name entry} $clock_cells {
    lassign $entry inst net
    set master [[$inst getMaster] getName]
    if {![dict exists $reference $name]} {
        lappend added [list $name $master [$net getName] [reached $net]]
    } elseif {[dict get $reference $name] ne $master} {
        incr resized
    }
}
set added [lsort -index 0 $added]

set file [open $::env(OUT) w]
foreach entry $added {
    puts $file [join $entry " "]
}
close $file

set masters [dict create]
foreach entry $added {
    dict incr masters [lindex $entry 1]
}
puts "database:        $::env(DATABASE)"
puts "clock pins:      [dict size $clock_pins] (Liberty's clock attribute)"
puts "clock cells:     [dict size $clock_cells], [llength $added] not in the reference, $resized resized"
dict for {master count} $masters {
    puts [format "                 %6d %s" $count $master]
}
puts "CLOCK CELLS ADDED: [llength $added]"

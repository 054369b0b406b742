# DIODES AT THE PINS THAT BREAK AN ANTENNA RULE
# The flow's repair_antennas finds for some nets that no diode would help and leaves them (GRT-0243). Run 35's
# post-route round kept one such net over its met3 side-area ratio after both of its antenna rounds: 3,666.04
# against 3,651.92 at a buffer's input, with four diodes beside that input. Its margin also reroutes every net
# within 30% of a limit: 398 diodes in that round's first pass, after which 10 nets broke a rule where 2 had.
# These procedures add diodes beside each violating pin only, enough for its ratio to stand a margin under the
# limit that the diodes give, and only the nets that got them are routed again.
#
# A layer's limit grows with the diffusion area on the net (the technology LEF's ANTENNADIFFAREARATIO and
# ANTENNADIFFSIDEAREARATIO, piecewise linear in that area), so the diffusion that the reported limit stands for
# and the diffusion that the ratio with its margin needs are read off the same curve, and each diode adds its
# ANTENNADIFFAREA. The diodes are placed on the pin's cell and legalised with every other cell locked.

namespace eval antenna_diodes {
    variable master_name sky130_fd_sc_hd__diode_2
    variable pin_name DIODE
    variable added 0
    variable fresh {}
}

# The piecewise-linear rule KEYWORD of LAYER in a LEF file, as a list of {diffusion ratio} points.
proc antenna_diodes::rule_points {lef layer keyword} {
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp "\nLAYER $layer\n(.*?)\nEND $layer\n" $text match body]} {
        error "antenna diodes: no layer $layer in $lef"
    }
    if {![regexp "$keyword PWL \\((.*?)\\) ;" $body match pwl]} {
        error "antenna diodes: layer $layer in $lef has no $keyword PWL"
    }
    set points {}
    foreach {match area ratio} [regexp -all -inline {\(\s*([0-9.]+)\s+([0-9.]+)\s*\)} $pwl] {
        lappend points [list $area $ratio]
    }
    if {[llength $points] < 2} {
        error "antenna diodes: cannot read the $keyword PWL of layer $layer in $lef"
    }
    return $points
}

# The least diffusion area at which the rule's limit reaches RATIO. Beyond the last point the last segment goes on.
proc antenna_diodes::diffusion_for {points ratio} {
    if {$ratio <= [lindex $points 0 1]} {
        return [lindex $points 0 0]
    }
    set last [expr {[llength $points] - 2}]
    for {set i 0} {$i <= $last} {incr i} {
        lassign [lindex $points $i] a0 r0
        lassign [lindex $points [expr {$i + 1}]] a1 r1
        if {$r1 <= $r0} continue
        if {$ratio <= $r1 || $i == $last} {
            return [expr {$a0 + ($ratio - $r0) * ($a1 - $a0) / ($r1 - $r0)}]
        }
    }
    error "antenna diodes: the rule's limit never rises"
}

# The ANTENNADIFFAREA of a cell's pin in a LEF file.
proc antenna_diodes::pin_diffusion {lef master pin} {
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp "\nMACRO $master\n(.*?)\nEND $master\n" $text match body] ||
        ![regexp "PIN $pin\n(.*?)\n\\s*END $pin\n" $body match pin_body] ||
        ![regexp {ANTENNADIFFAREA\s+([0-9.]+)} $pin_body match area]} {
        error "antenna diodes: no ANTENNADIFFAREA for $master $pin in $lef"
    }
    return $area
}

# Every violation in a check_antennas report, as {net pin layer kind partial required}. A line that the parser
# does not know stops the round.
proc antenna_diodes::violations {report} {
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set found {}
    set net ""
    set pin ""
    set layer ""
    set partial ""
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Net:\s+(\S+)$} $line match net]} continue
        if {[regexp {^Pin:\s+(\S+)\s+\(\S+\)$} $line match pin]} continue
        if {[regexp {^Layer:\s+(\S+)$} $line match layer]} continue
        if {[regexp {^(Partial|Cumulative) area ratio:\s+([0-9.]+)$} $line match which value]} {
            set partial $value
            continue
        }
        if {[regexp {^Required ratio:\s+([0-9.]+)\s+\(([A-Za-z ]+)\)(\s+\(VIOLATED\))?$} $line match required kind flag]} {
            if {$flag eq ""} continue
            if {$kind ni {{Gate area} {Side area}}} {
                error "antenna diodes: $report has a $kind violation on $net at $pin, which this repair does not take"
            }
            lappend found [list $net $pin $layer $kind $partial $required]
            continue
        }
        error "antenna diodes: cannot read the line '$line' of $report"
    }
    return $found
}

# The number of diodes on each net that has any, by net name.
proc antenna_diodes::net_diodes {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict incr counts [$net getName]
        }
    }
    return $counts
}

# The pins that REPORT lists as violating, each with the diodes that let its ratio stand MARGIN percent under the
# new limit, as a list of {iterm diodes}. With LEFT_ONLY set, only the pins whose nets have as many diodes now as
# COUNTS (from net_diodes) gives them are taken: the nets that repair_antennas left.
proc antenna_diodes::plan {report margin {left_only 0} {counts {}}} {
    variable master_name
    variable pin_name
    set block [ord::get_db_block]
    set diode_area [pin_diffusion $::env(SC_LEF) $master_name $pin_name]
    set keywords [dict create {Gate area} ANTENNADIFFAREARATIO {Side area} ANTENNADIFFSIDEAREARATIO]

    # The most diodes that any of a pin's violations needs.
    set pins [dict create]
    foreach violation [violations $report] {
        lassign $violation net_name pin layer kind partial required
        set points [rule_points $::env(TECH_LEF) $layer [dict get $keywords $kind]]
        set now [diffusion_for $points $required]
        set needed [diffusion_for $points [expr {$partial * (1.0 + $margin / 100.0)}]]
        set diodes [expr {max(1, int(ceil(($needed - $now) / $diode_area)))}]
        if {![dict exists $pins $pin] || [dict get $pins $pin] < $diodes} {
            dict set pins $pin $diodes
        }
    }

    set plan {}
    dict for {pin diodes} $pins {
        set separator [string last / $pin]
        set inst_name [string range $pin 0 [expr {$separator - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$separator + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "antenna diodes: $report lists $pin, which has no net in the database"
        }
        if {$left_only} {
            set name [[$iterm getNet] getName]
            set then [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
            set now 0
            foreach net_iterm [[$iterm getNet] getITerms] {
                if {[[[$net_iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                    incr now
                }
            }
            if {$now != $then} continue
        }
        lappend plan [list $iterm $diodes]
    }
    return $plan
}

# Places each pin's diodes on the pin's cell, unlegalised, and connects them to the pin's net as it is now.
# Returns the nets that got diodes.
proc antenna_diodes::insert {plan} {
    variable master_name
    variable pin_name
    variable added
    variable fresh
    set fresh {}
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "antenna diodes: no master $master_name"
    }
    set nets [dict create]
    foreach entry $plan {
        lassign $entry iterm diodes
        set net [$iterm getNet]
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        for {set i 0} {$i < $diodes} {incr i} {
            incr added
            set diode [odb::dbInst_create $block $master ANTENNA_repair_$added]
            $diode setLocation $x $y
            $diode setOrient R0
            $diode setPlacementStatus PLACED
            [$diode findITerm $pin_name] connect $net
            lappend fresh $diode
        }
        dict set nets [$net getName] $net
        puts "antenna diodes: $diodes diodes beside [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
    return $nets
}

# Legalises the diodes of the last insert with every other cell locked.
proc antenna_diodes::legalise {} {
    variable fresh
    set new [dict create]
    foreach diode $fresh {
        dict set new $diode 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

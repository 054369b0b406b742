# The nets of every pin that the timer lists over a slew or capacitance limit
proc violator_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] match pin]} continue
        set separator [string last / $pin]
        if {$separator < 0} {
            set bterm [$block findBTerm $pin]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        } else {
            # The timer prints names without the escapes that the database keeps before brackets.
            set inst_name [string range $pin 0 [expr {$separator - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$separator + 1}] end]]}]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {$net eq "NULL"} {
            close $file
            error "$report lists $pin, which has no net in the database"
        }
        dict set nets [$net getName] $net
    }
    close $file
    return $nets
}

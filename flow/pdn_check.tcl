# SUPPLY PINS ON THEIR NETS
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose] > 0} {
    error "pdn_check: [llength $loose] supply pins off their nets: [lrange $loose 0 9]"
}

# The listed net names, one a line, from ACCESS_NETS_FILE. A missing file is an empty list; an empty variable is
# an error, since the retry would then never see the nets.
proc access_nets_file {} {
    if {![info exists ::env(ACCESS_NETS_FILE)] || $::env(ACCESS_NETS_FILE) eq ""} {
        error "access nets: ACCESS_NETS_FILE is not set"
    }
    return $::env(ACCESS_NETS_FILE)
}

proc access_nets_listed {} {
    set file [access_nets_file]
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file r]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -exact $names ""]
}

# Takes the wires off every listed net. A listed name that the database does not hold is an error.
proc access_nets_unroute {label} {
    set block [ord::get_db_block]
    set count 0
    foreach name [access_nets_listed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$label: listed net $name for a pin without an access point is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    puts "$label: $count nets listed by an earlier session for pins without access points, their wires taken off"
    return $count
}

# Runs detailed_route. On DRT-1231 it appends each pin's net to the list and stops the session with an error that
# names the list; any other failure stops it as it came. DRT-1231 can fall on a net that the round did not touch,
# and a router restarted in the same session kept the stopped pass's violations, so the next session
# (flow/access_retry.sh) takes the listed nets' wires off and routes them afresh.
proc access_nets_route {label route_args} {
    set block [ord::get_db_block]
    if {![catch {tee -variable route_log [list log_cmd detailed_route {*}$route_args]} message]} {
        return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0} {
        error $message
    }
    set listed [access_nets_listed]
    set added {}
    foreach {match pin} $pins {
        # The router prints the pin with its name's brackets escaped, as the database holds it.
        set separator [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
        if {$inst eq "NULL"} {
            error "$label: DRT-1231 on $pin, which is not in the database"
        }
        set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "$label: DRT-1231 on $pin, which has no net"
        }
        set name [[$iterm getNet] getName]
        if {$name in $listed} {
            error "$label: DRT-1231 on $pin again, although its net $name had its wires taken off"
        }
        if {$name ni $added} {
            lappend added $name
        }
        puts "$label: DRT-1231 on $pin, net $name listed for the next session"
    }
    set channel [open [access_nets_file] a]
    foreach name $added {
        puts $channel $name
    }
    close $channel
    error "$label: detailed routing stopped on [expr {[llength $pins] / 2}] pins without access points;\
        [llength $added] nets added to [access_nets_file] for the next session"
}

# Cells that placement and repair added join the supply nets here, so that the placed database is complete.
global_connect
source [file join [file dirname [info script]] pdn_check.tcl]

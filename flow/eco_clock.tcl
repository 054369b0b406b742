set project_dir [file normalize [file join [file dirname [info script]] ..]]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The leaf and branch steps below stay off unless ECO_CLOCK_TREE is 1. In run 11 they split 59 leaves and added
# 35 pads, after which hold repair added 470 buffers, and detailed routing stalled at 12,227 violations, most of
# them shorts in the accumulator bank, from its fifth pass to its sixty-fourth.
if {![info exists ::env(ECO_CLOCK_TREE)] || $::env(ECO_CLOCK_TREE) != 1} {
    puts "eco_clock: leaf slew and branch padding left out (ECO_CLOCK_TREE is not 1)"
    return
}

# LEAF SLEW
# Extracted nets: 0.21 ns at the slow corner keeps the typical corner under sign-off's 150 ps.
namespace eval clock_leaf_slew {
    variable limit 0.21
}
source $project_dir/flow/clock_leaf_slew.tcl

# BRANCH BALANCE
# Routed clock wires differ from the placement estimate that the tree was balanced on: run 10's skew read 0.61 ns
# at the slow corner after the tree and 0.97 ns on sign-off's extracted nets. The branches are padded again on
# the extracted parasitics. A link there adds about 0.18 ns at the slow corner (run 11's pads after the gates).
namespace eval clock_branches {
    variable estimate_all_nets 0
    variable pad_delay 0.20
}
set ::env(CLOCK_BRANCH_REPORT) $::env(REPORTS_DIR)/6_eco_clock_branches.rpt
source $project_dir/scripts/clock_branches.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

# HOLD BUFFERS AHEAD OF FLOP DATA PINS
# Each added buffer sits between a flop's data pin and its net under a hold<N> name, as hold repair leaves it.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set added 0
foreach inst [$block getInsts] {
    if {$added >= $::env(BUFFERS)} {
        break
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || ![regexp {__s?df} [[$inst getMaster] getName]]} {
        continue
    }
    set buffer [odb::dbInst_create $block $master "hold[expr {900000 + $added}]"]
    set delayed [odb::dbNet_create $block "hold_damage_net_$added"]
    [$buffer findITerm A] connect [$data getNet]
    $data disconnect
    $data connect $delayed
    [$buffer findITerm X] connect $delayed
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr added
}
puts "added $added hold buffers"
write_db $::env(DAMAGED_DB)

read_db $::env(DATABASE)

# Fill, tap, decap and antenna diode cells carry no logic, so they stay out of the simulation netlist.
set removed {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {__(fill|tapvpwrvgnd|decap|diode)_} [$master getName]]} {
            lappend removed [$master getName]
        }
    }
}
write_verilog -remove_cells $removed $::env(NETLIST)

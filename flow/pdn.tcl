# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The met5 straps stand for the SoC's: 3.2 um wide, a VDD and VSS pair every 100 um, reaching the east and
# west die edges, where they are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 100.0 -spacing 46.8 -offset 25.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRIDS
# The met5 straps pass over the SRAMs and drop onto their met4 ring pins.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -grid_over_boundary -halo {2.0 2.0 2.0 2.0} \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
add_pdn_connect -grid sram_grid -layers {met4 met5}

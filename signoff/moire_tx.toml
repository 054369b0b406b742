include = "signoff/moire_tx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/moire_tx/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/moire_tx/base/6_final.odb"
gds = "build/flow/results/sky130hd/moire_tx/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/moire_tx.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/moire_tx.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# Functional mode holds scan_en low, so the scan ports carry no data there; they keep the shift budget's
# quarter of the period so that no endpoint is left unconstrained.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SRAMS
# Run-time copies from flow/runtime_kit.py. The typical view is the only one, so it stands at every corner.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { slow = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { slow = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM view limits these inputs to a 0.04 ns transition, which no cell meets; they are held to the SDC's maximum transition instead"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and are stitched after placement; the RTL ties scan_out low"

# POWER
# The met5 straps are fed only at their east and west ends, as the SoC feeds them.
[power]
workload = "test=workload"
sources.VDD = [
    ["met5", 0.8, 113.08], ["met5", 2539.78, 113.08],
    ["met5", 0.8, 213.08], ["met5", 2539.78, 213.08],
    ["met5", 0.8, 313.08], ["met5", 2539.78, 313.08],
    ["met5", 0.8, 413.08], ["met5", 2539.78, 413.08],
    ["met5", 0.8, 513.08], ["met5", 2539.78, 513.08],
    ["met5", 0.8, 613.08], ["met5", 2539.78, 613.08],
    ["met5", 0.8, 713.08], ["met5", 2539.78, 713.08],
    ["met5", 0.8, 813.08], ["met5", 2539.78, 813.08],
    ["met5", 0.8, 913.08], ["met5", 2539.78, 913.08],
    ["met5", 0.8, 1013.08], ["met5", 2539.78, 1013.08],
    ["met5", 0.8, 1113.08], ["met5", 2539.78, 1113.08],
    ["met5", 0.8, 1213.08], ["met5", 2539.78, 1213.08],
    ["met5", 0.8, 1313.08], ["met5", 2539.78, 1313.08],
    ["met5", 0.8, 1413.08], ["met5", 2539.78, 1413.08],
    ["met5", 0.8, 1513.08], ["met5", 2539.78, 1513.08],
    ["met5", 0.8, 1613.08], ["met5", 2539.78, 1613.08],
    ["met5", 0.8, 1713.08], ["met5", 2539.78, 1713.08],
    ["met5", 0.8, 1813.08], ["met5", 2539.78, 1813.08],
]
sources.VSS = [
    ["met5", 0.8, 63.08], ["met5", 2539.78, 63.08],
    ["met5", 0.8, 163.08], ["met5", 2539.78, 163.08],
    ["met5", 0.8, 263.08], ["met5", 2539.78, 263.08],
    ["met5", 0.8, 363.08], ["met5", 2539.78, 363.08],
    ["met5", 0.8, 463.08], ["met5", 2539.78, 463.08],
    ["met5", 0.8, 563.08], ["met5", 2539.78, 563.08],
    ["met5", 0.8, 663.08], ["met5", 2539.78, 663.08],
    ["met5", 0.8, 763.08], ["met5", 2539.78, 763.08],
    ["met5", 0.8, 863.08], ["met5", 2539.78, 863.08],
    ["met5", 0.8, 963.08], ["met5", 2539.78, 963.08],
    ["met5", 0.8, 1063.08], ["met5", 2539.78, 1063.08],
    ["met5", 0.8, 1163.08], ["met5", 2539.78, 1163.08],
    ["met5", 0.8, 1263.08], ["met5", 2539.78, 1263.08],
    ["met5", 0.8, 1363.08], ["met5", 2539.78, 1363.08],
    ["met5", 0.8, 1463.08], ["met5", 2539.78, 1463.08],
    ["met5", 0.8, 1563.08], ["met5", 2539.78, 1563.08],
    ["met5", 0.8, 1663.08], ["met5", 2539.78, 1663.08],
    ["met5", 0.8, 1763.08], ["met5", 2539.78, 1763.08],
]

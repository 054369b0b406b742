include = "signoff/moire_tx.limits.toml"
design = "design.json"
# About 90,000 cells and 14,000 flops: the gate-level simulations and the decks run for several times their
# default time-outs.
patience = 4

# The frozen layout and its synthesized netlist default to the frozen flow's. The netlist is unchanged by the
# ECO, which only resizes and buffers.
[vars]
frozen = "build/flow/results/sky130hd/moire_tx/frozen/6_final.odb"
synth = "build/flow/results/sky130hd/moire_tx/base/1_2_yosys.v"

[files]
synth = "$synth"
odb = "build/eco/flow/results/sky130hd/moire_tx/eco/6_final.odb"
gds = "build/eco/flow/results/sky130hd/moire_tx/eco/6_final.gds"

# UPDATED KIT
# Written by eco/kit_update.py: met1 to met3 capacitance per micron 12% above the kit's in the technology LEF and
# in each corner's extraction rules.
[platform]
lef = ["build/eco/kit/sky130_fd_sc_hd.tlef", "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]

[[corner]]
name = "ss_100C_1v60"
rcx = "build/eco/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/eco/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/eco/kit/rules.openrcx.sky130A.min.calibre"

# FROZEN LAYOUT
# The ECO resizes cells and adds buffers, and moves only those. Ports, pins and the outline stay, and so do the
# met5 straps of the grid and their vias to met4, which no signal reaches.
[frozen]
start = "$frozen"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_conv_n"]
modes = ["func"]
reason = "each reset port asserts asynchronously and is released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_conv_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift mode, so scan drives every reset pin straight from the reset ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset/release_stages*", "u_conv_reset/release_stages*"]
reason = "each domain takes the other's released reset through sync_2ff and uses it as a synchronous clear of its side of both FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_conv_fifo/write_gray*", "u_conv_fifo/read_gray*", "u_obs_fifo/write_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_conv_fifo/abort_toggle*", "u_conv_fifo/abort_seen*", "u_conv_fifo/underflow_toggle*", "u_conv_fifo/tail_toggle*"]
reason = "events cross as toggles through sync_2ff: the core changes the flush toggle only after its last change has come back as abort_seen, so each value stays for the converter clock to see, and the converter side's toggles change at most once per converter cycle, which the faster core clock always samples"

[[crossing]]
scheme = "qualified"
from = ["u_conv_fifo/g_storage*", "u_obs_fifo/g_storage*"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it is held until the read pointer passes it"

[[crossing]]
scheme = "static"
from = ["u_ingress/u_register_file/loop_delay*", "u_ingress/u_register_file/capture_start*"]
reason = "LOOP_DELAY and CAPTURE_START ignore writes while a capture is armed or running, so the converter side reads them as static values"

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
    ["met5", 0.8, 113.08], ["met5", 2760.58, 113.08],
    ["met5", 0.8, 213.08], ["met5", 2760.58, 213.08],
    ["met5", 0.8, 313.08], ["met5", 2760.58, 313.08],
    ["met5", 0.8, 413.08], ["met5", 2760.58, 413.08],
    ["met5", 0.8, 513.08], ["met5", 2760.58, 513.08],
    ["met5", 0.8, 613.08], ["met5", 2760.58, 613.08],
    ["met5", 0.8, 713.08], ["met5", 2760.58, 713.08],
    ["met5", 0.8, 813.08], ["met5", 2760.58, 813.08],
    ["met5", 0.8, 913.08], ["met5", 2760.58, 913.08],
    ["met5", 0.8, 1013.08], ["met5", 2760.58, 1013.08],
    ["met5", 0.8, 1113.08], ["met5", 2760.58, 1113.08],
    ["met5", 0.8, 1213.08], ["met5", 2760.58, 1213.08],
    ["met5", 0.8, 1313.08], ["met5", 2760.58, 1313.08],
    ["met5", 0.8, 1413.08], ["met5", 2760.58, 1413.08],
    ["met5", 0.8, 1513.08], ["met5", 2760.58, 1513.08],
    ["met5", 0.8, 1613.08], ["met5", 2760.58, 1613.08],
    ["met5", 0.8, 1713.08], ["met5", 2760.58, 1713.08],
    ["met5", 0.8, 1813.08], ["met5", 2760.58, 1813.08],
    ["met5", 0.8, 1913.08], ["met5", 2760.58, 1913.08],
]
sources.VSS = [
    ["met5", 0.8, 63.08], ["met5", 2760.58, 63.08],
    ["met5", 0.8, 163.08], ["met5", 2760.58, 163.08],
    ["met5", 0.8, 263.08], ["met5", 2760.58, 263.08],
    ["met5", 0.8, 363.08], ["met5", 2760.58, 363.08],
    ["met5", 0.8, 463.08], ["met5", 2760.58, 463.08],
    ["met5", 0.8, 563.08], ["met5", 2760.58, 563.08],
    ["met5", 0.8, 663.08], ["met5", 2760.58, 663.08],
    ["met5", 0.8, 763.08], ["met5", 2760.58, 763.08],
    ["met5", 0.8, 863.08], ["met5", 2760.58, 863.08],
    ["met5", 0.8, 963.08], ["met5", 2760.58, 963.08],
    ["met5", 0.8, 1063.08], ["met5", 2760.58, 1063.08],
    ["met5", 0.8, 1163.08], ["met5", 2760.58, 1163.08],
    ["met5", 0.8, 1263.08], ["met5", 2760.58, 1263.08],
    ["met5", 0.8, 1363.08], ["met5", 2760.58, 1363.08],
    ["met5", 0.8, 1463.08], ["met5", 2760.58, 1463.08],
    ["met5", 0.8, 1563.08], ["met5", 2760.58, 1563.08],
    ["met5", 0.8, 1663.08], ["met5", 2760.58, 1663.08],
    ["met5", 0.8, 1763.08], ["met5", 2760.58, 1763.08],
    ["met5", 0.8, 1863.08], ["met5", 2760.58, 1863.08],
]

# POWER TARGET
[[goal]]
figure = "power_mw"
max = 76.0  # release 1.2 target for the block at full load (tt), kit-update ECO

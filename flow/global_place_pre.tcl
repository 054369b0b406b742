source [file join [file dirname [info script]] hold_flop_sizes.tcl]
source [file join [file dirname [info script]] bank_array.tcl]

# SCAN ENABLE
# The scan enable reaches every flop. The timing-driven placer's repair would rebuild its 14,000-pin Steiner tree
# for each buffer it adds, so the net is held out of that repair and buffered once after placement by
# scan_enable_tree.tcl. Its unbuffered slew would also make every scan input the worst path, so placement is
# steered by functional timing. scan_stitch.tcl releases both.
set_dont_touch [get_nets scan_en]
set_case_analysis 0 [get_ports scan_en]

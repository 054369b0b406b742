# SCAN ENABLE
unset_path_exceptions -setup -from [get_ports scan_en]

# ANTENNAS
# The router's own repair re-routes the nets that it gives diodes, and stops on the gcells over the SRAM pin
# edges unless congestion is allowed there too (GRT-0232, run 10).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Diodes moved the guides of the nets they joined.
write_guides $::env(RESULTS_DIR)/route.guide

# SUPPLY PINS
global_connect

# SCAN ENABLE
unset_path_exceptions -setup -from [get_ports scan_en]

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Diodes moved the guides of the nets they joined.
write_guides $::env(RESULTS_DIR)/route.guide

# SUPPLY PINS
global_connect

# Antenna diodes, with a margin on the ratio because long nets move again in detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

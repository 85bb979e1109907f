# Antenna repair on the global routes
# The margin keeps each net well under the ratio, because detailed routing
# lengthens some of them again.
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log

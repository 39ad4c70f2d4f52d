# ANTENNA REPAIR
# A margin of 30% below the allowed ratios leaves room for the detours that
# detailed routing adds to the global routes.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

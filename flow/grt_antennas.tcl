# Antenna repair with a margin, after the flow's own repair at global routing
#
# The margin scales the partial rules alone. On this kit those are the cuts' rule of 20, while the metals have only
# the cumulative rule, which the detailed route breaks and this pass checks at its limit (runs/21).
repair_antennas -ratio_margin 30 -iterations 3
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# Antenna repair with a margin, after the flow's own repair at global routing
#
# The detailed router's wires are longer than the global route's, so after the flow's repair (no margin) the routed
# block still broke the antenna rule on 581 nets. Each repair round after detailed routing then moved cells and reran
# the router, which took the violations from 5,227 back to 17,176 over four rounds (runs/14). Diodes for nets within
# 30% of the limit, placed here, are routed in the main detailed route instead.
repair_antennas -ratio_margin 30 -iterations 3
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# Power grid

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Pitches and static drop
# The core draws about 120 mA at 1.2 V (roughly 30 mW/mm2 over 4.8 mm2). The TopMetal2 straps are the
# block's pins, so the current enters every 75.6 um. A Metal1 rail (0.44 um, 0.135 ohm/sq) carries about
# 0.1 uA per um of row between TopMetal1 straps 75.6 um apart, which drops well under 0.1 mV, and one
# TopMetal1 strap (2.2 um, 0.021 ohm/sq) feeding half a 75.6 um pitch drops under 2 mV across the core
# height. Both together stay far below 3% (36 mV) per rail.

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -offset 9.45 -spacing 2.0
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 2.0
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps every 12 um cross the macros' upright Metal4 supplies. On the 512x64 most VDD! stripes
# cover only the 38.8 um band along the pin edge and VDDARRAY! the rest, so the pitch puts at least two
# VDD straps over each band whichever way the macro faces.
define_pdn_grid -name sram -macro -cells [list $::env(DDM_SPECTRA_MACRO) $::env(DDM_DETECTION_MACRO)] \
    -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

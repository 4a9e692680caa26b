# Scan configuration

# stitch onto the RTL's own scan ports
set_dft_config -max_chains $::env(DDM_SCAN_CHAINS) -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"

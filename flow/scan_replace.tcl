# Scan flip-flops

# swap flip-flops for their scan twins before the grid exists, because scan_replace fails on a database with one
source [file join [file dirname [info script]] dft_config.tcl]
report_dft_config
scan_replace

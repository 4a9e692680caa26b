# Inhambane-DDM flow constraints

# Read the functional constraints with scan_en and test_mode left free, so that shift paths get hold repair and both ports get buffers.
set ddm_test_inputs_free 1
source $::env(DDM_SIGNOFF_SDC)

# Bound the scan enable and test mode at the 40 ns shift period. The flow leaves both free so that shift paths get hold repair, and their setup only counts in the shift mode, where both clocks run at 40 ns.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]

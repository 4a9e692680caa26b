# Inhambane-DDM flow constraints

# Read the functional constraints with scan_en and test_mode left free, so that shift paths get hold repair and both ports get buffers.
set ddm_test_inputs_free 1
source $::env(DDM_SIGNOFF_SDC)

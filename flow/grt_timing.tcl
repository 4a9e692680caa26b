# Global routing: layers, then timing repair as sign-off times it

source [file join [file dirname [info script]] grt_layers.tcl]

# Time the global routes on sign-off's extraction corners, whose capacitance is the flow's rules scaled by 1.12 at
# the slow corner and by 0.88 at the fast one (runs/19).
source [file join [file dirname [info script]] scale_rc.tcl]
ddm_scale_rc $::env(PLATFORM_DIR)/setRC.tcl {slow 1.12 fast 0.88}

# Repair with margins for what detailed routing adds. The route of a1a1d88 met setup at global routing (+0.002 ns)
# and missed it by 1.784 ns in sign-off, on stages that drove 0.23 to 0.37 pF at 1.9 to 2.9 ns slew (runs/22). Its
# extracted nets came out at up to 1.37 times their estimate on sign-off's scale (90th percentile), so slew and
# capacitance are repaired to 70% of their limits.
set ::env(SETUP_SLACK_MARGIN) 0.3
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30

# Bound the wire that one driver sees. With the margins alone, the next route still missed setup by 1.743 ns through
# an inv_1 driving 0.315 pF and a nor4_2 driving 0.186 pF (runs/22), single wires that the global route had timed
# with margin. Repeaters every 600 um or less keep a detour on such a net to one short stage. The flow's helper passes
# no wire length, so this stage gets its own.
proc repair_design_helper {} {
    puts "Perform buffer insertion and gate resizing..."
    log_cmd repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -max_wire_length 600
}

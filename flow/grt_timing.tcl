# Global routing: layers, then timing repair as sign-off times it

source [file join [file dirname [info script]] grt_layers.tcl]

# Time the global routes on sign-off's extraction corners, whose capacitance is the flow's rules scaled by 1.12 at
# the slow corner and by 0.88 at the fast one (runs/19).
proc ddm_scale_rc {path scales} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
        foreach {corner scale} $scales {
            set scaled {}
            set next_is_capacitance 0
            foreach word $arguments {
                if {$next_is_capacitance} {
                    set word [expr {$word * $scale}]
                    set next_is_capacitance 0
                }
                if {$word eq "-capacitance"} {
                    set next_is_capacitance 1
                }
                lappend scaled $word
            }
            $command -corner $corner {*}$scaled
        }
    }
}
ddm_scale_rc $::env(PLATFORM_DIR)/setRC.tcl {slow 1.12 fast 0.88}

# Repair with margins for what detailed routing adds. The route of a1a1d88 met setup at global routing (+0.002 ns)
# and missed it by 1.784 ns in sign-off, on stages that drove 0.23 to 0.37 pF at 1.9 to 2.9 ns slew, and left 434
# pins over the slow corner's 2.5 ns slew limit (runs/22). Slew and capacitance are repaired to 70% and 80% of
# their limits, so that a routed net a third longer than its global route stays inside them.
set ::env(SETUP_SLACK_MARGIN) 0.3
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20

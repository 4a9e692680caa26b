# Corner scale of the wire capacitance

# Apply the platform's layer and wire RC with the capacitance scaled, once for each corner and scale in the list.
# An empty corner name sets the values without -corner, for a session with one corner loaded.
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
            if {$corner eq ""} {
                $command {*}$scaled
            } else {
                $command -corner $corner {*}$scaled
            }
        }
    }
}

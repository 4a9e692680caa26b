# The ECO's second-round settings with a capacitance margin in repair_design
#
# repair_design repairs capacitance to the limit. After the second ECO round of the release run (runs/24) one resolver
# inverter (inv_1) still drove 0.330 pF against its 0.30 pF limit: the round found five capacitance violations on the
# extraction and buffered 12 nets, and the reroute left this net over. A third round repairs capacitance to
# (100 - ECO_CAP_MARGIN)% of the limit, so that what the reroute adds to a repaired net stays under the limit, and
# otherwise runs flow/eco_estimate.tcl as the second round does.

if {![info exists ::env(ECO_CAP_MARGIN)] || ![string is integer -strict $::env(ECO_CAP_MARGIN)] ||
    $::env(ECO_CAP_MARGIN) < 0 || $::env(ECO_CAP_MARGIN) >= 100} {
    utl::error FLW 946 "ECO_CAP_MARGIN must be a whole percentage from 0 to 99"
}

rename repair_design ddm_repair_design_unmargined
proc repair_design {args} {
    puts "eco: repair_design with a capacitance margin of $::env(ECO_CAP_MARGIN)%"
    ddm_repair_design_unmargined -cap_margin $::env(ECO_CAP_MARGIN) {*}$args
}

source [file join [file dirname [info script]] eco_estimate.tcl]

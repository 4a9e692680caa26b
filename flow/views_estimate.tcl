# Placement parasitics for development runs of the views

foreach name {VIEWS_ODB VIEWS_DIR VIEWS_PLATFORM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views: FAIL $name is not set"
        exit 1
    }
}
set odb [file normalize $::env(VIEWS_ODB)]
set dir [file normalize $::env(VIEWS_DIR)]
set platform [file normalize $::env(VIEWS_PLATFORM)]
set spef $dir/work/ddm_estimate.spef
set start [clock seconds]
set units $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach file [list $odb $platform/setRC.tcl $units] {
    if {![file readable $file]} {
        puts "views: FAIL $file is missing"
        exit 1
    }
}
file mkdir $dir/work
file delete -force $spef

# estimate the wires from the placement
# The wire estimate does not depend on the corner, and the Liberty file only sets the units of setRC.tcl.
read_db $odb
read_liberty $units
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} {
    puts "views: FAIL $spef is missing or empty"
    exit 1
}
puts "views: WARNING wrote $spef ([file size $spef] bytes) from placement estimates, for development only"
puts "views: estimate done in [expr {[clock seconds] - $start}] s"

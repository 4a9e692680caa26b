# Post-place check

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check_place: FAIL $message"
}

foreach name {DDM_ODB DDM_SDC DDM_PLATFORM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_place: FAIL $name is not set"
        exit 1
    }
}
foreach file [list $::env(DDM_ODB) $::env(DDM_SDC)] {
    if {![file readable $file]} {
        puts "check_place: FAIL $file is missing"
        exit 1
    }
}

# read the placed database and the slow-corner views of every master it uses
read_db $::env(DDM_ODB)
set block [ord::get_db_block]
set libs [list $::env(DDM_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set view $::env(DDM_PLATFORM)/lib/[[$inst getMaster] getName]_slow_1p08V_125C.lib
        if {$view ni $libs} {
            lappend libs $view
        }
    }
}
foreach lib $libs {
    if {![file readable $lib]} {
        fail "no Liberty view $lib"
        continue
    }
    read_liberty $lib
}
puts "check_place: [llength [$block getInsts]] instances, [llength $macros] macros in $::env(DDM_ODB)"

# record every object query that matches nothing while the SDC is read
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::check_place_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::check_place_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(DDM_SDC)} message]} {
    fail "$::env(DDM_SDC) does not read: $message"
}
foreach query $unmatched {
    fail "$::env(DDM_SDC): $query matches nothing"
}
puts "check_place: read $::env(DDM_SDC)"

# timing setup: unconstrained endpoints, missing clocks or delays, loops
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $problem 1 end]
    fail "[lindex $problem 0] [lrange $objects 0 9][expr {[llength $objects] > 10 ? { ...} : {}}]"
}
puts "check_place: check_setup done"

# macros: placed, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name at ($x, $y) is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set rect [$other getBBox]
        if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] &&
            [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
# check_placement stops with an error when it finds an illegal cell
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
puts "check_place: [llength $macros] macros and the placement checked"

# supply pins: every one on a supply net of its kind, and every net joined to the grid
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins without a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    }
}
puts "check_place: supply pins and grids checked"

if {[llength $failures]} {
    puts "check_place: [llength $failures] problems"
    exit 1
}
puts "check_place: PASS"

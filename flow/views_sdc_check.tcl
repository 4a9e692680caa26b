# Stand-alone check of a hand-off SDC

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

set start [clock seconds]

# check the settings
foreach name {VIEWS_DIR VIEWS_PLATFORM VIEWS_MODE VIEWS_CORNER VIEWS_REFERENCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set dir [file normalize $::env(VIEWS_DIR)]
set platform [file normalize $::env(VIEWS_PLATFORM)]
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set reference [file normalize $::env(VIEWS_REFERENCE)]
source [file join [file dirname [info script]] views_corners.tcl]
if {![dict exists $corner_suffixes $corner]} {
    fail "VIEWS_CORNER is $corner, not one of [dict keys $corner_suffixes]"
}
set sdc $dir/ddm_$mode.sdc
set netlist $dir/ddm.v
set spef $dir/ddm.spef
set written $reference/ddm_$mode.written.sdc
set timing $reference/ddm_$mode.timing
foreach file [list $sdc $netlist $spef $written $timing] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}
set work $dir/work/sdc_check
file mkdir $work
set rewritten $work/ddm_${mode}_$corner.sdc
file delete -force $rewritten

# the file must name nothing outside itself
set handle [open $sdc]
set text [read $handle]
close $handle
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(?:^|[\s\[;{:])(source|include|read_sdc|read_verilog|read_liberty|read_spef|open|exec|load|package|glob|file|info|namespace|proc|uplevel|env)(?=[\s\]};(]|$)} $line -> word]} {
        fail "ddm_$mode.sdc line $number calls $word, so it does not stand alone: [string trim $line]"
    }
}
puts "views: ddm_$mode.sdc sources no file"

# the kit's Liberty files for the cells the netlist instantiates
set handle [open $netlist]
set masters [lsort -unique [regexp -all -inline -line {^\s*[A-Za-z]\w*(?=\s+\S+\s*\()} [read $handle]]]
close $handle
set masters [lsearch -all -inline -not -regexp [lmap master $masters {string trim $master}] {^(module|input|output|inout|wire|assign)$}]
set libs [corner_libs $platform $corner [lsearch -all -inline -not -glob $masters sg13g2_*]]
foreach file $libs {
    read_liberty $file
}

# read the hand-off netlist, parasitics and constraints
read_verilog $netlist
if {[catch {link_design -no_black_boxes ddm} message]} {
    fail "ddm.v does not link with the kit's $corner Liberty files: $message"
}
read_spef $spef
with_output_to_variable annotation {
    report_parasitic_annotation
}
puts "views: read ddm.v, ddm.spef and the $corner files [join [lmap file $libs {file tail $file}] {, }]"
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation printed no partial count"
}
if {$partial} {
    fail "$partial drivers in ddm.v are partially annotated from ddm.spef"
}
if {[catch {read_sdc $sdc} message]} {
    fail "ddm_$mode.sdc does not read on its own: $message"
}

# the constraints as written, one command per entry
proc commands {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set commands {}
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lappend commands [regsub -all {\s+} [string trim $line] " "]
    }
    return $commands
}
write_sdc -no_timestamp $rewritten
set expected [commands $written]
set found [commands $rewritten]
set counts [dict create]
foreach command $expected {
    dict incr counts $command
}
foreach command $found {
    dict incr counts $command -1
}
set missing {}
set extra {}
dict for {command count} $counts {
    if {$count > 0} {
        lappend missing $command
    } elseif {$count < 0} {
        lappend extra $command
    }
}
if {[llength $missing] || [llength $extra]} {
    puts "views: ddm_$mode.sdc gives [llength $found] written commands, the mode constraints on the block [llength $expected]"
    foreach command [lrange $missing 0 4] {
        puts "views: missing: [string range $command 0 199]"
    }
    foreach command [lrange $extra 0 4] {
        puts "views: extra: [string range $command 0 199]"
    }
    fail "ddm_$mode.sdc sets other constraints than constraints/ddm_$mode.sdc on the block, with [llength $missing] written commands missing and [llength $extra] extra"
}
puts "views: ddm_$mode.sdc sets the same [llength $found] written commands as constraints/ddm_$mode.sdc on the block"

# compare the worst slack with the views' own timing of the block
set handle [open $timing]
set rows [split [string trim [read $handle]] \n]
close $handle
set row [lsearch -inline -index 0 $rows $corner]
if {$row eq ""} {
    fail "[file tail $timing] has no $corner row"
}
lassign $row - block_setup block_hold
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "views: %s mode, %s corner, stand-alone worst setup slack %.3f ns (block %.3f), worst hold slack %.3f ns (block %.3f)" \
    $mode $corner $setup $block_setup $hold $block_hold]
# The files hold the same constraints and parasitics, so only rounding may part the two sessions.
set tolerance 0.0005
if {abs($setup - $block_setup) > $tolerance || abs($hold - $block_hold) > $tolerance} {
    fail [format "ddm_$mode.sdc at the $corner corner: setup %.4f ns against %.4f ns, hold %.4f ns against %.4f ns" \
        $setup $block_setup $hold $block_hold]
}
puts [format "views: PASS ddm_$mode.sdc stands alone at the $corner corner, within %.4f ps of the block, checked in %d s" \
    [expr {1000 * max(abs($setup - $block_setup), abs($hold - $block_hold))}] [expr {[clock seconds] - $start}]]

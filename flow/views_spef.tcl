# Parasitics of the routed block

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

proc wrote {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    puts "views: wrote $path ([file size $path] bytes)"
}

set start [clock seconds]

# check the settings and inputs
foreach name {VIEWS_ODB VIEWS_DIR VIEWS_PLATFORM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb [file normalize $::env(VIEWS_ODB)]
set dir [file normalize $::env(VIEWS_DIR)]
set platform [file normalize $::env(VIEWS_PLATFORM)]
set estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] ? $::env(VIEWS_ESTIMATE) : 0}]
if {$estimate eq ""} {
    set estimate 0
}
if {$estimate ni {0 1}} {
    fail "VIEWS_ESTIMATE is $estimate, not 0 or 1"
}
set rules $platform/rcx_patterns.rules
set estimated $dir/work/ddm_estimate.spef
foreach file [list $odb [expr {$estimate ? $estimated : $rules}]] {
    if {![file readable $file]} {
        fail "$file is missing[expr {$file eq $estimated ? ", so run flow/views_estimate.tcl first" : ""}]"
    }
}
set spef $dir/ddm.spef
set work $dir/work/extract
file delete -force $spef $work
file mkdir $work

# read the database
read_db $odb
set block [ord::get_db_block]

# Run the rest in the work folder, because OpenRCX can leave files in the current folder.
cd $work

# count the routed signal nets
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
puts "views: $routed_nets of $signal_nets signal nets have routing"

# extract the parasitics
if {$estimate} {
    puts "views: WARNING VIEWS_ESTIMATE=1, so [file tail $spef] holds the placement estimates of views_estimate.tcl and is no hand-off view"
    file copy $estimated $spef
} else {
    if {$routed_nets == 0} {
        fail "$odb has no routed signal nets, so OpenRCX has nothing to extract"
    }
    # The rules file holds a single process corner, index 0, so one SPEF serves every timing corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
wrote $spef
if {[catch {exec grep -c {^\*D_NET} $spef} spef_nets]} {
    fail "$spef holds no net"
}
puts "views: [file tail $spef] holds $spef_nets nets"
puts "views: parasitics done in [expr {[clock seconds] - $start}] s"

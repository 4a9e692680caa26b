# Stand-alone mode constraints

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

set start [clock seconds]

# check the settings and inputs
foreach name {VIEWS_ODB VIEWS_DIR VIEWS_PLATFORM VIEWS_CONSTRAINTS VIEWS_MODE VIEWS_CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb [file normalize $::env(VIEWS_ODB)]
set dir [file normalize $::env(VIEWS_DIR)]
set platform [file normalize $::env(VIEWS_PLATFORM)]
set constraints [file normalize $::env(VIEWS_CONSTRAINTS)]
set mode $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)
set source_sdc $constraints/ddm_$mode.sdc
set spef $dir/ddm.spef
foreach file [list $odb $source_sdc $spef] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
source [file join [file dirname [info script]] views_corners.tcl]
foreach corner $corners {
    if {![dict exists $corner_suffixes $corner]} {
        fail "corner $corner is not one of [dict keys $corner_suffixes]"
    }
}
set handoff $dir/ddm_$mode.sdc
set work $dir/work/sdc
set written $work/ddm_$mode.written.sdc
set timing $work/ddm_$mode.timing
file mkdir $work
file delete -force $handoff $written $timing

# read the database, every corner's Liberty files and the parasitics
# at_mean_arrival picks the register nearest the mean at every corner of the session, so all corners are read here.
# The SPEF is read once for each corner: after a single read, OpenSTA 3.1 keeps the first corner's total net
# capacitance for every corner, so the later corners' wires lose the difference in pin capacitance.
read_db $odb
set block [ord::get_db_block]
set macros [block_macros $block]
define_corners {*}$corners
foreach corner $corners {
    foreach file [corner_libs $platform $corner $macros] {
        read_liberty -corner $corner $file
    }
}
foreach corner $corners {
    read_spef -corner $corner $spef
}
puts "views: $mode mode on $odb, corners [join $corners {, }], parasitics [file tail $spef]"

# record every constraint command as it runs
# Each global SDC command is an import of its ::sta namespace proc. The wrapper takes the import's place, so the
# mode files and the budget procs reach it, while the sta procs' own calls go to their namespace and stay out.
namespace eval ::record {
    variable calls {}
    variable depth 0
    variable commands {
        create_clock create_generated_clock delete_clock delete_generated_clock group_path
        set_clock_gating_check set_clock_groups unset_clock_groups set_clock_latency unset_clock_latency
        set_sense set_clock_sense set_clock_transition unset_clock_transition set_clock_uncertainty
        unset_clock_uncertainty set_data_check unset_data_check set_disable_timing unset_disable_timing
        set_false_path set_max_delay set_min_delay set_multicycle_path unset_path_exceptions reset_path
        set_ideal_latency set_ideal_network set_ideal_transition set_input_delay unset_input_delay
        set_output_delay unset_output_delay set_max_time_borrow set_min_pulse_width
        set_propagated_clock unset_propagated_clock set_case_analysis unset_case_analysis
        set_drive set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc set_logic_one
        set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition set_min_capacitance
        set_operating_conditions set_port_fanout_number set_resistance set_timing_derate unset_timing_derate
        set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
        set_wire_load_selection_group set_units set_hierarchy_separator current_design
    }
}

# OpenSTA reads the first word of every frame's command as a list when it warns, so each line here must be one.
proc ::record::location {} {
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} {
            return [list [dict get $frame file] [dict get $frame line]]
        }
    }
    return [list "" 0]
}

proc ::record::call {command arguments} {
    variable calls
    variable depth
    if {$depth == 0} {
        lappend calls [concat [list $command $arguments] [location]]
    }
    set command_line [linsert $arguments 0 ::sta::$command]
    incr depth
    set code [catch {uplevel 1 $command_line} result options]
    incr depth -1
    return -options $options $result
}

foreach command $::record::commands {
    if {[info commands ::$command] eq "" || [namespace origin ::$command] ne "::sta::$command"} continue
    rename ::$command {}
    proc ::$command args "::record::call $command \$args"
}

# read the mode constraints on the built clock tree
# A Tcl source, unlike read_sdc, keeps each command's file and line, which give the comments to carry over.
set ::clock_tree_built 1
uplevel #0 [list source $source_sdc]
set_propagated_clock [all_clocks]
puts "views: $mode mode, [llength $::record::calls] constraint commands recorded"

# reference pins the budgets were measured against
set references {}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock_name pin_name
        dict set references $clock_name $pin_name
        puts "views: $mode mode, $clock_name budgets from the clock arrival at $pin_name"
    }
}

# worst slack of each corner
set handle [open $timing w]
foreach corner $corners {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts $handle [list $corner $setup $hold]
    puts [format "views: %s mode, %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" \
        $mode $corner $setup $hold]
}
close $handle
write_sdc -no_timestamp $written

# text of the source commands
proc file_lines {file} {
    if {![dict exists $::file_lines $file]} {
        set handle [open $file]
        dict set ::file_lines $file [split [read $handle] \n]
        close $handle
    }
    return [dict get $::file_lines $file]
}
set ::file_lines [dict create]

proc command_text {file line} {
    set lines [file_lines $file]
    set text ""
    for {set index [expr {$line - 1}]} {$index < [llength $lines]} {incr index} {
        append text [lindex $lines $index] \n
        if {[string index [lindex $lines $index] end] ne "\\" && [info complete $text]} {
            return [string trimright $text]
        }
    }
    fail "[file tail $file] line $line: no complete command"
}

# the comment block above a command, past plain Tcl lines, and the line it starts on
proc comment_above {file line} {
    set lines [file_lines $file]
    set last [expr {$line - 1}]
    while {$last >= 1} {
        set text [lindex $lines [expr {$last - 1}]]
        if {[string trim $text] eq "" || [dict exists $::command_lines $file $last]} {
            return {0 {}}
        }
        if {[regexp {^\s*#} $text]} break
        incr last -1
    }
    if {$last < 1} {
        return {0 {}}
    }
    set first $last
    while {$first > 1 && [regexp {^\s*#} [lindex $lines [expr {$first - 2}]]]} {
        incr first -1
    }
    set comment {}
    foreach text [lrange $lines [expr {$first - 1}] [expr {$last - 1}]] {
        lappend comment [string trim $text]
    }
    return [list $first $comment]
}

# A source command may stay as written when it names no variable and calls only SDC object queries.
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
    all_inputs all_outputs all_registers all_clocks}
proc verbatim {text} {
    if {[string first "\$" $text] >= 0} {
        return 0
    }
    foreach {- name} [regexp -all -inline {\[\s*([^\s\]]+)} $text] {
        if {$name ni $::queries} {
            return 0
        }
    }
    return 1
}

# SDC text of one evaluated argument
set queries_of [dict create Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets \
    LibertyCell get_lib_cells LibertyPort get_lib_pins]
proc literal {word} {
    if {[llength $word] > 0 && [lsearch -not -regexp $word {^_[0-9a-f]+_p_[A-Za-z]+$}] < 0} {
        set groups [dict create]
        foreach object $word {
            set type [sta::object_type $object]
            if {![dict exists $::queries_of $type]} {
                fail "can't write a $type object in SDC"
            }
            set name [get_full_name $object]
            if {[regexp {[\s{}\\]} $name]} {
                fail "can't write the $type name '$name' in SDC"
            }
            dict lappend groups $type $name
        }
        set parts {}
        dict for {type names} $groups {
            if {$type eq "Port"} {
                set names [buses $names]
            }
            set query [dict get $::queries_of $type]
            if {[llength $names] > 8} {
                lappend parts "\[$query \{\n    [join $names "\n    "]\n\}\]"
            } else {
                lappend parts "\[$query \{[join $names]\}\]"
            }
        }
        return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts]\]"}]
    }
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        set short [format %.6g $word]
        if {abs($short - $word) <= 1e-9 * max(1.0, abs($word))} {
            if {[string is integer -strict $short]} {
                append short .0
            }
            return $short
        }
    }
    return [list $word]
}

# whole buses as one pattern
proc buses {names} {
    set bits [dict create]
    foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend bits $bus $name
        }
    }
    set written {}
    set result {}
    foreach name $names {
        if {![regexp {^(.+)\[\d+\]$} $name -> bus]} {
            lappend result $name
            continue
        }
        if {$bus in $written} continue
        set all [lmap port [get_ports -quiet "$bus\[*\]"] {get_full_name $port}]
        if {[llength $all] == [llength [dict get $bits $bus]] &&
            [lsort $all] eq [lsort [dict get $bits $bus]]} {
            lappend result "$bus\[*\]"
            lappend written $bus
        } else {
            lappend result $name
        }
    }
    return $result
}

# every line that a recorded command takes
set ::command_lines [dict create]
foreach call $::record::calls {
    lassign $call - - file line
    if {$file eq ""} continue
    set count [llength [split [command_text $file $line] \n]]
    for {set index $line} {$index < $line + $count} {incr index} {
        dict set ::command_lines $file $index 1
    }
}

# put the clock propagation after the clock definitions
set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}
set calls [lrange $::record::calls 0 end-1]
set propagation [lreplace [lindex $::record::calls end] 2 3 "" 0]
if {[lindex $propagation 0] ne "set_propagated_clock"} {
    fail "the last command recorded is [lindex $propagation 0], not the clock propagation"
}
set place [llength $calls]
for {set index 0} {$index < [llength $calls]} {incr index} {
    if {[lindex $calls $index 0] ni $clock_commands} {
        set place $index
        break
    }
}
set calls [linsert $calls $place $propagation]

proc words {names} {
    if {[llength $names] < 2} {
        return [join $names]
    }
    return "[join [lrange $names 0 end-1] {, }] and [lindex $names end]"
}

# write the stand-alone file
set title [string trimright [lindex [file_lines $source_sdc] 0]]
set out [open $handoff w]
puts $out "$title, stand-alone"
puts $out ""
puts $out "# Written by flow/views_sdc.tcl from constraints/[file tail $source_sdc] on [file tail $odb], with every"
puts $out "# command evaluated and sourced files taken in, so that it reads without any other file."
set shown {}
set last_file ""
set noted 0
set verbatim_lines {}
foreach call $calls {
    lassign $call command arguments file line
    set comment {}
    if {$call eq $propagation} {
        set comment {{# propagate the clocks, because the block's clock tree is built}}
    } elseif {$file ne ""} {
        lassign [comment_above $file $line] first comment
        if {$first <= 1 || [list $file $first] in $shown} {
            set comment {}
        } elseif {[llength $comment]} {
            lappend shown [list $file $first]
        }
        if {![llength $comment] && $file ne $last_file && $file ne $source_sdc &&
            [regexp {^#} [lindex [file_lines $file] 0]]} {
            set comment [list "# [string trim [string range [lindex [file_lines $file] 0] 1 end]], from [file tail $file]"]
        }
        set last_file $file
    }
    if {!$noted && [lsearch -exact $arguments -reference_pin] >= 0} {
        set noted 1
        puts $out ""
        puts $out "# The port budgets count from the clock arrival at one register of each clock, the one nearest"
        puts $out "# the mean arrival of that clock over the [words $corners] corner[expr {[llength $corners] > 1 ? "s" : ""}] of the routed block:"
        dict for {clock_name pin_name} $references {
            puts $out "# $pin_name for $clock_name."
        }
    }
    if {[llength $comment]} {
        puts $out ""
        puts $out [join $comment \n]
    }
    if {$file ne "" && [verbatim [command_text $file $line]]} {
        if {[list $file $line] in $verbatim_lines} continue
        lappend verbatim_lines [list $file $line]
        set text [command_text $file $line]
        regexp {^\s*} $text indent
        set text [join [lmap text_line [split $text \n] {regsub "^$indent" $text_line ""}] \n]
        puts $out $text
    } else {
        puts $out [join [concat [list $command] [lmap word $arguments {literal $word}]]]
    }
}
close $out
if {![file exists $handoff] || [file size $handoff] == 0} {
    fail "$handoff is missing or empty"
}
puts "views: wrote $handoff ([file size $handoff] bytes)"
puts "views: $mode mode done in [expr {[clock seconds] - $start}] s"

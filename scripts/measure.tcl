# Figures the sign-off command does not give

# read one corner per session, so that no corner's delays leak into another
set corner $::env(MEASURE_CORNER)
set platform $::env(MEASURE_PLATFORM)
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]
set libs [dict create slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libs $corner] cells macros
read_liberty $platform/lib/$cells.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $platform/lib/${macro}_$macros.lib
}
# load parasitics ahead of the constraints, because the port budgets take their reference register from the
# clock arrivals that the SDC sees when it is read
source $platform/setRC.tcl
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    read_spef $::env(MEASURE_SPEF)
    set parasitics "extracted ([file tail $::env(MEASURE_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
puts "measure: $::env(MEASURE_ODB), $corner corner, $parasitics"
puts [format "measure: clk mean register arrival %.3f ns" [mean_clock_arrival clk]]

# utilization of the core rows outside the macros
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "measure: core %.0f um2, macros %.0f um2, cells %.0f um2, utilization %.1f%% of the core, %.1f%% of the core outside macros" \
    $core_area $macro_area $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# clock arrival at a set of clock pins
proc arrivals {label pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "measure: no clock arrival at $label"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    puts [format "measure: %-36s %5d pins, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" $label [llength $values] $low $high $mean [expr {$high - $low}]]
}

# registers next to the ports, through buffers
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[1-3]_1)$} [[$inst getMaster] getName]]
}

proc port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [list [$bterm getNet] 0]]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net depth
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$input ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
                if {[[$inst getMaster] isSequential]} {
                    lappend found "[$inst getName]/CLK"
                    continue
                }
                # Pass buffers freely and at most two other gates, as far as the port register.
                set next [expr {[is_buffer $inst] ? $depth : $depth + 1}]
                if {$next > 2 || [[$inst getMaster] isBlock]} continue
                foreach pin [$inst getITerms] {
                    if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
                    if {$input ? [$pin isOutputSignal] : [$pin isInputSignal]} {
                        lappend queue [list [$pin getNet] $next]
                    }
                }
            }
        }
    }
    # Match the escaped brackets of the flat names with a single-character wildcard.
    set patterns {}
    foreach name [lsort -unique $found] {
        lappend patterns [string map {"\\\[" ? "\\\]" ? "[" ? "]" ?} $name]
    }
    return [get_pins $patterns]
}

arrivals "input stream registers" [concat [port_registers in_valid] [port_registers in_sof] [port_registers in_data*]]
arrivals "output stream registers" [concat [port_registers out_valid] [port_registers out_last] [port_registers out_data*]]
arrivals "APB registers" [concat [port_registers psel] [port_registers paddr*] [port_registers pwdata*]]
arrivals "spectra SRAM clock pins" [get_pins u_spectra_buffer/*/u_macro/A_CLK]
arrivals "detection list SRAM clock pin" [get_pins u_detection_list/*/u_macro/A_CLK]
arrivals "read capture registers" [get_pins u_spectra_buffer/rd_data*/CLK]

# the SRAM read path and its hold
set paths [find_timing_paths -from [get_pins u_spectra_buffer/*/u_macro/A_CLK] -path_delay max -group_path_count 1]
puts [format "measure: SRAM read path worst setup slack %.3f ns" [get_property [lindex $paths 0] slack]]
set paths [find_timing_paths -to [get_pins u_spectra_buffer/*/u_macro/*] -path_delay min -group_path_count 1]
puts [format "measure: SRAM input worst hold slack %.3f ns" [get_property [lindex $paths 0] slack]]
puts [format "measure: worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

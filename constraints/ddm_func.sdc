# Inhambane-DDM functional mode

# clk: stream and processing clock, 115.2 MHz
create_clock -name clk -period 8.68 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# pclk: APB3 clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# test inputs
if {![info exists ddm_test_inputs_free]} {
    # Hold scan enable and test mode low, because the functional mode never shifts or bypasses the reset synchronizers.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] ddm_ports.sdc]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# input stream, west edge
set_input_delay {*}$outside -max 3.5 [get_ports {in_valid in_sof in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_sof in_data[*]}]

# target stream, east edge
set_output_delay {*}$outside -max 4.3 [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_last out_data[*]}]
set_input_delay {*}$outside -max 4.3 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# APB3 and interrupt, south edge
set_input_delay {*}$apb -max 9.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb -max 9.0 [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb -min 0.0 [get_ports {prdata[*] pready pslverr irq}]

# scan and test ports, north edge, at 40% of the clk period
set scan_budget [expr {0.4 * 8.68}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# asynchronous resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# Both resets are asserted asynchronously and released through ddm_reset_sync, so they carry no input delay. Bound their wires to one clk period and drop the hold check.
set_max_delay -ignore_clock_latency 8.68 -from [get_ports {rst_n presetn}]
# The reset inputs are asynchronous, so a hold check against either clock has no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# clk and pclk are asynchronous and every crossing passes a ddm_sync or a held word, so bound each path to one clk period.
set_max_delay -ignore_clock_latency 8.68 -from [get_clocks clk] -to [get_clocks pclk]
# The same bound in the other direction, from the APB registers into the clk domain.
set_max_delay -ignore_clock_latency 8.68 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, so drop it in both directions.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The reverse direction, for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

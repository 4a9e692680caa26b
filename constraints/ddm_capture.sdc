# Inhambane-DDM scan capture mode

# clk and pclk: both driven by the tester at 25 MHz, as in shift
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Functional data pins between the two clocks
# The test program pulses clk and pclk in separate capture cycles, so no D pin captures data that the other clock
# launched in the same cycle. The D paths between pclk and clk are the design's clock-domain crossings, which the func
# mode bounds with set_max_delay; here they keep their setup check within the capture period and drop only the hold
# check, which the two trees' different latencies (pclk about 0.3 ns, clk about 1.2 ns at the fast corner) would
# otherwise fail. The scan paths between the clocks (SCD pins, through the lockup latch) keep both checks.
set_false_path -hold -from [get_clocks pclk] \
    -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk] \
    -to [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "lib_pin_name == D"]

# test inputs
# Hold scan enable low, because every flip-flop captures its functional D input, and test mode high, because the reset
# synchronizers stay bypassed between shift and capture.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ddm_ports.sdc]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every port at 40% of the capture period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set budget [expr {0.4 * 40.0}]
set clk_inputs [get_ports {rst_n scan_en test_mode in_valid in_sof in_data[*] out_ready scan_in[*]}]
set clk_outputs [get_ports {out_valid out_last out_data[*] scan_out[*]}]
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$outside -max $budget $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max $budget $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs
set_input_delay {*}$apb -max $budget $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $budget $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

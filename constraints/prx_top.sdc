# prx_top flow constraints (ps, fF)

# Shift mode sets shift_period before sourcing this file
set clk_period 677.6
set reg_clk_period 4000.0
if {[info exists shift_period]} {
  set clk_period $shift_period
  set reg_clk_period $shift_period
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Samples from the ADC interface, and the phase commands back to it
set adc_ports [get_ports {adc*_valid adc*_data[*] adc*_word_time[*] adc*_skip}]
set_input_delay {*}$core -max 300 $adc_ports
set_input_delay {*}$core -min 0 $adc_ports
set_output_delay {*}$core -max 300 [get_ports {adc*_phase[*]}]
set_output_delay {*}$core -min 0 [get_ports {adc*_phase[*]}]

# Event link
set_output_delay {*}$core -max 340 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core -max 340 [get_ports ev_ready]
set_input_delay {*}$core -min 0 [get_ports ev_ready]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 1600 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 1600 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Crossing between clk and reg_clk
# The request and acknowledge toggles pass two-flop synchronizers, and the address, write data and
# read data they qualify are held stable until the toggle has been seen. Both directions are bounded
# to 600 ps, under one clk period, so the qualified bits settle before the synchronized toggle can
# select them. Hold between the clocks has no meaning for asynchronous clocks.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Asynchronous inputs
# rst_n, reg_rst_n and bist_start enter two-flop synchronizers in both domains (and the reset
# bypass in test mode). They are bounded to 600 ps so they reach every first stage within one clk
# cycle, and have no hold check because they change at any time.
set asynchronous_inputs [get_ports {rst_n reg_rst_n bist_start}]
set_input_delay -clock clk 0 $asynchronous_inputs
set_max_delay 600 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Test access and BIST status
# scan_en and test_mode are constant in both sign-off modes. The flow leaves them free, so that
# clock gates pass the clock and shift paths get hold repair, and times them from clk alone.
# Their paths into reg_clk registers then fall under the crossing bound above.
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]

set scan_budget [expr {0.3 * $clk_period}]
# Bit 32 is the top's reg_clk chain, every other bit shifts on clk
for {set bit 0} {$bit < 36} {incr bit} {
  set domain [expr {$bit == 32 ? $register : $core}]
  set_input_delay {*}$domain -max $scan_budget [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$domain -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$domain -max $scan_budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$domain -min 0 [get_ports "scan_out\[$bit\]"]
}

set_output_delay {*}$core -max $scan_budget [get_ports {bist_done bist_fail}]
set_output_delay {*}$core -min 0 [get_ports {bist_done bist_fail}]

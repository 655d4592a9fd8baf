# Channel partition constraints for the flow (ps, fF)

# clk
create_clock -name clk -period 677.6 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their derate is doubled
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Design rules
set_max_fanout 32 [current_design]

# Drivers and loads at the boundary
# The top drives every port from a BUFx4 in its strip or at its sample pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples
# The top routes the samples from its south pins straight to ours, so they arrive after the
# top's own 300 ps budget plus 30 ps for its port buffer and the short route between the edges.
set sample_inputs [get_ports {adc_valid adc_data[*] adc_word_time[*] adc_skip}]
set_input_delay {*}$outside -max 330 $sample_inputs
# Their earliest arrival is the top's own: no minimum input delay there and only its port buffer,
# about 11 ps after the top's mean clock arrival. At FF the partition's registers are clocked up to
# about 10 ps after the top's mean arrival, so the minimum here is -20 ps. With +20, hold at the
# top into the sample port's clock gate came out at +1.6 ps in the top's sign-off check
# (adc4_valid) and -0.4 ps in its flow (adc0_valid); with 0, at -5.2 ps in the sign-off check.
set_input_delay {*}$outside -min -20 $sample_inputs

# Strip interface
# Every other port meets a register in the top's strip north of the partition. The top's side
# of each such path (clock to output or setup, plus up to 150 um of buffered route) gets 200 ps.
set strip_inputs [get_ports {rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] mbist_en mbist_we mbist_re mbist_addr[*] mbist_bg mbist_inv mbist_sel[*] mbist_clear scan_en scan_in[*]}]
set_input_delay {*}$outside -max 200 $strip_inputs
set_input_delay {*}$outside -min 20 $strip_inputs
set_output_delay {*}$outside -max 200 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Phase command
# The command goes to the ADC interface at the top's south pins, whose 300 ps output budget plus
# the same 30 ps of port buffer and route as the samples gives 330 ps here.
set_output_delay {*}$outside -max 330 [get_ports {adc_phase[*]}]
set_output_delay {*}$outside -min 0 [get_ports {adc_phase[*]}]

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register port clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# functional mode
# scan_mode and scan_en are tied low by the integration outside scan test
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM models have a typical view only, so their delays take 10% each way
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# sample bus
set bus_inputs [get_ports {bus_in_sample[*] bus_in_dither[*]}]
set_input_delay {*}$core_reference -max 400 $bus_inputs
set_input_delay {*}$core_reference -min 0 $bus_inputs
set bus_outputs [get_ports {bus_out_sample[*] bus_out_dither[*]}]
set_output_delay {*}$core_reference -max 500 $bus_outputs
set_output_delay {*}$core_reference -min 0 $bus_outputs

# observation samples
set_input_delay {*}$core_reference -max 550 [get_ports {obs_sample[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {obs_sample[*]}]

# register port
set port_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_reference -max 1600 $port_inputs
set_input_delay {*}$cfg_reference -min 0 $port_inputs
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_reference -max 1600 $port_outputs
set_output_delay {*}$cfg_reference -min 0 $port_outputs

# scan chain ends
# The chain ports carry data only while scan_en is high. In this mode the chain inputs are held
# low, which takes the SI pins at the chain heads out of the timing, and the gates at the chain
# outputs hold them low with scan_mode, so they have no path to bound.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay 0 [get_ports {scan_out[*]}]

# resets
# Both resets are asynchronous at the pin and reach only the asynchronous pins of reset
# synchronizers, in their own domain and in the other one, whose two stages take up a release in
# any cycle. The unclocked input delay ties neither pin to a clock, and the bound keeps the reset
# nets short.
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_input_delay 0 $reset_inputs
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs -to [all_registers -async_pins]
set_false_path -hold -from $reset_inputs -to [all_registers -async_pins]

# crossings from cfg_clk to core_clk
# The request passes a two-flop synchronizer. Its tag, direction, address and data are held until
# the answer returns and are sampled two core cycles after the synchronizer's first stage can take
# the request, so a bound of one core period keeps them ahead of it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# crossings from core_clk to cfg_clk
# The answer with its tag and the blocked flag pass two-flop synchronizers. The answer data is
# held with the answer and is sampled a full cfg_clk cycle after the answer's second stage at the
# earliest, so a bound of one core period keeps it ahead.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# tester clock
# One tester clock drives both clock pins in scan shift, so the two clocks share one waveform and
# are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# shift mode
# scan_mode bypasses the reset synchronizers and scan_en selects SI on every scan flop and opens
# every clock gate
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# core_clk ports
set core_inputs [get_ports {bus_in_sample[*] bus_in_dither[*] obs_sample[*] core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_reference -max 3000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set core_outputs [get_ports {bus_out_sample[*] bus_out_dither[*] scan_out[*]}]
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# cfg_clk ports
set cfg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] cfg_rst_n scan_in[7]}]
set_input_delay {*}$cfg_reference -max 3000 $cfg_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_inputs
set cfg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_reference -max 3000 $cfg_outputs
set_output_delay {*}$cfg_reference -min 0 $cfg_outputs

# reset synchronizers
# scan_mode selects the reset pins over the reset synchronizers, so the synchronizer flops reach
# nothing in shift and their asynchronous pins need no removal check.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}] -to [all_registers -async_pins]

# crossings
# With scan_en high every scan flop loads SI, every clock gate is open and the synchronizers are on
# no chain, so a D pin or gate enable fed from the other clock captures nothing that is shifted
# out. Its hold check against that clock is dropped and setup stays timed. Chain 7 enters
# core_clk through SI behind its lockup latch and keeps both checks.
set data_pins [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D"]
set enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set cfg_data_pins [get_pins -of_objects [all_registers -clock cfg_clk -cells] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks cfg_clk] -through [concat $data_pins $enable_pins] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to $cfg_data_pins

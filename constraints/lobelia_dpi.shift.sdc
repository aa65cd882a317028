# lobelia_dpi scan shift constraints
# Units are those of the ASAP7 libraries: ps and fF.

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# config clock
# The tester drives both clocks with one period and phase, and every chain
# holds flops of one domain, so the clocks are timed together in shift.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# test controls
# Hold scan enable and test mode high for the whole shift, so every chain
# shifts and the reset synchronizers pass the reset ports through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# config domain ports, with the config chain
set cfg_in [get_ports {cfg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[18]}]
set cfg_out [get_ports {reg_ack reg_rdata[*] scan_out[18]}]
set_input_delay {*}$cfg -max 2000 $cfg_in
set_input_delay {*}$cfg -min 0 $cfg_in
set_output_delay {*}$cfg -max 2000 $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out

# core domain ports, with the slice chains and the top core chains
set core_in [get_ports {core_rst_n scan_en scan_mode win_valid win_first win_data[*] win_meta[*] meta_ready match_ready}]
set core_out [get_ports {win_ready meta_valid meta_data[*] match_valid match_data[*]}]
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# lobelia_dpi functional constraints
# Units are those of the ASAP7 libraries: ps and fF.

# core clock
# The period is set once, here for the 900 MHz grade. The speed grade's
# constraints/speed_1g.sdc, read ahead of this file, sets 1000 ps instead,
# and every bound below that is one core period follows it.
if {![info exists ::core_period_ps]} { set ::core_period_ps 1111 }
set core_period $::core_period_ps
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# config clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# test controls
# Test mode is held low, so that the reset synchronizer bypass stays out of
# functional timing. Sign-off also holds scan enable low, but the flow leaves
# it free, so that hold repair covers the shift paths between scan flops.
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
# The SRAMs, whose typical-only views take 10%, sit inside dpi_slice and are
# derated by the slice's own constraints. The top has no SRAM instance, so
# only the 5% derate applies here, to the slice models too.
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

# window in, from the parser
set window_in [get_ports {win_valid win_first win_data[*] win_meta[*]}]
set_input_delay {*}$core -max 500 $window_in
set_input_delay {*}$core -min 0 $window_in
set_output_delay {*}$core -max 500 [get_ports win_ready]
set_output_delay {*}$core -min 0 [get_ports win_ready]

# metadata out, to the metadata bridge
set metadata_out [get_ports {meta_valid meta_data[*]}]
set_output_delay {*}$core -max 550 $metadata_out
set_output_delay {*}$core -min 0 $metadata_out
set_input_delay {*}$core -max 550 [get_ports meta_ready]
set_input_delay {*}$core -min 0 [get_ports meta_ready]

# match records, to the event logger
set match_out [get_ports {match_valid match_data[*]}]
set_output_delay {*}$core -max 610 $match_out
set_output_delay {*}$core -min 0 $match_out
set_input_delay {*}$core -max 610 [get_ports match_ready]
set_input_delay {*}$core -min 0 [get_ports match_ready]

# register port, on the config clock
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg -max 1600 $register_in
set_input_delay {*}$cfg -min 0 $register_in
set_output_delay {*}$cfg -max 1600 $register_out
set_output_delay {*}$cfg -min 0 $register_out

# asynchronous resets
# Each reset is asserted at its port without a clock and released through its
# own two-flop synchronizer, so it has no input delay. Bound the path from the
# port to one period of its clock and drop the hold check, which a
# synchronizer does not need.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# register crossing
# The request and acknowledge are each synchronized in two flops, and the
# address, write data and read data are sampled only while the synchronized
# handshake that qualifies them is high. Bound every path between the two
# clocks to one period of the capturing clock, so that the data settles before
# its qualifier leaves the synchronizer, and drop the hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# scan ports
# Scan data is static in functional operation, and only scan shift gives it
# a budget. Here it is bounded like an asynchronous port, to one core period
# without a hold check, so that every path stays timed. Scan enable gets no
# budget either. The flow times it from the port edge only for the hold
# repair of the shift paths, and sign-off holds it low.
set scan_data_in [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set_max_delay $core_period -ignore_clock_latency -from $scan_data_in
set_false_path -hold -from $scan_data_in
set_max_delay $core_period -ignore_clock_latency -to $scan_data_out
set_false_path -hold -to $scan_data_out
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core 0 [get_ports scan_en]
}

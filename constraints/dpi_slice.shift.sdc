# dpi_slice scan shift constraints

# units: ps and fF

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan enable
# Every scan flop takes its scan input while shifting, and every clock gate
# is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set tester_inputs [get_ports {core_rst_n win_valid win_kind[*] win_data[*] win_commit win_abort meta_ready match_ready scan_en scan_in[*]}]
set tester_outputs [get_ports {win_credit meta_valid meta_data[*] match_valid match_data[*] scan_out[*]}]
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat [get_ports core_clk] $tester_inputs]
}
set_load 5 $tester_outputs

# port budgets, as the tester drives the top level's scan ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they carry 10%. Their setup and
# hold checks both grow, because an early derate below 1 would shrink the
# hold requirement.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay -cell_check $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells

# dpi_slice functional constraints

# units: ps and fF

# core clock
# The period is set once, here for the 900 MHz grade. The speed grade's
# constraints/speed_1g.sdc, read ahead of this file, sets 1000 ps instead.
if {![info exists ::core_period_ps]} { set ::core_period_ps 1111 }
create_clock -name core_clk -period $::core_period_ps [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan enable
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that
# hold repair also covers the shift paths between scan flops.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
# The abstract's timing views are written without the driver, because
# write_timing_model would add its delay to every arc.
set link_inputs [get_ports {core_rst_n win_valid win_kind[*] win_data[*] win_commit win_abort meta_ready match_ready scan_en scan_in[*]}]
set link_outputs [get_ports {win_credit meta_valid meta_data[*] match_valid match_data[*] scan_out[*]}]
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat [get_ports core_clk] $link_inputs]
}
set_load 5 $link_outputs

# Port budgets. Every slice port faces a register of the top level beside
# the slice's column. Of the 1111 ps period, 30 ps are uncertainty and the
# top keeps 450 ps on each side of the link: its register's clock to output
# (60), up to 470 um of buffered wire (290), the column's fan-out to two
# slices or 2-to-1 merge (40), setup (30) and 30 spare. The slice has 631 ps
# from its pin to its register, or from its register to its pin. The top's
# side stays 450 ps in the 1.0 GHz grade, which leaves the slice 520 ps.
# Minimum delays are 0, since the top's registers are clocked with the
# slice's.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 450 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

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

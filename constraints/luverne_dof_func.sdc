# core clock
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Functional mode holds scan shift off, which also leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports *]

# Port budgets count from the mean clock arrival at the registers, which at_mean_arrival finds once the tree is built.
source /opt/signoff/sdc.tcl
set core_clk_mean [at_mean_arrival core_clk]

# input stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clk_mean -max 330 $stream_in
set_input_delay {*}$core_clk_mean -min 0 $stream_in
set_output_delay {*}$core_clk_mean -max 330 [get_ports s_axis_tready]
set_output_delay {*}$core_clk_mean -min 0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clk_mean -max 300 $stream_out
set_output_delay {*}$core_clk_mean -min 0 $stream_out
set_input_delay {*}$core_clk_mean -max 300 [get_ports m_axis_tready]
set_input_delay {*}$core_clk_mean -min 0 [get_ports m_axis_tready]

# reset and scan
set control_in [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_clk_mean -max 330 $control_in
set_input_delay {*}$core_clk_mean -min 0 $control_in
set_output_delay {*}$core_clk_mean -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clk_mean -min 0 [get_ports {scan_out[*]}]

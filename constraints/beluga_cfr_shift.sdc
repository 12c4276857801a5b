# CLOCKS
set shift_period 40.0

create_clock -name sample_clk -period $shift_period [get_ports sample_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 1.2 [get_clocks {sample_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {sample_clk hclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Shift mode: test_mode bypasses the reset synchronizers and opens every clock gate with scan_en.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The tester holds both resets deasserted through shift, since a reset would clear the chains.
set_case_analysis 1 [get_ports {sample_rst_n hresetn}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]

# SLEW LIMITS
# Data edges stay within the cells' characterized 0.64 ns point, clock edges within 0.33 ns.
set_max_transition 0.64 [current_design]
set_max_transition 0.33 -clock_path [all_clocks]

source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival sample_clk]
set hclk_clock [at_mean_arrival hclk]

# SAMPLE CLOCK PORTS
set sample_in [get_ports {in_valid in_i[*] in_q[*] in_symbol in_frame scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_out [get_ports {out_valid out_i[*] out_q[*] out_symbol out_frame scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sample_clock -max 10.0 $sample_in
set_input_delay {*}$sample_clock -min 0.0 $sample_in
set_output_delay {*}$sample_clock -max 10.0 $sample_out
set_output_delay {*}$sample_clock -min 0.0 $sample_out

# HCLK PORTS
set hclk_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set hclk_out [get_ports {hreadyout hrdata[*] hresp scan_out[7]}]
set_input_delay {*}$hclk_clock -max 10.0 $hclk_in
set_input_delay {*}$hclk_clock -min 0.0 $hclk_in
set_output_delay {*}$hclk_clock -max 10.0 $hclk_out
set_output_delay {*}$hclk_clock -min 0.0 $hclk_out

# CLOCK CROSSINGS
# The two shift clocks stay asynchronous and no chain mixes them. Functional paths between the
# domains keep the synchronized handshake's bound of one 144 MHz period.
set_max_delay 6.9 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks hclk]
# Asynchronous clocks: the synchronizer absorbs any hold relation from sample_clk to hclk.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks hclk]
# Same bound in the other direction, from the slave's request and payload registers.
set_max_delay 6.9 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks sample_clk]
# Asynchronous clocks: the synchronizer absorbs any hold relation from hclk to sample_clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks sample_clk]

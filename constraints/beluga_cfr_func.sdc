# CLOCKS
if {![info exists ::SAMPLE_PERIOD_NS]} {
  set ::SAMPLE_PERIOD_NS [expr {[info exists ::env(SAMPLE_PERIOD_NS)] ? $::env(SAMPLE_PERIOD_NS) : 7.2338}]
}
set sample_period $::SAMPLE_PERIOD_NS
set hclk_period 20.0

create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY
# The 144 MHz ECO keeps the base setup uncertainty of 0.217 ns (3% of 7.2338 ns), not 3% of its
# own period.
set_clock_uncertainty -setup 0.217 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sample_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
if {![info exists ::env(BELUGA_TEST_PINS_FREE)]} {
  # Functional mode holds test_mode and scan_en low. The flow sets BELUGA_TEST_PINS_FREE to leave
  # them free, so that the shift paths through the scan muxes are repaired for hold as well.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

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

# COMPOSITE IN AND OUT
set composite_in [get_ports {in_valid in_i[*] in_q[*] in_symbol in_frame}]
set composite_out [get_ports {out_valid out_i[*] out_q[*] out_symbol out_frame}]
set_input_delay {*}$sample_clock -max [expr {0.45 * $sample_period}] $composite_in
set_input_delay {*}$sample_clock -min 0.0 $composite_in
set_output_delay {*}$sample_clock -max [expr {0.50 * $sample_period}] $composite_out
set_output_delay {*}$sample_clock -min 0.0 $composite_out

# AHB-LITE
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$hclk_clock -max 8.0 $ahb_in
set_input_delay {*}$hclk_clock -min 0.0 $ahb_in
set_output_delay {*}$hclk_clock -max 8.0 $ahb_out
set_output_delay {*}$hclk_clock -min 0.0 $ahb_out

# SCAN PORTS
# Scan data carries no traffic in this mode. The ports get the composite budgets so that every
# endpoint stays constrained. Chain 7 runs on hclk.
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sample_clock -max [expr {0.45 * $sample_period}] $sample_scan_in
set_input_delay {*}$sample_clock -min 0.0 $sample_scan_in
set_output_delay {*}$sample_clock -max [expr {0.50 * $sample_period}] $sample_scan_out
set_output_delay {*}$sample_clock -min 0.0 $sample_scan_out
set_input_delay {*}$hclk_clock -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_clock -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_clock -min 0.0 [get_ports {scan_out[7]}]

# TEST PINS IN THE FLOW
# Left free, the test pins still never toggle in a timed mode, so they get no outside delay.
if {[info exists ::env(BELUGA_TEST_PINS_FREE)]} {
  set_input_delay {*}$sample_clock 0.0 [get_ports {test_mode scan_en}]
  # scan_en reaches scan_out only through the AND at each chain's end, which passes data in shift
  # mode alone, where the shift constraints time it. In this mode the signoff run holds scan_en at
  # 0 and the path does not exist; the flow would otherwise repair it against the hclk budget.
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# SAMPLE RESET
set_input_delay {*}$sample_clock 0.0 [get_ports sample_rst_n]
# sample_rst_n is asynchronous and is released inside through a two-flop synchronizer, so its path to
# the synchronizer is bounded by one 144 MHz period instead of a setup check.
set_max_delay 6.9 -ignore_clock_latency -from [get_ports sample_rst_n]
# Assertion is asynchronous and release is synchronized, so no hold relation exists at the pin.
set_false_path -hold -from [get_ports sample_rst_n]

# CLOCK CROSSINGS
# The AHB slave and the register bank meet in a synchronized four-phase handshake with payload held
# stable, so each crossing is bounded by one 144 MHz period and has no hold relation.
set_max_delay 6.9 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks hclk]
# Asynchronous clocks: the synchronizer absorbs any hold relation from sample_clk to hclk.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks hclk]
# Same bound in the other direction, from the slave's request and payload registers.
set_max_delay 6.9 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks sample_clk]
# Asynchronous clocks: the synchronizer absorbs any hold relation from hclk to sample_clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks sample_clk]

# cmc_top constraints, read through cmc_top.func.sdc or cmc_top.shift.sdc
source [file join [file dirname [info script]] cmc_common.sdc]

# Clocks
# core_clk and ahb_clk come from unrelated sources.
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name ahb_clk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -setup $ahb_setup_margin [get_clocks ahb_clk]
set_clock_uncertainty -hold $hold_margin [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
# scan_en and scan_mode are 0 in functional mode and 1 while the chains
# shift.
set_case_analysis $scan_value [get_ports scan_en]
set_case_analysis $scan_value [get_ports scan_mode]
if {$sdc_mode eq "shift"} {
  # Both resets stay released while the chains shift, as the tester holds
  # them, so the scan-mode bypass of the synchronizers carries a constant.
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports hresetn]
}

# Drivers and loads
if {$sdc_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_clk]

# Trace channel and triggers, west edge
input_budget $core $core_period 65 [port_list trace_valid* trace_record*]
output_budget $core $core_period 65 [port_list trace_ready]
output_budget $core $core_period 50 [port_list trig_*]

# Line channel, north edge
input_budget $core $core_period 45 [port_list line_valid line_kind line_addr* line_way* line_stamp* line_data*]
output_budget $core $core_period 40 [port_list line_ready]

# AHB-Lite, south edge
input_budget $ahb $ahb_period 50 [port_list ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready]
output_budget $ahb $ahb_period 50 [port_list ahb_hreadyout ahb_hrdata* ahb_hresp]

# Scan chains, south edge
# Half the period in each mode. Chain 7 holds the AHB-clock flops and is
# timed against ahb_clk, the other seven against core_clk.
input_budget $core $core_period 50 [port_list scan_in\[0\] scan_in\[1\] scan_in\[2\] scan_in\[3\] scan_in\[4\] scan_in\[5\] scan_in\[6\]]
output_budget $core $core_period 50 [port_list scan_out\[0\] scan_out\[1\] scan_out\[2\] scan_out\[3\] scan_out\[4\] scan_out\[5\] scan_out\[6\]]
input_budget $ahb $ahb_period 50 [port_list scan_in\[7\]]
output_budget $ahb $ahb_period 50 [port_list scan_out\[7\]]

# Partition scan inputs in functional mode
# Each lockup latch of the scan links opens while clk is low, so its path to
# the next partition's scan_in is half a cycle, and the top's port paths to
# the first partitions' scan_in are timed as functional inputs too. In
# functional mode scan_en is 0, and inside each partition that constant
# blocks every timing arc from scan_in, which reaches only the scan-data
# input of its first flop's scan multiplexer. checks/scan_in_func.tcl shows
# this on each partition's final netlist: no timed path from any scan_in
# with scan_en at 0, and one from each with scan_en at 1. So no functional
# transfer ends at these 20 pins. Shift mode times them in full.
if {$sdc_mode eq "func"} {
  set_false_path -to [get_pins {u_tracker/scan_in[*] u_bank*/scan_in[*]}]
}

# Asynchronous resets
# rst_n and hresetn are asserted at any time and released through the
# two-flop synchronizers, so they have no input delay. Their paths to the
# synchronizers' clear pins, and from rst_n through the gates beside
# trace_ready and line_ready, are bounded to one core clock period with the
# ports' output delays, so every synchronizer clears and both ready ports
# fall within one cycle of an assertion. A bound rather than a false path
# keeps a long route from growing unseen.
set synchronizers [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
if {[llength $synchronizers] != 8} {
  error "expected the 8 reset synchronizer flops, found [llength $synchronizers]"
}
set_max_delay $core_period -ignore_clock_latency -from [port_list rst_n hresetn] -to [get_pins -of_objects $synchronizers -filter "direction == input && name == RESETN"]
set_max_delay $core_period -ignore_clock_latency -from [port_list rst_n] -to [port_list trace_ready line_ready]

# hresetn also holds ahb_hreadyout high through a reset and low while the
# slave's synchronizer releases, so a transfer started right after reset waits
# instead of being lost. The bound is one hclk period, because the port's
# output delay is half of it.
set_max_delay $ahb_period -ignore_clock_latency -from [port_list hresetn] -to [port_list ahb_hreadyout]

# Clock crossing
# The AHB bridge passes a toggle through two synchronizer flops and holds
# its address and data, and the reset copies pass through synchronizers too.
# Each path between the clocks is bounded to one core clock period, so the
# held bits settle before the receiving side samples them one synchronized
# toggle later. They then stay stable for two receiving edges, so hold is
# not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# cmc_bank constraints, read through cmc_bank.func.sdc, .shift.sdc or .views.sdc
source [file join [file dirname [info script]] cmc_common.sdc]

# Core clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -hold $hold_margin [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
# scan_en is 0 in functional mode and 1 while the chains shift.
set_case_analysis $scan_value [get_ports scan_en]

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

# The SRAMs have only a typical view, so they take twice the derate.
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Requests and reset
# The crossbar register sits in the south strip right under the bank, so a
# request arrives after its clock-to-output, about 30 um of wire and the skew
# to the top (about 120 ps). 20% leaves the bank 884 ps to the tag macro and
# the request flops. The reset comes from its distribution flop beside the
# bank and fans out inside.
input_budget $core $core_period 20 [port_list req_* rst_n]

# Line data
# The line buffer's 4:1 mux in the north strip drives one bus to all four
# banks: index flop, select fan-out to 512 muxes, mux and up to 260 um of
# repeated wire at 65 ps per 100 um come to about 380 ps with skew. 60% leaves
# the bank 425 ps from its north-edge pins to the line data register in the
# channel below them.
input_budget $core $core_period 60 [port_list line_data*]

# Results and events
# These go from the result register to the tracker's merge and to the
# counters, about 400 um west for bank 3. The bank keeps 20% for its
# clock-to-output and up to 130 um to its south-edge pins, so the top and the
# tracker share the other 80%.
output_budget $core $core_period 80 [port_list rsp_* evt_*]

# Scan chains
# 40% on each side leaves a fifth of the period for the wire and the lockup
# latch between partitions in the top.
input_budget $core $core_period 40 [port_list scan_in*]
output_budget $core $core_period 40 [port_list scan_out*]

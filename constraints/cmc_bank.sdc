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
# A request comes straight from the tracker's issue register, which sits at
# the west end, through up to 450 um of repeated wire along the south strip
# for bank 3 (about 290 ps at 65 ps per 100 um) and the skew to the top. The
# tracker keeps 20% for its clock-to-output and its own wire, and 55% at
# the pin leaves the bank 517 ps into its E2 register. The reset comes from
# its distribution flop beside the bank and fans out inside.
input_budget $core $core_period 55 [port_list req_*]
input_budget $core $core_period 20 [port_list rst_n]

# Line data
# The line buffer's bus registers in the north strip drive the banks: a
# clock-to-output and up to 260 um of repeated wire at 65 ps per 100 um come
# to about 300 ps with skew. 35% leaves the bank 747 ps from its north-edge
# pins to the E4 line register.
input_budget $core $core_period 35 [port_list line_data*]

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

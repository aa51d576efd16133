# cmc_tracker constraints, read through cmc_tracker.func.sdc, .shift.sdc or .views.sdc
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

# The log SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Trace channel and triggers, west edge
# The tracker abuts the die's west edge, so these pins meet the top's ports
# through a port buffer only. Each budget is the top's plus 2% for that
# buffer, and 5% on trace_ready for the reset gate beside its port.
input_budget $core $core_period 67 [port_list trace_valid* trace_record*]
output_budget $core $core_period 70 [port_list trace_ready]
output_budget $core $core_period 52 [port_list trig_*]

# Issue requests
# Each bank's request leaves the issue register on its own port, steered
# inside the tracker, and runs along the south strip to the bank's E2
# register, up to 450 um east for bank 3 (about 290 ps with skew at 65 ps
# per 100 um). The bank keeps 45% of the period from its pin. 80% leaves the
# tracker 230 ps from its issue flops to its south-edge pins. iss_lev_take
# and iss_lev_bank run about 250 um to the line buffer's head pointer in the
# north strip under the same budget.
output_budget $core $core_period 80 [port_list iss_*]

# Line buffer head
# lev_ comes from the head mux in the north strip, about 300 um east: head
# pointer, select fan-out, mux and wire come to about 360 ps with skew. 35%
# leaves the tracker 712 ps for its stamp order and in-flight search into
# the issue register.
input_budget $core $core_period 35 [port_list lev_*]

# Bank results
# A bank keeps 20% of the period up to its south-edge pins, and the wire
# from bank 3 runs about 400 um west along the south strip (about 280 ps
# with the pin buffers). All four banks take bank 3's 45%, which leaves the
# merge 597 ps into the trigger register and the log queue.
input_budget $core $core_period 45 [port_list rsp*]

# Register bus and reset
# The bridge's core half and the reset distribution flop sit in the south
# strip under the tracker, a flop and some 60 um of wire away. The reset
# then fans out inside the tracker.
input_budget $core $core_period 25 [port_list csr_valid csr_write csr_addr* csr_wdata* rst_n]

# Register read data and events
# These go into the top's read mux and the event counters at the west end of
# the south strip, right under the tracker.
output_budget $core $core_period 60 [port_list csr_ack csr_error csr_rdata* evt_*]

# Scan chains
# 40% on each side leaves a fifth of the period for the wire and the lockup
# latch between partitions in the top.
input_budget $core $core_period 40 [port_list scan_in*]
output_budget $core $core_period 40 [port_list scan_out*]

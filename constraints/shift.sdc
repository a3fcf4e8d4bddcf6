# rma_engine scan shift constraints

source /opt/signoff/sdc.tcl

# mode
# Switch both root muxes to scan_clk and every scan flop to SI. The chip
# stops both functional clocks low in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports half_clk]

# scan_clk
set scan_period 10000.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

# propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because they have only a typical view.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# ports
# Every data port is timed against scan_clk with the budget of the
# remaining ports.
set outside [at_mean_arrival scan_clk]
set scan_budget [expr {0.6 * $scan_period}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk half_clk scan_clk core_rst_n half_rst_n}} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$outside -max $scan_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $scan_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# resets
# Bound the asynchronous resets instead of timing them to a clock. Each one
# is released through a two-stage synchronizer, so it needs no hold check.
set reset_ports [get_ports {core_rst_n half_rst_n}]
set_input_delay {*}$outside 0.0 $reset_ports
set_max_delay $scan_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

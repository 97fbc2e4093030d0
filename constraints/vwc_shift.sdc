set shift_period 10000
set setup_uncertainty 28
set hold_uncertainty 8
set port_budget [expr {0.5 * $shift_period}]

source /opt/signoff/sdc.tcl

# shift clocks, both from the tester in phase
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

# scan test with scan_en left free, so that shift and capture paths are both timed
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# the hand-off timing views are written without drivers, because the chip drives these
# pins with its own cells and a driver here would be counted into every arc of the view
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# every port at half the shift period, on the clock of the flops behind it
set core_inputs [get_ports {rst_n exp_* fab_* scan_en scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]} -filter "direction == input"]
set core_outputs [get_ports {exp_* fab_* scan_out[*]} -filter "direction == output"]
set apb_inputs [get_ports {presetn apb_* scan_in[0]} -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$core_reference -max $port_budget $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $port_budget $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set_input_delay {*}$apb_reference -max $port_budget $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max $port_budget $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only, so their delays get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# shift with the reset synchronizers bypassed, as the tester runs it
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# timing models are written without a driver on the clock pins, which would otherwise add its delay to every arc
if {![info exists ::env(GSB_TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}
set_load 10 [all_outputs]

set core_clock [at_mean_arrival core_clk]
set apb_clock [at_mean_arrival apb_clk]

# grid and output gradient streams
set west_inputs [get_ports {grid_valid grid_data[*] ograd_valid ograd_data[*]}]
set west_outputs [get_ports {grid_ready ograd_ready}]
set_input_delay {*}$core_clock -max 520 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 520 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# tile load
set_input_delay {*}$core_clock -max 590 [get_ports {act_valid act_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {act_valid act_data[*]}]
set_output_delay {*}$core_clock -max 590 [get_ports act_ready]
set_output_delay {*}$core_clock -min 0 [get_ports act_ready]

# gradient drain and offset streams
set south_inputs [get_ports {drain_ready offs_ready}]
set south_outputs [get_ports {drain_valid drain_data[*] drain_last offs_valid offs_data[*] offs_last}]
set_input_delay {*}$core_clock -max 470 $south_inputs
set_input_delay {*}$core_clock -min 0 $south_inputs
set_output_delay {*}$core_clock -max 470 $south_outputs
set_output_delay {*}$core_clock -min 0 $south_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan chains
# Stitching gives the core domain its chains first, so the last of the top's own chains, scan_in[15] to
# scan_out[15], holds the APB flops.
set apb_chain 15
set apb_scan_inputs [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_outputs [get_ports "scan_out\[$apb_chain\]"]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  if {$chain != $apb_chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core_clock -max 4500 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 4500 $apb_scan_inputs
set_input_delay {*}$apb_clock -min 0 $apb_scan_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_scan_outputs
set_output_delay {*}$apb_clock -min 0 $apb_scan_outputs

# asynchronous resets
# test mode passes rst_n and presetn around the reset synchronizers to the registers, so the tester changes them between clock edges, bounded to the 10 ns period and not checked for hold
# As in functional mode, each pin takes a zero input delay on its domain's clock so that the bound has an arrival.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports presetn]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB and core crossings
# the domains are asynchronous and meet only at two-flop synchronizers and at launch registers that stay still until acknowledged, so one core period bounds every crossing and hold is not checked
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

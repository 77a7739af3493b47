# CLOCK MARGINS
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have only a typical view, so their own delays and their setup and hold checks get twice
# the library margin. OpenSTA takes a hold check's derate from -early and a setup check's from -late, so both
# check derates are 1.10 (55 ps of hold at the macro inputs).
set fakeram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $fakeram_cells
set_timing_derate -cell_delay -late 1.10 $fakeram_cells
set_timing_derate -cell_check -early 1.10 $fakeram_cells
set_timing_derate -cell_check -late 1.10 $fakeram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# INTAKE
set intake_inputs [get_ports {in_valid in_desc[*]}]
set_input_delay {*}$core_edge -max $intake_budget $intake_inputs
set_input_delay {*}$core_edge -min 0 $intake_inputs
set_output_delay {*}$core_edge -max $intake_budget [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# COMPLETION
set completion_inputs [get_ports {cpl_valid cpl_tag[*]}]
set_input_delay {*}$core_edge -max $completion_budget $completion_inputs
set_input_delay {*}$core_edge -min 0 $completion_inputs
set_output_delay {*}$core_edge -max $completion_budget [get_ports cpl_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cpl_ready]

# DISPATCH
set dispatch_outputs [get_ports {dsp_valid dsp_data[*]}]
set_input_delay {*}$core_edge -max $dispatch_budget [get_ports dsp_credit]
set_input_delay {*}$core_edge -min 0 [get_ports dsp_credit]
set_output_delay {*}$core_edge -max $dispatch_budget $dispatch_outputs
set_output_delay {*}$core_edge -min 0 $dispatch_outputs

# AHB-LITE
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# SCAN
# Chains 0 to 14 shift on clk and chain 15 on hclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n is asserted asynchronously and released through the core reset synchronizer, so it only needs a bound.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_reset_bound
# See above: an asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# hresetn enters the fabric reset synchronizer in the same way.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $fabric_reset_bound
# See above: no hold relation for hresetn.
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS
# clk and hclk are asynchronous. The AHB handshake holds its data until the toggle has passed two synchronizer stages.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
# See above: synchronized crossings have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound holds from the fabric side into the core registers.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound
# See above: no hold relation from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

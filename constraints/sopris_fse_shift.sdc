# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]

# AXI4-LITE CLOCK
# The divider's clock gate is found by its master and its instance name, and exactly one
# must match. Test mode holds the gate open, so in shift it passes every core edge.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *clk_div*]
if {[llength $divider_gate] != 1} {
  error "expected one clock gate in the clock divider, found [llength $divider_gate]"
}
# Generated clock on an inner pin: the gate output is the root of the AXI4-Lite clock.
create_generated_clock -name axil_clk -source [get_ports clk] -master_clock core_clk \
  -edges {1 2 3} [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# TEST PORTS HELD
# Case analysis: scan shift selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# Case analysis: test mode opens every clock gate, the divider's included.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram masters have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
# Every port has 40% of the shift period outside the block.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# Core clock ports
set core_inputs [get_ports {hdr_valid hdr_data[*] flow_ready rst_n axil_rst_n
  scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {hdr_ready flow_valid flow_data[*] axil_phase scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite channels
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
  axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
  axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axil_outside -max 4000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 4000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# ------------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints for pasubio_tf (ps, fF)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ==============================================================================
# Mode
# ==============================================================================

# Shift mode: scan muxes select SI and clock gates open
set_case_analysis 1 [get_ports scan_en]
# reset synchronizers bypassed, both resets straight from their pins
set_case_analysis 1 [get_ports test_mode]

# ==============================================================================
# Port electrical
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4  [get_ports {hit_* res_*}]
set_load 10 [get_ports {ahb_* scan_*}]

# ==============================================================================
# clk interfaces
# ==============================================================================

set main_edge [at_mean_arrival clk]

# Hit input and result output keep their functional budgets
set_input_delay  {*}$main_edge -max 380 [get_ports hit_*]
set_input_delay  {*}$main_edge -min 0   [get_ports hit_*]
set_output_delay {*}$main_edge -max 425 [get_ports res_*]
set_output_delay {*}$main_edge -min 0   [get_ports res_*]

# Chains 0 to 15, bottom edge
set main_scan_in  {}
set main_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend main_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend main_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$main_edge -max 1800 $main_scan_in
set_input_delay  {*}$main_edge -min 0    $main_scan_in
set_output_delay {*}$main_edge -max 1800 $main_scan_out
set_output_delay {*}$main_edge -min 0    $main_scan_out

# ==============================================================================
# hclk interfaces
# ==============================================================================

set fabric_edge [at_mean_arrival hclk]

# AHB-Lite slave keeps its functional budgets
set ahb_inputs  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fabric_edge -max 1800 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0    $ahb_inputs
set_output_delay {*}$fabric_edge -max 1800 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs

# Chain 16, bottom edge
set_input_delay  {*}$fabric_edge -max 1800 [get_ports {scan_in[16]}]
set_input_delay  {*}$fabric_edge -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_edge -max 1800 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_edge -min 0    [get_ports {scan_out[16]}]

# ==============================================================================
# Resets
# ==============================================================================

set_input_delay {*}$main_edge   0 [get_ports rst_n]
set_input_delay {*}$fabric_edge 0 [get_ports hresetn]

# With test_mode high each reset bypasses its synchronizer, but it still
# reaches the synchronizer cells' asynchronous pins and changes only between
# shift bursts. Both stay asynchronous, bounded to one shift period from the
# pin with the tree left out, and without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# hresetn alike, bounded to one shift period from the pin
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
# no removal check on either reset, held between shift bursts
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ==============================================================================
# clk / hclk crossings
# ==============================================================================

# The testers drive the two clocks from separate sources, so shift keeps the
# functional bounds on the bridge crossings and no hold check across them.
# Synthesis names the read-data registers after the bridge outputs they drive
# (fabric_rdata, fabric_error).
set to_main [get_cells {
    u_bridge.u_request_sync.stage_1*
    u_bridge.request_address*
    u_bridge.request_wdata*
    u_bridge.request_write*
}]
set to_fabric_sync [get_cells u_bridge.u_acknowledge_sync.stage_1*]
set from_main_data [get_cells {u_bridge.fabric_rdata* u_bridge.fabric_error*}]

# request address, data and synchronizer: held while the request is high
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to $to_main
# acknowledge synchronizer: a level that the fabric side samples twice
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk]  -to $to_fabric_sync
# held read data: stable while the acknowledge is high
set_max_delay 943 -ignore_clock_latency -from $from_main_data   -to [get_clocks hclk]
# no hold check into the request side, its synchronizer absorbs any skew
set_false_path -hold -from [get_clocks hclk] -to $to_main
# no hold check into the acknowledge synchronizer, for the same reason
set_false_path -hold -from [get_clocks clk]  -to $to_fabric_sync
# no hold check on held read data, sampled only after the acknowledge
set_false_path -hold -from $from_main_data   -to [get_clocks hclk]

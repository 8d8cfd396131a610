# make views, flow/views_arrival.tcl and scripts/resolve_sdc.py
# core clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
set hclk_period 10000
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# propagated through the built tree
set_propagated_clock [all_clocks]


# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports *]

# port budgets count from the clock's arrival at the register nearest the registers' mean clock arrival,
# at the FF corner of the final layout
# clk: mean 153.463 ps, u_sched.g_context[47].copies_r[2]$_DFF_P_/CLK early 141.398 ps and late 165.528 ps
# hclk: mean 76.439 ps, u_ahb.ra_wdata[6]$_DFF_P_/CLK early 70.415 ps and late 82.436 ps
# an input delay is its budget plus the register's late arrival (-max) or early arrival (-min),
# an output delay its budget less it
set core_budget [expr {0.4 * $clk_period}]
set fabric_budget [expr {0.4 * $hclk_period}]

# clk, west: read request and return
set_output_delay -clock clk -min -141.398 [get_ports rdreq_*]
set_output_delay -clock clk -max 3834.472 [get_ports rdreq_*]
set_input_delay -clock clk -min 141.398 [get_ports rdret_*]
set_input_delay -clock clk -max 4165.528 [get_ports rdret_*]

# clk, east: cells out and credit return
set_output_delay -clock clk -min -141.398 [get_ports cout_*]
set_output_delay -clock clk -max 3834.472 [get_ports cout_*]
set_input_delay -clock clk -min 141.398 [get_ports crd_*]
set_input_delay -clock clk -max 4165.528 [get_ports crd_*]

# clk, north: descriptors and handle release
set_input_delay -clock clk -min 141.398 [get_ports {dsc_valid dsc_data*}]
set_input_delay -clock clk -max 4165.528 [get_ports {dsc_valid dsc_data*}]
set_output_delay -clock clk -min -141.398 [get_ports dsc_ready]
set_output_delay -clock clk -max 3834.472 [get_ports dsc_ready]
set_output_delay -clock clk -min -141.398 [get_ports rel_*]
set_output_delay -clock clk -max 3834.472 [get_ports rel_*]

# clk, south: scan chains 0 to 14 and the scan enable
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay -clock clk -min 141.398 [get_ports [concat scan_en $core_scan_in]]
set_input_delay -clock clk -max 4165.528 [get_ports [concat scan_en $core_scan_in]]
set_output_delay -clock clk -min -141.398 [get_ports $core_scan_out]
set_output_delay -clock clk -max 3834.472 [get_ports $core_scan_out]

# clk, south: core reset, bounded as in the functional mode
set async_bound 853
# rst_n joins clk at the synchronizer's first stage, so that stage is a clocked endpoint; the bound below times it
set_input_delay -clock clk -min 141.398 [get_ports rst_n]
set_input_delay -clock clk -max 4165.528 [get_ports rst_n]
# rst_n is asserted asynchronously at the pin and reaches only the reset synchronizer; its bound counts from the end of the shift budget above
set_max_delay [expr {$core_budget + $async_bound}] -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, because the synchronizer takes it at any time
set_false_path -hold -from [get_ports rst_n]

# hclk, south: AHB-Lite slave, hresetn included
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hreadyout hresp hrdata*}]
set_input_delay -clock hclk -min 70.415 $ahb_in
set_input_delay -clock hclk -max 4082.436 $ahb_in
set_output_delay -clock hclk -min -70.415 $ahb_out
set_output_delay -clock hclk -max 3917.564 $ahb_out

# hclk, south: scan chain 15
set_input_delay -clock hclk -min 70.415 [get_ports {scan_in[15]}]
set_input_delay -clock hclk -max 4082.436 [get_ports {scan_in[15]}]
set_output_delay -clock hclk -min -70.415 [get_ports {scan_out[15]}]
set_output_delay -clock hclk -max 3917.564 [get_ports {scan_out[15]}]
# scan_en is timed against the core clock's budget above. It also reaches the fabric clock's registers, where
# the handshake's crossing bound of one core period would leave nothing of its 4 ns budget, so those paths are
# bounded by one shift period instead: the tester holds scan_en for whole shift cycles of both clocks.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
# Their hold is checked from the fabric clock's edge, because the handshake's hold false path below removes
# the core clock's launch.
set_input_delay -clock hclk -min 70.415 -add_delay [get_ports scan_en]

# register access handshake, bounded as in the functional mode
# fabric to core: ra_write, ra_addr and ra_wdata are held while ra_req crosses two synchronizer flops, so one core period bounds their skew
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# fabric to core: no hold check, because the core samples the held words only after the synchronized request
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# core to fabric: ra_rdata is held while ra_ack and the core reset cross two synchronizer flops, so one core period bounds their skew
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# core to fabric: no hold check, because the fabric samples ra_rdata only after the synchronized acknowledge
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# macros with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# make views, flow/views_arrival.tcl and scripts/resolve_sdc.py
# core clock
set clk_period 853
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
set hclk_period 2500
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# propagated through the built tree
set_propagated_clock [all_clocks]

# scan_en low is the functional mode: scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports *]

# port budgets count from the clock's arrival at the register nearest the registers' mean clock arrival,
# at the SS corner of the final layout
# clk: mean 255.000 ps, u_sched.g_context[5].g_older[27].g_other.older_r$_DFFE_PP_/CLK early 233.656 ps and late 276.343 ps
# hclk: mean 132.388 ps, u_ahb.ra_wdata[27]$_DFF_P_/CLK early 121.649 ps and late 143.102 ps
# an input delay is its budget plus the register's late arrival (-max) or early arrival (-min),
# an output delay its budget less it

# clk, west: read request and return
set_output_delay -clock clk -min -233.656 [get_ports rdreq_*]
set_output_delay -clock clk -max 63.657 [get_ports rdreq_*]
set_input_delay -clock clk -min 233.656 [get_ports rdret_*]
set_input_delay -clock clk -max 701.343 [get_ports rdret_*]

# clk, east: cells out and credit return
set_output_delay -clock clk -min -233.656 [get_ports cout_*]
set_output_delay -clock clk -max 63.657 [get_ports cout_*]
set_input_delay -clock clk -min 233.656 [get_ports crd_*]
set_input_delay -clock clk -max 616.343 [get_ports crd_*]

# clk, north: descriptors and handle release
set_input_delay -clock clk -min 233.656 [get_ports {dsc_valid dsc_data*}]
set_input_delay -clock clk -max 661.343 [get_ports {dsc_valid dsc_data*}]
set_output_delay -clock clk -min -233.656 [get_ports dsc_ready]
set_output_delay -clock clk -max 108.657 [get_ports dsc_ready]
set_output_delay -clock clk -min -233.656 [get_ports rel_*]
set_output_delay -clock clk -max 108.657 [get_ports rel_*]

# clk, south: scan chains 0 to 14 and the scan enable
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay -clock clk -min 233.656 [get_ports [concat scan_en $core_scan_in]]
set_input_delay -clock clk -max 617.543 [get_ports [concat scan_en $core_scan_in]]
set_output_delay -clock clk -min -233.656 [get_ports $core_scan_out]
set_output_delay -clock clk -max 64.857 [get_ports $core_scan_out]

# clk, south: core reset
# rst_n joins clk at the synchronizer's first stage, so that stage is a clocked endpoint; the bound below times it
set_input_delay -clock clk -min 233.656 [get_ports rst_n]
set_input_delay -clock clk -max 276.343 [get_ports rst_n]
# rst_n is asserted asynchronously at the pin and reaches only the reset synchronizer, so it gets a bound instead of a budget
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, because the synchronizer takes it at any time
set_false_path -hold -from [get_ports rst_n]

# hclk, south: AHB-Lite slave, hresetn included
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hreadyout hresp hrdata*}]
set_input_delay -clock hclk -min 121.649 $ahb_in
set_input_delay -clock hclk -max 1393.102 $ahb_in
set_output_delay -clock hclk -min -121.649 $ahb_out
set_output_delay -clock hclk -max 1106.898 $ahb_out

# hclk, south: scan chain 15 and the scan enable
set_input_delay -clock hclk -min 121.649 [get_ports {scan_in[15]}]
set_input_delay -clock hclk -max 1143.102 [get_ports {scan_in[15]}]
set_input_delay -clock hclk -min 121.649 -add_delay [get_ports scan_en]
set_input_delay -clock hclk -max 1143.102 -add_delay [get_ports scan_en]
set_output_delay -clock hclk -min -121.649 [get_ports {scan_out[15]}]
set_output_delay -clock hclk -max 856.898 [get_ports {scan_out[15]}]

# register access handshake
# fabric to core: ra_write, ra_addr and ra_wdata are held while ra_req crosses two synchronizer flops, so one core period bounds their skew
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# fabric to core: no hold check, because the core samples the held words only after the synchronized request
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# core to fabric: ra_rdata is held while ra_ack and the core reset cross two synchronizer flops, so one core period bounds their skew
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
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

source flow/settings.tcl
source flow/procs.tcl
set_thread_count $threads

# design at the slow and fast corners
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $build_dir/2_place.odb
read_sdc $sdc_func
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The tree builder would give the macros a tree of their own, clocked well before the registers, so their
# clock pins stay off the net until the register tree stands.
set macro_clocks [macro_clock_iterms $macro_clock_terms]
foreach iterm $macro_clocks {
  $iterm disconnect
}

# root at the die centre, fed from the clk pin in the middle of the south edge
set die [$block getDieArea]
set root_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set root_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
set root [insert_buffer -buffer_cell $clock_root_cell -net clk -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_root]
set_dont_touch $root

# register trees for clk and hclk
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -apply_ndr none -clone_clock_gates
report_cts -out_file $build_dir/3_cts_tree.rpt

# macros on the register tree, ahead of the registers
estimate_parasitics -placement
hang_macro_clocks $macro_clocks clk $macro_clock_lead $macro_clock_cell $macro_clock_reach $macro_clock_tap_strength

# scan enable keeps the buffer tree that placement gave it
report_buffer_tree scan_en $scan_enable_fanout

# double width and spacing on the tree's upper layers
create_ndr -name clock_double -width [list $clock_ndr_layers *2] -spacing [list $clock_ndr_layers *2]
assign_tree_rule clock_double

# port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_latency -clock clk -corner slow -digits 1
report_clock_latency -clock clk -corner fast -digits 1
report_clock_latency -clock hclk -corner slow -digits 1
report_corner_timing {slow fast}

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
report_design_area
report_corner_timing {slow fast}
foreach corner {slow fast} {
  report_clock_latency -clock clk -corner $corner -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/3_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/3_cts_hold.rpt

write_db $build_dir/3_cts.odb

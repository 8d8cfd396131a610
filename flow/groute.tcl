source flow/settings.tcl
source flow/procs.tcl
set_thread_count $threads

# design at the slow and fast corners, behind the tree
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# layers and their capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} [dict get $layer_adjustments_of [revision]] {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build_dir/4_groute_congestion.rpt $build_dir/4_groute_congestion_repair.rpt \
  $build_dir/4_groute_congestion_final.rpt
global_route -congestion_report_file $build_dir/4_groute_congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_corner_timing {slow fast}

# macros' clock taps chosen again on the routes, then repair, with the nets they touch routed again
global_route -start_incremental
set target [expr {[mean_register_arrival clk] - $macro_clock_lead}]
tune_macro_clocks [macro_clock_buffers $macro_clock_terms] clk $target $macro_clock_reach $macro_clock_tap_strength \
  -global_routing 2
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/4_groute_congestion_repair.rpt

# the repairs' own routes change the parasitics, so hold is repaired once more on them
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/4_groute_congestion_repair.rpt
check_placement -verbose

# Detailed routing starts only from a global route without overflow. The incremental route around the
# repairs can leave a few tracks over, so the whole design is then routed globally once more. The router
# writes the report only when there is overflow. After the whole route the report can still list a few
# edges that its last rounds left at or one track over capacity, which the router's final table, after
# layer assignment, counts as no overflow; that table decides.
set report $build_dir/4_groute_congestion_repair.rpt
if {[file exists $report] && [count_violations $report] > 0} {
  set report $build_dir/4_groute_congestion_final.rpt
  file delete $report
  tee -variable routing [list global_route -congestion_report_file $report -verbose]
  set overflow [final_overflow $routing]
  if {$overflow > 0} {
    error "global route overflow of $overflow tracks in the final table, see $report"
  }
  if {[file exists $report]} {
    puts "global route: no overflow in the final table, [count_violations $report] edges listed in $report"
  }
}

# timing at both corners
estimate_parasitics -global_routing
report_design_area
report_corner_timing {slow fast}
foreach corner {slow fast} {
  report_clock_latency -clock clk -corner $corner -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/4_groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/4_groute_hold.rpt

write_db $build_dir/4_groute.odb

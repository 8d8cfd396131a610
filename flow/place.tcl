source flow/settings.tcl
source flow/procs.tcl
source flow/scan.tcl
source flow/checks.tcl
set_thread_count $threads

# design and constraints at the slow corner
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/1_floorplan.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set place_density [dict get $place_density_of [revision]]

# global placement, first with each unit in its region, then free
global_placement -skip_routability -density $place_density
remove_regions [lmap {name patterns shares} [concat $kept_regions $revision_regions] { set name }]
global_placement -incremental -timing_driven -routability_driven -density $place_density

# scan chains by location
stitch_scan_chains

# the functional constraints hold scan_en by case analysis, which would leave it without port buffer and buffer tree
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]
global_placement -incremental -timing_driven -routability_driven -density $place_density

# electrical and setup repair on placement estimates
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 \
  > $build_dir/2_place_paths.rpt
report_loop pick_loop $scheduler_pattern $build_dir/2_place_pick_loop.rpt
report_loop refcount_loop $refcount_pattern $build_dir/2_place_refcount_loop.rpt

# stop on a loose constraint, a misplaced macro or a broken supply
check_constraints $build_dir/2_place_check_setup.rpt
check_macros
check_supplies {VDD VSS}

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v

# congestion from a trial global route, which leaves the design as it is
check_routability -report_file $build_dir/2_place_congestion.rpt

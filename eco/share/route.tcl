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
read_db $build_dir/5_patch_place.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script
set block [ord::get_db_block]

# The nets that the patch changed lose their wires and are routed again around the wires that stand. Each is
# reconnected inside the incremental session, so the global router takes it up.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} [dict get $layer_adjustments_of [revision]] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set stream [open $build_dir/5_patch_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco route: [llength $names] nets routed again"
tee -variable routing [list global_route -end_incremental -verbose]
set overflow [final_overflow $routing]
puts "eco route: global route overflow $overflow in the final table"
if {$overflow > 0} {
  error "global route overflow of $overflow tracks after the route"
}

lassign [split $signal_layers -] bottom_layer top_layer
set violations 1
for {set call 1} {$call <= $route_calls && $violations > 0} {incr call} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/5_route_drc.rpt -verbose 1
  set violations [count_violations $build_dir/5_route_drc.rpt]
  puts "eco router call $call: $violations violations"
}

# saved before extraction, which drops the router's patches
write_db $build_dir/5_route.odb

set antennas [check_antennas -report_file $build_dir/5_route_antenna.rpt]
puts "antenna violations: $antennas"
puts "wiring faults: [check_wiring]"

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_corner_timing {slow fast}
report_loop pick u_sched.* $build_dir/5_route_pick_loop.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/5_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/5_route_hold.rpt

if {$violations > 0} {
  error "$violations router violations, see $build_dir/5_route_drc.rpt"
}

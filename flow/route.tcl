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
read_db $build_dir/4_groute.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script

# detailed route on the global routes' layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/5_route_drc.rpt -verbose 1

# The router stops where violations sit beside the macros' edges, and a further call goes on from its wires.
# Calls are repeated while they gain.
set violations [count_violations $build_dir/5_route_drc.rpt]
puts "router call 1: $violations violations"
for {set call 2} {$call <= $route_calls + 1 && $violations > 0} {incr call} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/5_route_drc.rpt -verbose 1
  set left [count_violations $build_dir/5_route_drc.rpt]
  puts "router call $call: $left violations"
  set gained [expr {$left < $violations}]
  set violations $left
  if {!$gained} {
    break
  }
}

# Violations that the calls leave keep their places from call to call, so the nets in them lose their wires
# and are routed again from their guides, around the wires that stand.
for {set round 1} {$round <= $reroute_rounds && $violations > 0} {incr round} {
  set nets [violation_nets $build_dir/5_route_drc.rpt]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/5_route_drc.rpt -verbose 1
  set violations [count_violations $build_dir/5_route_drc.rpt]
  puts "reroute round $round of [llength $nets] nets: $violations violations"
}

# saved before extraction, which drops the router's patches
write_db $build_dir/5_route.odb

# the kit's LEF has no antenna rules, so this stays a count of zero unless that changes
set antennas [check_antennas -report_file $build_dir/5_route_antenna.rpt]
puts "antenna violations: $antennas"

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_corner_timing {slow fast}
foreach corner {slow fast} {
  report_clock_latency -clock clk -corner $corner -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/5_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/5_route_hold.rpt

if {$violations > 0} {
  error "$violations router violations, see $build_dir/5_route_drc.rpt"
}

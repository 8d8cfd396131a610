source flow/settings.tcl
source flow/procs.tcl
source eco/share/procs.tcl
set_thread_count $threads

# the slow corner's slew limit of the specification, in ps
set max_slew_limit 320

# design at the slow and fast corners, behind the tree, on the extracted wires of the change's route
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
read_spef $build_dir/5_route.spef
report_corner_timing {slow fast}
set block [ord::get_db_block]

# limits and scan-enable hold with scan_en free, as at the start revision's own eco stage
unset_case_analysis [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set scan_hold [sta::worst_slack -min]
set_case_analysis 0 [get_ports scan_en]

# Setup at the slow corner and hold at the fast one are repaired by sizing and buffering alone: no pin swaps,
# clones, rebuilt logic or cell moves, and the clock tree stays. Start cells keep their places, so a start
# cell keeps a larger size only where it fits where it stands.
set setup [sta::worst_slack -max -scene slow]
set hold [expr {min([sta::worst_slack -min], $scan_hold)}]
puts [format "eco repair: setup %.1f ps at slow, hold %.1f ps at the worse corner, %d slew or capacitance violations" \
  $setup $hold $electrical]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $electrical > 0} {
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }

  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} [dict get $layer_adjustments_of [revision]] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {$electrical > 0} {
    unset_case_analysis [get_ports scan_en]
    # held below the slow corner's 320 ps limit
    upsize_tree_drivers scan_en 280
    puts "eco repair: [upsize_slow_drivers $max_slew_limit] drivers of other nets upsized"
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size buffer} -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -skip_cell_moves -skip_placing_again
  }
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations -skip_cell_moves -skip_placing_again
  set_case_analysis 0 [get_ports scan_en]

  # start cells stay where they are, the ones that kept a larger size too, and new cells are legalized
  set kept [restore_start_cells $masters $places]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      if {$name in $kept} {
        lappend changed $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco repair: [llength $changed] new or resized cells, [llength $kept] of them resized start cells"

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco repair: [dict size $nets] nets routed again"
  tee -variable routing [list global_route -end_incremental -verbose]
  set overflow [final_overflow $routing]
  puts "eco repair: global route overflow $overflow in the final table"
  if {$overflow > 0} {
    error "global route overflow of $overflow tracks after the repair"
  }

  lassign [split $signal_layers -] bottom_layer top_layer
  set violations 1
  for {set call 1} {$call <= $route_calls && $violations > 0} {incr call} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $build_dir/5_eco_drc.rpt -verbose 1
    set violations [count_violations $build_dir/5_eco_drc.rpt]
    puts "eco repair router call $call: $violations violations"
  }
  if {$violations > 0} {
    error "$violations router violations after the repair, see $build_dir/5_eco_drc.rpt"
  }
}

# saved before extraction, which drops the router's patches
write_db $build_dir/5_eco.odb

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_eco.spef
read_spef $build_dir/5_eco.spef
report_corner_timing {slow fast}
report_loop pick u_sched.* $build_dir/5_eco_pick_loop.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
puts [format "eco repair: hold %.1f ps with scan_en free" [sta::worst_slack -min]]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/5_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/5_eco_hold.rpt

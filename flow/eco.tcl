source flow/settings.tcl
source flow/procs.tcl

# the slow corner's slew limit of the specification, in ps
set max_slew_limit 320
set_thread_count $threads

# A buffer or inverter whose output net has a slew over the limit takes the next stronger cell of its kind,
# until the slew is met or the kind has no stronger cell. Slews come from the timer. Returns 1 if the cell
# changed.
proc upsize_driver {inst limit} {
  set db [ord::get_db]
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set changed 0
  while {[tree_net_slew [$output getNet]] > $limit} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> kind size suffix tail]} {
      break
    }
    set stronger ""
    foreach candidate [$db getLibs] {
      foreach cell [$candidate getMasters] {
        if {[regexp "^${kind}x(\\d+)f?_${tail}\$" [$cell getName] -> other] && $other > $size
            && ($stronger eq "" || $other < $stronger_size)} {
          set stronger [$cell getName]
          set stronger_size $other
        }
      }
    }
    if {$stronger eq ""} {
      break
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
    puts "upsized [$inst getName] from $master to $stronger"
    set changed 1
  }
  return $changed
}

# Buffers and inverters in the tree behind a port, as above; case analysis on the port must be off.
# Returns the number of cells changed.
proc upsize_tree_drivers {port limit} {
  set block [ord::get_db_block]
  set changed 0
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend queue [$output getNet]
      incr changed [upsize_driver $inst $limit]
    }
  }
  return $changed
}

# Every other buffer or inverter that drives a net with a slew over the limit, as above: long nets to the
# macros' pins that the route left over the limit. Returns the number of cells changed.
proc upsize_slow_drivers {limit} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr changed [upsize_driver $inst $limit]
    }
  }
  return $changed
}

# largest slew at the pins of a net
proc tree_net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [get_pins [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# design at the slow and fast corners, behind the tree, on the extracted wires of the route stage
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

# The functional constraints hold scan_en at 0, which leaves its buffer tree out of every electrical repair,
# while sign-off judges slew in both modes. The limits are therefore read with scan_en free.
unset_case_analysis [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set scan_hold [sta::worst_slack -min]
set_case_analysis 0 [get_ports scan_en]

# Setup or hold below the stage's margins, and slew or capacitance over the limits, are mended on the routed
# database. Only new and resized cells move, the nets that they touch lose their wires, and the router
# connects those nets again around the wires that stand.
set setup [sta::worst_slack -max -scene slow]
set hold [expr {min([sta::worst_slack -min], $scan_hold)}]
puts [format "eco: setup %.1f ps at slow, hold %.1f ps at the worse corner, %d slew or capacitance violations" \
  $setup $hold $electrical]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $electrical > 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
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
    puts "eco: [upsize_slow_drivers $max_slew_limit] drivers of other nets upsized"
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin

  # The shift mode times scan_en, so its paths to the scan-enable pins need hold too. Hold does not depend on
  # the period, and these paths' setup at the functional period means nothing, hence the allowance.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]

  # cells that kept their master stay where they are
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $changed] new or resized cells"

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
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  set violations 1
  for {set call 1} {$call <= $route_calls && $violations > 0} {incr call} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $build_dir/5_eco_drc.rpt -verbose 1
    set violations [count_violations $build_dir/5_eco_drc.rpt]
    puts "eco router call $call: $violations violations"
  }
  if {$violations > 0} {
    error "$violations router violations after the eco, see $build_dir/5_eco_drc.rpt"
  }
}

# saved before extraction, which drops the router's patches
write_db $build_dir/5_eco.odb

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_eco.spef
read_spef $build_dir/5_eco.spef
report_corner_timing {slow fast}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
puts [format "eco: hold %.1f ps with scan_en free" [sta::worst_slack -min]]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/5_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/5_eco_hold.rpt

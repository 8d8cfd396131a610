source flow/settings.tcl
set_thread_count $threads
set views_dir $::env(EGR_VIEWS)
set mode $::env(EGR_VIEWS_MODE)
set sdc $::env(EGR_VIEWS_SDC)

# final netlist and its parasitics at the slow corner alone
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/6_final.v
link_design $top
read_spef $views_dir/work/egr.spef
set ::clock_tree_built 1
read_sdc $sdc

# mean over the rising-edge registers of the midpoint between early and late clock arrival; macros and
# clock gates are no registers of the tree
proc register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property [get_property $cell liberty_cell] is_memory] || [get_property $cell ref_name] in $::macro_masters} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no register on $clock"
  }
  list [expr {$sum / $count}] $count
}

set channel [open $views_dir/work/arrival_$mode.txt w]
puts $channel "# clock, mean register clock arrival (ps) at the slow corner, registers"
foreach clock {clk hclk} {
  lassign [register_arrival $clock] mean count
  puts [format "%s: mean register clock arrival %.3f ps over %d registers" $clock $mean $count]
  puts $channel [format "%s %.4f %d" $clock $mean $count]
}
close $channel

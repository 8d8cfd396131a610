source flow/settings.tcl
source flow/views_corner.tcl
set_thread_count $threads
set views_dir $::env(EGR_VIEWS)
set mode $::env(EGR_VIEWS_MODE)
set corner $::env(EGR_VIEWS_CORNER)

# final netlist and its parasitics at one corner
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/6_final.v
link_design $top
read_spef $views_dir/egr_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(EGR_VIEWS_SDC)

# early and late clock arrival of the rising-edge registers; macros and clock gates are no registers of the tree
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::macro_masters} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend found [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
  if {![llength $found]} {
    error "no register on $clock"
  }
  return $found
}

# the mean of the midpoints between early and late arrival, and the register nearest it
set channel [open $views_dir/work/arrival_${mode}_$corner.txt w]
puts $channel "# clock, mean register clock arrival, early and late arrival at the register nearest the mean (ps), that register"
foreach clock {clk hclk} {
  set pins [register_arrivals $clock]
  set sum 0.0
  foreach entry $pins {
    lassign $entry name early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  set mean [expr {$sum / [llength $pins]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry [lsort -index 0 $pins] {
    lassign $entry name early late
    list [expr {abs(($early + $late) / 2.0 - $mean)}] $name $early $late
  }]] 0]
  lassign $nearest offset name early late
  puts [format "%s %s: mean register clock arrival %.3f ps over %d registers, nearest %s at %.3f / %.3f ps" \
    $mode $corner $mean [llength $pins] $name $early $late]
  puts $channel [format "%s %.4f %.4f %.4f %s" $clock $mean $early $late $name]
}
close $channel

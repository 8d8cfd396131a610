source flow/settings.tcl
source flow/procs.tcl
set_thread_count $threads

# hold of scan_en to the hclk registers in shift mode, on a final layout (EGR_TIMED) with the finish
# stage's extraction, at both corners
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
set timed_dir $::env(EGR_TIMED)
read_db $timed_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/egr_shift.sdc
source $rc_script
read_spef $timed_dir/6_final.spef

foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -from [get_ports scan_en] -to [get_clocks hclk] -scene $corner \
    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set pin [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    error "shift hold: no path from scan_en to an hclk register at $corner"
  }
  puts [format "shift hold %s: %d endpoints of hclk registers and clock gates, worst %.1f ps at %s" $corner \
    [llength $paths] $worst $pin]
}
report_checks -path_delay min -from [get_ports scan_en] -to [get_clocks hclk] -scenes fast -digits 1

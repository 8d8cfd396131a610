source flow/settings.tcl
source flow/procs.tcl
set_thread_count $threads

# A final layout (EGR_TIMED: the start revision's or the change's) timed as the change's stages time theirs,
# both corners behind the tree on the finish stage's extraction, so that the pick loop and the worst paths
# before and after the change compare.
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
read_sdc $sdc_func
source $rc_script
read_spef $timed_dir/6_final.spef
report_corner_timing {slow fast}
report_loop pick u_sched.* $build_dir/logs/timing_$::env(EGR_TIMED_NAME)_pick_loop.rpt

source flow/settings.tcl
set_thread_count $threads
set views_dir $::env(EGR_VIEWS)
set corner $::env(EGR_VIEWS_CORNER)
set generator "make views, flow/views_timing.tcl"

# this corner alone, because a session with several gives every model the slow clock-to-output
source flow/views_corner.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $views_dir/egr_$corner.spef

# functional constraints without the inputs' driving cell, which the model would add to every arc
read_sdc $views_dir/work/egr_func_model_$corner.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set raw $views_dir/work/egr_$corner.lib
write_timing_model -library_name egr_$corner -cell_name $top $raw

# the writer's own comment lines give way to the generator's
set text [read [set channel [open $raw]]]
close $channel
regsub -all -line {^\s*(#|/\*).*generated-by.*\n} $text "" text
set channel [open $views_dir/egr_$corner.lib w]
puts -nonewline $channel "/* $generator */\n$text"
close $channel

# The timing model holds no clock uncertainty, and its clock-to-output arcs hold no derates, so both are
# taken off here too.
source flow/settings.tcl
source flow/views_corner.tcl
set corner $::env(VIEWS_CORNER)

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $top
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# a found path end lives only until the next search
proc end_slack {args} {
  get_property [find_timing_paths {*}$args] slack
}

proc end_arrival {args} {
  get_property [lindex [get_property [find_timing_paths {*}$args] points] end] arrival
}

set output [open $::env(VIEWS_OUT) w]
foreach {clock ports} $::env(VIEWS_INPUTS) {
  set period [get_property [get_clocks $clock] period]
  foreach port $ports {
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach edge {rise fall} {
      set setup [expr {$period - [end_slack -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]}]
      set hold [expr {-[end_slack -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]}]
      puts $output [format "setup %s %s %s %.3f" $port $edge $clock $setup]
      puts $output [format "hold %s %s %s %.3f" $port $edge $clock $hold]
    }
  }
}

unset_timing_derate
foreach {clock ports} $::env(VIEWS_OUTPUTS) {
  foreach port $ports {
    foreach edge {rise fall} {
      set late [end_arrival -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]
      set early [end_arrival -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay min]
      puts $output [format "late %s %s %s %.3f" $port $edge $clock $late]
      puts $output [format "early %s %s %s %.3f" $port $edge $clock $early]
    }
  }
}
close $output

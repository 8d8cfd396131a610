set build $env(EGR_BUILD)
set_thread_count $env(EGR_THREADS)

# slow corner; the first library sets the units, so the macros come last
foreach lib $env(EGR_SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(EGR_SYNTH_LEFS) {
  read_lef $lef
}

# only flops with a scan twin, because the layout swaps DFFHQN for SDFH after the floorplan and DFFHQx4 has none
# scan flops, clock gates and latches come from the RTL or the layout, never from mapping
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# registers pair by name and polarity with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Resets are named, because synthesis otherwise finds them by what they do, which mapped about 1,400
# registers with a synchronous reset in a trial of the pfc revision against 43 in the base.
set_reset_inputs {rst_n hresetn}

read_rtl -top egr {*}$env(EGR_RTL)
read_sdc -read_dir /opt/signoff $env(EGR_SDC_FUNC)

# port budgets count from the mean clock arrival at the registers, so the tree adds no time at the ports
set_clock_latency 0 [all_clocks]

# the instantiated clock gates stay, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $build/synth_stages
write_netlist $build/synth.v

# cell counts as sign-off takes them: macros, buffers and ties aside
set cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_macro]} {
    lappend cells $cell
  }
}
set buffers 0
set ties 0
set slvt 0
set flops 0
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match TIE* $master]} {
    incr ties
  }
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}

set report [open $build/synth_report.txt w]
puts $report "cells [llength $cells]"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "logic_cells [expr {[llength $cells] - $buffers - $ties}]"
puts $report "flops $flops"
puts $report "slvt_cells $slvt"
puts $report [format "slvt_share %.3f" [expr {double($slvt) / [llength $cells]}]]
close $report
report_design_area >> $build/synth_report.txt
report_results >> $build/synth_report.txt
report_cell_usage > $build/synth_cells.txt
report_estimate -path_count 4 > $build/synth_estimate.txt

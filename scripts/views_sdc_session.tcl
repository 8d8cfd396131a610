# Runs in sta, or in openroad where the sign-off helper is wanted: only with OpenROAD's database open
# does the helper leave the macros out of the registers' mean clock arrival.
source flow/settings.tcl
source flow/views_corner.tcl
set corner $::env(VIEWS_CORNER)

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {[info commands ord::get_db] ne ""} {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}
read_verilog $::env(VIEWS_NETLIST)
link_design $top
read_spef $::env(VIEWS_SPEF)
if {$::env(VIEWS_HELPER)} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# one path end for each path group, of which the worst counts
proc worst {args} {
  set slack ""
  foreach end [find_timing_paths {*}$args] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  expr {$slack eq "" ? "none" : [format %.3f $slack]}
}

set output [open $::env(VIEWS_OUT) w]
puts $output "worst max [worst -path_delay max]"
puts $output "worst min [worst -path_delay min]"
foreach {name ports} {
  rdret {rdret_*} crd {crd_*} dsc_in {dsc_valid dsc_data*} ahb_in {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}
  scan_in {scan_en scan_in*} rst_n rst_n
} {
  foreach side {max min} {
    puts $output "from $name $side [worst -from [get_ports $ports] -path_delay $side]"
  }
}
foreach {name ports} {rdreq {rdreq_*} cout {cout_*} dsc_ready dsc_ready rel {rel_*} ahb_out {hreadyout hresp hrdata*} scan_out {scan_out*}} {
  foreach side {max min} {
    puts $output "to $name $side [worst -to [get_ports $ports] -path_delay $side]"
  }
}
if {$::env(VIEWS_HELPER)} {
  foreach clock {clk hclk} {
    puts $output [format "arrival %s %.4f" $clock [mean_clock_arrival $clock]]
  }
}
close $output

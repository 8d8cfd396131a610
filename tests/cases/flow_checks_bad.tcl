# each stage check must stop on its bad case
source flow/settings.tcl
source flow/procs.tcl
source flow/checks.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/2_place.odb
set failures 0

proc expect_error {label script} {
  global failures
  if {[catch {uplevel 1 $script} message]} {
    puts "PASS  $label: $message"
  } else {
    puts "FAIL  $label: the check passed"
    incr failures
  }
}

# rst_n without its input delay leaves the synchronizer's first stage unconstrained
read_sdc $sdc_func
unset_input_delay -clock clk [get_ports rst_n]
expect_error unconstrained_endpoint {check_constraints $build_dir/bad_check_setup.rpt}

# one reorder macro turned R180
set macro [lindex [find_macros fakeregfile_128x64 u_reorder*] 0]
set orient [$macro getOrient]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus $status
expect_error macro_orientation {check_macros}
$macro setPlacementStatus PLACED
$macro setOrient $orient
$macro setPlacementStatus $status

# one cell's ground pin taken off its net
set inst [lindex [[ord::get_db_block] getInsts] 0]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
    $iterm disconnect
    break
  }
}
expect_error loose_supply {check_supplies {VDD VSS}}

# the global router's final table with three tracks over, and output without a final table
set table "\[INFO GRT-0096\] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
M6              507528        238313           46.96%             1 /  0 /  3
Total          3634217       1245644           34.28%             1 /  0 /  3"
expect_error global_overflow {
  if {[final_overflow $table] > 0} {
    error "[final_overflow $table] tracks over"
  }
}
expect_error no_congestion_table {final_overflow "\[INFO GRT-0018\] Total wirelength: 879846 um"}

if {$failures > 0} {
  error "$failures stage checks passed a bad case"
}

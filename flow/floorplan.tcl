source flow/settings.tcl
source flow/procs.tcl
set_thread_count $threads

# libraries and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $top

# outline and rows
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $tracks_script
lassign $core_box core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set third [expr {$core_width / 3.0}]
set center_x [expr {($core_lx + $core_ux) / 2.0}]

# reorder store: slices 0-1 and 2-3 north, 4-5 and 6-7 south, each pair face to face
set reorder [lsort -command compare_by_index [find_macros fakeregfile_128x64 $reorder_pattern]]
if {[llength $reorder] != 8} {
  error "expected 8 reorder macros, found [llength $reorder]"
}
set width [macro_width [lindex $reorder 0]]
set west_pair [expr {$center_x - $central_channel / 2.0 - 2 * $width - $pair_channel}]
set east_pair [expr {$center_x + $central_channel / 2.0}]
foreach {slice edge pair_x} [list 0 north $west_pair 2 north $east_pair 4 south $west_pair 6 south $east_pair] {
  set next [expr {$slice + 1}]
  set channel($slice) [place_pair [lindex $reorder $slice] [lindex $reorder $next] $pair_x $edge]
}

# group table on the north edge of the west third, pins facing east
set group_table [find_macros fakeram7_256x32 $group_table_pattern]
if {[llength $group_table] != 1} {
  error "expected one group table macro, found [llength $group_table]"
}
place_on_edge [lindex $group_table 0] [expr {$core_lx + $group_table_offset * $third}] north MY

# reference counts on the north edge of the east third, face to face
set refcount [lsort -command compare_by_index [find_macros fakeregfile_128x64 $refcount_pattern]]
if {[llength $refcount] != 2} {
  error "expected 2 reference-count macros, found [llength $refcount]"
}
set east_center [expr {$core_ux - $third / 2.0}]
place_pair {*}$refcount [expr {$east_center - $pair_channel / 2.0 - $width}] north

# pins
source flow/pin_order.tcl
foreach edge {west east north south} {
  place_edge_pins $edge $pin_order($edge) $pin_layers($edge)
}
set unplaced [unplaced_ports]
if {[llength $unplaced] > 0} {
  error "ports without a place in the pin order: $unplaced"
}

# taps, also at the ends of the short rows beside the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
check_tap_reach $tap_reach

# power grid
source flow/power_grid.tcl

# bumps as feed points on the M9 straps
write_bumps $build_dir/bumps.toml

# scan flip-flops in place of plain ones
swap_scan_flops $scan_flop_map
report_utilization

# regions: the kept ones first, since a cell joins one region only
foreach {unit patterns shares} $kept_regions {
  add_region $unit [share_box $shares] $patterns
}
foreach {unit patterns shares} $revision_regions {
  if {[llength [get_cells -quiet $patterns]] > 0} {
    add_region $unit [share_box $shares] $patterns
  } else {
    puts "region $unit: no cells match $patterns, not made"
  }
}
foreach {unit patterns shares} $seed_regions {
  add_region $unit [share_box $shares] $patterns
}
foreach slice {0 2 4 6} {
  set next [expr {$slice + 1}]
  add_region slices_${slice}_$next $channel($slice) [list [format $slice_pattern $slice] [format $slice_pattern $next]]
}

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def

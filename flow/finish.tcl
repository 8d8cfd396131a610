source flow/settings.tcl
source flow/procs.tcl
source flow/checks.tcl
set_thread_count $threads

# design at the slow and fast corners, behind the tree
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script

# fillers in every gap of the rows, taps kept
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}
set antennas [check_antennas -report_file $build_dir/6_final_antenna.rpt]
puts "antenna violations: $antennas"

# final views, the DEF ahead of any extraction, the netlist with scan and without physical cells
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# extracted parasitics, one set for every corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_design_area
report_corner_timing {slow fast}
foreach corner {slow fast} {
  report_clock_latency -clock clk -corner $corner -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $build_dir/6_final_hold.rpt

# stream: the DEF with the cells' own layout, macros empty
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec klayout -zz -rd tech_file=$klayout_tech -rd lefs=$lefs -rd def_file=$build_dir/6_final.def \
  -rd gds_files=$cell_gds -rd top=$top -rd allow_empty=$gds_allow_empty -rd out=$build_dir/6_final.gds \
  -r flow/stream_gds.py > $build_dir/logs/stream.log 2>@1

# small picture of the final layout
exec env EGR_BUILD=$build_dir EGR_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui flow/picture.tcl \
  > $build_dir/logs/picture.log 2>@1
exec convert $build_dir/6_final.png -resize ${picture_width}x -strip -colors 128 PNG8:$build_dir/6_final.png

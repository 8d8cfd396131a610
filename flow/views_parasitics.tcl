source flow/settings.tcl
source flow/views_corner.tcl
set views_dir $::env(EGR_VIEWS)

# the routed layout as sign-off reads it, from the DEF
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/6_final.def

# cut resistances of the kit's RC script, which gives them in the Liberty's unit (kohm), so a library is
# read first
read_liberty [lindex [corner_libs SS] 0]
source $rc_script
set cut_ohms [[[ord::get_db_tech] findLayer V1] getResistance]
if {abs($cut_ohms - 17.2) > 0.01} {
  error "V1 has $cut_ohms ohm a cut, where the kit gives 17.2"
}

# the kit's rules hold one RC corner, so one extraction serves every timing corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/work/egr.spef

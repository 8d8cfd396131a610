source flow/settings.tcl

# the global route's guides and placement, for the congestion map
read_db $build_dir/4_groute.odb
write_guides $build_dir/4_groute.guide
write_def $build_dir/4_groute.def

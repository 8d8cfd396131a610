source flow/settings.tcl

# the picture's viewer reads the placement of the global-route stage from a DEF
read_db $build_dir/4_groute.odb
write_def $build_dir/4_groute.def

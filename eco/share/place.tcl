source flow/settings.tcl
source flow/procs.tcl
set_thread_count $threads

read_db $build_dir/5_patch.odb
set block [ord::get_db_block]

# new cells are legalized beside the places that the patch gave them, and every start cell stays where it is
set stream [open $build_dir/5_patch_added.txt]
set added [split [string trim [read $stream]] \n]
close $stream
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco place: [llength $added] new cells legalized, [llength $locked] start cells locked"
check_placement -verbose

write_db $build_dir/5_patch_place.odb

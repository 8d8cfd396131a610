source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/4_groute.def

# The viewer can't read the stage's database, so the map comes from its own global route of the stage's
# placement, with the stage's layers and capacities, cut short after ten rounds of rip-up.
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 10 -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set resolution [expr {$die_width / 800.0}]
save_image -area [list 0 0 $die_width $die_height] -resolution $resolution [file normalize $build_dir/4_groute_congestion.png]

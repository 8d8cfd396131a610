source flow/settings.tcl

read_db $build_dir/4_groute.odb

# the congestion map comes from a global route of this session, with the stage's layers and capacities
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set resolution [expr {$die_width / 800.0}]
save_image -area [list 0 0 $die_width $die_height] -resolution $resolution [file normalize $build_dir/4_groute_congestion.png]

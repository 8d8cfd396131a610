source flow/settings.tcl
set stage [expr {[info exists ::env(EGR_STAGE)] ? $::env(EGR_STAGE) : "2_place"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# cells and macros over the grid's upper straps only
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# signal wires above M1 hide the placement, so a routed stage is drawn with its top signal layer alone
foreach layer {M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
  gui::set_display_controls "Layers/$layer" visible false
}
# about 800 pixels across the die
set resolution [expr {$die_width / 800.0}]
save_image -area [list 0 0 $die_width $die_height] -resolution $resolution [file normalize $build_dir/$stage.png]

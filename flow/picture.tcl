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
# about 800 pixels across the die
set resolution [expr {$die_width / 800.0}]
save_image -area [list 0 0 $die_width $die_height] -resolution $resolution [file normalize $build_dir/$stage.png]

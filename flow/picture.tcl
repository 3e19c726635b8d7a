source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(ZEL_DEF)

# Rows and the power grid hide the cells at this size
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Rows" visible false
gui::set_display_controls "Shape Types/Pins" visible true
save_image -width 1400 $::env(ZEL_PICTURE)

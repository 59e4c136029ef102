source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN)

# Cells are below a pixel at this size, so the placement shows as a density
# map, and the supply mesh is left out because it would cover it.
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(OUT)

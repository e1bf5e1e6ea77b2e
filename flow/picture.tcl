# Picture of a layout from its DEF

source flow/settings.tcl

read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
read_lef $flow(sram_lef)
read_def $::env(PICTURE_DEF)

# Offscreen, the view has no size of its own, so the die sets the area
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area $::env(PICTURE_AREA)
} else {
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS)} {
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
} else {
  gui::set_display_controls "Nets/*" visible false
}
# A heat map over the cells: Placement for density, RUDY for the routing
# demand that the placement foretells
set heatmap_labels {Placement "Placement Density" RUDY "Estimated Congestion (RUDY)"}
if {[info exists ::env(PICTURE_HEATMAP)] && $::env(PICTURE_HEATMAP) ne ""} {
  set heatmap $::env(PICTURE_HEATMAP)
  gui::set_heatmap $heatmap rebuild
  gui::set_display_controls "Heat Maps/[dict get $heatmap_labels $heatmap]" visible true
}
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area $::env(PICTURE_PNG)

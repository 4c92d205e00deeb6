# ---------------------------------------------------------------------------
# image.tcl : picture of a sce_top layout from its DEF
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

foreach lef [kit_lefs] {
  read_lef $lef
}
read_lef $stripe_lef
read_def $::env(SCE_TOP_IMAGE_DEF)

# Supply straps hide the cells, so only the rails stay visible
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Layers/TopVia2" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false

# An offscreen session has no window size, so the area is given
set die [[ord::get_db_block] getDieArea]
set area [setting_from_env SCE_TOP_IMAGE_AREA \
  [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]]
save_image -area $area -width [setting_from_env SCE_TOP_IMAGE_WIDTH 4800] $::env(SCE_TOP_IMAGE_PNG)
exit

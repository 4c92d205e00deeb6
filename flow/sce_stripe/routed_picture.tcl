# ---------------------------------------------------------------------------
# routed_picture.tcl : sce_stripe routed layout picture, drawn offscreen
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../common/kit.tcl

foreach lef [kit_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Supply nets and straps are hidden, so the signal wiring shows
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false

# Without an explicit area the offscreen view has no size and writes nothing
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1000 $::env(PICTURE)
exit

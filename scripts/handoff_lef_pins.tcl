# ---------------------------------------------------------------------------
# handoff_lef_pins.tcl : pins of both levels' abstracts in the layout tool
# ---------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/../flow/common/kit.tcl

set views  $::env(HANDOFF_DIR)
set output $::env(HANDOFF_PINS)

foreach lef [kit_lefs] {
  read_lef $lef
}
foreach level {sce_stripe sce_top} {
  read_lef $views/$level/$level.lef
}

# ---------------------------------------------------------------------------
# Pin, direction, use and layers of each abstract
# ---------------------------------------------------------------------------

set pins [open $output w]
set database [ord::get_db]
foreach level {sce_stripe sce_top} {
  set master [$database findMaster $level]
  if {$master eq "NULL"} {
    puts "handoff lef: FAIL no macro $level"
    exit 1
  }
  puts "handoff lef: $level [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, [llength [$master getMTerms]] pins"
  foreach term [$master getMTerms] {
    set layers {}
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
      }
    }
    set layers [lsort -unique $layers]
    if {![llength $layers]} { set layers none }
    puts $pins [join [list lef $level [$term getName] [string tolower [$term getIoType]] [string tolower [$term getSigType]] [join $layers ,]] \t]
  }
}
close $pins

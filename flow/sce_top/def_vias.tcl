# ---------------------------------------------------------------------------
# def_vias.tcl : DEF export with generated vias drawn as shapes
# ---------------------------------------------------------------------------
# The kit's technology LEF names the TopVia1 and TopVia2 array rules
# viaTop1Array and viaTop2Array, while the open flow's copy, which sign-off
# reads, calls them viagen56 and viagen67. A DEF that refers to a rule by
# name therefore does not load there. Each generated via is written with its
# own rectangles instead, which needs no rule and keeps the same geometry.

proc write_def_with_via_shapes {path} {
  set block [ord::get_db_block]
  set shapes {}
  foreach via [$block getVias] {
    if {[$via getViaGenerateRule] eq "NULL"} continue
    set rects {}
    foreach box [$via getBoxes] {
      lappend rects [format "      + RECT %s ( %d %d ) ( %d %d )" \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set shapes [$via getName] $rects
  }

  write_def $path.rules
  set input  [open $path.rules]
  set output [open $path w]
  set in_vias 0
  while {[gets $input line] >= 0} {
    if {[regexp {^VIAS } $line]} {
      set in_vias 1
    } elseif {[regexp {^END VIAS} $line]} {
      set in_vias 0
    } elseif {$in_vias && [regexp {^\s*- (\S+) \+ VIARULE } $line -> name] && [dict exists $shapes $name]} {
      puts $output "    - $name"
      puts $output "[join [dict get $shapes $name] \n] ;"
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $path.rules
  puts "def: [dict size $shapes] generated vias written as shapes in [file tail $path]"
}

# ---------------------------------------------------------------------------
# kit.tcl : IHP SG13G2 views, corners and wire values
# ---------------------------------------------------------------------------

set kit_root   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_root  $kit_root/sg13g2_stdcell
set sram_root  $kit_root/sg13g2_sram

set tech_lef   $cell_root/lef/sg13g2_tech.lef
set cell_lef   $cell_root/lef/sg13g2_stdcell.lef

set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# Corner name, cell library suffix, SRAM library suffix
set kit_corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
  typ  typ_1p20V_25C   typ_1p20V_25C
}

# Wire values of the open flow's IHP platform, read where they lie
set kit_rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

proc kit_liberty {corner} {
  foreach {name cells srams} $::kit_corners {
    if {$name ne $corner} continue
    set files [list $::cell_root/lib/sg13g2_stdcell_$cells.lib]
    foreach master $::sram_masters {
      lappend files $::sram_root/lib/${master}_$srams.lib
    }
    return $files
  }
  error "unknown corner $corner"
}

proc kit_lefs {} {
  set files [list $::tech_lef $::cell_lef]
  foreach master $::sram_masters {
    lappend files $::sram_root/lef/$master.lef
  }
  return $files
}

proc read_kit {corners} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [kit_liberty $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [kit_liberty $corners] {
      read_liberty $lib
    }
  }
}

# The open flow's wire values give each cut a tenth of the resistance that
# the kit's technology LEF states (2 ohm for 20 ohm on Via1 to Via4), which
# made long routed wires look faster than the sign-off extraction reads them.
# The LEF's values are put back for estimates and extraction alike.
proc read_cut_resistance {} {
  set values {}
  set input [open $::tech_lef]
  set layer ""
  set is_cut 0
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER      { set layer [lindex $words 1]; set is_cut 0 }
      TYPE       { set is_cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE {
        if {$is_cut && $layer ne "" && ![dict exists $values $layer]} {
          dict set values $layer [lindex $words 1]
        }
      }
      END        { if {[lindex $words 1] eq $layer} { set layer "" } }
      VIA        { set layer "" }
    }
  }
  close $input
  return $values
}

proc read_wire_values {} {
  source $::kit_rc_file
  dict for {layer ohms} [read_cut_resistance] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

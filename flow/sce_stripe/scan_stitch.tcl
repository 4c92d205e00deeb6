# ---------------------------------------------------------------------------
# scan_stitch.tcl : sce_stripe scan chains stitched by location
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
  flow_fail "only $total scan flops for $scan_chains chains"
}

set band [ord::microns_to_dbu $scan_band_height]

proc serpentine {members band direction} {
  set rows {}
  foreach member $members {
    set row [expr {[lindex $member 2] / $band}]
    dict lappend rows $row $member
  }
  set order {}
  set rising 1
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$rising} {
      set sorted [lreverse $sorted]
    }
    set order [concat $order $sorted]
    set rising [expr {!$rising}]
  }
  return $order
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $q connect $net
  }
  return $net
}

# Each chain takes a vertical stripe of the core with an equal share of
# the flops. It climbs the western half of its stripe and comes back down
# the eastern half, so both ends lie near the scan pins on the south edge.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band increasing] \
    [serpentine [lrange $stripe $half end] $band decreasing]]

  # Head of the chain
  set head [$block findBTerm "scan_in\[$chain\]"]
  set net [$head getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $head connect $net
  }
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }

  # Tail of the chain replaces the constant that the netlist gives the port
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set old [$tail getNet]
  $tail connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[$old getITerms] eq "" && [$old getBTerms] eq ""} {
      odb::dbNet_destroy $old
    }
  }
  lappend lengths [llength $order]
}

puts "scan chains: [join $lengths { }] flops"

# ---------------------------------------------------------------------------
# scan_stitch.tcl : sce_top scan chains stitched by location per clock
# ---------------------------------------------------------------------------
# Sourced by place.tcl after the first global placement.

# ---------------------------------------------------------------------------
# Clock of each scan flop
# ---------------------------------------------------------------------------
# The clock pin is traced back through clock gates and trunk buffers to its
# port, so that a flop behind a gate joins the chains of its own clock.
proc clock_port_of {net} {
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set block [ord::get_db_block]
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port_of [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains_by_clock $clock]} {
    flow_fail "scan flop [$inst getName] is clocked from '$clock', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $inst $x $y]
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------
set band [ord::microns_to_dbu $scan_band_height]

proc serpentine {members band direction} {
  set rows {}
  foreach member $members {
    dict lappend rows [expr {[lindex $member 2] / $band}] $member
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

# ---------------------------------------------------------------------------
# Synchroniser first stages
# ---------------------------------------------------------------------------
# A first stage is followed in its chain by its own second stage, the one
# flop that its output already feeds. It then never ends a chain or fans out
# to a second flop, which the crossing check would take for a new crossing.
proc second_stage {inst} {
  set found {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [$load findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $load
    }
  }
  if {[llength $found] != 1} {
    flow_fail "synchroniser stage [$inst getName] feeds [llength $found] flops, not one"
  }
  set second [lindex $found 0]
  if {[[$second findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
    flow_fail "synchroniser stages [$inst getName] and [$second getName] have different clocks"
  }
  return $second
}

proc pair_synchronisers {order pairs} {
  set paired {}
  foreach inst $order {
    lappend paired $inst
    if {[dict exists $pairs $inst]} {
      lappend paired [dict get $pairs $inst]
    }
  }

  # Nor does a chain start on a first stage
  if {[dict exists $pairs [lindex $paired 0]]} {
    set start 0
    while {[dict exists $pairs [lindex $paired $start]] || [lsearch -exact [dict values $pairs] [lindex $paired $start]] >= 0} {
      incr start
    }
    set paired [linsert [lreplace $paired $start $start] 0 [lindex $paired $start]]
  }
  return $paired
}

# Second stages leave the flops to be ordered and follow their first stage
set sync_pairs {}
dict for {clock members} $flops_by_clock {
  foreach member $members {
    set inst [lindex $member 0]
    if {[string match $scan_sync_pattern [$inst getName]]} {
      dict set sync_pairs $inst [second_stage $inst]
    }
  }
}
set seconds [dict values $sync_pairs]
dict for {clock members} $flops_by_clock {
  set kept {}
  foreach member $members {
    if {[lsearch -exact $seconds [lindex $member 0]] < 0} {
      lappend kept $member
    }
  }
  dict set flops_by_clock $clock $kept
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $q connect $net
  }
  return $net
}

# The netlist drives each spare scan output from a tie cell through a buffer.
# Both are removed once the chain's tail has the port.
proc remove_constant_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      return
    }
    set driver [lindex $drivers 0]
    set input "NULL"
    if {[regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
    } elseif {![regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set chain_lengths {}
dict for {clock chains} $scan_chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    flow_fail "no scan flops on $clock"
  }
  set flops [lsort -integer -index 1 [dict get $flops_by_clock $clock]]
  set total [llength $flops]
  set count [llength $chains]

  # Each chain takes a vertical slice of its flops. It climbs the western
  # half and comes back down the eastern half, so both ends lie near the
  # scan pins on the south edge.
  foreach chain $chains slot [lsearch -all $chains *] {
    set slice [lrange $flops [expr {$slot * $total / $count}] [expr {($slot + 1) * $total / $count - 1}]]
    set half [expr {[llength $slice] / 2}]
    set order {}
    foreach member [concat \
        [serpentine [lrange $slice 0 [expr {$half - 1}]] $band increasing] \
        [serpentine [lrange $slice $half end] $band decreasing]] {
      lappend order [lindex $member 0]
    }
    set order [pair_synchronisers $order $sync_pairs]

    set head [$block findBTerm "scan_in\[$chain\]"]
    set net [$head getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $head connect $net
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [q_net $inst]
    }

    set tail [$block findBTerm "scan_out\[$chain\]"]
    set old [$tail getNet]
    $tail connect $net
    remove_constant_driver $old
    dict set chain_lengths $chain [llength $order]
    puts [format "scan chain %2d %-8s %5d flops, head %s, tail %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

puts "scan chains: [join [lsort -integer -index 0 -stride 2 $chain_lengths] { }]"

# ---------------------------------------------------------------------------
# trunk_reading.tcl : pix_clk trunk found, read and sized by query
# ---------------------------------------------------------------------------
# Sourced by trunk_balance.tcl before the signals are routed and by
# droute.tcl on the routed top.

set trunk_dir $build_dir/trunk_balance
file mkdir $trunk_dir
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Trunk by query
# ---------------------------------------------------------------------------

proc trunk_fail {message} {
  flow_fail "trunk balance: $message"
}

proc net_driver {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  if {[llength $found] > 1} {
    trunk_fail "net [$net getName] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

proc cell_input {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    trunk_fail "[$inst getName] has [llength $found] signal inputs, not one"
  }
  return [lindex $found 0]
}

# Loads of a net other than antenna diodes
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      incr count
    }
  }
  return $count
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sce_stripe"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] < 2} {
  trunk_fail "[llength $partitions] partitions"
}

# Every net from a partition clock pin back to the port is trunk. A cell
# whose output serves one partition alone belongs to that partition's
# branch, and every cell of a branch is sized here: the tap, the delay cells
# and the stops of a far arm. A stop's size moves its pin in steps of a few
# picoseconds, where the tap's steps are 30 to 100 ps.
set trunk_nets {}
set adjustable {}
foreach label $partitions {
  set net [[[$block findInst $label] findITerm pix_clk] getNet]
  if {$net eq "NULL"} {
    trunk_fail "$label/pix_clk is not connected"
  }
  set own 1
  set tap 1
  while 1 {
    dict set trunk_nets [$net getName] $net
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]]} {
      trunk_fail "[$inst getName] ([[$inst getMaster] getName]) on the trunk to $label is no trunk cell"
    }
    if {[net_loads $net] > 1} {
      set own 0
    }
    if {$own} {
      if {$tap} {
        set role tap
      } elseif {[[$inst getMaster] getName] in [concat $clock_pad_cells $clock_balance_pad_cells]} {
        set role pad
      } else {
        set role stop
      }
      dict set adjustable [$inst getName] [list $role $label]
    }
    set tap 0
    set net [[cell_input $inst] getNet]
  }
  if {[[$block findBTerm pix_clk] getNet] ne $net} {
    trunk_fail "the trunk to $label does not start at pix_clk"
  }
}
puts "trunk balance: [dict size $trunk_nets] trunk nets, [llength $partitions] partitions,\
  [dict size $adjustable] cells to size ([join [dict keys $adjustable] {, }])"

# ---------------------------------------------------------------------------
# Trunk reading
# ---------------------------------------------------------------------------
# The layout is extracted as sign-off's reading of the trunk extracts it
# (scripts/extract_parasitics.tcl), and the capacitance is scaled to each
# corner as sign-off scales it. The flow's own extraction read the arms of
# release 1.2's top up to 40 ps away from that reading.
proc extract_trunk {def round} {
  set spef $::trunk_dir/trial_$round.spef
  set ::env(SCE_DEF)  $def
  set ::env(SCE_SPEF) $spef
  set ::env(SCE_LEFS) $::stripe_lef
  if {[catch {exec openroad -no_init -no_splash -threads $::threads -exit $::repo_root/scripts/extract_parasitics.tcl \
        > $::trunk_dir/extract_$round.log 2>@1}]} {
    trunk_fail "extraction failed, see [file tail $::trunk_dir]/extract_$round.log"
  }

  # Only the trunk's nets are kept, so that no other net carries wire
  # values of the trial into later steps
  set input [open $spef]
  set text [read $input]
  close $input
  file delete $spef
  set names {}
  set head_end [string first "\n*D_NET " $text]
  if {$head_end < 0} {
    trunk_fail "no nets in the trunk's extraction"
  }
  foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text 0 $head_end]] {
    dict set names "*$index" $name
  }
  set kept [list [string range $text 0 $head_end]]
  set found 0
  foreach section [lrange [split [string map [list "\n*D_NET " "\x01*D_NET "] [string range $text $head_end end]] "\x01"] 1 end] {
    regexp {^\*D_NET (\S+)} $section -> key
    if {[dict exists $names $key]} {
      set key [dict get $names $key]
    }
    if {[dict exists $::trunk_nets $key]} {
      lappend kept $section
      incr found
    }
  }
  if {$found != [dict size $::trunk_nets]} {
    trunk_fail "$found of [dict size $::trunk_nets] trunk nets in the extraction"
  }
  set text [join $kept "\n"]
  if {[string index $text end] ne "\n"} {
    append text "\n"
  }
  foreach {corner scale} $::clock_trunk_corner_scale {
    set path $::trunk_dir/trunk_${corner}.spef
    set output [open $path w]
    puts -nonewline $output [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF"]
    close $output
    read_spef -corner $corner $path
    file delete $path
  }
}

# Arrivals at the partition pins, spreads, worst slew on the trunk's branches
# and the cost that the sizing lowers
proc trunk_state {} {
  set state {}
  foreach {corner scale} $::clock_trunk_corner_scale {
    set values {}
    foreach label $::partitions {
      set at [clock_pin_latency $label/pix_clk pix_clk $corner]
      if {$at eq ""} {
        trunk_fail "no $corner clock arrival at $label/pix_clk"
      }
      dict set state $corner $label $at
      lappend values $at
    }
    dict set state ${corner}_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  set slew 0.0
  foreach label $::partitions {
    set slew [expr {max($slew, [get_property [get_pins $label/pix_clk] slew_max])}]
  }
  foreach name [dict keys $::adjustable] {
    set slew [expr {max($slew, [get_property [get_pins $name/A] slew_max])}]
  }
  dict set state slew $slew
  # The spreads decide, the slow one first, since only it has a limit. The
  # pins' distance from their mean breaks ties, so that a pin between the
  # earliest and the latest can move too.
  set distance 0.0
  foreach {corner scale} $::clock_trunk_corner_scale {
    set values [dict values [dict get $state $corner]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach value $values {
      set distance [expr {$distance + abs($value - $mean)}]
    }
  }
  dict set state cost [expr {[dict get $state slow_spread] + 0.5 * [dict get $state fast_spread] + 0.1 * $distance}]
  return $state
}

proc print_state {title state} {
  puts "trunk balance: $title"
  foreach {corner scale} $::clock_trunk_corner_scale {
    set line [format "  %-5s" $corner]
    foreach label $::partitions {
      append line [format " %s %.3f" $label [dict get $state $corner $label]]
    }
    puts [format "%s  spread %.3f ns" $line [dict get $state ${corner}_spread]]
  }
  puts [format "  worst slew on the branches %.3f ns" [dict get $state slew]]
}

# ---------------------------------------------------------------------------
# Sizing
# ---------------------------------------------------------------------------
# Every combination of sizes of one branch's taps and delay cells is timed
# on the extracted wires, one branch after another (a resized cell keeps the
# wire values that were read), and the one that lowers
# the cost most is kept, provided it leaves every branch pin within the slew
# aim. Passes repeat while one gains. On a routed top (in_place) a cell takes
# only sizes that fit where it stands, into free sites to its right.
proc resize {name cell} {
  if {[[[$::block findInst $name] getMaster] getName] eq $cell} return
  unset_dont_touch [get_cells $name]
  replace_cell $name $cell
  set_dont_touch [get_cells $name]
}

# Width free for a cell on a routed top: up to the next cell or block to its
# right in its row, or the row's end
proc room_of {inst} {
  set box [$inst getBBox]
  set right [[$::block getCoreArea] xMax]
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= [$box yMin] && [$box yMin] < [$row_box yMax]
        && [$row_box xMin] <= [$box xMin] && [$box xMin] < [$row_box xMax]} {
      set right [$row_box xMax]
    }
  }
  foreach other [$::block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {[$other_box xMin] < [$box xMin] || [$other_box xMin] >= $right} continue
    set right [$other_box xMin]
  }
  return [expr {$right - [$box xMin]}]
}

proc cell_options {name in_place width} {
  lassign [dict get $::adjustable $name] role
  set options [dict get [list tap $::clock_tap_sizes pad $::clock_balance_pad_cells stop $::clock_balance_stop_cells] $role]
  if {!$in_place} {
    return $options
  }
  lmap cell $options {expr {[[[ord::get_db] findMaster $cell] getWidth] <= $width ? $cell : [continue]}}
}

proc size_branches {state {in_place 0}} {
  set start {}
  set widths {}
  dict for {name entry} $::adjustable {
    set inst [$::block findInst $name]
    dict set start $name [[$inst getMaster] getName]
    dict set widths $name [expr {$in_place ? [room_of $inst] : 0}]
  }
  set tries 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set gained 0
    foreach label $::partitions {
      set names [dict keys [dict filter $::adjustable script {name entry} {expr {[lindex $entry 1] eq $label}}]]
      if {![llength $names]} continue
      set combos {{}}
      foreach name $names {
        set next {}
        foreach combo $combos {
          foreach cell [cell_options $name $in_place [dict get $widths $name]] {
            lappend next [concat $combo [list $cell]]
          }
        }
        set combos $next
      }
      set current [lmap name $names {[[$::block findInst $name] getMaster] getName}]
      set best $current
      foreach combo $combos {
        if {$combo eq $current} continue
        foreach name $names cell $combo {
          resize $name $cell
        }
        incr tries
        set trial [trunk_state]
        if {[dict get $trial slew] > $::clock_trunk_max_slew_ns} continue
        if {[dict get $trial cost] < [dict get $state cost] - 0.0005} {
          set best  $combo
          set state $trial
        }
      }
      foreach name $names cell $best {
        resize $name $cell
      }
      if {$best ne $current} {
        set gained 1
      }
    }
    if {!$gained} break
  }
  set changed {}
  dict for {name cell} $start {
    set now [[[$::block findInst $name] getMaster] getName]
    if {$now ne $cell} {
      dict set changed $name $now
    }
  }
  puts "trunk balance: $tries sizings timed"
  return [list $changed [trunk_state]]
}

# Pin arrivals and spreads of two states, by corner
proc write_trunk_table {path columns first second} {
  set table [open $path w]
  puts $table [join [concat corner partition $columns] \t]
  foreach {corner scale} $::clock_trunk_corner_scale {
    foreach label $::partitions {
      puts $table [join [list $corner $label [format %.4f [dict get $first $corner $label]] \
        [format %.4f [dict get $second $corner $label]]] \t]
    }
    puts $table [join [list $corner spread [format %.4f [dict get $first ${corner}_spread]] \
      [format %.4f [dict get $second ${corner}_spread]]] \t]
  }
  close $table
}

# The nets on a resized cell are routed again
proc unroute_cells {names} {
  foreach name $names {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}


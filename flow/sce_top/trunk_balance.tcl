# ---------------------------------------------------------------------------
# trunk_balance.tcl : pix_clk trunk routed first and balanced on its wires
# ---------------------------------------------------------------------------
# Sourced by groute.tcl once the cells stand, before any signal is routed.

set balance_start [clock milliseconds]
source $repo_root/flow/sce_top/trunk_reading.tcl

# ---------------------------------------------------------------------------
# Trunk routing
# ---------------------------------------------------------------------------
# Every other signal net is held as a special net while the trunk is routed,
# so that the router takes the trunk alone and the trunk's wires stand when
# the signals are routed around them.
set route_options [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]

proc route_trunk {} {
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $::trunk_nets [$net getName]]} continue
    $net setSpecial
    lappend held $net
  }
  global_route -allow_congestion
  detailed_route {*}$::route_options -verbose 0
  foreach net $held {
    $net clearSpecial
  }
}

# ---------------------------------------------------------------------------
# Trial signal route
# ---------------------------------------------------------------------------
# The signals are routed on trial around the trunk, in a second process of
# this program on a saved copy, and the trunk is read with the neighbours
# found there. Read alone, the trunk of release 1.3's top arrived 130 to
# 166 ps early at the slow corner, with its arms 36 ps apart.
proc trial_reading {round} {
  set db  $::trunk_dir/trial_$round.odb
  set def $::trunk_dir/trial_$round.def
  write_db $db
  set ::env(SCE_TRUNK_TRIAL_DB)  $db
  set ::env(SCE_TRUNK_TRIAL_DEF) $def
  if {[catch {exec [info nameofexecutable] -exit $::repo_root/flow/sce_top/trunk_trial.tcl \
        > $::trunk_dir/trial_$round.log 2>@1}] || ![file exists $def]} {
    trunk_fail "trial route failed, see [file tail $::trunk_dir]/trial_$round.log"
  }
  file delete $db
  extract_trunk $def $round
  file delete $def
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
route_trunk
trial_reading 0
set state [trunk_state]
set first_state $state
print_state "routed trunk, before sizing" $state

set round 0
while {[dict get $state slow_spread] > $clock_trunk_balance_aim_ns && $round < $clock_trunk_balance_rounds} {
  incr round
  lassign [size_branches $state] changed predicted
  if {![dict size $changed]} {
    puts "trunk balance: round $round, no size lowers the spread"
    break
  }
  puts "trunk balance: round $round, [join [lmap {name cell} $changed {format "%s %s" $name $cell}] {, }]"
  print_state "round $round, on the wires before the change" $predicted
  detailed_placement
  unroute_cells [dict keys $changed]
  route_trunk
  trial_reading $round
  set state [trunk_state]
  print_state "round $round, routed again" $state
}

check_placement -verbose

write_trunk_table $reports/trunk_balance.tsv {before_ns after_ns} $first_state $state

if {[dict get $state slow_spread] > $clock_pin_spread_ns} {
  trunk_fail [format "slow spread %.3f ns over %.3f ns after %d rounds" [dict get $state slow_spread] \
    $clock_pin_spread_ns $round]
}
puts [format "trunk balance: slow spread %.3f ns, fast %.3f ns, %d rounds, %.1f s" [dict get $state slow_spread] \
  [dict get $state fast_spread] $round [expr {([clock milliseconds] - $balance_start) / 1000.0}]]

# ---------------------------------------------------------------------------
# scan_swap.tcl : sce_top flops swapped for their scan twins
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $repo_root/flow/common/checks.tcl
set_thread_count $threads

read_db $build_dir/1_floorplan.odb

# This runs ahead of the power grid, because a swap on a database that holds
# the grid was seen to crash the open flow's own command
set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# The twins have two more pins, which swapMaster refuses, so each flop is
# made again under its own name with its nets moved across
set swapped 0
set counts  {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} continue
  set twin [$db findMaster [dict get $scan_twins $name]]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable
  dict incr counts [$twin getName]
  incr swapped
}

# Every register of the top must now be a scan flop, clock gates and the
# partitions aside
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![regexp {^sg13g2_(sdf|slgcp)} [$master getName]]} {
    flow_fail "register [$inst getName] ([$master getName]) has no scan twin"
  }
}

dict for {name count} $counts {
  puts [format "scan flops %-20s %6d" $name $count]
}
puts "scan flops swapped: $swapped"

write_db  $build_dir/2_scan.odb
write_def $build_dir/2_scan.def

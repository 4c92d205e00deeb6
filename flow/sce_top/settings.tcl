# ---------------------------------------------------------------------------
# settings.tcl : sce_top floorplan, grid, clock and placement settings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set repo_root        [file normalize [file join [file dirname [info script]] .. ..]]
source $repo_root/flow/common/kit.tcl

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir        [setting_from_env SCE_TOP_BUILD    $repo_root/build/sce_top]
set stripe_views     [setting_from_env SCE_STRIPE_VIEWS $repo_root/build/sce_stripe/views]
set top_netlist      [setting_from_env SCE_TOP_NETLIST  $repo_root/build/sce_top/synth/sce_top.v]
set top_sdc          [setting_from_env SCE_TOP_SDC      $repo_root/constraints/sce_top_func.sdc]
set stripe_lef       $stripe_views/sce_stripe.lef
set stripe_lib_slow  [setting_from_env SCE_STRIPE_LIB_SLOW $stripe_views/sce_stripe_slow.lib]

set threads          4

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core margin holds the supply ring, which reaches 18.5 um out from the core
set core_margin        20.0
set channel_width      40.0
set corridor_min       90.0
set corridor_share     0.6
# Rows between the partitions and the north edge take the stripe port
# buffers and the hold delay of the pixel inputs beside their ports
set port_band_height   40.0
set spine_utilization  0.52
set partition_halo     10.0
set sram_halo          12.0
set site_name          CoreSite

# Flops are swapped for their scan twins after the floorplan, so the spine is
# sized for the twins' area
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_layer_vertical    Metal4
set pin_layer_horizontal  Metal3
set stripe_pin_margin     40.0
set south_pin_span        600.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# TopMetal2 lines wider than 5 um keep 5 um to a neighbour over a run of 50 um,
# so the ring pair and every strap pair are 5 um or more apart.
set ring_width           6.0
set ring_spacing         5.0
set ring_offset          1.5
set rail_width           0.44
set tm1_strap_width      4.0
set tm1_strap_spacing    4.0
set tm1_strap_pitch      50.4
set tm2_strap_width      10.0
set tm2_strap_spacing    10.0
set tm2_strap_pitch      60.0
set tm2_edge_space       20.0
set sram_m5_width        2.0
set sram_m5_spacing      2.0
set sram_m5_pitch        40.0

# ---------------------------------------------------------------------------
# Clock trunk
# ---------------------------------------------------------------------------
# Targets at the slow corner. The trunk is balanced on placement estimates,
# and its routed wire arrives about 0.2 ns later, so it aims 0.2 ns under
# the 1.6 ns that the partition pins are budgeted.
set clock_root_to_pin_ns      1.40
set clock_pin_spread_ns       0.05
set clock_partition_inner_ns  1.20
set clock_insertion_ns        2.80
set clock_insertion_limit_ns  5.10
set clock_skew_target_ns      0.35
set clock_skew_limit_ns       0.70

set clock_root_cell       sg13g2_buf_16
set clock_trunk_cell      sg13g2_buf_16
set clock_tap_cell        sg13g2_buf_8
set clock_pad_cells       {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set clock_tap_sizes       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_trunk_step      1000.0
set clock_trunk_layers    Metal5-TopMetal1

# Input load of one sg13g2_buf_16, the root of a partition's own tree (pF)
set partition_clock_pin_load  0.016

# The trunk is routed first and balanced on its wires as sign-off reads
# them, with neighbours from a trial signal route, and trimmed in place once
# the signals are routed. Sign-off scales the kit's nominal capacitance by
# these factors at each corner. One round is enough before the signals,
# because two trial routes of the same top read an arm up to 40 ps apart.
set clock_trunk_corner_scale     {slow 1.12 fast 0.88}
set clock_trunk_balance_aim_ns   0.010
set clock_trunk_balance_rounds   1
set clock_trunk_max_slew_ns      0.20
set clock_balance_pad_cells      {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
                                  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set clock_balance_stop_cells     {sg13g2_buf_16 sg13g2_buf_8}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains 0 to 15 pass through the partitions. The top's own flops form four
# chains on pix_clk and one on apb_clk, each stitched within its domain.
set scan_chains_by_clock {
  pix_clk {16 17 18 19}
  apb_clk {20}
}
set scan_band_height  40.0
set scan_sync_pattern {*first_stage*}

# ---------------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------------
set routing_layers        Metal2-TopMetal1

# The partition's heavier Metal2 and Metal3 adjustments (0.65 and 0.5) left
# 679 overflowed edges in the spine's south-east corner, where the star RAM
# and the east partitions' buses meet
set route_adjustment      {Metal2 0.35 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set place_density         0.60
set repair_design_options {}
set placed_wns_target_ns  -0.435

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The pitch and reach are the partition's (specification section 10.7). The
# bands above and below the partitions hold only port repeaters, and take
# inverters and buffers alone.
set spare_pitch        125.0
set spare_reach        90.0
set spare_step         10.0
set spare_macro_halo   $sram_halo
set spare_macro_margin  30.0
set spare_mix          {sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
                        sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set spare_band_mix     {sg13g2_inv_2 sg13g2_buf_4}
set spare_band_masters {sce_stripe}

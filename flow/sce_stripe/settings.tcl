# ---------------------------------------------------------------------------
# settings.tcl : sce_stripe floorplan, grid, scan and placement settings
# ---------------------------------------------------------------------------

set design        sce_stripe
set threads       4

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The outline follows the synthesized netlist by the rule of the
# specification, section 10.2 (scripts/partition_outline.py): 322 rows, and
# the cells with their scan flops (545,087 um2) and the SRAMs (425,493 um2) at
# 54% of the core, which gives the top's die 5.01:1.
set die_height        1237.32
set die_width         1497.12
set target_util       0.54
set core_margin       10.08
set site_width        0.48
set row_height        3.78

set macro_halo        20.0
set macro_band_gap    20.0
set min_channel       60.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_layer_south   Metal2
set pin_layer_north   Metal2
set pin_pitch         1.92
set south_pin_start   160.0
set pixel_pins        {pix_data_in* pix_valid_in pix_line_in pix_frame_in}
set clock_pin         pix_clk

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set signal_layers     Metal2-Metal5
set route_adjustment  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width        0.44
set top_strap_width   2.2
set top_strap_pitch   75.6
set top_strap_offset  13.6
set band_strap_width  2.0
set band_strap_pitch  20.0
set side_strap_width  2.2
set side_strap_pitch  18.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains       4
set scan_band_height  40.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density     0.60
set repair_design_options {}
set dont_use_cells    {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

# The back-end stages each run on eight threads
set back_end_threads  8

# The kit's fanout limit of 8 binds the tree too, so a leaf drives eight sinks
set cts_cluster_size  8
set cts_max_slew      0.20
set cts_max_skew      0.20

set setup_margin      0.05
set hold_margin       0.10
set hold_area_limit   0.10

# ---------------------------------------------------------------------------
# Routing stages
# ---------------------------------------------------------------------------

set route_bottom      Metal1
set route_top         Metal5
set antenna_margin    30
set antenna_rounds    5
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# A grid of 125 um leaves every placeable point within 90 um of a cluster's
# site, and a cluster's cells lie within about 12 um of the site, inside the
# reach of 110 um of specification section 10.7.
set spare_pitch       125.0
set spare_reach       90.0
set spare_step        10.0
set spare_macro_halo  $macro_halo
set spare_macro_margin 40.0
set spare_mix         {sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
                       sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set spare_band_mix    {}
set spare_band_masters {}

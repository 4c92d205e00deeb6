run,level,netlist,outline_um,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
p01,sce_stripe,floorplan stub (ports and SRAMs only),1300.32x1165.08,power grid,,,,,,425493,p01_column_grid.rst
p02,sce_stripe,first synthesis 69970 cells,1300.32x1165.08,synthesis,-0.997 (synthesis),-35.7 (synthesis),,,,1404986,p02_outline.rst
p03,sce_stripe,synthesis 77160 cells,2500.32x1165.08,global placement,-0.426,-194.6,-0.363,not routed,not routed,1754018,p03_first_placement.rst
p04,sce_stripe,synthesis 77221 cells,2500.32x1165.08,global placement,-0.522,-384.2,-0.458,not routed,not routed,1750154,p03_first_placement.rst
p05,sce_stripe,synthesis 77482 cells,2500.32x1165.08,global placement,-0.290,-76.9,-0.478,not routed,not routed,1766870,p05_pin_swaps.rst
t01,sce_top,synthesis 24916 cells,11309.28x1300.32,global placement,0.151,0.0,-0.421,4268 (global route),not routed,,t01_top_placement.rst
t02,sce_top,synthesis 24916 cells,11272.32x1341.90,global placement,1.240,0.0,-0.459,0,not routed,,t01_top_placement.rst
t03,sce_top,synthesis 24779 cells,11271.84x1341.90,global placement,1.134,0.0,-0.493,0,not routed,842164,t01_top_placement.rst
t04,sce_top,synthesis 24779 cells,11434.56x1341.90,global placement,1.191,0.0,-0.520,0,not routed,847627,t01_top_placement.rst
p06,sce_stripe,synthesis 77127 cells,2500.32x1165.08,global placement,0.077,0.0,-0.367,19346 (global route estimate),not routed,1772453,p06_placement_aims.rst
p07,sce_stripe,synthesis 77127 cells,2500.32x1165.08,global placement,0.585,0.0,-0.495,8265 (global route estimate),not routed,1758881,p06_placement_aims.rst
p08,sce_stripe,synthesis 77127 cells,2500.32x1165.08,global placement,0.587,0.0,-0.404,5448 (global route estimate),not routed,1749689,p06_placement_aims.rst
t05,sce_top,synthesis 23633 cells,11428.80x1341.90,global placement,1.477,0.0,-0.507,0,not routed,823367,t01_top_placement.rst
p09,sce_stripe,synthesis 39318 cells,1898.40x1165.08,global placement,1.095,0.0,-0.475,1 (global route estimate),not routed,1209188,p09_outline_resize.rst
p10,sce_stripe,synthesis 38043 cells,1898.40x1165.08,global placement,1.056,0.0,-0.480,0 (global route estimate),not routed,1179997,p09_outline_resize.rst
t06,sce_top,synthesis 23689 cells,9022.56x1341.90,global placement,0.454,0.0,-0.397,not run,not routed,933258,t06_top_scan.rst
t07,sce_top,synthesis 23689 cells,9022.56x1341.90,global placement,1.325,0.0,-0.400,0,not routed,932238,t06_top_scan.rst
t08,sce_top,synthesis 23689 cells,9022.56x1341.90,global placement,1.137,0.0,-0.399,not run,not routed,967546,t06_top_scan.rst
t09,sce_top,synthesis 23689 cells,9022.56x1341.90,global placement,1.302,0.0,-0.395,0,not routed,929155,t06_top_scan.rst
t10,sce_top,synthesis 23661 cells,9021.60x1341.90,clock tree,1.261,0.0,-0.022,not run,not routed,,t10_top_back_end.rst
t11,sce_top,synthesis 23661 cells,9021.60x1341.90,clock tree,1.000,0.0,-0.152,not run,not routed,,t10_top_back_end.rst
t12,sce_top,synthesis 23661 cells,9021.60x1341.90,clock tree,1.106,0.0,0.078,not run,not routed,,t10_top_back_end.rst
t13,sce_top,synthesis 23661 cells,9021.60x1341.90,global route,0.915,0.0,0.055,679,not routed,,t10_top_back_end.rst
t14,sce_top,synthesis 23661 cells,9021.60x1341.90,detailed route,1.072,0.0,0.052,11,2 rings,,t10_top_back_end.rst
t15,sce_top,synthesis 23661 cells,9021.60x1341.90,detailed route,0.788,0.0,0.051,11,1 ring,,t10_top_back_end.rst
t16,sce_top,synthesis 23661 cells,9021.60x1341.90,GDS,0.788,0.0,0.051,11,1 ring,,t10_top_back_end.rst
p11,sce_stripe,synthesis 35952 cells,1898.40x1165.08,GDS and sign-off,0.934,0.0,0.054,1 (global route),0 (router after stub repair),1154341,p11_back_end.rst
t17,sce_top,synthesis 23661 cells,9021.60x1341.90,global route,0.195,0.0,-3.352,66 edges,not routed,,t10_top_back_end.rst
t18,sce_top,synthesis 23661 cells,9021.60x1341.90,GDS,1.064,0.0,0.035,11,22 rings,,t10_top_back_end.rst
p12,sce_stripe,synthesis 35952 cells,1898.40x1165.08,final layout (trial of the LEF cut values),0.736,0.0,0.065,1 (global route),0 (router after stub repair),1160693,t19_top_electrical.rst
t19,sce_top,synthesis 23661 cells,9020.64x1341.90,final layout,0.737 (sign-off),0.0,0.071 (sign-off),19 edges,5 loops,,t19_top_electrical.rst
p13,sce_stripe,synthesis 35605 cells,1898.40x1165.08,GDS and whole sign-off,1.087 (sign-off),0.0,0.042 (sign-off),4 (global route),0,728772,p13_partition_signoff.rst
t20,sce_top,synthesis 23656 cells,9021.12x1341.90,GDS and whole sign-off,0.745 (sign-off),0.0,0.043 (sign-off),29 edges,0,,t20_top_signoff.rst
p14,sce_stripe,synthesis 35605 cells,1898.40x1165.08,whole sign-off again (p13 layout; extended bench),1.087 (sign-off),0.0,0.042 (sign-off),4 (global route),0,728772,p14_partition_signoff.rst
t21,sce_top,synthesis 23656 cells,9021.12x1341.90,whole sign-off again (t20 layout; passing partition),0.745 (sign-off),0.0,0.043 (sign-off),29 edges,0,,t21_top_signoff.rst
b01,sce_top,RTL (bench cases),,two full-size frames on the RTL,,,,,,,b01_full_frame.rst
p15,sce_stripe,synthesis 35605 cells,1637.76x1350.72,GDS and sign-off without the function checks,0.835 (sign-off),0.0,0.015 (sign-off),4 (global route),0,729184,p15_partition_5to1.rst
t22,sce_top,synthesis 23662 cells,7784.16x1568.70,GDS and sign-off without the function checks,1.215 (flow),0.0,0.062 (flow),1138 tracks,not run,,t22_top_5to1.rst
t23,sce_top,synthesis 23387 cells,7848.00x1568.70,GDS,0.547 (flow),0.0,0.059 (flow),779 tracks,not run,,t22_top_5to1.rst
t24,sce_top,synthesis 23387 cells,7775.52x1568.70,GDS,0.931 (flow),0.0,0.066 (flow),2485 tracks,not run,,t22_top_5to1.rst
t25,sce_top,synthesis 23387 cells,7775.52x1568.70,GDS and sign-off without the function checks,0.354 (sign-off),0.0,0.060 (sign-off),2726 tracks,not valid (partition report missing),,t22_top_5to1.rst
t26,sce_top,synthesis 23381 cells,7848.00x1568.70,GDS,1.227 (flow),0.0,0.071 (flow),20 tracks,not run,,t22_top_5to1.rst
t27,sce_top,synthesis 23381 cells,7848.00x1568.70,GDS and recorded sign-off figures,1.274 (sign-off),0.0,0.049 (sign-off),17 tracks,0 (f01),796130,t22_top_5to1.rst
f01,both,synthesis 35605 and 23381 cells,7848.00x1568.70,make signoff from a clean checkout (release),0.835 and 1.274 (sign-off),0.0,0.015 and 0.049 (sign-off); -0.011 flat,17 tracks,0,,f01_release.rst
b02,sce_stripe,RTL (bench cases),,record rules and frame order at the flush,,,,,,,b02_flush_order.rst
b03,sce_top,RTL (bench),,first_star with a full record ring,,,,,,,b03_first_star_ring.rst
p17,sce_stripe,synthesis 35817 cells,1637.76x1350.72,GDS and recorded sign-off figures,1.023 (sign-off),0.0,0.042 (sign-off),,1 short,730666,p17_closure_layouts.rst
t28,sce_top,synthesis 23327 cells,7848.00x1568.70,GDS and recorded sign-off figures,1.319 (sign-off),0.0,0.026 (sign-off),,,791202,p17_closure_layouts.rst
p18,sce_stripe,synthesis 35817 cells,1637.76x1350.72,GDS (route ECO in rounds and tie join),0.977 (flow),0.0,0.102 (flow),,0 (flow),,p17_closure_layouts.rst
t29,sce_top,synthesis 23327 cells,7848.00x1568.70,GDS (routed hold margin 0.10 ns),1.298 (flow),0.0,0.100 (flow),,,,p17_closure_layouts.rst
f02,both,synthesis 35813 and 23327 cells,7848.00x1568.70,make signoff from a clean checkout (release),1.023 and 1.319 (sign-off),0.0,0.042 and 0.103 (sign-off); 0.080 flat,,0,,f02_release.rst
p19,sce_stripe,synthesis 35813 cells,1637.76x1350.72,GDS with spare cells and recorded sign-off figures,1.031 (sign-off),0.0,0.046 (sign-off),,0,752116,p19_spare_cells.rst
t30,sce_top,synthesis 23370 cells,7848.00x1568.70,GDS with spare cells and recorded sign-off figures,1.217 (sign-off),0.0,0.097 (sign-off),,0,825997,p19_spare_cells.rst
e01,sce_stripe,release 1.1 routed partition with one spare NOR2,1637.76x1350.72,metal-only fix (4 nets on Metal1 to Metal4),0.931 (flow),0.0,0.101 (flow),,0,,e01_metal_fix.rst
f03,both,synthesis 35813 and 23370 cells,7848.00x1568.70,make signoff from a clean checkout (release 1.1),1.031 and 1.217 (sign-off),0.0,0.046 and 0.097 (sign-off); 0.080 flat,,0,,f03_release.rst
f04,both,synthesis 35813 (base) and 23370 cells; fixed RTL 35743,7848.00x1568.70,make signoff from a clean checkout (release 1.2; metal-only fix),1.031 and 1.217 (sign-off),0.0,0.046 and 0.097 (sign-off); 0.080 flat,,0,,f04_release.rst
e02,sce_top,release 1.2 routed top with one spare buf_4 in the trunk,7848.00x1568.70,metal-only trunk balance (4 nets routed; 9 rerouted by sign-off's count),1.218 (flow),0.0,0.094 (flow),,0,,e02_trunk_balance.rst
f05,both,synthesis 35813 (base) and 23370 cells; fixed RTL 35743,7848.00x1568.70,make signoff from a clean checkout (release 1.3; trunk balance),1.031 and 1.217 (sign-off),0.0,0.046 and 0.097 (sign-off); 0.080 flat,,0,,f05_release.rst
e03,sce_top,release 1.3 placed top (synthesis 23370 cells),7848.00x1568.70,routed and read as sign-off does (trunk routed first and trimmed; 5 ps slow spread),1.225 (flow),0.0,0.100 (flow),33 gcell edges (global route),,,e03_trunk_routed_first.rst
r02,both,release 2.0 RTL: synthesis 26511 and 17153 cells (25636 and 16641 logic),,synthesis (per-unit report and flat),-1.209 and -1.648 (synthesis),,,,,,r02_area_recovery.rst
p20,sce_stripe,release 2.0 RTL (synthesis 26511 cells),1497.12x1237.32,routed and read by sign-off (18 checks; trial for release 2.0),0.509 (sign-off),0.0,0.035 (sign-off),4 gcell edges (global route),0,613735,t31_release2_trial.rst
t31,sce_top,release 2.0 RTL (synthesis 17185 cells) on the p20 partition,7285.44x1455.30,routed and read by sign-off (16 checks; trunk balanced in the flow; trial for release 2.0),0.912 (sign-off),0.0,0.098 (sign-off),13 gcell edges (global route),0,708636,t31_release2_trial.rst
v01,sce_stripe,release 2.0 routed partition (release run at 7706177),1497.12x1237.32,timing views written from sign-off's corner parasitics (three corners; view check passed),,,,,,,v01_view_parasitics.rst
r04,sce_stripe,mended RTL (synthesis 26685 cells; parity registers renamed),1497.12x1237.32,routed; comparison with the RTL and equivalence only,0.894 (flow),,0.101 (flow),,0,,r04_parity_names.rst
r03,both,release 2.0 RTL with seven repairs (tests fail before and pass after),,simulation (repair tests; unit benches; top and partition benches),,,,,,,r03_repairs.rst
f06,sce_stripe,release 2.0 with repairs (synthesis 26681 cells),1497.12x1237.32,release sign-off run: 28 passed; rtl and mutants failed (25 of 30),0.985 (sign-off),0.0,0.039 (sign-off; shift),0,0,619645,f06_release.rst
f06,sce_top,release 2.0 with repairs (synthesis 17633 cells) on the f06 partition,7285.44x1455.30,release sign-off run: 30 passed; levels failed on the partition's verdict,0.997 (sign-off),0.0,0.107 (sign-off),0,0,714229,f06_release.rst
m02,sce_stripe,mutated partition bench of release run f06 (commit fda7c8f),,simulation (survivors on the cases outside the bench; key_slots case),,,,,,,m02_key_slots.rst
v02,sce_top,release 2.0 with repairs: hand-off views of release run f07 (commit de4b6a6),7285.44x1455.30,view check of both levels (nine views passed; both bad inputs failed),,,,,,,v02_top_views.rst
f07,sce_stripe,release 2.0 with repairs at de4b6a6 (synthesis 26681 cells),1497.12x1237.32,release sign-off run: SIGNOFF PASS (30 checks),0.920 (sign-off),0.0,0.054 (sign-off; shift),0,0,618580,f07_release.rst
f07,sce_top,release 2.0 with repairs at de4b6a6 (synthesis 17585 cells),7285.44x1455.30,release sign-off run: 30 passed; record failed on setup slack,0.779 (sign-off),0.0,0.090 (sign-off),0,0,725005,f07_release.rst
t32,sce_stripe,frame tags and FRAME_END rule at d944668 (synthesis 26588 cells),1497.12x1237.32,trial layout; sign-off figure checks with --record (10 passed),0.877 (sign-off),0.0,0.041 (sign-off; shift),0,,618897,t32_frame_tags.rst
t32,sce_top,frame tags and FRAME_END rule at d944668 (synthesis 17984 cells),7285.44x1455.30,trial layout; sign-off run with --record: 27 passed; drc lvs levels failed on a copied partition report,0.911 (sign-off),0.0,0.092 (sign-off),0,not judged,733362,t32_frame_tags.rst
f08,sce_stripe,release 2.0 with frame tags at 2b5e7a3 (synthesis 26588 cells),1497.12x1237.32,release sign-off run: 29 passed; mutants failed (25 of 30),0.877 (sign-off),0.0,0.041 (sign-off; shift),0,0,618897,f08_release.rst
f08,sce_top,release 2.0 with frame tags at 2b5e7a3 (synthesis 17984 cells),7285.44x1455.30,release sign-off run: 30 passed; levels failed on the partition's verdict,0.911 (sign-off),0.0,0.092 (sign-off),0,0,733362,f08_release.rst
m03,sce_stripe,release 2.0 at ba976ed with the record order assertion in the top's landing,1497.12x1237.32,sign-off mutants only (no release): lock design bench passed; mutant 3 caught by test=seams; verdict not reached when landed,,,,,,,f08_release.rst
v03,sce_top,release 2.0 at 667b308 (f09 layouts; top before the trunk step with its own extraction),7285.44x1455.30,view check on the six hand-off views: top fast view failed on 7 scan_out arcs (9.5 ps); passed after the mend,,,,,,,v03_fast_scan_arcs.rst
f09,sce_stripe,release 2.0 at 667b308 (synthesis 26588 cells),1497.12x1237.32,release sign-off run: SIGNOFF PASS (30 passed),0.877 (sign-off),0.0,0.041 (sign-off; shift),0,0,618897,f09_release.rst
f09,sce_top,release 2.0 at 667b308 (synthesis 17984 cells),7285.44x1455.30,release sign-off run: SIGNOFF PASS (31 passed); own checks: views failed on the earlier bound (v03),0.911 (sign-off),0.0,0.092 (sign-off),0,0,733362,f09_release.rst
b04,sce_top,RTL at 859deb7 (directed test),,pixel reset during the median scans: scan_reset passes; the flag without its reset fails,,,,,,,b04_scan_reset.rst

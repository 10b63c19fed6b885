run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,note
port_tile_place_1a,2026-12-21,port_tile,detailed placement,0.0429,0.0,-0.0087,0.0985,not routed,3985.1,RTL of 23800 cells; ideal clocks at SS; hold not repaired
port_tile_place_1b,2026-12-21,port_tile,detailed placement,0.0462,0.0,-0.0057,0.0990,not routed,4015.8,RTL of 23860 cells; ideal clocks at SS; hold not repaired
fabric_plane_first_place/1,2026-12-21,fabric_plane,detailed placement,-0.5094,-7.8624,0.0154,,not routed,4473.0,stand-in tile view; scan ports timed at 888 ps in the flow; config station placed at the west end
fabric_plane_first_place/2,2026-12-21,fabric_plane,detailed placement,-0.0532,-0.5531,0.0136,,not routed,4518.0,scan multicycle in the flow SDC; config station at mid-strip; the rest is setup behind the stand-in tile pins
port_tile_route_1a,2026-12-21,port_tile,global route,0.0150,0.0,0.0104,0,not routed,4200.1,detailed route stopped: 885 SRAM pins half an M4 pitch off the tracks; global-route estimates
port_tile_route_1b,2026-12-21,port_tile,detailed route,0.0201,0.0,0.0098,0,2,4182.3,M4 spacing between SRAMs left 20 nm apart; global-route estimates
port_tile_route_1c,2026-12-21,port_tile,sign-off,0.0694,0.0,0.0113,0,42,4124.9,SIGNOFF FAIL: V1.S.3 at grid vias; 100 ports without buffer; 11 unread inputs; gatesim from ones
port_tile_route_1d,2026-12-21,port_tile,sign-off,0.0449,0.0,0.0123,0,0,4141.4,SIGNOFF FAIL: IR drop 0.83% on rails fed from one end beside SRAMs; gatesim from ones
port_tile_route_1e,2026-12-21,port_tile,sign-off,0.0508,0.0,0.0095,0,0,4143.9,SIGNOFF PASS; IR 0.37%; SLVT 3.4%; utilization 55.7%
fabric_plane_layout_1/place,2026-12-21,fabric_plane,detailed placement,0.0235,0.0,0.0276,,not routed,4919.6,routed tile views; 16 scan segments stitched; ideal clocks at SS
fabric_plane_layout_1/cts,2026-12-21,fabric_plane,clock tree,0.0023,0.0,-0.0233,,not routed,5039.6,trunk on M6 at double width; tree padded to the tile registers' mean (13.7 ps SS; 25.7 ps FF); hold left on egress_ready
fabric_plane_layout_1/groute,2026-12-21,fabric_plane,global route,-0.0094,-0.0798,-0.0325,480,not routed,5261.4,overflow against the 20% reserve with free tracks everywhere; no repair_design on the routes
fabric_plane_layout_1/route,2026-12-21,fabric_plane,detailed route,-0.0168,-0.2021,-0.0278,,0,,extracted; clusters 20 ps early against the tiles (offset 55 ps)
fabric_plane_layout_1/final,2026-12-21,fabric_plane,final and sign-off,-0.0079,-0.0268,-0.0199,,1272,5121.1,sign-off figures; FAIL on the egress_ready window; grid stacks break M6.W.2 and V7.M7.EN.1; see runs/fabric_plane_layout_1.rst
port_tile_route_2,2026-12-21,port_tile,sign-off,0.0252,0.0,0.0021,1,0,4174.4,SIGNOFF PASS (28 checks) after a rebuild from an empty build folder; egress skid register; stream inputs -45 to 450 ps; IR 0.69%
fabric_plane_layout_2/final,2026-12-21,fabric_plane,final and sign-off,0.0065,0.0,0.0045,431,not seen,5062.0,grid with M6 and M7 straps; 920 bump points a net; IR 1.29%/1.72%; whole run cut off in drc by a machine shutdown; flat setup -0.8 ps on ahb_hready
fabric_plane_layout_3/final,2026-12-21,fabric_plane,final and sign-off,0.0126,0.0,0.0055,431,0,5063.9,ECO keeps 12 ps of setup after hold repair; all checks pass but record (pending row); flat setup +6.7 ps SS and hold +9.2 ps FF
fabric_plane_release_1,2026-12-21,both,make signoff from a clean clone,0.0126,0.0,0.0055,431,0,5063.9,commit 2efb0c4; SIGNOFF PASS at both levels; own checks 5 of 5; same layouts as fabric_plane_layout_3; 38 minutes
port_tile_outline_53,2026-12-21,port_tile,sign-off,0.020953,0.0,0.010513,1,0,4201.7,SIGNOFF PASS (28 checks) on the 228.618 x 66.96 um outline; 52.97% at RTL freeze; IR 0.36%; figures recorded; see runs/port_tile_outline_53.rst
fabric_plane_layout_4/try1,2026-12-21,fabric_plane,final,0.0318,0.0,0.0024,169,0,,flow figures; 53% tile with the 26 um spine band
fabric_plane_layout_4/try2,2026-12-21,fabric_plane,final,0.0228,0.0,0.0012,36,0,,flow figures; spine band 30.24 um
fabric_plane_layout_4/try3,2026-12-21,fabric_plane,final,-0.0104,-0.0156,0.0100,64,0,,flow figures; network guide sized for 45%; dropped
fabric_plane_layout_4/try4,2026-12-21,fabric_plane,final,0.0131,0.0,-0.0016,23,0,,flow figures; band M5 pairs every 10.8 um; sign-off slack and IR only: setup +18.2 ps; hold +0.6 ps; IR 1.84% VDD
fabric_plane_layout_4/try5,2026-12-21,fabric_plane,final,0.0110,0.0,0.0096,23,0,,flow figures; spine band 32.4 um; no gain over 30.24 um
fabric_plane_layout_4/final,2026-12-21,fabric_plane,final and sign-off,0.012927,0.0,0.010026,8,0,5135.2,try 6; SIGNOFF PASS (29 checks) recorded; IR 1.38% VDD and 1.20% VSS; flat setup +15.5 ps SS and hold +10.1 ps FF; see runs/fabric_plane_layout_4.rst
release_1_0/port_tile,2026-12-21,port_tile,final and sign-off,0.020953,0.0,0.010513,1,0,4201.7,make release from a clean clone at c6018e4; SIGNOFF PASS release (28 checks); figures equal to the recorded ones; see runs/release_1_0.rst
release_1_0/fabric_plane,2026-12-21,fabric_plane,final and sign-off,0.012927,0.0,0.010026,8,0,5135.2,make release from a clean clone at c6018e4; SIGNOFF PASS release (29 checks); own checks 5 of 5; hand-off READY with 21 files; see runs/release_1_0.rst
eco_1_1/port_tile,2026-12-21,port_tile,ECO and sign-off,0.02456,0.0,0.010513,0,0,4206.8,port enable ECO on release 1.0's tile: 96 cells added 35 removed 0 moved; SIGNOFF PASS (29 checks) recorded; see runs/eco_1_1.rst
eco_1_1/fabric_plane,2026-12-22,fabric_plane,ECO and sign-off,0.012961,0.0,0.010026,0,0,5137.0,"port enable ECO on release 1.0's top: 47 added 26 removed 0 moved; 29 checks passed and levels failed (tile GDS dated again after its run); figures recorded (power without the tiles, recorded again from the release run); flat setup +11.3 ps SS and hold +10.1 ps FF; see runs/eco_1_1.rst"
release_1_1_first/port_tile_eco,2026-12-22,port_tile,final and sign-off,0.02456,0.0,0.010513,0,0,4206.8,make release from a clean clone at 3116844; SIGNOFF PASS release (29 checks); DEF equal to the working run; see runs/release_1_1.rst
release_1_1_first/fabric_plane_eco,2026-12-22,fabric_plane,final and sign-off,0.012961,0.0,0.010026,0,0,5137.0,make release from a clean clone at 3116844; 29 checks passed and record failed on a stale power figure (recorded again: 227.49 mW); own checks 6 of 6 and hand-off of 29 files run by hand after; see runs/release_1_1.rst
release_1_1/port_tile,2026-12-22,port_tile,final and sign-off,0.020953,0.0,0.010513,1,0,4201.7,make release from a clean clone at 32a5584 (exit 0); release 1.0 tile rebuilt; SIGNOFF PASS release (28 checks); DEF equal to release 1.0; see runs/release_1_1.rst
release_1_1/port_tile_eco,2026-12-22,port_tile,ECO and sign-off,0.02456,0.0,0.010513,0,0,4206.8,make release from a clean clone at 32a5584 (exit 0); 96 added 35 removed 0 moved; SIGNOFF PASS release (29 checks); see runs/release_1_1.rst
release_1_1/fabric_plane,2026-12-22,fabric_plane,final and sign-off,0.012927,0.0,0.010026,8,0,5135.2,make release from a clean clone at 32a5584 (exit 0); release 1.0 top rebuilt; SIGNOFF PASS release (29 checks); DEF equal to release 1.0; see runs/release_1_1.rst
release_1_1/fabric_plane_eco,2026-12-22,fabric_plane,ECO and sign-off,0.012961,0.0,0.010026,0,0,5137.0,make release from a clean clone at 32a5584 (exit 0); 47 added 26 removed 0 moved; SIGNOFF PASS release (30 checks); own checks 6 of 6; hand-off READY with 29 files; see runs/release_1_1.rst
port_tile_gated_1,2026-12-22,port_tile,final,-0.0165,-0.0387,0.0080,,,,gated RTL at ddc8796 on a 218.826 x 64.26 um trial outline; x1 clock gates behind buffers moved the mean clock arrival 14 ps; rst_n to ingress_ready -16.5 ps after the tree; see runs/power_1_2.rst
port_tile_gated_2,2026-12-22,port_tile,final and sign-off,0.023758,0.0,0.007177,16,0,3764.2,221.418 x 64.26 um outline at 53.00%; gates sized by load; remap in the setup repair after the tree; Vt recovery 840 cells; SIGNOFF OPEN (die area goal only); 19.66 mW
fabric_plane_gated_1,2026-12-22,fabric_plane,final,0.0083,0.0,0.0100,,,,x2 network gates; padding to the latest tile moved the plane's mean clock arrival 55 ps later
fabric_plane_gated_2,2026-12-22,fabric_plane,final and partial sign-off,0.0045,0.0,0.0100,,,,padding to the tiles' mean; mean within 6 ps of release 1.1; clocks failed: 1243 clock pins over the 60 ps slew limit at TT
fabric_plane_gated_3,2026-12-22,fabric_plane,final,0.0038,0.0,0.0026,,,,trees behind the network gates; 145.7 ps worst offset from the tile mean; dropped
fabric_plane_gated_4,2026-12-22,fabric_plane,final and sign-off,0.017313,0.0,0.006535,1,0,5334.0,x8 network gates; SIGNOFF OPEN (levels only); 170.81 mW; mean clock arrival 38.6 ps earlier than release 1.1 at SS
release_1_2_signoff/port_tile,2026-12-22,port_tile,final and sign-off,0.023758,0.0,0.007177,16,0,3764.2,make signoff from a clean clone at 442a883 (exit 0); SIGNOFF OPEN with the die area goal alone open; DEF equal to the working run; see runs/signoff_1_2.rst
release_1_2_signoff/fabric_plane,2026-12-22,fabric_plane,final and sign-off,0.017313,0.0,0.006535,1,0,5334.0,make signoff from a clean clone at 442a883 (exit 0); SIGNOFF OPEN with levels alone open; own checks 6 of 6; hand-off READY with 29 files; see runs/signoff_1_2.rst
port_tile_grid_1,2026-12-22,port_tile,final and sign-off,0.040104,0.0,0.002265,,0,,trial (7 threads): M5 straps every 2.7 um on M1 rails; SIGNOFF PASS in a worktree without the lock; IR 0.294%; see runs/port_tile_supply_1_2.rst
port_tile_grid_2,2026-12-22,port_tile,final and sign-off,0.022499,0.0,0.008356,,240,,trial (7 threads): M1 and M2 rails and straps every 2.7 um; 240 router faults where the M2 rail was not drawn on to a halo strap; IR 0.248%; see runs/port_tile_supply_1_2.rst
port_tile_grid_3,2026-12-22,port_tile,final and sign-off,0.037815,0.0,-0.002156,,0,3789.1,M1 and M2 rails drawn on together; IR 0.140%; hold -2.2 ps at FF on lane_data inputs; see runs/port_tile_supply_1_2.rst
port_tile_grid_4,2026-12-22,port_tile,final and sign-off,0.037824,0.0,0.007943,,0,3895.5,ECO hold target with half the reference register's spread (16.4 ps); SIGNOFF PASS (28 checks) recorded; IR 0.14%; 19.55 mW; mean clock arrival 242.2 ps at SS
fabric_plane_grid_1,2026-12-22,fabric_plane,final,0.0095,0.0,0.0101,,,,on the rebuilt tile; top registers 47.0 ps from the tiles' mean after the ECO (rule 30 ps); dropped
fabric_plane_grid_2,2026-12-22,fabric_plane,final and sign-off,0.004156,0.0,0.008633,,0,5238.4,tile pins padded up to the top registers' mean; worst offset 24.5 ps; SIGNOFF PASS but for the stale levels row; recorded; IR 2.01%; 170.78 mW; plane mean arrival 682.0 ps at SS
release_1_2/port_tile,2026-12-22,port_tile,final and sign-off,0.037824,0.0,0.007943,,0,3895.5,make release from a clean clone at 6d00594 (exit 0); SIGNOFF PASS release (28 checks); DEF equal to the working run; see runs/release_1_2.rst
release_1_2/fabric_plane,2026-12-22,fabric_plane,final and sign-off,0.004156,0.0,0.008633,,0,5238.4,make release from a clean clone at 6d00594 (exit 0); SIGNOFF PASS release (29 checks); own checks 6 of 6; hand-off READY with 29 files; see runs/release_1_2.rst
fabric_plane_clock_1,2026-12-22,fabric_plane,clock tree (stopped),,,,,,,branches matched with every top register on the split net (tile pins read about 4000 ps); script fault at the stem trims; see runs/clock_tree_1_3.rst
fabric_plane_clock_2,2026-12-22,fabric_plane,clock tree,-0.1226,,0.0019,,,,delay buffers at the split drove the branches' first 116 um; column 3 32 ps late; see runs/clock_tree_1_3.rst
fabric_plane_clock_3,2026-12-22,fabric_plane,clock tree,-0.0321,,0.0100,,,,branch roots at the split; matched before the wire rule and legalization; inner tile pins 75 to 93 ps late
fabric_plane_clock_4,2026-12-22,fabric_plane,final and sign-off,0.020889,0.0,-0.001683,8,0,5217.0,6595dc0; plane mean 572.6/365.5 ps; SIGNOFF FAIL (hold -1.7 ps FF on AHB inputs; IR 2.77% at the split's cluster); 169.68 mW
fabric_plane_clock_5,2026-12-22,fabric_plane,final,0.0168,0.0,0.0101,,,,west stem on the trunk of buffers alone; top registers up to 34 ps early at FF; dropped
fabric_plane_clock_7,2026-12-22,fabric_plane,final and partial sign-off,-0.013421,,,,,,mid stem of wire; structure cells in the guides; sign-off setup -13.4 ps SS on AHB inputs (west stem of buffers alone)
fabric_plane_clock_8,2026-12-22,fabric_plane,final and partial sign-off,,,,,,,west stem on column 0's branch; slack and clocks pass; IR 2.89%; stream outputs -12.7 ps without credit
fabric_plane_clock_10,2026-12-22,fabric_plane,final and partial sign-off,,,,,,,structure sizes tuned on global routes; slack clocks IR pass; no-credit pass; a station cluster 34.9 ps late at SS (flat)
fabric_plane_clock_12,2026-12-22,fabric_plane,final and partial sign-off,0.009177,0.0,0.010263,6,,5129.0,3a7f309; every goal met; plane mean 573.4/366.8 ps; top registers 21.3/20.7 ps; no-credit +11.0 ps; recorded
port_tile_clock_1,2026-12-22,port_tile,final,0.0104,0.0,0.0141,,,,83fc9bb gates of up to 24 flops as leaves; 206.9/121.9 ps insertion; port groups moved up to 13.1 ps; not kept
port_tile_clock_2,2026-12-22,port_tile,final,0.0250,0.0,0.0157,,,,0b8e821 only gates within 30 um as leaves; 230.6/134.6 ps; port groups moved up to 3.2 ps; not kept
port_tile_clock_3,2026-12-22,port_tile,final,0.0255,0.0,0.0162,,,,wide gates as x4 leaves; 263.0/155.3 ps; port groups moved up to 10.9 ps; not kept
release_1_3/port_tile,2026-12-23,port_tile,final and sign-off,0.037824,0.0,0.007943,,0,3895.5,make release from a clean clone at cdefe08 (exit 0); SIGNOFF PASS release (28 checks); DEF equal to release 1.2's; see runs/release_1_3.rst
release_1_3/fabric_plane,2026-12-23,fabric_plane,final and sign-off,0.009177,0.0,0.010263,6,0,5129.0,make release from a clean clone at cdefe08 (exit 0); SIGNOFF PASS release (29 checks); own checks 8 of 8; hand-off READY with 29 files; see runs/release_1_3.rst
spares_1_4/6 port_tile,2026-12-23,port_tile,final and sign-off,0.031761,0.0,0.015394,68,0,3924.0,24 spare islands; tree rebuilt with the spares; SIGNOFF PASS (28 checks); kept; see runs/spares_1_4.rst
spares_1_4/6 fabric_plane,2026-12-23,fabric_plane,final and sign-off,0.014,0.0,0.0084,4,,5060.6,31 + 16 spare islands; regions trimmed at FF; output paths kept LVT; sign-off failed ir (VDD 2.47% in the south edge band); see runs/spares_1_4.rst
spares_1_4/7 fabric_plane,2026-12-23,fabric_plane,final and ir only,0.0028,0.0,0.0021,11,,,soft blockages over the edge bands; drop 1.61%; a long net beside the trunk; plane mean 383.4 ps at FF; reverted
spares_1_4/8 fabric_plane,2026-12-23,fabric_plane,final and sign-off,0.014,0.0,0.0084,4,0,5060.6,try 6 with 62 VDD vias added in the south edge band at the finish; drop 1.40%; kept; see runs/spares_1_4.rst
release_1_4/port_tile,2026-12-23,port_tile,final and sign-off,0.031761,0.0,0.015394,68,0,3924.0,make release from a clean clone at 38b5e0f (exit 2); SIGNOFF PASS release (28 checks); own checks 10 of 10; stopped at the hand-off SDC check; see runs/release_1_4.rst
release_1_4/fabric_plane,2026-12-23,fabric_plane,final and sign-off,0.01402,0.0,0.008421,4,0,5060.6,make release from a clean clone at 38b5e0f (exit 2); SIGNOFF PASS release (29 checks); hand-off not written; see runs/release_1_4.rst
reset_1_5 port_tile,2026-12-23,port_tile,final and sign-off,0.031761,0.0,0.015394,68,0,3924.0,tile RTL unchanged; final DEF equal to release 1.4's; SIGNOFF PASS (29 checks); see runs/release_1_5.rst
reset_1_5 fabric_plane,2026-12-23,fabric_plane,final and sign-off,0.012056,0.0,0.01003,4,0,4932.1,reset register behind the synchronizer and AHB front-end mends; top laid out again; SIGNOFF PASS (29 checks); correlation misses global routing at FF by 4.3 ps (listed); see runs/release_1_5.rst
release_1_5/port_tile,2026-12-24,port_tile,final and sign-off,0.031761,0.0,0.015394,68,0,3924.0,make release from a clean clone at 08cbab9 (exit 0); SIGNOFF PASS release (28 checks); DEF equal to release 1.4's; see runs/release_1_5.rst
release_1_5/fabric_plane,2026-12-24,fabric_plane,final and sign-off,0.012056,0.0,0.01003,4,0,4932.1,make release from a clean clone at 08cbab9 (exit 0); SIGNOFF PASS release (29 checks); own checks 9 of 10 with correlation listed; hand-off READY with 31 files; see runs/release_1_5.rst
structure_1_5 trial 1,2026-12-24,fabric_plane,final (flow figures),0.0187,0.0,0.0099,not kept,not kept,not kept,trunk buffers join their guide; global routes 8 to 12 ps early at FF at three columns; structure wires routed as taper; not signed off; see runs/release_1_5.rst
structure_1_5 trial 2,2026-12-24,fabric_plane,final (flow figures),0.0124,0.0,0.0101,not kept,not kept,not kept,ten times the spacing with twice the width; still taper; not signed off; see runs/release_1_5.rst
structure_1_5 trial 3,2026-12-24,fabric_plane,final (flow figures),0.0127,0.0,0.0100,not kept,not kept,not kept,ten times the spacing at the least width; kept by the detailed router; global routes on M4 and M5; not signed off; see runs/release_1_5.rst
structure_1_5 trial 4,2026-12-24,fabric_plane,final (flow figures),0.0288,0.0,0.0100,not kept,not kept,not kept,five times the spacing in global routing and ten in detailed routing; no coupling; estimate 35 to 71 ps late; not signed off; see runs/release_1_5.rst
structure_1_5 trial 5,2026-12-24,fabric_plane,final (flow figures),0.0122,0.0,0.0101,not kept,not kept,not kept,branches on their roots' lines 4 um apart; west branch's first stage on M4 in global routing; not signed off; see runs/release_1_5.rst
structure_1_5 trial 6,2026-12-24,fabric_plane,final (flow figures),0.0198,0.0,0.0031,not kept,not kept,not kept,roots 2 um apart; estimate values fitted by region on this layout; ECO round taken back; hold short of the ECO's 10 ps; not signed off; see runs/release_1_5.rst
structure_1_5 trial 7a,2026-12-24,fabric_plane,final (flow figures),0.0124,0.0,0.0101,not kept,not kept,not kept,ECO goes on after a round that meets a target; routing stage still on the old estimate values; not signed off; see runs/release_1_5.rst
structure_1_5 trial 7b,2026-12-24,fabric_plane,final (flow figures),0.0139,0.0,0.0101,2,0,not kept,stages depend on every common script; global routes within 2.4 ps of the routed tile pins; its sign-off run was stopped for trial 8 before its DRC ended; correlation on that run's SPEF put the east registers 13.4 ps off at SS; see runs/release_1_5.rst
layout2_1_5 port_tile,2026-12-24,port_tile,final and sign-off,0.031761,0.0,0.015394,68,0,3924.0,tile rebuilt byte for byte at 3db6460; SIGNOFF PASS (29 checks); see runs/release_1_5.rst
layout2_1_5 fabric_plane,2026-12-24,fabric_plane,final and sign-off,0.012687,0.0,0.010076,2,0,4956.1,structure trimmed again after padding (trial 8) at 3db6460; SIGNOFF PASS (29 checks; --record); own checks 10 of 10; global routing within 2.9 ps of sign-off; see runs/release_1_5.rst
release_1_5b/port_tile,2026-12-24,port_tile,final and sign-off,0.031761,0.0,0.015394,68,0,3924.0,make release from a clean clone at 33fd8e7 (exit 0); SIGNOFF PASS release (28 checks); DEF equal to release 1.4's; see runs/release_1_5.rst
release_1_5b/fabric_plane,2026-12-24,fabric_plane,final and sign-off,0.012687,0.0,0.010076,2,0,4956.1,make release from a clean clone at 33fd8e7 (exit 0); SIGNOFF PASS release (29 checks); own checks 10 of 10; hand-off READY with 31 files; see runs/release_1_5.rst

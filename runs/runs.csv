run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
1,2026-12-23,pbuf_slice,3_3_place_gp,-2.084,-52.97,-0.579,0.0993,-,378464,19209,flow of 91c80e0 at 32 queues
1,2026-12-23,pbuf_slice,3_5_place_dp,-0.374,-0.484,-0.587,0.0993,-,365921,17351,walker path and reset chain
1,2026-12-23,pbuf,3_3_place_gp,-24.592,-1905.26,-0.645,0.0997,-,690958,39964,flow of 91c80e0 at 32 queues
1,2026-12-23,pbuf,3_5_place_dp,-9.407,-341.83,-0.645,0.0997,-,676778,37526,refresh logic in the strip under the slices
2,2026-12-23,pbuf_slice,3_3_place_gp,-2.084,-30.70,-0.579,0.0993,-,385696,19174,trees of rst_n and scan_en
2,2026-12-23,pbuf_slice,3_5_place_dp,-0.349,-0.384,-0.580,0.0993,-,373476,17303,trees of rst_n and scan_en
2,2026-12-23,pbuf,3_3_place_gp,-0.492,-27.44,-0.617,0.0946,-,687661,38344,strip blockage and SRAMs at the north centre
2,2026-12-23,pbuf,3_5_place_dp,-0.299,-8.25,-0.624,0.0946,-,664283,35062,regions for repeaters and pass stages and test_mode at 0
3,2026-12-23,pbuf_slice,3_3_place_gp,-2.373,-22.66,-0.432,0.0998,-,388768,19409,walker lookup by quarters
3,2026-12-23,pbuf_slice,3_5_place_dp,0.155,0.0,-0.515,0.0998,-,376584,17565,walker lookup by quarters
3,2026-12-23,pbuf,3_3_place_gp,-0.019,-0.019,-0.627,0.0993,-,688646,38580,refresh round from flops
3,2026-12-23,pbuf,3_5_place_dp,0.462,0.0,-0.640,0.0993,-,664718,35223,refresh round from flops and one-hot refresh into the bank timers
3,2026-12-23,pbuf_slice,4_1_cts,0.768,0.0,-,-,-,-,-,scratch build after the tree and its repair
3,2026-12-23,pbuf_slice,5_1_grt,0.599,0.0,-,5529,-,393334,-,scratch build with global route overflow in tracks
3,2026-12-23,pbuf,4_1_cts,0.567,0.0,-,-,-,-,-,scratch build after the tree and its repair
3,2026-12-23,pbuf,5_1_grt,0.175,0.0,-,308,-,710249,-,scratch build with global route overflow in tracks
4,2026-12-23,pbuf_slice,5_1_grt,0.900,0.0,-,2996,-,-,-,bands 15:70:15 and nominal estimates
4,2026-12-23,pbuf_slice,6_final,0.894,0.0,0.021,-,0,386760,-,sign-off of the routed slice; record had no row
4,2026-12-23,pbuf,5_1_grt,-,-,-,886,-,-,-,first top on the routed slice's views
4,2026-12-23,pbuf,6_final,-0.128,-0.128,0.083,-,-,707060,-,sign-off without drc; slack and structure and crossings failed
5,2026-12-23,pbuf_slice,3_5_place_dp,0.603,0.0,-0.499,-,-,372021,17210,estimates scaled by corner
5,2026-12-23,pbuf_slice,4_1_cts,0.740,0.0,-,-,-,-,-,after the tree and its repair
5,2026-12-23,pbuf_slice,5_1_grt,0.467,0.0,0.101,2463,-,-,-,after repair at global route
5,2026-12-23,pbuf_slice,6_final,0.654,0.0,0.026,-,0,390566,18792,sign-off PASS
5,2026-12-23,pbuf,3_5_place_dp,0.065,0.0,-0.625,-,-,666790,35407,estimates scaled by corner and signals up to TopMetal1
5,2026-12-23,pbuf,4_1_cts,0.591,0.0,-,-,-,-,-,after the tree and its repair
5,2026-12-23,pbuf,5_1_grt,0.446,0.0,0.104,320,-,-,-,after repair at global route
5,2026-12-23,pbuf,6_final,0.543,0.0,0.086,-,0,713259,39590,sign-off PASS after one repair buffer on the extracted wires
6,2026-12-23,pbuf,5_1_grt,-,-,-,1825,-,-,-,outline of RTL freeze; SRAMs under the rld pins; Metal3 reserve 0.5
6,2026-12-23,pbuf,5_1_grt,-,-,-,186,-,-,-,Metal3 reserve 0.3
6,2026-12-23,pbuf,5_1_grt,-,-,-,102,-,-,-,SRAMs beside a 300 um pin span and pass strips beside them
6,2026-12-23,pbuf,5_1_grt,-,-,-,62,-,-,-,rld pins placed by script
6,2026-12-23,pbuf_slice,5_1_grt,-,-,-,0,-,-,-,grid via stacks of two columns and density 0.56
6,2026-12-23,pbuf,5_1_grt,-,-,-,19,-,-,-,grid via stacks of two columns
6,2026-12-23,pbuf_slice,6_final,0.77,0.0,-,1,0,396443,19094,without CTS_BUF_DISTANCE
6,2026-12-23,pbuf,6_final,0.71,0.0,-,49,0,711522,39512,without CTS_BUF_DISTANCE and density 0.62
6,2026-12-23,pbuf,5_1_grt,-,-,-,50,-,-,-,density cap 50% under both map SRAMs
6,2026-12-23,pbuf,5_1_grt,-,-,-,23,-,-,-,top density 0.58
6,2026-12-23,pbuf_slice,5_1_grt,-,-,-,0,-,-,-,slice columns capped at 35%
6,2026-12-23,pbuf_slice,6_final,0.94,0.0,-,0,0,-,18492,without timing-driven placement
6,2026-12-23,pbuf,6_final,0.51,0.0,-,43,0,-,39674,top without timing-driven placement; not taken
6,2026-12-23,pbuf,5_1_grt,-,-,-,60,-,-,-,density cap 50% under the east map SRAM; not taken
6,2026-12-23,pbuf,5_1_grt,-,-,-,50,-,-,-,density cap 40% under the east map SRAM; not taken
7,2026-12-23,pbuf_slice,5_1_grt,0.72,0.0,-,0,-,-,-,clean clone of bcde097
7,2026-12-23,pbuf_slice,6_final,0.910,0.0,0.061,0,0,395115,18488,sign-off PASS
7,2026-12-23,pbuf,5_1_grt,0.68,0.0,-,24,-,-,-,clean clone of bcde097
7,2026-12-23,pbuf,6_final,0.643,0.0,0.059,24,0,724641,40833,sign-off PASS
8,2026-12-23,pbuf,6_final,0.663,0.0,0.029,13,0,719756,39458,Route 4: read return fork capped at 40%; sign-off PASS
9,2026-12-23,pbuf,5_1_grt,-,-,-,3,-,-,-,stage strips from 20 um under the SRAMs; SRAM straps 24 um apart
9,2026-12-23,pbuf,5_1_grt,-,-,-,12,-,-,-,bus repeaters at their west register's height; not taken
9,2026-12-23,pbuf,5_1_grt,-,-,-,5,-,-,-,bus heights spread; strips level with the SRAMs
9,2026-12-23,pbuf,5_1_grt,-,-,-,4,-,-,-,SRAM straps 48 um apart
9,2026-12-23,pbuf,5_1_grt,-,-,-,2,-,-,-,bus registers at the wire's height; west repeater in the strip's group
9,2026-12-23,pbuf,5_1_grt,-,-,-,4,-,-,-,bus heights on strap-free tracks
9,2026-12-23,pbuf,5_1_grt,-,-,-,1,-,-,-,band straps 10 um east
9,2026-12-23,pbuf,5_1_grt,-,-,-,1,-,-,-,trunk buffers padded by 3 sites; not taken
9,2026-12-23,pbuf,5_1_grt,-,-,-,1,-,-,-,band 7.56 um higher; not taken
9,2026-12-23,pbuf,5_1_grt,-,-,-,1,-,-,-,trunk buffers padded and second bus repeaters in seven columns; not taken
10,2026-12-23,pbuf_slice,5_1_grt,0.72,0.0,-,0,-,-,-,Route 5: clean clone of ea5d561
10,2026-12-23,pbuf_slice,6_final,0.910,0.0,0.061,0,0,395115,18488,sign-off PASS
10,2026-12-23,pbuf,5_1_grt,0.65,0.0,-,1,-,-,-,Route 5: clean clone of ea5d561
10,2026-12-23,pbuf,6_final,0.707,0.0,0.093,1,0,712949,39194,sign-off PASS
11,2026-12-24,pbuf,6_final,-,-,-,-,-,-,-,supply taps drawn on the routed top of Route 5 on either side of the RLDRAM PHY; sign-off drop 0.676% west and 0.670% east at 1.0 times; east taken
12,2026-12-24,pbuf_slice,5_1_grt,0.72,0.0,-,0,-,-,-,Release 1.1: clean clone of 929c1ae; slice unchanged
12,2026-12-24,pbuf_slice,6_final,0.910,0.0,0.061,0,0,395115,18488,sign-off PASS
12,2026-12-24,pbuf,5_1_grt,0.73,0.0,-,2,-,-,-,Release 1.1: clean clone of 929c1ae
12,2026-12-24,pbuf,6_final,0.727,0.0,0.064,2,0,714035,39632,sign-off PASS
13,2026-12-24,pbuf_slice,6_final,0.910,0.0,0.061,0,0,395115,18488,clean clone of 5840966: sign-off PASS; with fill 0.8 um setup +0.880 and floating hold +0.045
13,2026-12-24,pbuf,5_1_grt,-,-,-,6,-,-,-,ring sides 5 um apart and taps parted; top rebuilt from its floorplan
13,2026-12-24,pbuf,6_final,0.207,0.0,0.057,6,0,714260,39217,sign-off PASS with density rules; with fill setup +0.008 and floating hold +0.013; repair margins added
14,2026-12-24,pbuf_slice,6_final,0.910,0.0,0.084,0,0,396201,18634,Release 1.2 second build: clean clone of 751f990; sign-off PASS; with fill setup +0.880 and floating hold +0.080; utilization 53.0% (open)
14,2026-12-24,pbuf,5_1_grt,-,-,-,1,-,-,-,Release 1.2 second build: top rebuilt from its floorplan
14,2026-12-24,pbuf,6_final,0.654,0.0,0.096,1,0,719166,39857,sign-off PASS with density rules; with fill setup +0.456 and floating hold +0.056; flat with fill +0.456 / +0.098
15,2026-12-24,pbuf_slice,6_final,0.910,0.0,0.061,0,0,395115,18488,Release 1.2: clean clone of 0e24348; sign-off PASS; repair with fill gated on the project's timing with fill and not run; utilization 52.9%
15,2026-12-24,pbuf,5_1_grt,-,-,-,6,-,-,-,Release 1.2: the top repeats the first build's global route on the same slice views
15,2026-12-24,pbuf,6_final,0.683,0.0,0.098,6,0,714404,39233,sign-off PASS with density rules; with fill setup +0.482 and floating hold +0.053; flat with fill +0.482 / +0.077; every own check passes
16,2026-12-24,pbuf_slice,6_final,1.100,0.0,0.085,0,0,399959,18819,Release 1.3 trial: gated RTL of 3a9ec88 with the flow in progress; enables after the tree +1.229 ns at worst; 8.24 mW
16,2026-12-24,pbuf,6_final,0.744,0.0,0.052,16,0,-,-,Release 1.3 trial (slacks of the flow's extraction, sign-off not completed): enables after the tree +1.572 ns at worst; sign-off 10 pins over the 0.6 ns transition limit and netlist simulations failing from random starts (slice gates shut in reset)
17,2026-12-24,pbuf_slice,6_final,0.916,0.0,0.063,0,0,403956,19017,Release 1.3: clean clone of 8fa3390; sign-off PASS; 8.65 mW; utilization 53.5% (open)
17,2026-12-24,pbuf,6_final,0.431,0.0,0.097,59,0,720955,37129,Release 1.3: 80.28 mW all levels; sign-off 29 passed and the mutant check passed alone after a run that did not start; utilization 57.3% (open); with fill +0.338 / +0.077
18,2026-12-25,pbuf_slice,6_final,0.975,0.0,0.078,0,0,402601,18955,Release 1.3b: clean clone of 9d868d0 with the slice five rows higher; sign-off PASS; 8.67 mW; utilization 52.8%
18,2026-12-25,pbuf,6_final,0.557,0.0,0.075,69,0,705360,35555,Release 1.3b: top ten rows higher; sign-off PASS; 80.04 mW all levels; utilization 53.8%; with fill +0.499 / +0.036
19,2026-12-25,pbuf_slice,6_final,0.975,0.0,0.078,0,0,402601,18955,Release 1.3c: clean clone of 30bb0ae; slice as in Release 1.3b; sign-off PASS; 8.67 mW
19,2026-12-25,pbuf,6_final,0.500,0.0,0.093,11,0,713286,36043,Release 1.3c: two band rail stacks in three end at a Metal4 stripe; overflow 69 to 11; sign-off PASS; 80.23 mW all levels; utilization 54.2%; with fill +0.436 / +0.076
20,2026-12-25,pbuf,5_1_grt,0.65,0.0,-,11,-,-,-,Overflow over placement draws: flow of f94fd25 to global route with the placer's seeds 1 to 6: 11 17 4 22 40 21 tracks; upper vias between Metal5 tracks 5 10 13 9 50 30, not kept
21,2026-12-25,pbuf_slice,6_final,0.787,0.0,0.100,0,0,405054,19304,Release 1.3d: egress holds a packet's first beat while CTRL.eg_enable is low (4783b66); layouts of a clean clone of 4783b66; sign-off PASS; 8.63 mW; with fill +0.673 / +0.078
21,2026-12-25,pbuf,6_final,0.829,0.0,0.100,16,0,710298,36085,Release 1.3d: top laid out again on the new slice's views; overflow 16 (11 in 1.3c); sign-off PASS; 80.65 mW all levels; utilization 54.1%; with fill +0.717 / +0.094
22,2026-12-26,pbuf_slice,6_final,0.787,0.0,0.100,0,0,405054,19304,Release 1.3e: repair on the extracted wires with cut resistances and clock pins held under 0.18 ns (a28349d); layouts of a clean clone of a28349d; sign-off PASS; 8.63 mW; clock slew 0.136 / 0.151 ns with fill grounded
22,2026-12-26,pbuf,6_final,0.465,0.0,0.067,65,0,711693,36534,Release 1.3e: top's clock nets mended on the extracted wires (worst clock pin 0.219 -> 0.171 ns; 0.179 with fill grounded); six port nets' antennas mended with diodes; overflow 65 at this draw (16 in 1.3d); sign-off PASS; 80.28 mW all levels; utilization 54.1%; with fill +0.401 / +0.037

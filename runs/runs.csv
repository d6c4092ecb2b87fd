run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
cpe_lane-place-1-before,cpe_lane,place,8.8,0.0,4.2,0.0996,0,2646.2,15610,scan_en tree rebuilt by repair; widest net 44 enable pins
cpe_lane-place-1,cpe_lane,place,12.4,0.0,4.0,0.0985,0,2622.8,15411,scan_en tree kept dont_touch; clk_half 20.4 ps
cpe_top-place-1-none,cpe_top,place,-74.3,-2173.7,23.5,0.0987,0,45961.6,42615,no regions; clk_root 45.4 ps
cpe_top-place-1-middle-s1,cpe_top,place,-67.3,-995.4,21.7,0.0994,0,46098.2,44003,middle region 120 um; clk_root 76.2 ps
cpe_top-place-1-middle-s2,cpe_top,place,-67.0,-1105.3,23.8,0.0985,0,46074.2,43831,middle region seed 2; clk_root 66.0 ps
cpe_top-place-1-middle-s3,cpe_top,place,-38.0,-733.7,22.8,0.0983,0,46110.7,44131,middle region seed 3; clk_root 61.2 ps
cpe_top-place-1-tall,cpe_top,place,-103.3,-4808.2,22.5,0.0989,0,46436.0,47166,middle region 240 um; clk_root 32.0 ps
cpe_top-place-1-regfile,cpe_top,place,-43.6,-597.9,23.3,0.0982,0,46134.3,44398,middle and north with u_regfile; clk_root -43.6 ps clk_quarter -34.8 ps
cpe_top-place-1,cpe_top,place,-39.7,-707.0,23.3,0.0968,0,46091.0,43943,middle and north with u_clocks; clk_root 65.4 ps
cpe_top-place-1-clocks-s2,cpe_top,place,-38.2,-506.2,23.6,0.0947,0,46120.6,44149,kept regions seed 2; clk_root 76.2 ps
cpe_top-place-1-clocks-s3,cpe_top,place,-41.7,-1199.9,21.6,0.0996,0,46086.7,43783,kept regions seed 3; clk_root 69.2 ps
cpe_lane-place-2,cpe_lane,place,13.8,0.0,4.4,0.0990,0,2647.8,15475,committed lane RTL; routes on M2 to M6; clk_half 74.7 ps
cpe_lane-place-2-s2,cpe_lane,place,29.7,0.0,4.3,0.0993,0,2676.2,15683,seed 2; clk_half 133.3 ps
cpe_lane-place-2-s3,cpe_lane,place,8.8,0.0,4.2,0.0994,0,2644.9,15438,seed 3; clk_half 107.8 ps
cpe_top-place-2,cpe_top,place,-13.2,-13.2,19.8,0.0972,0,46401.0,45691,lane views of cpe_lane-place-2; routes on M2 to M7; clk_root 38.9 ps clk_quarter 12.7 ps; miss is scan_in to lane
cpe_top-place-2-s2,cpe_top,place,-3.2,-3.2,24.8,0.0948,0,46231.5,44483,seed 2; clk_root 62.1 ps clk_quarter 9.5 ps
cpe_top-place-2-s3,cpe_top,place,-25.0,-25.0,25.5,0.0970,0,46158.0,43951,seed 3; clk_root 49.0 ps clk_quarter 4.5 ps
cpe_lane-place-3,cpe_lane,place,15.7,0.0,4.8,0.0994,0,2835.9,16550,RTL of 44c461c synthesized in scratch; clk_half 153.3 ps
cpe_lane-place-3-s2,cpe_lane,place,9.5,0.0,10.3,0.0986,0,2800.2,16253,seed 2; clk_half 34.8 ps
cpe_lane-place-3-s3,cpe_lane,place,37.0,0.0,15.3,0.0995,0,2820.6,16428,seed 3; clk_half 164.0 ps
cpe_top-place-3,cpe_top,place,-36.7,-471.1,25.3,0.0960,0,48784.1,44965,RTL of 44c461c; clk_root 17.8 ps; misses are pilot_symbols to snapshot_count
cpe_top-place-3-s2,cpe_top,place,-48.2,-497.6,25.4,0.0956,0,48772.2,44920,seed 2; clk_root 8.4 ps
cpe_top-place-3-s3,cpe_top,place,-45.1,-478.9,10.7,0.0957,0,48795.0,45018,seed 3; clk_root 12.5 ps
cpe_lane-cts-1-leaf,cpe_lane,cts,19.4,0.0,10.0,,,2932.6,17603,SRAM clock pins on the nearest leaf net; 1044 hold buffers; SRAM rclk at 245.4 ps SS
cpe_lane-cts-1,cpe_lane,cts,16.7,0.0,9.7,,,2898.0,17133,own buffer per SRAM on the gated root net; 552 hold buffers; clk_root 182.9 ps clk_half 120.4 ps SS
cpe_lane-route-1,cpe_lane,route,21.7,0.0,10.3,0,0,2902.2,17182,extracted; 49 more hold buffers on global routes; sign-off 23.4 ps setup SS 10.2 ps hold FF; fails crossings mutants ir
cpe_lane-route-2-before,cpe_lane,route,18.2,0.0,8.5,0,0,3008.0,18038,ANGLE_BITS 7 in a scratch synthesis; hold at FF 10.1 ps on global routes and 8.5 ps extracted
cpe_lane-route-2,cpe_lane,route,18.2,0.0,12.0,0,0,3020.6,18207,ANGLE_BITS 7; one more repair on extracted wires; 169 more cells
cpe_lane-route-3-u489,cpe_lane,route,15.5,0.0,12.5,0,0,2903.1,17235,ANGLE_BITS 6; M5 straps over the SRAMs; core at 48.9%: 48.3% floorplan 52.4% placed 54.0% routed; drop 0.449% VDD
cpe_lane-route-3-6bit,cpe_lane,route,24.6,0.0,12.1,0,0,2905.5,17293,ANGLE_BITS 6; core at 49.4% with half a site step for rounding: 49.3% floorplan 53.5% placed 55.1% routed
cpe_lane-route-3-outline,cpe_lane,route,20.4,0.0,10.2,0,0,3119.4,19191,ANGLE_BITS 7; 49.5% floorplan 53.5% placed 54.8% routed; drop 0.365% VDD; straps on the die edge made M5 supply pins
cpe_lane-route-3,cpe_lane,route,20.4,0.0,10.2,0,0,3119.4,19191,ANGLE_BITS 7; straps span the SRAMs' supply pins; drop 0.386% VDD 0.347% VSS; sign-off passes at 26.7 ps setup SS 10.0 ps hold FF
cpe_top-place-4,cpe_top,place,45.8,0.0,24.2,,0,55927.8,47840,ANGLE_BITS 7; scan ports at 10% in func mode; retimed on the placed database (was -66.1 ps on scan_in to u_lane[7])
cpe_top-cts-1-rvt,cpe_top,cts,-13.6,-676.7,2.0,,,55820.2,47377,spine with RVT trees below the taps; hold buffers on the inputs into the lanes cost their setup
cpe_top-cts-1-lvt,cpe_top,cts,-0.9,-2.3,2.0,,,55690.8,45586,LVT trees below the taps
cpe_lane-route-4,cpe_lane,route,17.5,0.0,12.3,0,0,3128.6,19316,constraints read again on each set of wires; sign-off passes at 23.7 ps setup SS 12.3 ps hold FF
cpe_top-route-1,cpe_top,route,0.5,0.0,3.3,0,0,55965.3,48589,first routed top (LVT trees); 6 SE pins at 490 ps against 320
cpe_top-route-2,cpe_top,route,,,,0,,,,stopped in detailed routing: whole-design repair at the tree crowded the middle region (2724 violations at iteration 5)
cpe_top-route-3,cpe_top,route,1.2,0.0,3.6,0,0,56070.3,49942,scan-enable tree repaired alone; sign-off stopped on spine nets named as their buffers; a copied gate's SE at 367 ps
cpe_top-route-4,cpe_top,route,-0.2,-0.4,0.2,0,0,55994.1,,test-mode net repaired too; constraints read before routing aimed hold 15 ps wide of the sign-off's (-15.3 ps FF there); 9 slew pins
cpe_top-route-5,cpe_top,route,-0.2,-0.2,2.7,0,0,,,SLVT trees and constraints read again; -104.7 ps on global routes mended to -13.1; 42 slew pins in the lane channels; the ECO patch made 62
cpe_top-route-6,cpe_top,route,0.1,0.0,4.3,0,0,55992.3,49078,soft blockages in the lane channels; sign-off -2.9 ps setup SS on inputs into lane 3 and 2.89% IR at the lookback SRAMs
cpe_top-route-7,cpe_top,route,4.2,0.0,4.2,0,0,56195.8,51445,M5 straps over the lookback SRAMs; 88 RVT cells swapped to LVT by the ECO stage
cpe_top-route-8,cpe_top,route,5.0,0.0,4.8,0,0,56199.2,51214,M8 and M9 straps every 10.8 um; 115 RVT cells swapped to LVT; sign-off passes at 1.3 ps setup SS 4.4 ps hold FF and 1.60% drop
cpe_lane-route-5,cpe_lane,route,10.0,0.0,10.4,0,0,,,pin-arrival budget 50/38 ps as inter-clock uncertainty; clk_half balanced at its pin; lockup latches; sign-off +13.3 ps setup SS +10.1 ps hold FF
cpe_lane-route-6,cpe_lane,route,4.9,0.0,12.2,0,0,3151.3,19295,pin-arrival budget 55/40 ps; sign-off +7.7 ps setup SS +12.1 ps hold FF
cpe_top-route-9,cpe_top,route,5.0,0.0,6.2,0,0,,,lockup latches; clock gates behind feed buffers; flat -0.3 ps hold FF (4 ends); pin arrival 57.5 ps SS
cpe_top-route-10,cpe_top,route,0.0,0.0,1.0,0,0,,,root head delay in BUFx6f; flat -8.3 ps hold FF on inputs into lanes 2 and 3; pin arrival 49.7 ps SS 35.7 ps FF
cpe_top-route-11,cpe_top,route,5.0,0.0,10.8,0,0,56364.8,53261,guard bands 5 ps setup 10 ps hold; flat +5.1 ps setup SS +2.6 ps hold FF; pin arrival 50.8 ps SS 36.1 ps FF
release-1,both,signoff,2.0,0.0,1.1,0,0,,,make signoff from a clean checkout of bb88d10 in 45 min 45 s; SIGNOFF PASS at both levels; flat hold -4.9 ps FF and pin arrival 56.9/40.9 ps at lane 3
cpe_top-route-12,cpe_top,route,5.1,0.0,10.0,0,0,,,middle region kept off the spine column (lane 3's tap had been moved 25 um from its pin); flat +1.8 ps setup SS +2.4 ps hold FF; pin arrival 56.5 ps SS 41.1 ps FF at lane 4; not a clean run
cpe_top-route-12-trim,cpe_top,eco,5.1,0.0,10.0,0,0,56113.9,50403,ECO stage trims the spine at each lane's pins on the routed wires; one BUFx3 ahead of clk_half at lanes 4 to 7; every lane within 3.1 ps; scratch folder
release-2,both,signoff,3.3,0.0,8.3,0,0,,,make signoff from a clean checkout of 108e986 in 71 min 31 s; SIGNOFF PASS at both levels; every own check passes; flat +4.6 ps setup SS +2.3 ps hold FF; pin arrival 45.1 ps SS 32.8 ps FF
release-2-repeat,both,signoff,3.3,0.0,8.3,0,0,,,make signoff from a clean checkout of 73ee751 in 71 min 34 s; identical GDS; SIGNOFF PASS at both levels with the record check; scan shift rule missing (fixed in dbc0846) then passed
grade-1200-trial,both,signoff,-39.7,-5255.0,2.3,,,,,release 1.0's databases (73ee751) timed at 833.333 ps; lane -22.9 ps and top -39.6 ps by level; flat -39.7 ps on 1162 endpoints; 36 rx_ bits with a negative window
cpe_lane-route-6,cpe_lane,eco,5.0,0.0,-3.4,0,0,3270.3,20664,first build at 833.333 ps (b1be920); floorplan by utilization grew the die to 100.2 x 60.5 um (6061.5 um2 over the 6000 goal); sign-off otherwise passed
cpe_top-route-13,cpe_top,eco,5.1,0.0,2.8,0,0,58939.1,53986,on cpe_lane-route-6; flat -0.6 ps setup SS and -6.9 ps hold FF; domain skew 116.2 ps over 100
cpe_lane-route-7,cpe_lane,eco,5.0,0.0,-17.2,0,0,3270.3,20664,lane outline fixed at 95.04 x 60.48 um (6aa919f); sign-off hold -5.5 ps FF and -10.2 ps TT from cfg_lane_enable into clk_half registers; a routed balance trim of clk_half in a scratch folder cost 7.5 ps of setup and was dropped
cpe_top-route-14,cpe_top,eco,5.0,0.0,9.7,0,0,56205.6,51737,on cpe_lane-route-7; flat -0.8 ps setup SS and -6.2 ps hold FF; domain skew 104.4 ps over 100
cpe_lane-route-8,cpe_lane,eco,5.2,0.0,11.5,0,0,3247.1,20412,30 ps minimum delay on every control input; sign-off hold in shift mode -1.2 ps on sync_phase[1]
cpe_lane-route-9,cpe_lane,eco,6.8,0.0,11.5,0,0,3245.6,20390,30 ps minimum on rst_n and cfg_lane_enable only (df8beaf); sign-off passes but for the record check (setup +6.9 ps hold +2.3 ps); flat lane +6.8 ps setup +2.7 ps hold
cpe_top-route-16,cpe_top,eco,-4.1,-12.2,-3.1,0,0,56450.3,54476,on cpe_lane-route-9; the spine trim put a BUFx3 ahead of lane 2's clk_root pin and cost its ports
cpe_top-route-17,cpe_top,eco,5.0,0.0,6.7,0,0,56450.3,54475,only clk_half waits in the trim (5efa108); sign-off setup -0.5 ps into lane 6; flat -3.0 ps setup SS and -0.6 ps hold FF; pin arrival 51.6 ps SS 38.1 ps FF at lane 2; domain skew 83.2 ps
cpe_top-route-18,cpe_top,eco,8.1,0.0,6.7,0,0,56450.3,54475,ECO swaps within 10 ps (e298bc2); sign-off slack +4.5 ps setup +2.2 ps hold; flat +0.1 ps setup SS and -0.6 ps hold FF on 11 inputs into lane 1
cpe_lane-route-10,cpe_lane,eco,8.2,0.0,10.9,0,0,3252.7,20401,west input registers on 13 BUFx8 of their own beside the leaves; the same depth as before, so 127 of 148 rx inputs kept two hold buffers; not kept
cpe_lane-route-11,cpe_lane,eco,10.6,0.0,12.7,0,0,3246.6,20433,the same two levels above the leaves (11 BUFx8); 87 of 148 rx inputs still carried two hold buffers, the new buffers as slow as the two levels they skip; not kept
cpe_lane-route-12,cpe_lane,eco,5.2,0.0,5.8,0,0,3263.3,20617,the same with 20 BUFx12f for clusters of 8; rx setup fell to -7.2 ps by the router, 55 inputs kept two or three hold buffers and clk_half ended 18 ps after clk_root; not kept
cpe_top-route-19,cpe_top,eco,8.1,0.0,6.7,0,0,56450.3,54475,the router's repair on extracted wires once more after the ECO swaps; it added no cell, so hold into lanes 0 and 1 stayed at 6.7 ps; not kept
cpe_lane-route-13,cpe_lane,eco,2.5,0.0,12.5,0,0,3279.1,20727,hold repaired with SLVT buffers only and the 148 flops behind rx_ swapped to SLVT at placement (repair took most back to RVT); rx hold at FF 18.0 ps at least; not kept
cpe_top-route-20,cpe_top,eco,10.0,0.0,11.7,0,0,56287.1,52661,on cpe_lane-route-13; hold into every lane kept at 10 ps or more; flat +5.7 ps setup SS and +3.7 ps hold FF; domain skew 107.7 ps (lane 7's SRAM read clock 442.5 ps); pin arrival 54.3 ps SS 39.9 ps FF at lane 3; not kept
cpe_lane-route-14,cpe_lane,eco,12.1,0.0,12.5,0,0,3281.5,20787,the same with the SLVT flops behind rx_ kept by dont_touch (d9fa611); rx setup at SS 24.1 ps at least and hold at FF 14.1 ps; SLVT 18.2%
cpe_top-route-21,cpe_top,eco,10.0,0.0,11.1,0,0,56091.9,50418,on cpe_lane-route-14 (d9fa611); hold into lanes 0 and 1 15.1 and 14.7 ps by the views; flat +2.9 ps setup SS and +4.4 ps hold FF; domain skew 87.2 ps; pin arrival 51.9 ps SS 37.5 ps FF at lane 3; crossing skew 37.2 ps; insertion 554.3 and 570.1 ps
release-3,both,signoff,4.5,0.0,2.2,0,0,,,make signoff from a clean checkout of e298bc2 at both grades; SIGNOFF PASS at all four configurations; flat +0.1 ps setup SS and -0.6 ps hold FF into lane 1 at 1.2 GHz
release-4,both,signoff,6.5,0.0,10.6,0,0,,,make signoff from a clean checkout of 953dfca at both grades; SIGNOFF PASS at all four configurations (top at 1.2 GHz given); every own check passes; flat +2.9 ps setup SS and +4.4 ps hold FF; pin arrival 51.9/37.5 ps at lane 3
cpe_lane-route-15,cpe_lane,route,6.7,0.0,11.6,0,0,3324.0,21053,spare clusters of 17 cells; shift-mode constraints give rst_n and cfg_lane_enable 30 ps and the repair sees SS and FF in shift mode too; hold at FF 11.6 ps in both modes
cpe_lane-route-16,cpe_lane,route,11.5,0.0,11.8,0,0,3343.4,21221,SRAM lead set at the tree to 50 ps (98.9 and 101.4 ps before; 47.3 and 49.5 ps after)
cpe_top-route-22,cpe_top,eco,10.0,0.0,10.0,0,0,57215.2,52943,on cpe_lane-route-16; 44 spare clusters (792 cells) with one anchor a slip counter; no tap gates; trim leaves clk_root 15.1 and 12.9 ps early at lanes 2 and 3
cpe_top-route-23,cpe_top,cts,,,,,,,,tap gates; failed at the tree stage: the half trunk was taken off and its report asked for a deleted pin (STA-0104)
cpe_lane-route-17,cpe_lane,route,15.2,0.0,11.7,0,0,,,16-cell clusters (e80708b); SRAM lead 50.1/50.8 ps at the tree and 40.1/40.2 ps routed; lane flat +15.6/+11.7 ps; domain skew 44.7 ps
cpe_top-route-24,cpe_top,eco,10.0,0.0,10.4,0,0,,,on cpe_lane-route-17; tap gates; 53 clusters (848 cells) two at each slip counter; flat +8.7 ps setup SS and +6.4 ps hold FF; pin arrival 22.5 ps SS and 12.9 ps FF; trial frozen PASS with 369 nets rerouted
seed-2,cpe_lane,route,2.9,0.0,10.0,0,0,,,place_seed 2 in the lane (28315db); SRAM leads 64.2/70.4 ps before and 52.1/48.7 ps routed; lane domain skew 61.1 ps and the top's with it 73.5 ps
cpe_lane-route-18,cpe_lane,route,6.8,0.0,11.8,0,0,3339.5,21122,SRAM lead target 60 ps at the tree with the buffer sized last (28315db); 59.4/59.6 ps at the tree and 47.3/47.3 ps routed; lane flat +7.4/+11.8 ps; domain skew 52.6 ps; lane sign-off at 1.2 GHz setup +9.3 ps hold +11.6 ps in both modes
cpe_top-route-25,cpe_top,eco,10.0,0.0,10.2,0,0,,,on cpe_lane-route-18; spare census fails with one register 20.1 um from its nearest cluster
cpe_top-route-26,cpe_top,eco,10.1,0.0,10.8,0,0,57691.7,57795,spares aimed at 18.5 um (b8d9703); 54 clusters and 864 spares 1.50% farthest register 18.1 um; 6092 hold buffers; 11258 rebuilt cells; trial frozen PASS with 342 nets rerouted
cpe_top-place-27,cpe_top,place,-158.5,-1564.2,23.0,,0,56592.8,47402,repaired register file (af3fba4); the root reset in the tracker's group select (C-28); route stage stopped at -170.3 ps after repair on global routes
cpe_top-place-28,cpe_top,place,,,,,,,,tracker fix (ea42119); 346 cells over macros; one moved south of lane 3 into the blocked channel and the spare stage stopped with a register 99.6 um from every free point
cpe_lane-route-19,cpe_lane,eco,16.5,0.0,10.7,0,0,3355.7,21347,macro exits into free rows only (76e8648); lane sign-off at 1.2 GHz +15.1/+10.5 ps and flat +16.2/+10.7 ps; spare census 320 spares 1.50% farthest 18.0 um
cpe_top-route-27,cpe_top,eco,10.0,0.0,12.0,0,0,57469.8,55480,release run 6 (a44d722); place +103.4 ps; sign-off at 1.2 GHz +3.1/+11.8 ps; flat +1.6/+6.8 ps; spare census fails with one anchored cluster of slip counter 5 outside the middle region
cpe_top-route-28,cpe_top,eco,10.0,0.0,10.8,0,0,57490.1,55822,release run 7 (958a7d6); anchored spare clusters kept in their region; census passes; sign-off at 1.2 GHz misses setup by 2.7 ps on pilot_symbols into quadrant_prev where the router reads +10.0 ps
cpe_top-route-29,cpe_top,eco,12.8,0.0,10.8,0,0,57490.1,55822,release run 8 (78bfabc); ECO swaps within 20 ps (677 cells to LVT); sign-off at 1.2 GHz +0.3/+5.8 ps; flat +14.4/+4.8 ps; pin arrival 22.6 ps SS and 12.9 ps FF
cpe_top-route-30,cpe_top,eco,14.3,0.0,11.0,0,0,57206.7,52968,release run 9 (61db4af); C-29 repair; 846 cells to LVT; lane byte-identical to release run 8; sign-off at 1.2 GHz +16.0/+10.9 ps; flat +17.5/+8.3 ps; repair cells 9583 -> 3620 and hold buffers 6088 -> 4984 by instance name against route-29

run,date,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,commit
001a,2026-12-20,l2_slice,cts,-43.3,-1456,5.6,,,7641,384f93b+
001b,2026-12-20,l2_slice,cts,-53.9,-2202,7.8,,,7644,384f93b+
001e,2026-12-20,l2_slice,cts,-47.0,-1912,8.6,,,7581,384f93b+
001f,2026-12-20,l2_slice,cts,-40.1,-2733,5.9,,,7564,384f93b+
002a,2026-12-20,l2_slice,global route,-39.4,,,102,,7693,384f93b+
002b,2026-12-20,l2_slice,global route,-31.8,,,104,,7666,384f93b+
002c,2026-12-20,l2_slice,global route,-31.3,,,29,,7669,384f93b+
002d,2026-12-20,l2_slice,global route,-26.6,,,53,,7637,384f93b+
002e,2026-12-20,l2_slice,global route,-48.0,,,20,,7697,384f93b+
003,2026-12-20,l2_slice,global route,-10.7,-109,10.0,46,,7646,384f93b+
004,2026-12-20,l2_slice,sign-off,1.5,0,5.3,46,0,7646,1e9162c+
005,2026-12-20,l2_slice,sign-off,5.0,0,10.1,44,0,7722,1e9162c+
006a,2026-12-20,siargao_l2,placement,-296.8,-120833,21.0,,,,ce3a876
006b,2026-12-20,siargao_l2,placement,-212.3,-281343,27.3,65384,,21054,ce3a876+
006c,2026-12-20,siargao_l2,placement,-267.2,,,14801,,,ce3a876+
007a,2026-12-20,siargao_l2,placement,-233.8,,,,,,ce3a876+
007b,2026-12-20,siargao_l2,placement,-223.9,,,15123,,,ce3a876+
007c,2026-12-20,siargao_l2,placement,-132.4,-12028,22.7,26877,,24397,db86b3d+
007d,2026-12-20,siargao_l2,placement,-154.5,-35217,22.1,116081,,,cde1dc5+
007e,2026-12-20,siargao_l2,placement,-130.8,-52681,21.8,24063,,24335,cde1dc5+
008,2026-12-20,l2_slice,final (scratch),-0.7,,,1509 edges congested,0,,ec82828+pdn
009,2026-12-20,l2_slice,sign-off slack (grid of run 008),-1.9,-3.7,9.9,,0,,f060f42
010,2026-12-20,l2_slice,sign-off,8.9,0,9.3,,0,7737,d912632+
011a,2026-12-20,siargao_l2,placement,-50.5,-3304,,,,,2bfdc3f+
011b,2026-12-20,siargao_l2,placement,-89.5,-893,,,,,2bfdc3f+
011c,2026-12-20,siargao_l2,placement,-63.4,-464,,,,,2bfdc3f+
011d,2026-12-20,siargao_l2,placement,-92.1,-491,,,,,2bfdc3f+
011e,2026-12-20,siargao_l2,placement,-75.0,-1325,21.8,,,,668d853
012,2026-12-21,siargao_l2,routed (trial netlist of 007e),-385.4,,,27225,0,,82fb752+
013a,2026-12-21,siargao_l2,detailed route stopped after 6 passes,-310.0,-172937,,25296,5729,,be348c1
013b,2026-12-21,siargao_l2,routed and GDS,-139.4,-38661,1.1,25296,0,,4caba89
013c,2026-12-21,l2_slice,sign-off PASS (clean checkout),8.9,0,9.3,,0,7737,223cb7e
014a,2026-12-21,siargao_l2,placement,-90.7,-766,5.8,,,,c1bb2c0
014c,2026-12-21,siargao_l2,placement (fences for each half),-365.0,-95429,,,,,c1bb2c0+
014d,2026-12-21,siargao_l2,placement,-49.6,-77,6.0,,,,c1bb2c0+
014e,2026-12-21,siargao_l2,placement,-35.0,-170,6.0,,,,23237e2
014f,2026-12-21,siargao_l2,placement,-24.9,-53,13.9,,,,35c8305
015a,2026-12-21,siargao_l2,routed and GDS,-165.5,-91665,-46.9,24304,0,,35c8305
015b,2026-12-21,siargao_l2,repair stage on the routed top and GDS,-73.4,-63391,1.9,24304,0,,4f96816
015c,2026-12-21,l2_slice,sign-off PASS (clean checkout),8.9,0,9.3,,0,7737,c1bb2c0
016a,2026-12-21,siargao_l2,repair stage on the routed top and GDS (reset fixes RV-1 RV-2),-40.5,-6617,5.9,17662,0,,2198d2a
016b,2026-12-21,siargao_l2,repair stage with clock gates cloned into groups of 64 (not kept),-42.2,-6594,5.2,19661,0,,2198d2a+
016c,2026-12-21,siargao_l2,repair stage failed: router left 26 violations on 10816 rerouted nets,-84.3,-4764,,,26,,f6af127
016d,2026-12-21,siargao_l2,repair stage by sizing only and GDS,-85.6,-18055,7.8,,0,,f6af127+
016e,2026-12-21,l2_slice,sign-off PASS,8.9,0,9.3,,0,7737,2198d2a
016f,2026-12-21,siargao_l2,repair stage by sizing only and GDS (stage loads whenever free),-76.8,-3415,5.3,23128,0,,661775d
017a,2026-12-21,l2_slice,sign-off PASS (GDS written again),8.9,0,9.3,,0,7737,9105cdc
017b,2026-12-21,siargao_l2,whole sign-off run stopped at the landing in its port audits,-87.0,-1787,4.6,,1832,,9105cdc
017c,2026-12-21,l2_slice,sign-off FAIL: grid with two-cut vias at 1.35 um (drop 0.49%; not kept),15.7,0,9.6,,0,7733,9105cdc+
017d,2026-12-21,l2_slice,sign-off checks with --only: two-cut vias at 0.675 um,16.5,0,9.8,,0,,9105cdc+
017e,2026-12-21,l2_slice,sign-off PASS (two-cut grid at 0.675 um),16.5,0,9.8,,0,7755,12fa020
017f,2026-12-21,siargao_l2,repair stage and GDS on the slice of run 017e,-74.6,-52537,-1.6,23122,0,,12fa020
017g,2026-12-21,siargao_l2,crossings with --only on the top of run 017f (pass),,,,,,,12fa020
018a,2026-12-22,l2_slice,sign-off PASS (built again from its floorplan),16.5,0,9.8,,0,7755,d3ce3ea
018b,2026-12-22,siargao_l2,repair stage and GDS with fill beside the cells only,-74.2,-51578,-1.6,24162,0,,ca81d8c
018c,2026-12-22,siargao_l2,whole sign-off run FAIL (n-wells with no tap; stale clocks row),-113.6,-20590,-2.5,,0,,d3ce3ea
018d,2026-12-22,siargao_l2,trial: design-rule repair after timing repair in the repair stage (not kept),-402.8,-139815,-19.7,,0,,d3ce3ea+
018e,2026-12-22,siargao_l2,trial: design-rule repair before timing repair in the repair stage (not kept),-197.0,-14111,3.5,,0,,d3ce3ea+
019a,2026-12-22,siargao_l2,repair stage and GDS with output buffers and repair after placement; fill joined to taps,-62.2,-1101,6.2,24965,0,,433eef2
019b,2026-12-22,siargao_l2,whole sign-off run FAIL on a stale routing row alone,-58.9,-2054,2.7,,0,,8271f28
020a,2026-12-22,siargao_l2,repair stage and GDS with the new grid and scan port trees,-27.4,-710,5.3,14327,0,,cbfba37+
020b,2026-12-22,siargao_l2,sign-off checks slack/electrical/ir on 020a (VDD_GFX grid in pieces),-82.2,-1196,2.8,,,,cbfba37+
020c,2026-12-22,siargao_l2,repair stage with the clamp nets kept from repair (not kept alone),-70.9,-24628,6.1,8890,0,,a2bed63
020d,2026-12-22,siargao_l2,repair stage and GDS with the clamps at their slice pins,-23.5,-303,5.1,17855,0,,d08fc96
020e,2026-12-22,l2_slice,sign-off PASS (built again from a clean build folder),16.5,0,9.8,,0,7755,d08fc96
021a,2026-12-23,l2_slice,GDS and views of the repaired RTL (placed 65.9%),-5.4,-6,9.1,,0,8413,7caaf05
021a,2026-12-23,siargao_l2,repair stage and GDS on the slice of 021a,-161.9,-920,4.6,24026,0,,7caaf05
021c,2026-12-23,l2_slice,placement without kept timing-driven changes; global route failed (GRT-0116),,,,,,,4e4c7cb+
021d,2026-12-23,l2_slice,repair stage with two rounds of late port registers and the regular-threshold delay buffer,2.1,0,9.1,,0,,6ced1ca
021b,2026-12-23,siargao_l2,repair stage and GDS on the slice of 021d,-193.7,-208319,1.0,31306,0,,7ea120f
021e,2026-12-23,siargao_l2,repair stage with slew and load repair first,-164.2,-4568,3.0,31306,0,,26a8ec9
021f,2026-12-23,l2_slice,sign-off FAIL (design; gatesim; mutants; power; ir; clocks port skew 45.4 ps),,,,,0,,26a8ec9
021g,2026-12-23,l2_slice,repair stage with delays held to the port skew bound (sign-off setup +8.2),-0.5,-1,9.1,,0,8413,2d0608c
021h,2026-12-23,siargao_l2,repair stage and GDS on the views of the slice of 021g,-162.7,-3191,5.5,,0,,2d0608c
021i,2026-12-23,l2_slice,sign-off FAIL on mutants alone (24 of 30); setup +8.2 and hold +8.9,8.2,0,8.9,,0,8413,a19972b
021j,2026-12-23,siargao_l2,sign-off checks slack/electrical/ir/power on 021h,-206.4,-4638,5.4,,,,a19972b
021k,2026-12-23,siargao_l2,whole sign-off on 021h: FAIL on levels (slice GDS merged again after 021i); ir slack electrical open,-206.4,-4638,5.4,,,,e22d641
022a,2026-12-23,l2_slice,GDS and views of the held-client RTL (placed 66.9%),-8.5,-25,9.7,,0,8514,05a9316
022a,2026-12-23,siargao_l2,repair stage and GDS with the client requests on kept wires,-211.9,-2679,5.1,,0,,c9227fb
022b,2026-12-23,siargao_l2,repair stage with a buffering step of a few cells (no change),-211.9,-2679,5.1,,0,,fd3253a
022c,2026-12-23,siargao_l2,repair stage and GDS built again without that step,-211.9,-2679,5.1,,0,,c778f10
022d,2026-12-23,l2_slice,sign-off FAIL on slack alone (-4.9 ps); mutants 27 of 30,-4.9,-6,9.2,,0,8514,c778f10
022e,2026-12-23,siargao_l2,sign-off checks slack/electrical/clocks on 022c,-139.3,-1909,3.9,,,,c778f10
022f,2026-12-23,siargao_l2,sign-off checks power/ir on 022c beside the slice run 022d,,,,,,,c778f10
023a,2026-12-23,l2_slice,GDS and views with the request buffer before S0 (placed 66.2%),20.0,0,9.4,,0,,d24a776
023b,2026-12-23,siargao_l2,repair stage with the request climbs ending at the spine's edge and repair of the whole design (34 router violations in the routed repair; discarded),-215.5,-275345,-28.0,,34,,d24a776+
023c,2026-12-23,siargao_l2,repair stage and GDS with repair of the climbs' buffer nets alone,-81.7,-1154,4.5,,0,,9194ba9
023d,2026-12-23,l2_slice,sign-off checks slack/electrical/clocks on 023a,27.1,0,9.2,,,,d24a776
023e,2026-12-23,siargao_l2,sign-off checks slack/electrical on 023c (stopped in its port audit),-52.2,,2.9,,,,9194ba9
023f,2026-12-23,siargao_l2,climbs with three times the spacing on M5 to M7: global routing failed at the pins,,,,2641,,,11cddef+
023g,2026-12-23,siargao_l2,climbs with twice the spacing on M7: global routing failed at the pins,,,,2761,,,11cddef+
023h,2026-12-23,l2_slice,whole sign-off FAIL on record alone (recorded figures of 022d),27.1,0,9.2,,0,,11cddef
023i,2026-12-24,l2_slice,whole sign-off PASS; mutants 26 of 30 and 17 of 20,27.1,0,9.2,,0,,7195122
023j,2026-12-24,siargao_l2,whole sign-off killed by the out-of-memory handler beside run 023i,,,,,,,7195122
023k,2026-12-24,siargao_l2,sign-off without drc: setup slew and drop fail (listed); 18 checks pass; nine had not ended at the hand-in,-52.2,-1033,2.9,,,,7195122
024a,2026-12-24,l2_slice,GDS and views with write owners and failed parked loads (placed 69.1%),2.8,0,9.8,,0,9238,ca5edcc
024b,2026-12-24,siargao_l2,GDS with the new slice and M7 at 5.4 um over the outer south columns,-150.1,-3187,5.0,,0,24076,22b4695
024c,2026-12-24,l2_slice,whole sign-off PASS with --record; mutants 26 of 30 and 17 of 20,7.6,0,9.7,,0,9140,a12bbf9
024d,2026-12-24,siargao_l2,whole sign-off run not ended at the hand-in; setup output budget slew and VDD_SOC drop fail; slices counted at 0 W,-115.5,-2584,,,0,,17c430c
025a,2026-12-24,siargao_l2,routed repair rounds alone on 024b's filled routed top in place of the repair stage (scratch script),-162.0,-75311,5.1,,0,,306202f
025b,2026-12-24,siargao_l2,nets over 40 um on M4-M7 from 024b's clock tree: detailed routing left 849005 violations,,,,,849005,,306202f
025c,2026-12-24,siargao_l2,nets over 120 um on M4-M7 from 024b's clock tree: repair stage ended worse,-338.5,-10555,,,0,,306202f
025d,2026-12-24,siargao_l2,nets over 80 um on M4-M7: detailed routing at 220 violations after 22 minutes; stopped,,,,,220,,306202f
025e,2026-12-24,siargao_l2,routed repair rounds after 024b's repair stage (scratch script),-58.5,-1482,5.9,,0,,306202f
025f,2026-12-24,siargao_l2,repair stage with new wires estimated at M2 and M3 (scratch script),-261.4,,,,,,306202f
025g,2026-12-24,siargao_l2,req_ready direct and port buffers over four rows: 1222 M7 shorts at the port rows; stopped,,,,,1298,,8635119
025h,2026-12-24,siargao_l2,req_ready direct: 29 router violations and no extraction in the repair stage,,,,,29,,8635119
025i,2026-12-24,siargao_l2,GDS with rounds of routed repair on 024b's netlist and placement,-37.4,-1438,5.7,,0,,7ab3789
025j,2026-12-24,siargao_l2,sign-off slack and electrical alone: setup output budget and slew open,-55.9,-1652,7.6,,,,7ab3789
026a,2026-12-24,l2_slice,whole sign-off SIGNOFF PASS with record (figures as 024c),7.6,,9.7,,0,,c76d271
026b,2026-12-24,siargao_l2,client pins and port bands over the whole south row: repair stage (scratch tree),-178.8,-4074,9.5,,0,,c76d271+
026c,2026-12-24,siargao_l2,repair stage of 025i with one buffer above each request-ready pin,-37.4,-1400,5.8,,0,,c76d271+
026d,2026-12-24,siargao_l2,026b with twice the M7 spacing on request climbs: stopped at floorplan,,,,,,,c76d271+
026e,2026-12-24,siargao_l2,GDS with request-ready buffers above the pin and beside far gates,-37.4,-1397,5.8,,0,,a6dbd2b
026f,2026-12-24,siargao_l2,whole sign-off: FAIL on a stale pending row; setup slew and drop open,-57.6,-1702,7.6,,0,,6c64638
027a,2026-12-25,siargao_l2,GDS: top of run 026e rebuilt on a new machine (d5db48e),-37.4,-1397,5.8,,0,,d5db48e
027b,2026-12-25,l2_slice,GDS and views with the loads-read outputs (placed 68.9%),9.6,0,11.2,,0,9153,daf84e1
027c,2026-12-25,siargao_l2,port load tables with 30 um port bands: 20 router violations at client 3's band edge; repair stage stopped at extraction,,,,,20,,ee6cbf3
027d,2026-12-25,siargao_l2,GDS with 34 um port bands,-58.8,-2279,7.0,,0,,ef14f3a
027e,2026-12-25,l2_slice,whole sign-off: SIGNOFF PASS,21.2,0,10.5,,0,9153,ef14f3a
027f,2026-12-26,siargao_l2,whole sign-off stopped before lvs routing and clocks ended: setup slew and drop open; 19 checks passed,-60.2,-1567,,,0,,ef14f3a
028a,2026-12-27,l2_slice,global route failed beside the two upper write-combining files (6157 tracks over),,,,6157,,,2e39540
028b,2026-12-27,l2_slice,global route failed at 145%; with the upper files apart it closes (49.6% of tracks),,,,,,,b7040a5
028c,2026-12-27,l2_slice,loads sent back from S2 with a 14-entry defer queue: global route failed (1942 over); 12 entries close,,,,1942,,,477c1ff
028e,2026-12-27,l2_slice,GDS and views,5.6,0,11.0,,0,22368,5bbab22
028f,2026-12-27,siargao_l2,GDS with the committed top flow,-27.7,-209,5.0,,0,283913,8e69df2
028g,2026-12-27,siargao_l2,GDS with port buffers above their pins and M7 pairs over the slices,-16.8,-34,6.1,,0,283720,e671d0a
028h,2026-12-27,l2_slice,whole sign-off stopped: bench compile over 60 minutes,,,,,,,8e69df2
028i,2026-12-27,siargao_l2,whole sign-off stopped: bench compile over 60 minutes,,,,,,,e671d0a
028j,2026-12-27,l2_slice,whole sign-off of run 028e: FAIL on one slew pin and mutants (22 of 30),9.9,0,10.8,,0,,8a74c40
028k,2026-12-27,siargao_l2,whole sign-off of run 028g,,,,,,,8a74c40
028l,2026-12-27,l2_slice,ECO stage of run 028e with 5% slew and load margins; sign-off parasitics electrical slack corners pass,5.6,0,11.0,,0,,6d8a872
028m,2026-12-27,l2_slice,whole sign-off of run 028e with the bench of 72f77c3: OPEN on one slew pin and mutants (25 of 30),9.9,0,10.8,,0,,72f77c3
028o,2026-12-27,l2_slice,sign-off mutants check alone on the bench of 756793f: 27 of 30 and 14 of 20 control,,,,,,,756793f
028p,2026-12-27,l2_slice,whole sign-off of run 028e with the bench of 756793f: OPEN on one slew pin,9.9,0,10.8,,0,,49b5c0a
028n,2026-12-27,siargao_l2,whole sign-off of run 028g (028k again): OPEN on setup and an output budget and slew and drop and levels,-37.1,-258.5,5.8,,0,,5bd8e61

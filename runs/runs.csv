run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
001,2026-12-24,working tree,xcm_bank,synth,,,,,,,20708
001,2026-12-24,working tree,xcm,synth,,,,,,,36110
002,2026-12-24,working tree,xcm_bank,gplace,-331.7,-51973.5,,,,2879.1,18835
002,2026-12-24,working tree,xcm_bank,place,-9.2,-132.5,,,,2876.7,18882
003,2026-12-24,working tree,xcm,gplace failed,,,,,,,
004,2026-12-24,working tree,xcm,place,-767.8,-455512.7,,,,4998.3,31792
006,2026-12-24,working tree,xcm_bank,place,-8.2,-99.4,,,,3174.6,21119
006,2026-12-24,working tree,xcm,place,-82.8,-29229.6,,,,5019.3,32019
006,2026-12-24,working tree,xcm,place,-68.8,-37926.8,,,,5021.0,31999
007,2026-12-24,working tree,xcm_bank,place,55.3,0.0,,0,,3202.0,21265
007,2026-12-24,working tree,xcm,place,0.9,0.0,,438016,,4931.7,30453
008,2026-12-24,working tree,xcm,place,-2.2,-2.2,,141491,,4871.1,29977
012,2026-12-24,3c55cbb,xcm_bank,cts,6.4,0.0,9.9,,,3620.2,25915
012,2026-12-24,3c55cbb,xcm_bank,groute,0.5,0.0,10.0,0,,3637.7,26148
012,2026-12-24,3c55cbb,xcm_bank,route (3 violations; stopped in filler placement),,,,,3,,
011,2026-12-24,working tree,xcm,place (trial global route),-2.1,-2.1,,10366,,4871.1,29977
013,2026-12-24,4de82eb,xcm_bank,cts,5.2,0.0,9.5,,,3611.4,25822
013,2026-12-24,4de82eb,xcm,place (fenced; trial global route on trial bank views),17.8,0.0,,36347,,5201.7,31624
014,2026-12-24,10729f7,xcm_bank,place,6.6,0.0,,,,3194.3,21188
014,2026-12-24,10729f7,xcm_bank,cts,10.0,0.0,9.8,,,3621.6,25970
014,2026-12-24,10729f7,xcm_bank,groute,1.3,0.0,10.0,0,,3633.6,26116
014,2026-12-24,10729f7,xcm_bank,final (routed; extracted parasitics),-9.7,-10.9,-0.2,,0,,
014,2026-12-24,10729f7,xcm,place (on bank views from run 013),-62.1,-2596.5,,,,5229.3,31848
015,2026-12-24,efd87ce,xcm_bank,groute (repair margins),27.3,0.0,14.6,0,,3727.0,27364
015,2026-12-24,efd87ce,xcm_bank,final (routed; extracted parasitics),25.5,0.0,4.1,,0,,
016,2026-12-24,7f4946c,xcm_bank,groute,33.3,0.0,14.6,0,,3726.0,27353
016,2026-12-24,7f4946c,xcm_bank,final (routed; extracted parasitics),22.5,0.0,7.7,,0,,
016,2026-12-24,2251245,xcm,place (strip cleared; timeout heads registered),-4.5,-7.7,,,,4934.8,30328
016,2026-12-24,fa85234,xcm,cts (gate feed tree),-44.3,-425.5,9.5,,,5723.4,38714
016,2026-12-24,dd19f3b,xcm,groute (5 rounds; repair at global route),-114.4,-1834.0,-4.1,17719,,6005.1,41702
017,2026-12-25,working tree,xcm,groute trial (run-016 clock-tree database; 10 rounds),,,,11850,,,
017,2026-12-25,working tree,xcm,cts (band 45 um; density 0.75),-16.5,-69.9,9.3,,,5760.7,38164
017,2026-12-25,working tree,xcm,groute first route (band 45 um; density 0.75; 10 rounds),,,,9921,,,
017,2026-12-25,working tree,xcm,groute first route (band 45 um; density 0.60; 10 rounds),,,,8378,,,
017,2026-12-25,working tree,xcm,cts (band 60 um; density 0.65),-31.8,-372.2,-10.5,,,5959.1,38921
017,2026-12-25,working tree,xcm,groute first route (band 60 um; density 0.65; 10 rounds),,,,8695,,,
017,2026-12-25,working tree,xcm,groute first route (band 45 um; vertical layers relaxed; 20 rounds),,,,10348,,,
017,2026-12-25,working tree,xcm,groute first route (band 45 um; bank M6 open; 10 rounds),,,,4937,,,
017,2026-12-25,74713a6,xcm,place (band 45 um; density 0.60),-28.9,-113.4,,,,5058.9,30742
017,2026-12-25,74713a6,xcm,cts,-83.1,-1279.0,9.4,,,5808.5,38561
017,2026-12-25,74713a6,xcm,groute (bank M6 open; 20 rounds; repair on placement parasitics),-504.6,-72022.3,-6.0,4109,,6132.3,42813
018,2026-12-25,74713a6,xcm,droute bounded at 3 passes on run 017's global route (scratch script),,,,,73591,,
018,2026-12-25,74713a6,xcm,final of the bounded route (fillers left out of area and cells),-644.0,-145685.6,-13.5,,73591,6132.3,42813
018,2026-12-25,working tree,xcm,place (trial G: spine logic closed out of the row channels),-1.8,-3.8,,,,5437.2,32514
018,2026-12-25,working tree,xcm,cts (trial G),-0.7,-0.7,8.6,,,6197.5,40516
018,2026-12-25,working tree,xcm,groute first route (trial G; 20 rounds),,,,57526,,,
018,2026-12-25,c72babd,xcm,place (channel under row 0),13.5,0.0,,,,5050.9,30583
018,2026-12-25,c72babd,xcm,cts (channel under row 0),-10.7,-105.1,9.7,,,5800.2,38482
018,2026-12-25,c72babd,xcm,groute (channel under row 0; 20 rounds; repair on placement parasitics),-247.0,-74364.3,-114.5,2482,,6022.9,41355
018,2026-12-25,c72babd,xcm,droute first pass of 64 allowed (channel under row 0; probe),,,,,84573,,
018,2026-12-25,c72babd,xcm,droute second pass of 64 allowed (channel under row 0; probe),,,,,46914,,
019,2026-12-25,3bf7d38,xcm,place (port buffers; mesh 2.0 um every 8 um),-2.9,-3.5,,,,5094.9,31181
019,2026-12-25,3bf7d38,xcm,cts,-4.4,-25.0,8.9,,,5820.5,38740
019,2026-12-25,3bf7d38,xcm,groute (20 rounds; repair on placement parasitics with the platform's clock wire),-284.3,-18674.4,-73.0,2867,,6125.8,42701
019,2026-12-25,3bf7d38,xcm,droute passes 1 to 4 of 5 (flow stage),,,,,32584,,
019,2026-12-25,c72babd,xcm,groute trial I (strip and 15 um shoulders closed at every legalization),-476.4,-71802.3,-27.0,3236,,6086.0,41700
019,2026-12-25,c72babd,xcm,groute trial K (timeout unit started in the band),-725.4,-122164.8,-18.3,3506,,6211.8,42044
019,2026-12-25,c72babd,xcm,groute trial K2 (I and K together),-500.5,-75745.3,-61.5,1210,,6274.4,42392
019,2026-12-25,52f9681,xcm,place trial L (flow with strip shoulders and timeout unit in the band),16.1,0.0,,,,5307.7,32134
019,2026-12-25,52f9681,xcm,cts trial L,-4.8,-11.2,8.9,,,6033.8,39664
019,2026-12-25,52f9681,xcm,groute trial L (first global route only),,,,2092,,,
020,2026-12-25,a8f2bfa,xcm,place (strip shoulders; timeout unit started in the band),16.1,0.0,,,,5307.7,32134
020,2026-12-25,a8f2bfa,xcm,cts,-4.8,-11.2,8.9,,,6033.8,39664
020,2026-12-25,a8f2bfa,xcm,groute (20 rounds; repair on placement parasitics),-408.1,-25923.2,-15.5,2092,,6417.0,44253
020,2026-12-25,a8f2bfa,xcm,droute bounded at 3 passes (flow stage),,,,,69310,,
020,2026-12-25,a8f2bfa,xcm,final (extracted parasitics; sign-off cell area without fillers),-253.0,-50848.1,-13.7,,69310,6256.4,
020,2026-12-25,5b8ab80,xcm,groute trial M (channel cells padded 20 sites; first global route only),,,,844,,,
020,2026-12-25,5b8ab80,xcm,place trial N (M and row 0's upper pins from channel 0/1),-23.5,-24.2,,,,5353.6,32427
020,2026-12-25,5b8ab80,xcm,cts trial N,-5.9,-19.1,8.9,,,6081.6,39921
020,2026-12-25,5b8ab80,xcm,groute trial N,-1161.8,-195470.1,-34.3,472,,6728.5,45587
020,2026-12-25,71944fd,xcm,place trial P (C5 with channel padding 10 sites),0.7,0.0,,,,5353.3,32426
020,2026-12-25,71944fd,xcm,cts trial P,-30.5,-699.1,9.3,,,6083.1,39967
020,2026-12-25,71944fd,xcm,groute trial P,-1724.5,-209466.2,-34.5,1411,,6621.6,45091
020,2026-12-25,71944fd,xcm,droute trial N first pass of three (flow stage; 6 threads),,,,,98789,,
023,2026-12-26,4a5d54a,xcm,gplace trial (regions for the reorder buffers; placer stopped at 1400 iterations with region overflow 0.97),,,,,,,
023,2026-12-26,facc155,xcm,place trial Q (density 0.33; R0 in the band; reset synchronizer at the strip's foot),-18.1,-30.8,,,,5545.4,33828
023,2026-12-26,facc155,xcm,cts trial Q,-46.5,-830.2,9.9,,,6283.2,41378
023,2026-12-26,facc155,xcm,groute trial Q with region adjustments (stopped: the band's tracks nearly all removed and M7 wrapped by GRT-0114),,,,,,,
023,2026-12-26,facc155,xcm,groute trial Q (without the band's reserve),-599.0,-147284.6,-27.4,323,,6803.9,46057
023,2026-12-26,facc155,xcm,groute trial R (Q with the band's reserve by obstructions),-660.6,-138569.7,-12.7,290,,6803.9,46057
023,2026-12-26,facc155,xcm,groute trial S (R with repair on global-route parasitics; stopped after 30 minutes of repair without progress),,,,290,,,
022,2026-12-26,4a5d54a,xcm_bank,place (clean checkout; make signoff),6.6,0.0,,,,3194.0,21188
022,2026-12-26,4a5d54a,xcm_bank,groute,33.3,0.0,14.6,,,3726.0,27353
022,2026-12-26,4a5d54a,xcm_bank,final (extracted),22.5,0.0,7.7,,0,,
022,2026-12-26,4a5d54a,xcm,place (clean checkout; make signoff),-23.5,-24.2,,,,5353.6,32427
022,2026-12-26,4a5d54a,xcm,cts,-5.9,-19.1,8.9,,,6081.6,39921
022,2026-12-26,4a5d54a,xcm,groute,-1161.8,-195470.1,-34.3,472,,6728.5,45587
022,2026-12-26,4a5d54a,xcm,droute bounded at 3 passes (98789 then 69817),,,,,69691,,
022,2026-12-26,4a5d54a,xcm,final (extracted parasitics; flow's timing),-928.1,-252095.8,-21.2,,69691,,
023,2026-12-26,facc155,xcm,droute trial R bounded at 3 passes (45571 then 16916; 6 threads),,,,,15866,,
023,2026-12-26,facc155,xcm,final trial R (extracted parasitics; flow's timing; sign-off: setup -639.9 ps at SS; 380 LVS shorts),-639.9,-130340.5,-2.4,,15866,,
024,2026-12-26,a2ef4a4,xcm_bank,place (clean checkout; make signoff; release run),6.6,0.0,,,,3194.0,21188
024,2026-12-26,a2ef4a4,xcm_bank,groute,33.3,0.0,14.6,,,3726.0,27353
024,2026-12-26,a2ef4a4,xcm_bank,final (extracted; sign-off SIGNOFF PASS),22.5,0.0,7.7,,0,,
024,2026-12-26,a2ef4a4,xcm,place (clean checkout; change C6),-18.1,-30.8,,,,5545.4,33828
024,2026-12-26,a2ef4a4,xcm,cts,-46.5,-830.2,9.9,,,6283.2,41378
024,2026-12-26,a2ef4a4,xcm,groute,-660.6,-138569.7,-12.7,290,,6803.9,46057
024,2026-12-26,a2ef4a4,xcm,droute bounded at 3 passes (45571 then 16916),,,,,15866,,
024,2026-12-26,a2ef4a4,xcm,final (extracted parasitics; flow's timing),-639.9,-130340.5,-2.4,,15866,,
025,2026-12-26,working tree,xcm,place trial T (stranded repeaters removed; S0 and commit in the band; stations on 1211 nets),-1.4,-1.6,,,,5648.4,33355
025,2026-12-26,working tree,xcm,groute trial T,-690.7,-71698.7,-37.0,756,,6652.6,44456
025,2026-12-26,working tree,xcm,place trial U (stations on the 363 lane; commit; tick and expiry acknowledge nets),-1.4,-1.6,,,,5723.9,33174
025,2026-12-26,working tree,xcm,groute trial U,-529.4,-46335.4,-2.0,631,,6772.1,44529
025,2026-12-26,working tree,xcm,place trial V (U with one track a slot),-1.4,-1.6,,,,5725.1,33186
025,2026-12-26,working tree,xcm,groute trial V,-615.5,-41034.8,-5.2,564,,6780.4,44561
025,2026-12-26,working tree,xcm,place trial W (stranded repeaters removed; S0 and commit in the band; no stations),-2.6,-5.2,,,,5598.9,31943
025,2026-12-26,working tree,xcm,cts trial W,-45.9,-416.5,9.8,,,6323.1,39343
025,2026-12-26,working tree,xcm,groute trial W,-209.7,-15619.2,-0.1,517,,6678.5,43408
025,2026-12-26,working tree,xcm,groute trial X (W with timing repair on global-route parasitics; setup repair -217.6 to -59.1 ps in its estimate; hold repair unfinished),,,,517,,,
025,2026-12-26,working tree,xcm_bank,eco trial E (run 024's bank; hold target 20 ps; 481 buffers; DRT-1231 retried on one net),22.4,0.0,13.4,,289,,
025,2026-12-26,working tree,xcm,groute trial Y (W with setup repair on global-route parasitics and hold repair on placement parasitics),-112.1,-1548.7,-0.1,517,,6712.1,43643
026,2026-12-26,working tree,xcm,route trial Y2 (trial Y's global route; detailed route to iteration 24; 282 violations after seven passes),,,,,37,,
026,2026-12-26,working tree,xcm,final trial Y (detailed route to iteration 6; extracted),-101.5,-4681.9,-7.5,,282,,
026,2026-12-26,working tree,xcm,eco trial E (repair pass on trial Y's route; stopped in its incremental route),-80.1,,15.0,,,,
026,2026-12-26,working tree,xcm,place trial Z (reorder buffers' registers in bit columns),-0.7,-0.7,,,,5623.3,31508
026,2026-12-26,working tree,xcm,cts trial Z,-43.3,-96.2,9.9,,,6337.7,38973
026,2026-12-26,working tree,xcm,groute trial Z (detailed route stopped at 20% of its first pass),-92.8,-1404.6,3.0,450,,6743.5,43671
026,2026-12-26,working tree,xcm,place trial M (MAX_WIRE_LENGTH 150),-1.4,-1.4,,,,5826.7,32635
026,2026-12-26,working tree,xcm,cts trial M,-14.5,-103.1,-24.8,,,6539.5,40018
026,2026-12-26,working tree,xcm,groute trial M,-96.2,-1507.8,-18.8,357,,6901.9,44041
026,2026-12-26,97797f3,xcm_bank,place (change C8; core width held at 154.656 um),80.9,0.0,,,,3168.5,21104
026,2026-12-26,97797f3,xcm_bank,cts,15.1,0.0,9.6,,,3581.6,25817
026,2026-12-26,97797f3,xcm_bank,groute,24.2,0.0,14.7,,,3677.4,27087
026,2026-12-26,97797f3,xcm_bank,final (extracted),28.5,0.0,5.2,,0,,
026,2026-12-26,working tree,xcm,eco trial Y2 (repair pass on trial Y2 route; 763 cells added; 2024 nets routed again; 10 violations on M8),-77.2,-2363.8,6.9,,10,,
026,2026-12-26,724b04f,xcm,place trial B (the top on the changed bank; the flow of commit 724b04f),-3.2,-11.6,,,,5821.1,32981
026,2026-12-26,724b04f,xcm,cts trial B,-17.9,-229.2,-25.4,,,6533.5,40353
026,2026-12-26,724b04f,xcm,groute trial B (detailed route stopped in its second pass; first pass 32909 violations),-100.5,-1437.1,-14.7,294,,6932.3,44710
026,2026-12-26,working tree,xcm,eco trial Y2 again with its detailed route held to M7 (stopped after ten passes),,,,,601,,
027,2026-12-26,c60179d,xcm_bank,place (clean checkout; make signoff; release run 1.1; 12 threads),80.9,0.0,,,,3168.5,21104
027,2026-12-26,c60179d,xcm_bank,cts,15.1,0.0,9.6,,,3581.6,25817
027,2026-12-26,c60179d,xcm_bank,groute,24.2,0.0,14.7,0,,3677.4,27087
027,2026-12-26,c60179d,xcm_bank,droute (8583 then 1276 994 11),,,,,0,,
027,2026-12-26,c60179d,xcm_bank,final (extracted; sign-off SIGNOFF PASS),28.5,0.0,5.2,,0,,
027,2026-12-26,c60179d,xcm,place (clean checkout; change C7 with the wire-length bound; changed bank),-3.2,-9.7,,,,5820.6,32979
027,2026-12-26,c60179d,xcm,cts,-17.9,-263.4,-24.8,,,6535.1,40391
027,2026-12-26,c60179d,xcm,groute (worst path on scan_en),-224.1,-1374.9,-15.5,300,,6928.9,44695
027,2026-12-26,c60179d,xcm,droute 25 passes (40617 then 14061 13213 2158 427 111; 23 from pass 13),,,,,23,,
027,2026-12-26,c60179d,xcm,final (extracted parasitics; flow's timing),-285.1,-2810.1,-8.5,,23,,
027,2026-12-26,working tree,xcm,groute trial S (strip open to legalization above 24 um; stopped in repair),,,,9354,,,
027,2026-12-26,working tree,xcm,droute trial R (11 nets of trial Y2's 37 violations rerouted; stopped in its second pass; first pass 200 violations),,,,,200,,
027,2026-12-26,c60179d,xcm,place trial P48 (row 0's pins reached from channel 0/1 only above 48 um; 107 nets instead of 255; 8 threads),-1.6,-1.6,,,,5796.4,32791
027,2026-12-26,c60179d,xcm,cts trial P48,-17.6,-232.1,-25.4,,,6508.5,40164
027,2026-12-26,c60179d,xcm,groute trial P48 (worst u_bank_e0/ready to banks_ready_reg),-258.4,-3431.6,-15.4,284,,6889.1,44481
027,2026-12-26,c60179d,xcm,place trial PN (no entry of row 0's pins from channel 0/1; 3 threads),-3.2,-9.7,,,,5766.3,32622
027,2026-12-26,c60179d,xcm,cts trial PN,-17.6,-232.1,-25.4,,,6479.2,40003
027,2026-12-26,c60179d,xcm,groute trial PN (worst an RDMA event input; lanes -56.1),-75.6,-741.7,-18.8,348,,6842.1,44255
027,2026-12-26,c60179d,xcm,droute trial PN (8 threads; stopped in its second pass),,,,,38821,,
028,2026-12-27,c60179d+T10,xcm_bank,place trial T10 (review row T10's check; 4 threads),68.2,0.0,,,,3165.4,21034
028,2026-12-27,c60179d+T10,xcm_bank,cts trial T10,18.2,0.0,9.7,,,3570.6,25645
028,2026-12-27,c60179d+T10,xcm_bank,groute trial T10,18.1,0.0,14.3,0,,3674.6,27029
028,2026-12-27,c60179d+T10,xcm_bank,droute trial T10 (8574 then 1234 986 20 1 1),,,,,0,,
028,2026-12-27,c60179d+T10,xcm_bank,final trial T10 (extracted; sign-off SIGNOFF PASS; setup +2.3 hold +8.0 in sign-off),17.0,0.0,8.0,,0,,
028,2026-12-27,c60179d,xcm,cts trial K (PN's placement; last nets split at 40 um; 4 threads),-17.9,-228.9,-19.1,,,6477.9,39951
028,2026-12-27,c60179d,xcm,groute trial K,-150.8,-1331.8,-16.0,345,,6849.4,44274
028,2026-12-27,c60179d,xcm,droute trial K (8 threads; stopped after its second pass),,,,,15025,,
028,2026-12-27,c60179d,xcm,groute trial K2 (trunk rule kept; 8 threads),-171.3,-2782.8,-11.6,414,,6818.4,43984
028,2026-12-27,447803e,xcm,cts trial K3 (FIRST_ROW_SPLIT unset; 3 threads),-10.1,-35.6,-7.3,,,6428.9,39312
028,2026-12-27,447803e,xcm,groute trial K3,-124.7,-523.9,-10.0,322,,6809.3,43789
028,2026-12-27,447803e,xcm,droute trial K3 (7 threads; 38608 14751 13492 2190 731 475 then 425; unfinished at the record),,,,,425,,
028,2026-12-27,c60179d,xcm,eco trial E1 (repair on run 027's route with margins 5% 5 ps 5 ps; 479 nets routed again; after the first pass of its route),,,,,7417,,
029,2026-12-27,3bd551a,xcm_bank,place (clean checkout; make signoff; release run 029; 8 threads),68.2,0.0,,,,3165.4,21034
029,2026-12-27,3bd551a,xcm_bank,cts,18.2,0.0,9.7,,,3570.6,25645
029,2026-12-27,3bd551a,xcm_bank,groute,18.1,0.0,14.3,0,,3674.6,27029
029,2026-12-27,3bd551a,xcm_bank,droute (8574 then 1234 986 20 1 1),,,,,0,,
029,2026-12-27,3bd551a,xcm_bank,final (extracted),17.0,0.0,8.0,,0,,
029,2026-12-27,3bd551a,xcm,place (clean checkout; release run 029),-1.4,-1.4,,,,5818.7,32964
029,2026-12-27,3bd551a,xcm,cts (9 last nets split; trunk 296.7 ps),-13.4,-67.4,-2.0,,,6475.4,39589
029,2026-12-27,3bd551a,xcm,groute (worst lane_arg[97] to u_bank_w3),-131.8,-1745.7,-21.9,360,,6932.1,44789
029,2026-12-27,447803e,xcm,groute trial R1 (K3 with resistance-aware global route; 3 threads),-39.2,-443.7,1.7,395,,6796.8,43714
029,2026-12-27,447803e,xcm,groute trial R2 (R1 with every 4th M3 track of the strip held back; stopped in repair),,,,1148,,,
029,2026-12-27,50ec1dc,xcm,groute trial M1 (release run 029's tree; resistance-aware; 4 threads),-58.2,-893.4,2.0,457,,6916.5,44661
029,2026-12-27,c60179d,xcm,eco trial E2 (E1 again on 4 threads; stopped in its second route's track assignment of the whole top),,,,,,,
029,2026-12-27,3bd551a,xcm,droute 25 passes (41072 then 15051 13615 2159 551 308 225; 104 at the end: 102 Rect Only on the trunk's nets on M4 and M5),,,,,104,,
029,2026-12-27,3bd551a,xcm,final (extracted parasitics; flow's timing; worst u_r0/ans_status[6] to u_tcp_rob),-97.3,-4980.3,-14.7,,104,,
030,2026-12-27,274c0b5,xcm,cts trial N1 (run 029's placement; dummy loads removed and groups cut at gaps; trunk rule 0.16 um on M6 and M7; trunk 330.7 ps; 7 threads),-18.7,-121.9,9.8,,,6488.4,39773
030,2026-12-27,274c0b5,xcm,groute trial N1 (125 slew pins at the end),-126.0,-3441.4,-1.7,475,,6941.9,45058
030,2026-12-27,working tree,xcm,groute trial N2 (274c0b5 with the last slew repair of d3a0a03 on the global route's wires; 17 slew pins),-126.0,-3526.8,-1.7,475,,7082.4,45570
030,2026-12-27,d3a0a03,xcm,groute trial N4 (N2 with clock wire at M7 for repair on placement parasitics; worst lane_tag[4] to u_bank_w1),-38.7,-322.4,-8.6,475,,6943.9,43653
030,2026-12-27,ed831cd,xcm,place trial N3 (MAX_FANOUT 32),-1.4,-1.6,,,,5756.5,33311
030,2026-12-27,ed831cd,xcm,cts trial N3,-24.0,-134.8,9.8,,,6428.7,40137
030,2026-12-27,ed831cd,xcm,groute trial N3 (worst u_prescaler/tick_reg to u_bank_w3),-63.2,-341.1,-9.1,476,,6919.0,44111
030,2026-12-27,ed831cd,xcm,droute trial N4 24 passes on 14 threads (40900 then 12695 11607 1678 337 199 167; 19 at the end: M6 17 shorts 1 end-of-line 1 spacing),,,,,19,,
030,2026-12-27,ed831cd,xcm,final trial N4 (extracted parasitics; flow's timing; worst u_bank_e1/tick_lost to u_r0/tick_lost[5]),-142.7,-7541.8,-15.9,,19,,
030,2026-12-27,51bfa37,xcm,cts trial N5 (N4's placement; 21 last nets split or moved: 14 buffers added 9 moved 11 dummy loads removed; spine registers 498.7 to 545.8 ps; 14 threads),-3.8,-5.1,9.8,,,6512.2,40089
030,2026-12-27,51bfa37,xcm,groute trial N5 (worst u_bank_e1/tick_lost to u_r0; 17 slew pins),-71.6,-201.8,-12.1,635,,6961.3,43849
031,2026-12-28,43ef81e,xcm_bank,gplace (clean checkout; mended RTL and constraints; 12 threads; exp_left not yet in the SDC's spine inputs),47.6,0.0,,,,3237.7,21552
031,2026-12-28,43ef81e,xcm_bank,place,12.8,0.0,,,,3240.6,21614
031,2026-12-28,43ef81e,xcm_bank,cts,5.8,0.0,9.8,,,3657.2,26367
031,2026-12-28,43ef81e,xcm_bank,groute,27.6,0.0,14.7,0,,3748.2,27595
031,2026-12-28,43ef81e,xcm_bank,droute (8677 then 1331 970 27 18 18; 0 after the stubborn-tile passes),,,,,0,,
031,2026-12-28,43ef81e,xcm_bank,final (extracted; eco check found nothing under 0 ps; sign-off -7.0 ps on lane_a_op[1] at SS),10.2,0.0,4.8,,0,,
031,2026-12-28,996b429,xcm_bank,place (second build; exp_left in the SDC's spine inputs; 3 threads to global route then 12),12.8,0.0,,,,3240.6,21614
031,2026-12-28,996b429,xcm_bank,cts,5.8,0.0,9.8,,,3657.6,26372
031,2026-12-28,996b429,xcm_bank,groute,27.6,0.0,14.4,0,,3748.7,27602
031,2026-12-28,996b429,xcm_bank,droute (8665 then 1297 902 23 0),,,,,0,,
031,2026-12-28,996b429,xcm_bank,eco (check +10.2 ps under the 20 ps target; 6 hold buffers of lane_a_op[1] swapped in threshold voltage and 6 slew buffers; 19 nets routed again),27.5,0.0,7.0,,0,,
031,2026-12-28,28fdf76,xcm,gplace (clean checkout; mended RTL; on the bank's first build; 12 threads),-350.5,-15107.1,,,,5112.1,31722
031,2026-12-28,28fdf76,xcm,place,-2.8,-2.8,,,,5865.9,32970
031,2026-12-28,28fdf76,xcm,cts (trunk 330.3 to 330.5 ps; spine registers 503.6 to 554.9 ps; worst clock gate enables of u_tcp_rob and u_rdma_ingress),-26.4,-249.7,9.9,,,6584.0,40424
031,2026-12-28,28fdf76,xcm,groute (3 threads after the 12-thread make was stopped in this stage; worst u_s0/lane_arg[93] to u_bank_w3; hold u_tcp_rob to u_rdma_ingress scan inputs),-39.5,-164.9,-22.6,479,,7032.7,44076
032,2026-12-28,d6a26cd,xcm,gplace (on run 031's second bank build; 12 threads),-432.3,-18519.7,,,,5085.2,31450
032,2026-12-28,d6a26cd,xcm,place,0.3,0.0,,,,5841.1,32689
032,2026-12-28,d6a26cd,xcm,cts (trunk 330.6 to 330.8 ps; spine registers 500.7 to 550.1 ps; worst rdma_rsp_ready into the RDMA reorder buffer's staging gate; hold u_rdma_rob internal),-18.3,-341.4,-10.7,,,6547.7,39999
032,2026-12-28,d6a26cd,xcm,groute (worst u_s0/lane_west_bucket[3] to u_bank_w3; hold u_bank_w0 to u_r0/ans_slice),-107.9,-787.9,-7.4,492,,6976.5,43679
032,2026-12-28,d6a26cd,xcm,route (25 passes; 46 shorts on M6 over u_bank_e0 and u_bank_e1),,,,,46,,
032,2026-12-28,d6a26cd,xcm,final (worst u_s0/lane_east_bucket[11] to u_bank_e3; hold u_s0 lanes to u_rdma_ingress scan inputs; 131 slew pins),-208.1,-11784.6,-22.1,,46,,
033,2026-12-28,b9353f1,xcm_bank,gplace (first attempt; job queue of six entries; 10 threads; stopped in the detailed route),-18.4,-40.3,,,,3415.9,22797
033,2026-12-28,407887a,xcm_bank,gplace (job queue of four entries; 10 threads),-16.9,-32.9,,,,3298.1,21967
033,2026-12-28,407887a,xcm_bank,place,1.9,0.0,,,,3302.2,22037
033,2026-12-28,407887a,xcm_bank,cts,0.4,0.0,9.5,,,3734.8,27009
033,2026-12-28,407887a,xcm_bank,groute,15.6,0.0,14.8,,,3832.8,28330
033,2026-12-28,407887a,xcm_bank,route (flow's extraction),-0.9,-0.9,7.4,,0,,
033,2026-12-28,407887a,xcm_bank,eco and final (230 router violations on M1 to M3 after a DRT-1231 reroute),26.6,0.0,9.8,,230,,
034,2026-12-28,5b22213,xcm_bank,eco and final (every net routed again from its guides after the repair; 41 nets changed; sign-off +3.9 ps at SS),20.6,0.0,7.2,,0,,
034,2026-12-28,5b22213,xcm,gplace (on the bank's ECO of run 034; 12 threads),-311.1,-13436.5,,,,5561.7,34956
034,2026-12-28,5b22213,xcm,place,-22.3,-361.3,,,,6242.9,35873
034,2026-12-28,5b22213,xcm,cts (trunk 330.8 to 331.0 ps; spine registers 485.6 to 552.1 ps; worst tcp_rsp_ready into the TCP reorder buffer's staging gate),-53.5,-578.4,9.3,,,6964.3,43302
034,2026-12-28,5b22213,xcm,groute (overflow 532 at the first global route; M6 205 and M7 312; worst u_s0/lane_east_quot[1] to u_bank_e3; bank outputs into u_timebase -239.4 ps; hold u_s0 lanes to u_rdma_ingress; detailed route stopped in its first pass),-296.8,-7245.8,-27.5,532,,7627.7,47918
035,2026-12-29,c795a52 with the placement boxes,xcm,place (trial A: u_timebase boxed in channel 1/2 over x 100 to 226 um and S0's lane registers at the strip's foot; worst the age compare of u_timebase; 8 threads),-398.9,-10643.0,,,,6287.4,35803
035,2026-12-29,c795a52 with the placement boxes,xcm,place (trial B: u_timebase boxed in channel 1/2 over x 82 to 142 um; worst the age compare of u_timebase),-451.4,-9487.0,,,,6268.4,35689
035,2026-12-29,c795a52 with the placement boxes,xcm,cts (trial B; worst tick_count into other_deadline inside u_timebase),-359.8,-8470.6,9.7,,,6976.4,42866
035,2026-12-29,b9346b9 with the placement boxes,xcm,place (trial C: as trial A with each bank's age registered in u_timebase; worst u_prescaler/tick into the age registers; RTL taken back),-707.5,-52927.1,,,,6340.1,35876
036,2026-12-30,b17a01d,xcm_bank,gplace (empty build directory; 10 threads; as run 033),-16.9,-32.9,,,,3298.1,21967
036,2026-12-30,b17a01d,xcm_bank,groute (10 threads; as run 033),15.6,0.0,14.8,,,3832.8,28330
036,2026-12-30,b17a01d,xcm_bank,eco and final (12 threads; 12 cells added and 7 resized as in run 034; sign-off on commit 7199b59 +3.9 ps at SS),20.6,0.0,7.2,,0,,
036,2026-12-30,0d7571c,xcm,synth (second register for the other subtable's figures),,,,,,,32554
036,2026-12-30,0d7571c,xcm,gplace (6 threads),-336.2,-16197.7,,,,5625.8,35301
036,2026-12-30,0d7571c,xcm,place (trial T1: no boxes),-16.6,-23.9,,,,6300.8,36240
036,2026-12-30,0d7571c,xcm,cts (trial T1),-50.3,-135.7,9.6,,,7011.1,43529
036,2026-12-30,0d7571c,xcm,place (trial T2: S0's lane registers boxed at the strip's foot),-5.5,-19.6,,,,6305.2,36297
036,2026-12-30,0d7571c,xcm,cts (trial T2),-23.6,-76.5,9.7,,,7003.1,43424
036,2026-12-30,0d7571c,xcm,place (trial T3: as T2 and the near registers of rows 2 and 3 boxed in the channels; their reset gates left in the band),-307.8,-2496.2,,,,6359.6,36154
036,2026-12-30,08ada1e,xcm,place (trial T3b: as T3 with each boxed register's input gate),-5.2,-30.3,,,,6327.9,36048
036,2026-12-30,08ada1e,xcm,cts (trial T3b; worst the tick from u_prescaler into u_bank_w1),-74.7,-129.6,-5.6,,,7015.7,43029
036,2026-12-30,0d7571c,xcm,groute (trial T2; worst u_bank_e0 into its near register left in the band),-456.8,-15977.7,-13.3,526,,,
037,2026-12-30,111be0c,xcm_bank,groute (empty build directory; 10 threads; as run 036),15.6,0.0,14.8,,,3832.8,28330
037,2026-12-30,111be0c,xcm_bank,eco and final (12 threads; as run 036),20.6,0.0,7.2,,0,,
037,2026-12-30,111be0c,xcm,gplace (6 threads; as run 036),-336.2,-16197.7,,,,5625.8,35301
037,2026-12-30,d133fce,xcm,place (trial T4a: near registers of row 0 at the band's top and of row 1 in channel 0/1),-5.1,-26.3,,,,6332.9,36057
037,2026-12-30,d133fce,xcm,cts (trial T4a; worst u_timebase/hold[7]_reg into u_bank_w2),-22.4,-74.0,-6.8,,,7026.6,43111
037,2026-12-30,111be0c working tree,xcm,place (trial T4b: near registers of rows 0 and 1 at the band's top),-10.2,-33.1,,,,6324.9,36047
037,2026-12-30,111be0c working tree,xcm,cts (trial T4b; worst the tick from u_prescaler into u_bank_w1),-80.1,-138.7,-4.7,,,7007.7,42953
037,2026-12-30,111be0c working tree,xcm,place (trial T4c: as T4b with rows 2 and 3 one channel higher; 3 threads),-8.0,-28.7,,,,6336.2,36005
037,2026-12-30,111be0c working tree,xcm,cts (trial T4c; worst the tick from u_prescaler into u_bank_w1),-37.2,-86.4,-4.7,,,7015.0,42849

run,date,commit or description,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,cell area (um2),cells,utilization (%)
001,2026-12-20,7ee3b57 NUM_CORR 16 untimed global placement,global_place,-29.281,-126985.703,,0.0993,,1167319,98894,47
002,2026-12-20,NUM_CORR 8 enable flops and limited prefix adders; place stopped in repair_design,global_place,-10.472,-48523.848,,0.0988,,1077119,72352,46.8
003,2026-12-20,run 002 netlist; repair by hand with register sizes held (not legalized),place (repair only),-2.63,-730.37,,,,,,46.8
004,2026-12-20,make place on committed scripts (register sizes held),place,-3.105,-840.853,,,,1260117,140788,48.6
005,2026-12-20,70c4643 unit fences in global placement; pipelined RTL,place,0.393,0.0,,,,1328045,150801,48.6
006,2026-12-20,aa459f1 make finish: CTS met; global route 50 passes,grt (failed on overflow),0.185,0.0,0.051,10939,,,,48.6
007,2026-12-20,895bd01 first pass: global route with overflow; detailed route iteration 0,route (stopped in iteration 1),,,,4439,89480,,,
008,2026-12-20,1e2d66b unguided placement; global route converged,grt,-1.827,-579.477,-0.028,0,,,,
009,2026-12-20,a12fc27 register file unfenced; reset delays at the clock source,grt,-1.377,-32.912,0.055,0,,,,
010,2026-12-20,8068973 configuration registers at their loads; d88c4d5 detailed route,route (12 markers),-2.107,-3.594,-0.080,0,12,1328794,150225,48.6
011,2026-12-21,61e7e93 RTL; make signoff on flow 47b6ff9 with ECO_REPAIR=0; SIGNOFF OPEN,signoff,-1.160,-24.04,-1.100,0,21,1355382,113660,34.5
012,2026-12-21,4bdd1ef ECO stage on run 011's route.odb; slacks are the resizer's after repair; route stopped after iteration 0 (115227 violations),eco (repair only),-0.375,,+0.055,0,,,,
013a,2026-12-21,side run: fitted layer table with set_wire_rc -layers; placement and tree as run 011; slacks after the tree,grt (overflow),+0.623,0,+0.050,106,,,,
013b,2026-12-21,side run e32b3dc: per-corner set_wire_rc from the start table; 4 threads; slacks after the tree,grt (overflow),-0.089,-0.164,+0.052,207,,,,
014,2026-12-21,side run: fitted table per corner from placement on; density 0.50; builder's tree; 6 threads; slack after placement,grt (stopped),-2.532,,,,,,,
014c,2026-12-21,side run: run 014 placement with the trunk-and-taps tree; antenna margin 10%; slacks after the tree,grt (overflow),-2.683,,+0.057,326,,,,
015,2026-12-21,side run: as 014c with the estimator fenced in the symbol-B channel; result lost with the machine,grt (not finished),,,,,,,,
016,2026-12-21,"dcdb51f make signoff ECO_REPAIR=0 (constraints of 1913e11 at sign-off): fitted RC per corner, trunk tree, estimator in the symbol-B channel, configuration shadows; SIGNOFF FAIL (slack clocks electrical)",signoff,-0.737,-6.169,-0.116,0,0,1455400,108988,46.23
017,2026-12-21,"side run 1913e11 on 3 threads: reg_wdata two cycles, write enables half way, LLR unit on the delay mapper; slacks at global route",grt,-0.249,-1.625,-0.015,0,,,,46.50
018,2026-12-21,"87d1be9 make signoff ECO_REPAIR=0 from an empty build folder: run 017's setup fixes, leaf drivers moved, APB test clock 0.2 ns ahead, run 016's fitted table and margins; SIGNOFF FAIL (antenna 1 net; scan_shift hold; clock and signal slew)",signoff,+0.170,0,-0.054,0,0,1445600,113158,46.48
019,2026-12-21,0e684ce make signoff in a clone whose build folder was run 018's copy (every stage to route unchanged by its stamps): the ECO stage with trunk nets laid afresh and leaf splits at 0.20 ns; SIGNOFF FAIL (slack: scan-link hold; electrical: one ECO buffer; clocks: slew),signoff,+0.165,0,-0.085,0,0,1447133,113273,46.48
020,2026-12-21,"side ECO of 064f6b6 on run 018's route.odb (8 threads): sizing alone for slew, no clock split; sign-off --only antenna parasitics electrical slack clocks: slack met in both modes; 3 slew pins at 0.771 ns; 1 antenna net; clock-pin slew 262 ps",eco,+0.164,0,+0.052,0,0,,,46.48
021,2026-12-22,6365671 make signoff from an empty build folder: tree stage with trunk loads re-hung and wide leaves split and branch and leaf trims; ECO by sizing with two antenna rounds; SIGNOFF FAIL (antenna 1 net at an SRAM pin; 5 slew pins; scan_shift hold -0.031 ns on APB-to-core paths); clock-pin slew and final skew met,signoff,+0.308,0,-0.031,0,0,1452620,114289,46.48
022,2026-12-22,"fef3565 make signoff in a clone whose build folder was run 021's copy (every stage to route kept by its stamps): ECO with buffers beside drivers at their largest size and beside antenna-breaking SRAM pins, and hold repaired in scan_shift; SIGNOFF FAIL on electrical alone (7 slew pins, worst 0.787 ns); antenna, slack and clocks pass",signoff,+0.336,0,+0.051,0,0,1452840,,46.48
023,2026-12-22,"13db595 side trial of the ECO's electrical rounds on run 022's eco.odb (10 threads; a first trial on 43e3566 stopped on DRT-0206 at trunks): two rounds sized 12 drivers and buffered one, routes to no marker; sign-off --only of every layout and timing check passes (electrical, slack, clocks, antenna, parasitics, DRC, LVS, routing and the rest)",eco,+0.343,0,+0.051,0,0,1452900,,46.48
024,2026-12-22,"13db595 make signoff from an empty build folder: ECO with electrical rounds (two routed, one with nothing to do); SIGNOFF PASS (28 checks), --release SIGNOFF PASS (29); flow checks 5 of 6 (RC fit fails); views 12 of 12",signoff,+0.343,0,+0.051,0,0,1452920,114288,46.48
025,2026-12-22,"5f481d9 make route from an empty build folder on a new machine (reports equal to run 024's), then probes: gcell grid not settable; the estimate lays pin-to-gcell wires on met1 (1,419,000 um); RC check on the estimate's own shares gives met1 +58.3%, total +16.2%; a table fitted to the estimate's geometry passes in-sample (layers within 0.1%, total -2.2%, paths at most +4.7%); WNS, TNS and hold are global route's",route,-0.071,-0.101,-0.040,0,0,,,
026,2026-12-22,"f4c2dbe make signoff from an empty build folder, global route on the table fitted to the estimate's geometry: RC fit passes (layers within 1.3%, total -2.2%, paths at most +5.3%); SIGNOFF FAIL on slack (3 setup endpoints, -0.047 ns) and electrical (3 slew pins, 0.806 ns), both left by the ECO's third round's route",signoff,-0.047,-0.078,+0.045,0,0,1450890,,
027,2026-12-23,"6bc4453 ECO and sign-off on run 026's routed block (margins file of f4c2dbe): four routed rounds, the fifth with nothing to do; setup +0.141 ns, hold +0.039 ns; SIGNOFF FAIL only on the two pending rows of run 026, under which nothing failed; flow checks 6 of 6",signoff,+0.141,0,+0.039,0,0,1450970,,46.48
028,2026-12-23,"9e62cd4 make signoff from an empty build folder (clone started at 6bc4453, moved to 9e62cd4 during the ECO; only pending and documents differ): ECO in four routed rounds and a fifth with nothing to do; SIGNOFF PASS (28 checks); flow checks 6 of 6 with the RC fit (layers within 1.3%, total -2.2%) and margins (closest 0.096 ns at global route); views 12 of 12",signoff,+0.141,0,+0.039,0,0,1450970,,46.48
029,2026-12-24,"1f1569e make signoff from an empty build folder, the corrected rescale: SIGNOFF PASS (28 checks), setup +0.041 ns, hold +0.041 ns; flow checks 4 of 6: skew 0.988 ns at ss on one register left above the tree's leaves, stage margin at global route over by 0.368 ns (delay cells behind dec_ready); views 12 of 12",signoff,+0.041,0,+0.041,0,0,1446010,,46.48
030,2026-12-24,"e16b556 make signoff on run 029's build folder (stages to the ECO unchanged): skew stage moves the one register above the tree's leaves; SIGNOFF PASS (28 checks), setup +0.041 ns, hold +0.041 ns; flow checks 5 of 6: skew 0.564 ns passes, stage margin at global route over by 0.372 ns (delay cells behind dec_ready); views 12 of 12",signoff,+0.041,0,+0.041,0,0,1446010,,46.48
031,2026-12-24,"3d398e6 make signoff from an empty build folder: global route repairs hold at the clk_core data inputs to 0.15 ns, so the hold cell behind dec_ready is placed there and the ECO lays none; SIGNOFF PASS (28 checks), setup +0.029 ns, hold +0.055 ns; flow checks 6 of 6: skew 0.558 ns at ss, RC fit total -2.3%, margins closest 0.037 ns inside at global route (0.80 ns); views 12 of 12",signoff,+0.029,0,+0.055,0,0,1445900,,46.48

run,commit or date,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2
trial-place,2f123d9 2026-12-19,placement (ideal clocks),0.091,0.000,,,,9211
gr-1,aa67035+ 2026-12-19,global route,0.019,0.000,-0.028,457,,10221
gr-2,aa67035+ 2026-12-19,global route,-0.044,-0.146,-0.017,21,,10221
gr-3,aa67035+ 2026-12-19,global route,0.020,0.000,-0.025,17,,
gr-4,aa67035+ 2026-12-19,global route,0.053,0.000,-0.008,18,,
gr-5,aa67035+ 2026-12-19,global route,0.045,0.000,-0.009,13,,
gr-6,aa67035+ 2026-12-19,detailed route,0.028,0.000,-0.011,9,0,10116
run-1,aa67035+ 2026-12-19,sign-off (full),0.050,0.000,-0.050,8,1669,10243
run-2,aa67035+ 2026-12-20,sign-off (slack electrical drc ir grid routing lvs),0.056,0.000,0.008,5,0,
run-3,aa67035+ 2026-12-20,final and views,0.117,0.000,0.008,9,0,
run-4,f8ebbf1+ 2026-12-20,sign-off (full),0.090,0.000,0.007,3,0,10440
run-5,558740f+ 2026-12-20,sign-off (full),0.076,0.000,0.008,6,0,10828
run-6,fb31763 2026-12-20,sign-off (full),0.076,0.000,0.008,6,0,10828
ta,1d19bb6+ 2026-12-20,global route,0.028,0.000,0.007,0,,10519
tb,1d19bb6+ 2026-12-20,global route,0.050,0.000,0.008,0,,10489
tc,1d19bb6+ 2026-12-20,global route,0.062,0.000,0.008,0,,10279
tc2,1d19bb6+ 2026-12-20,global route,0.064,0.000,0.008,0,,10448
tk1,1d19bb6+ 2026-12-20,global route,0.106,0.000,0.008,0,,10388
tk2,1d19bb6+ 2026-12-20,global route,0.069,0.000,0.007,0,,10417
tk3,1d19bb6+ 2026-12-20,global route,0.051,0.000,0.008,0,,10583
th1,1d19bb6+ 2026-12-20,global route,0.107,0.000,0.008,0,,9987
th2,1d19bb6+ 2026-12-20,global route,0.097,0.000,0.009,0,,9917
th3,1d19bb6+ 2026-12-20,global route,0.051,0.000,0.012,0,,9931
th5,1d19bb6+ 2026-12-20,global route,0.091,0.000,0.010,0,,9919
ck1,1d19bb6+ 2026-12-20,global route,0.105,0.000,0.010,0,,9878
ck2,1d19bb6+ 2026-12-20,global route,0.091,0.000,0.010,0,,10010
rv1,9e09695+ 2026-12-20,global route (then routed clean to GDS),0.104,0.000,0.010,0,,9919
run-7,81e0b87 2026-12-20,sign-off (full) with --record,0.115,0.000,0.012,0,0,9937
run-8,81e0b87 2026-12-20,sign-off release run (all checks and faults),0.115,0.000,0.012,0,0,9937
run-9,81e0b87 clean clone 2026-12-20,make signoff from RTL (full),0.115,0.000,0.012,0,0,9937
eco1-e1,2026-12-20 working tree,ECO stage: detailed route stopped (11159 violations),-0.019,-0.107,-0.148,,11159,
eco1-e2,2026-12-20 working tree,ECO stage: detailed route stopped (6605 violations),-0.002,-0.004,0.001,,6605,
eco1-e5,2026-12-20 working tree,ECO stage routed clean (extracted),0.011,0.000,-0.001,,0,
eco1-s1,2026-12-20 working tree,sign-off (full) FAIL: equiv gatesim rtl electrical,0.003,0.000,0.012,,0,
eco1-s2,2026-12-20 working tree,last-violations stage: route did not converge,-0.009,,0.012,,2349,
eco1-s3,a96a6d1 2026-12-20,sign-off (full) FAIL: clocks (port skew 124.4 ps; clock slew 79.1 ps),0.008,0.000,0.012,0,0,10548
eco1-c1,2026-12-20 working tree,last-violations stage: three rounds left setup open,-0.031,,0.012,,0,
eco1-c2,2026-12-20 working tree,ECO stage routed (extracted),-0.041,-3.510,0.012,,0,
eco1-s3o,fae1684 2026-12-20,sign-off (full) with --record and the clock miss pending: SIGNOFF OPEN,0.008,0.000,0.012,0,0,10548
run-10,1a31511 clean clone 2026-12-20,make signoff: release 1.0 part (full) PASS; release 1.1 part not finished,0.115,0.000,0.012,0,0,9937
eco1-t1,fd03646 2026-12-20,sign-off (full) FAIL: clocks (port skew 86.4 ps; three new flops on a gate-feeding leaf) rebuilt record,0.084,0.000,0.011,0,0,10138
eco1-t2,9d07841 2026-12-20,sign-off (full) PASS with --record; own checks pass,0.097,0.000,0.012,0,0,10140
eco1-t2r,5e4204a 2026-12-20,release run (full with faults) PASS,0.097,0.000,0.012,0,0,10140
run-11,5e4204a clean clone 2026-12-20,make signoff stopped: out of memory killed a routing-check tool (release 1.0 part FAIL: routing rules),,,,,,
run-12,6912431 clean clone 2026-12-20,make signoff: release 1.0 part (full) PASS; release 1.1 part (full) PASS (its figures),0.097,0.000,0.012,0,0,10140
eco2-trial,b5d0b30+ 2026-12-20,sign-off --only frozen and timing on a first one-by-one swap layout (not kept) FAIL: electrical (slew); frozen and slack PASS,0.021,0.000,0.013,0,,10140
eco2-t1,b5d0b30+ 2026-12-20,sign-off (full) FAIL: electrical (six D pins at 326 ps slew; limit 320) and faults (floorplan check without the RVT LEF); leakage goal open,0.014,0.000,0.014,0,0,10140
eco2-t2,0f94110 2026-12-20,sign-off (full) OPEN with --record: leakage goal open (1.2009 mW; goal 0.6397); own checks pass,0.024,0.000,0.014,0,0,10140
eco2-t2r,cd97fa1 2026-12-21,release run (full with faults) FAIL: goals (leakage_power_mw 1.2009; goal 0.6397; open item not admitted at a release); 31 checks pass,0.024,0.000,0.014,0,0,10140
run-13,6393f89 clean clone 2026-12-21,make signoff: release 1.0 part (full) PASS; release 1.1 part (full) PASS; release 1.2 part (full) OPEN: leakage goal (its figures),0.024,0.000,0.014,0,0,10140
g900-b0,330511d 2026-12-21,bench of release 1.1's RTL with clk at 1.111 ns (sign-off --only bench on the grade's configuration) PASS: 9.586 cycles per warp instruction,,,,,,
g900-g1-place,330511d+ 2026-12-21,900 MHz grade: placement (ideal clocks),0.039,0.000,,,,9449
g900-g1,0b909f0 2026-12-21,900 MHz grade: final layout (ECO on extracted wires; fill; GDS),0.025,0.000,0.012,0,0,10106
g900-s1,9847db7 2026-12-21,900 MHz grade: sign-off (full) FAIL: record only (no recorded figures yet); 31 checks pass with goals and faults 8 of 8; own checks pass,0.025,0.000,0.012,0,0,10106
g900-t1,8c9c93c 2026-12-21,900 MHz grade: sign-off (full) PASS with --record; 31 checks; own checks pass,0.025,0.000,0.012,0,0,10106
g900-t1r,4ccf7bb 2026-12-21,900 MHz grade: release run (full with faults) PASS; 32 checks; layout built again on a new machine,0.025,0.000,0.012,0,0,10106
run-14,4ccf7bb clean clone 2026-12-21,make signoff stopped: out of memory killed release 1.1's sign-off command with two parts at once (release 1.0 part PASS),,,,,,
run-15,421ee1d clean clone 2026-12-21,make signoff: release 1.0 part PASS; release 1.1 part PASS; release 1.2 part OPEN: leakage goal; release 1.3 part (full) PASS (its figures),0.025,0.000,0.012,0,0,10106
spare-p1,2026-12-21,release 1.4 spares: tie-net route stopped: 10 spare pins without an access point (73 clusters),,,,,,
spare-p2,2026-12-21,release 1.4 spares: tie-net route stopped: 1 spare pin without an access point (74 clusters),,,,,,
spare-p3,2026-12-21,release 1.4 spares: tie nets routed; router's final check 93 violations against held M2 wires,,,,,93,
spare-p4,2026-12-21,release 1.4 spares: plan only; reach not met within 200 added clusters with cells under no M2,,,,,,
spare-p5,2026-12-21,release 1.4 spares: tie nets routed; 8 corner and line-end violations (78 clusters),,,,,8,
spare-p6,3c3c18d 2026-12-21,release 1.4 spares: 83 clusters to GDS; tie nets clean; flow timing,0.025,0.000,0.012,,0,10246
spare-s1,25d50f9+ 2026-12-21,release 1.4: sign-off (full) PASS with --record; 31 checks; goals 8 of 8; faults 13 of 13,0.025,0.000,0.012,0,0,10246
spare-q1,25d50f9+ 2026-12-21,release 1.3 layout rebuilt: sign-off slack and power checks only (for release 1.4's comparison),0.025,,0.012,,,
ci-17,0b56455 clean clone 2026-12-21,make ci: 17 passed 0 failed (1242 s),,,,,,
spare-s1r,0b56455 2026-12-21,release 1.4: release run (full with faults) PASS; 32 checks; faults 14 of 14; record 26 of 26,0.025,0.000,0.012,0,0,10246
run-16,0b56455 clean clone 2026-12-21,make signoff (five releases) partial: layouts 2342 s; release 1.0 part PASS 6208 s; release 1.1 part PASS 7108 s; parts 1.2 to 1.4 not ended when recorded,,,,,,
fix-f1,e089ed9+ 2026-12-22,release 1.5: synthesis to final layout (flow's own timing) and 87 spare clusters,0.032,0.000,0.012,0,0,10181
fix-r1,ccccedf+ 2026-12-22,release 1.5: sign-off (full) PASS with --record; 31 checks; goals 7 of 7; faults 13 of 13,0.032,0.000,0.010,0,0,10181
ci-22,689859b clean clone 2026-12-22,make ci: 22 passed 0 failed,,,,,,
run-17,63920a4 clean clone 2026-12-22,make signoff-1.5 from a clean clone: layout and views built; sign-off checks reached all passed; verdict not recorded,,,,,,
ci-22b,4463899 clean clone 2026-12-22,make ci: 22 passed 0 failed (1051 s of steps),,,,,,
fix-rr1,c20458a+ 2026-12-22,release 1.5: release run (full with faults) PASS; 32 checks; faults 14 of 14; record 26 of 26,0.032,0.000,0.010,0,0,10181

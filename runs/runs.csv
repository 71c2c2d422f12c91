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

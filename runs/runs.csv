run,level,rtl,stage,cells,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,record
001,me_core,working tree,synthesis,78096,1118322,,,,,,,001-first-synthesis.rst
001,unadilla_me,working tree,synthesis,2089,43735,,,,,,,001-first-synthesis.rst
002,me_core,working tree,global placement (stopped: 55 unconstrained endpoints),78096,,,,,,,,002-tied-clock-gates.rst
003,me_core,working tree,power grid (stopped: 26 SRAM supply pins unconnected),,,,,,,,,003-grid-order.rst
004,me_core,working tree,placement (one repair pass),,,,-8.921,-17320,-0.510,,,004-second-repair.rst
005,me_core,f245587de343,placement,76934,1237611,66.0,-6.607,-18934,-0.478,,,005-placement.rst
005,unadilla_me,f245587de343,placement,2403,55149,61.8,-2.063,-14.6,0.219,,,005-placement.rst
006,me_core,working tree,signoff --early (sdc 12 of 20: no port limits in the configuration),,,,,,,,,006-early-signoff.rst
006,unadilla_me,working tree,signoff --early (sdc 21 of 21),,,,,,,,,006-early-signoff.rst
007,me_core,989e033,placement,76989,1248866,66.2,-10.374,-5322,-0.510,,,007-placed-timing.rst
008,me_core,working tree,placement (setup repair and controls registered in their units),,,,-0.759,-2.370,-0.510,,,008-setup-repair.rst
009,me_core,working tree,placement (intake grants and rebuffer chains),,,,-1.036,-4.026,-0.510,,,009-intake-grants.rst
010,me_core,working tree,placement (pins placed again and wires cut at 800 um),,,,-0.261,-0.759,-0.467,,,010-pins-and-long-wires.rst
010,me_core,working tree,placement (coarse start address),,,,-0.448,-0.448,-0.506,,,010-pins-and-long-wires.rst
010,me_core,working tree,placement (head_valid flop and wires cut at 500 um),,,,-1.047,-4.902,-0.442,,,010-pins-and-long-wires.rst
011,me_core,433a99c,placement,80344,1322338,67.9,0.109,0,-0.471,,,011-slew-margin.rst
011,unadilla_me,working tree,placement,2854,61994,63.6,-0.174,-0.214,0.282,,,011-slew-margin.rst
012,me_core,about 01:20,scan chains (8 on clk),,,,-0.293,-0.846,,,,012-scan-chains.rst
012,unadilla_me,about 01:20,scan chains (1 on clk and 1 on pclk),,,,,,,,,012-scan-chains.rst
013,both,after run 011,power-cycle and four-state simulations (RTL),,,,,,,,,013-power-cycle.rst
014,me_core,29255f4,placement and scan,80331,1322280,67.9,0.109,0,-0.471,,,014-rebuild-with-scan.rst
014,unadilla_me,29255f4,placement and scan,2808,60844,63.7,1.307,0,0.282,,,014-rebuild-with-scan.rst
015,me_core,5e0486f,global route (stopped: overflow),,,,-0.093,-0.171,-0.001,35209,,015-outline-and-channels.rst
016,me_core,5e0486f,global route (stopped: overflow),,,,-0.058,-0.063,-0.011,1373,,016-channel-mouths.rst
017,me_core,5e0486f,global route (stopped: overflow),,,,-0.280,-0.418,0.011,585,,017-halo-and-density.rst
018,me_core,5e0486f,global route (stopped: region adjustment wrapped),,,,,,,15683,,018-region-adjustment.rst
019,me_core,5e0486f,global route (stopped: antenna rounds did not end),,,,-0.357,,,585,,019-global-route-repairs.rst
020,me_core,711a6c5,detailed route (stopped: DRT-1231 after antenna repair),,3183580,58,-0.280,-0.418,0.011,443,15,020-first-detailed-route.rst
021,me_core,0d3b87c,routed and signed off (signoff FAIL),,3185752,58,-5.795,-2038,-5.665,443,3,021-fill-after-routing.rst
022,me_core,6bf95b2,routed (0 violations),,3182047,58,-5.457,-249.6,-0.537,159,0,022-routed-both-levels.rst
022,unadilla_me,6bf95b2,routed (0 violations),,5605229,94,0.193,0,-0.485,0,0,022-routed-both-levels.rst
023,both,8c69bcd,sign-off (me_core -9.541 setup; top hold -0.199),,,55.0,-9.541,-924.6,-0.590,,0,023-first-signoff.rst
024,me_core,8fbd232,global route before repair,,3224052,59,-1.266,-90.589,-0.288,0,,024-spread-and-repair.rst
024,me_core,8fbd232,global route after repair (new route),,3236758,59,-1.310,-4.952,0.045,0,,024-spread-and-repair.rst
024,me_core,8fbd232,routed and extracted before the repairs,,3236758,59,-2.682,-25.773,-0.208,0,0,024-spread-and-repair.rst
024,unadilla_me,8fbd232,routed (0 violations),,5607626,95,-0.382,-1.276,0.103,0,0,024-spread-and-repair.rst
024,me_core,8fbd232,repaired and routed again (6_eco; sign-off),,3243234,59,-2.523,-309.6,0.000,0,0,024-spread-and-repair.rst
025,me_core,03f54ba,placed (even channels),,,,0.166,0.000,-0.451,,,025-outline-and-columns.rst
025,me_core,03f54ba,global route before repair (even channels; stopped),,,,-6.506,-2860.343,-4.122,62,,025-outline-and-columns.rst
025,me_core,03f54ba,trial A: global route before repair (even channels under soft blockages; outside make),,,,-1.383,-189.867,-0.014,0,,025-outline-and-columns.rst
025,me_core,a7f2a2c,placed (160 um channels; soft blockage above the south row),,3033783,52,0.171,0.000,-0.551,,,025-outline-and-columns.rst
025,me_core,a7f2a2c,clock tree,,3223013,55,-0.038,-0.122,0.062,,,025-outline-and-columns.rst
025,me_core,a7f2a2c,global route before repair,,3223013,55,-1.351,-66.162,-0.284,14,,025-outline-and-columns.rst
025,me_core,a7f2a2c,global route after repair,,3233491,55,-0.107,-0.575,0.100,14,,025-outline-and-columns.rst
025,me_core,a7f2a2c,new global route for the detailed router,,3233491,55,-0.400,-2.792,-0.732,103,,025-outline-and-columns.rst
025,me_core,a7f2a2c,detailed route (stopped: DRT-0352 in the first antenna round),,,,,,,,,025-outline-and-columns.rst
025,unadilla_me,03f54ba,trial: global route after repair (partition's placed LEF with run 024's timing views; outside make),,,,1.054,0.000,0.101,0,,025-outline-and-columns.rst
025,me_core,f9314e1,detailed route before the antenna rounds,,,,,,,,0,025-outline-and-columns.rst
025,me_core,f9314e1,detailed route after the first antenna round (254 diodes),,,,,,,,63,025-outline-and-columns.rst
025,me_core,f9314e1,detailed route after the second antenna round (2 diodes),,,,,,,,117,025-outline-and-columns.rst
025,me_core,f9314e1,routed and extracted before the repairs,,,,-0.543,-2.390,-0.143,,117,025-outline-and-columns.rst
026,me_core,6e7fe44,placed (hard blockage in both base pockets),,,,0.188,,-0.551,,,026-pockets-and-clock-crossings.rst
026,me_core,6e7fe44,clock tree (three clock buffers moved beside their loads),,3227327,55,-0.031,-0.062,0.064,,,026-pockets-and-clock-crossings.rst
026,me_core,6e7fe44,global route before repair (hard blockage in both base pockets),,3227327,55,-1.239,-62.315,-0.753,51,,026-pockets-and-clock-crossings.rst
026,me_core,6e7fe44,global route after repair and legalization (stopped),,3239986,56,-1.414,-13.356,0.065,51,,026-pockets-and-clock-crossings.rst
026,me_core,84ec22f,placed (soft blockage in the west base pocket; hard in the east),,3034471,52,0.171,0.000,-0.551,,,026-pockets-and-clock-crossings.rst
026,me_core,84ec22f,clock tree (ten clock buffers moved beside their loads),,3223887,55,-0.032,-0.093,0.062,,,026-pockets-and-clock-crossings.rst
026,me_core,84ec22f,global route before repair,,3223887,55,-1.386,-64.917,-0.040,16,,026-pockets-and-clock-crossings.rst
026,me_core,84ec22f,global route after repair and legalization,,3233705,55,-0.079,-0.311,0.100,16,,026-pockets-and-clock-crossings.rst
026,me_core,84ec22f,detailed route after two antenna rounds (239 and 4 diodes),,,,,,,,0,026-pockets-and-clock-crossings.rst
026,me_core,84ec22f,routed and extracted before the ECO,,,,-0.306,-2.028,-0.019,,0,026-pockets-and-clock-crossings.rst
026,me_core,84ec22f,ECO (every net routed again) and sign-off,,3242087,56,-0.444,-4.915,,,0,026-pockets-and-clock-crossings.rst
026,me_core,84ec22f,trial: incremental ECO round on the ECO's database (94 nets routed again),,,,-0.320,-3.942,0.100,,0,026-pockets-and-clock-crossings.rst
026,both,84ec22f,flat timing of both routed levels,,,52.9,-0.629,-20.293,0.033,,,026-pockets-and-clock-crossings.rst
027,me_core,05376a9,clock tree (timed on sign-off's Liberty from here),,,,-0.047,-0.047,0.080,,,027-signoff-views-and-eco-rounds.rst
027,me_core,05376a9,global route after repair,,,,0.175,0.000,0.100,8,,027-signoff-views-and-eco-rounds.rst
027,me_core,05376a9,detailed route after two antenna rounds (238 and 6 diodes),,,,-0.120,-0.714,0.042,48,0,027-signoff-views-and-eco-rounds.rst
027,me_core,05376a9,ECO round 0: extraction of the routed partition,,,,-0.504,-8.847,-0.013,,0,027-signoff-views-and-eco-rounds.rst
027,me_core,05376a9,ECO round 1 (1066 cells changed; 3247 nets routed again),,,,-0.044,-0.047,0.082,,0,027-signoff-views-and-eco-rounds.rst
027,me_core,05376a9,ECO round 2 (29 cells; 73 nets),,,,-0.047,-0.053,0.082,,0,027-signoff-views-and-eco-rounds.rst
027,me_core,05376a9,ECO round 3 (2 cells; 9 nets),,3220496,,-0.044,-0.044,0.082,,0,027-signoff-views-and-eco-rounds.rst
027,me_core,05376a9,sign-off,70772,1536153,,-0.044,-0.044,0.082,,0,027-signoff-views-and-eco-rounds.rst
027,unadilla_me,05376a9,clock tree (root buffer after the partition clock gate),,,,0.707,0.000,0.102,,,027-signoff-views-and-eco-rounds.rst
027,unadilla_me,05376a9,routed and extracted (no ECO repairs),,,,0.346,0.000,0.046,0,0,027-signoff-views-and-eco-rounds.rst
027,unadilla_me,05376a9,sign-off,2195,76254,,0.373,0.000,0.046,,0,027-signoff-views-and-eco-rounds.rst
027,both,05376a9,flat timing of both routed levels,,,52.5,-0.044,-0.044,0.046,,,027-signoff-views-and-eco-rounds.rst
028,me_core,cd49782,clock tree (rebuilt from synthesis on a new machine; run 027's figures again),,,,-0.047,-0.047,0.080,,,028-eco-electrical-and-clock-slew.rst
028,me_core,cd49782,global route after repair,,,,0.175,0.000,0.100,8,,028-eco-electrical-and-clock-slew.rst
028,me_core,cd49782,detailed route after two antenna rounds (238 and 6 diodes),,,,-0.120,-0.714,0.042,48,0,028-eco-electrical-and-clock-slew.rst
028,me_core,1a2cdba,ECO round 0: extraction of the routed partition (5 misses with the typical clock pins),,,,-0.504,-8.847,-0.013,,0,028-eco-electrical-and-clock-slew.rst
028,me_core,1a2cdba,first ECO round 1 with a setup pass ahead of repair_design (GRT-0013; stopped),,,,-0.501,-1.870,0.082,,0,028-eco-electrical-and-clock-slew.rst
028,me_core,9d4e0db,ECO round 1 (1277 cells changed; 3553 nets routed again; 1 clock pin over),,,,-0.241,-1.218,0.082,,0,028-eco-electrical-and-clock-slew.rst
028,me_core,9d4e0db,ECO round 2 (84 cells; 210 nets; no electrical or clock-pin miss),,,,-0.215,-1.022,0.082,,0,028-eco-electrical-and-clock-slew.rst
028,me_core,9d4e0db,ECO round 3 (19 cells; 48 nets); stopped before round 4,,,,-0.222,-1.015,0.082,,0,028-eco-electrical-and-clock-slew.rst
029,me_core,6fe6b42,first try ECO round 1 (1069 cells changed; 3256 nets routed again),,,,-0.083,-0.258,0.082,,0,029-eco-scaled-estimate.rst
029,me_core,6fe6b42,first try ECO round 2 (29 cells; 77 nets; repairs read +0.061 on the estimate),,,,-0.125,-0.460,0.082,,0,029-eco-scaled-estimate.rst
029,me_core,6fe6b42,first try ECO round 3 (9 cells; 27 nets); stopped,,,,-0.113,-0.395,0.082,,0,029-eco-scaled-estimate.rst
029,me_core,3f67d07,trial round on the first try's round 1 with the scaled estimate (83 cells; 447 nets),,,,-0.049,-0.049,0.082,,0,029-eco-scaled-estimate.rst
029,me_core,d00fcaf,ECO round 1 with the scaled estimate (1085 cells; 3538 nets; FLOW_ECO_ROUNDS=1),,,,-0.041,-0.041,0.082,,0,029-eco-scaled-estimate.rst
029,me_core,d00fcaf,sign-off,70772,1536230,,-0.041,-0.041,0.082,,0,029-eco-scaled-estimate.rst
029,unadilla_me,d00fcaf,routed and extracted (no ECO repairs),,,,0.483,0.000,0.025,0,0,029-eco-scaled-estimate.rst
029,unadilla_me,d00fcaf,sign-off,2195,76210,,0.555,0.000,0.025,,0,029-eco-scaled-estimate.rst
029,both,d00fcaf,flat timing of both routed levels,,,,-0.041,-0.041,0.025,,,029-eco-scaled-estimate.rst
030,me_core,2302f74,ECO rounds 1 to 4 with clock delays (round 3 kept; 10 delay buffers on 5 registers),,,,-0.032,-0.032,0.082,,0,030-eco-useful-skew.rst
030,me_core,2302f74,sign-off timing group only,,,,-0.032,-0.032,0.082,,,030-eco-useful-skew.rst
031,me_core,9a5901e,ECO stopped in round 2 (EST-0104 in repair_design after a clock delay),,,,-0.032,-0.032,0.082,,,031-eco-early-clock-delay.rst
031,me_core,e070eb2,probe of ECO round 2 on round 1's database with the delay after the electrical repairs (routed and extracted),,,,0.056,0.000,0.082,,0,031-eco-early-clock-delay.rst
032,me_core,e070eb2,ECO rounds 1 and 2 (round 2 met: 1 capacitance buffer and 1 clock delay buffer; 44 nets routed again),,,,0.056,0.000,0.082,,0,032-eco-met-and-signoff.rst
032,me_core,e070eb2,sign-off (SIGNOFF PASS),70772,1536480,,0.056,0.000,0.082,,0,032-eco-met-and-signoff.rst
032,unadilla_me,495937b,routed and extracted (no ECO repairs),,,,0.474,0.000,0.043,0,0,032-eco-met-and-signoff.rst
032,both,495937b,flat timing of both routed levels,,,52.5,0.064,0.000,0.025,,,032-eco-met-and-signoff.rst
032,unadilla_me,495937b,sign-off (SIGNOFF PASS),2195,76286,52.5,0.545,0.000,0.043,,0,032-eco-met-and-signoff.rst
033,me_core,e070eb2,"trial of the lowered antenna limits on run 032's partition after its ECO (two rounds, 714 diodes; stricter count 217.3 against 220)",,,,,,,,0,033-bist-word-and-macro-antennas.rst
034,me_core,1c9ed15,"placed, scanned and clock tree (8 chains of 1,321)",,,,0.057,0.000,,,,034-clean-run.rst
034,me_core,1c9ed15,global route with repairs (87 overflowing edges),,,,-0.368,-1.685,0.100,87,,034-clean-run.rst
034,me_core,6c92afc,"detailed route with four antenna rounds against the lowered limits (1,124 diodes; 46 nets over 8 loads)",,,,-0.733,-5.575,-0.030,,0,034-clean-run.rst
034,me_core,463216c,ECO round 0 extraction (57 electrical misses),,,,-0.874,,-0.076,,0,034-clean-run.rst
035,me_core,e070eb2,"trial of diodes at SRAM inputs on run 032's partition after its ECO (976 diodes; stricter count 200.5 against 220)",,,,,,,,0,035-sram-pin-diodes.rst
035,me_core,1c9ed15,global route with repairs and 976 diodes at SRAM inputs (42 overflowing edges),,,,-0.057,-0.254,0.087,42,,035-sram-pin-diodes.rst
035,me_core,1c9ed15,"detailed route, one antenna round (3 diodes)",,,,-0.261,-1.418,0.043,,0,035-sram-pin-diodes.rst
035,me_core,1c9ed15,ECO round 0 extraction (17 electrical misses),,,,-0.724,,-0.013,,0,035-sram-pin-diodes.rst
035,me_core,1c9ed15,"ECO, two rounds (25 clock delay buffers on 16 registers; no u_bist endpoint)",,,,0.053,,0.076,,0,035-sram-pin-diodes.rst
035,unadilla_me,1c9ed15,"stricter antenna count on the top GDS with me_core merged (201.7 against 220)",,,,,,,,0,035-sram-pin-diodes.rst
036,me_core,bf026c1,synthesis (RTL repairs),72053,,,,,,,,036-rtl-repairs.rst
036,me_core,bf026c1,"placed, scanned and clock tree (8 chains of 1,375 to 1,376)",,,,-0.020,-0.020,0.051,,,036-rtl-repairs.rst
036,me_core,bf026c1,global route with repairs and 976 diodes at SRAM inputs (71 overflowing edges),,,,-0.354,-1.509,0.100,71,,036-rtl-repairs.rst
036,me_core,bf026c1,"detailed route, two antenna rounds (279 diodes)",,,,-0.373,-2.685,-0.086,,0,036-rtl-repairs.rst
036,me_core,bf026c1,"ECO, three repair rounds, not met (round 2 kept: no electrical miss)",,,,-0.086,,0.085,,0,036-rtl-repairs.rst
036,me_core,bf026c1,"ECO again with detour cuts (flow commit 7932973), four repair rounds, round 4 kept",,,,-0.000,,0.085,,0,036-rtl-repairs.rst
036,me_core,bf026c1,"sizing on the extraction, 3 cells (flow commit 0d4c5ac)",,,,0.058,0.000,0.085,,0,036-rtl-repairs.rst
036,unadilla_me,bf026c1,synthesis,2397,,,,,,,,036-rtl-repairs.rst
036,unadilla_me,bf026c1,routed and extracted (no ECO repairs),,,,1.086,0.000,0.035,0,0,036-rtl-repairs.rst
036,me_core,bf026c1,"sign-off stopped by the machine's memory after 18 checks passed (slack, electrical, power among them)",,,,0.058,0.000,0.085,,,036-rtl-repairs.rst
036,me_core,bf026c1,"power and IR drop on the steady workload: 133.35 mW, VSS 0.072%, VDD_ME 0.059%",,,,,,,,,036-rtl-repairs.rst
036,unadilla_me,bf026c1,"own scripts on the routed levels: flat timing (project's SDC), utilization 53.5%, scan shift, four-state, power cycle, BIST, stricter antenna 201.8",,,53.5,0.084,0.000,0.074,,,036-rtl-repairs.rst
036,me_core,bf026c1,"sign-off: SIGNOFF PASS, 29 checks (DRC 9,781 s), power 133.35 mW, VDD_ME 0.059%, VSS 0.072%",72040,1593909,,0.058,0.000,0.085,,0,036-rtl-repairs.rst
036,unadilla_me,bf026c1,"sign-off: SIGNOFF PASS, 30 checks (levels included), power 140.37 mW, VDD_ME 0.024%, VSS 0.096%, VDD 0.071%",2396,82013,53.5,1.086,0.000,0.080,,0,036-rtl-repairs.rst
036,unadilla_me,bf026c1,"hand-off views built and checked; flat timing on the hand-off SDC (project's SDC: hold 0.074)",,,,0.084,0.000,0.080,,,036-rtl-repairs.rst

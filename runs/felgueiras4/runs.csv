run,stage,cells,area_um2,utilization_pct,core_wns_ps,core_tns_ps,hold_ps,overflow,drc,note
cts-12619f790e,cts,80856,37813,54.4,10.6,0.0,-21.2,,,700 hold cells (0 scan_link  18 register  678 bank_input  4 port  0 logic); scan links across leaves 9000 before and 969 after stitching again; core_clk insertion 354.5/245.7 ps; skew 76.6/61.4 ps; SRAM lead 42.7 to 53.8/26.4 to 38.4 ps (SS/FF)
route-68fc484c5c,route,81414,37839,54.5,0.1,0.0,-49.0,0,0,0 gcell edges over the reduced capacity; none over the tracks; 551 hold cells (0 scan_link  526 register  25 bank_input  0 port  0 logic); forwarded clock wire 70.06 and 70.23 um; core_clk insertion 306.9/202.8 ps; skew 66.8/48.2 ps; SRAM lead 44.4 to 52.4/28.4 to 35.9 ps (SS/FF)
eco-04ad530116,eco,81949,37880,54.5,0.1,0.0,5.3,,0,ECO round: setup 0.1 to 0.1 ps  hold -49.0 to 5.3 ps  limit violations 39 to 0  526 nets changed  10 hold cells on 1 ends; core_clk insertion 306.9/203.0 ps; skew 66.8/48.4 ps; SRAM lead 44.4 to 52.4/28.4 to 35.9 ps (SS/FF)
trim-bd39f7fc0d,trim,,,,,,,,,lanes centred at FF in round 2: fwd_clk[0] 71.22 um  setup 0.6 ps  hold 0.7 ps; fwd_clk[1] 77.04 um  setup 0.5 ps  hold 0.9 ps
final-958fd729aa,final,81949,37880,54.5,0.1,0.0,5.3,,0,database and DEF for sign-off; core_clk insertion 306.9/203.0 ps; skew 66.8/48.4 ps; SRAM lead 44.4 to 52.4/28.4 to 35.9 ps (SS/FF)
final-3edf5e8239,final,81949,37880,54.5,0.1,0.0,5.3,,0,database and DEF for sign-off; core_clk insertion 306.9/203.0 ps; skew 66.8/48.4 ps; SRAM lead 44.4 to 52.4/28.4 to 35.9 ps (SS/FF)
signoff-1,signoff,81949,37880,54.5,6.9,0.0,6.8,0,0,whole sign-off of the working build (layout inputs of 01a5ee2): SIGNOFF FAIL on the lane window at SS (-9.3 / -7.6 ps) and TT (-3.0 / -1.9 ps) with FF met (+0.53 / +0.70 ps); gatesim disable time-outs on the final netlist; mutants 25 of 30 on an earlier bench; no record row yet; own checks passed
cts-1287e42fad,cts,80856,37813,54.4,10.6,0.0,-21.2,,,700 hold cells (0 scan_link  18 register  678 bank_input  4 port  0 logic); scan links across leaves 9000 before and 969 after stitching again; core_clk insertion 354.5/245.7 ps; skew 76.6/61.4 ps; SRAM lead 42.7 to 53.8/26.4 to 38.4 ps (SS/FF)
route-99371c7461,route,81414,37839,54.5,0.1,0.0,-49.0,0,0,0 gcell edges over the reduced capacity; none over the tracks; 551 hold cells (0 scan_link  526 register  25 bank_input  0 port  0 logic); forwarded clock wire 70.06 and 70.23 um; core_clk insertion 306.9/202.8 ps; skew 66.8/48.2 ps; SRAM lead 44.4 to 52.4/28.4 to 35.9 ps (SS/FF)
eco-3b5ed08ea5,eco,81949,37880,54.5,0.1,0.0,5.3,,0,ECO round: setup 0.1 to 0.1 ps  hold -49.0 to 5.3 ps  limit violations 39 to 0  526 nets changed  10 hold cells on 1 ends; core_clk insertion 306.9/203.0 ps; skew 66.8/48.4 ps; SRAM lead 44.4 to 52.4/28.4 to 35.9 ps (SS/FF)
trim-440ed01ddd,trim,,,,,,,,,lanes centred at FF in round 2: fwd_clk[0] 71.22 um  setup 0.6 ps  hold 0.7 ps; fwd_clk[1] 77.04 um  setup 0.5 ps  hold 0.9 ps
final-76961985cd,final,81949,37880,54.5,0.1,0.0,5.3,,0,database and DEF for sign-off; core_clk insertion 306.9/203.0 ps; skew 66.8/48.4 ps; SRAM lead 44.4 to 52.4/28.4 to 35.9 ps (SS/FF)
signoff-2,signoff,81949,37880,54.5,6.9,0.0,6.8,0,0,whole sign-off of 01a5ee2 (release 1.2) from a clean checkout with --record: SIGNOFF OPEN with 27 checks passed; open only the lane-window items at SS (-9.3 / -7.6 ps) and TT (-3.0 / -1.9 ps); FF lanes +0.53 / +0.70 ps; own checks passed
release-1.2,signoff,81949,37880,54.5,6.9,0.0,6.8,0,0,signoff run --release on the signoff-2 build (release commit 01a5ee2): SIGNOFF FAIL on slack alone; its four failing items are the four pending lane rows at SS and TT; 28 checks passed and record matched signoff-2
bench-3,bench,,,,,,,,,signoff --only design bench coverage mutants gatesim on 40bbc59 with the product_clip lives: bench 12 of 12 runs; coverage 99.37/98.19%; mutants 28 of 30 (the multiplier clamp mutant now caught by extended) and 20 of 20; gatesim 24 of 24 on signoff-2 netlists
signoff-3,signoff,81949,37880,54.5,6.9,0.0,6.8,0,0,make felgueiras4-signoff of 716d3e4 from a clean checkout: same final DEF as signoff-2; SIGNOFF OPEN with 28 checks passed; open only the four lane rows; mutants 28 of 30 and 20 of 20; gatesim 24 of 24; record 17 of 17; own checks passed with signoff-2 tables
eco1-a16f962cfd,eco1,81974,37884,54.5,0.1,0.0,5.3,,0,ECO 1: 25 cells added  65 nets drawn again  setup 0.1 to 0.1 ps  hold 5.3 to 5.3 ps; core_clk insertion 306.9/203.0 ps; skew 66.8/48.3 ps; SRAM lead 44.4 to 52.4/28.4 to 35.9 ps (SS/FF)
eco1-45128a47b6,eco1,81974,37884,54.5,0.1,0.0,5.3,,0,ECO 1: 25 cells added  65 nets drawn again  setup 0.1 to 0.1 ps  hold 5.3 to 5.3 ps; core_clk insertion 306.9/203.0 ps; skew 66.8/48.4 ps; SRAM lead 44.4 to 52.4/28.4 to 35.9 ps (SS/FF)
signoff-4,signoff,81949,37880,54.5,6.9,0.0,6.8,0,0,make felgueiras4-signoff of c81ccc9 from a clean checkout: final DEF byte-identical to release 1.2; SIGNOFF OPEN with 28 checks passed; open only the four lane rows; record 17 of 17; own checks passed
signoff-4-eco1,signoff,81974,37884,54.5,,,,,,the same run on the first ECO 1 layout (eco1-a16f962cfd): killed by the out-of-memory killer after 5211 s with a third sign-off run on the machine; electrical FAILED (slew 0.3223 ns against 0.32 at SS on the toggle's crossing wire; 4 pins); frozen equiv bench coverage gatesim passed; own checks and the layout comparison passed
signoff-5,signoff,81949,37880,54.5,6.9,0.0,6.8,0,0,make felgueiras4-signoff of 70f6022 from a clean checkout: final DEF byte-identical to release 1.2; SIGNOFF OPEN with 28 checks passed; open only the four lane rows; record 17 of 17; own checks passed
signoff-5-eco1,signoff,81974,37884,54.5,6.9,0.0,6.8,0,0,the same run on the ECO 1 layout of the changed stage (eco1-45128a47b6) with --record: SIGNOFF OPEN with 28 checks passed; open only the four felgueiras4_eco1 lane rows at the released figures; electrical 13 of 13; frozen 25/0/0 cells and 71 nets rerouted; mutants 29 of 30 and 20 of 20; gatesim 24 of 24; own checks and the layout comparison passed
release-1.3,signoff,81974,37884,54.5,6.9,0.0,6.8,0,0,signoff run signoff/felgueiras4_eco1.toml --release on the signoff-5 ECO build: SIGNOFF FAIL on slack alone; its four failing items are the four felgueiras4_eco1 pending lane rows; 29 checks passed and record matched signoff-5-eco1
eco2-e7b6002f3a,eco2,81990,37885,54.5,0.1,0.0,5.3,,0,ECO 2: 17 cells added  1 removed  21 nets drawn again  setup 0.1 to 0.1 ps  hold 5.3 to 5.3 ps; core_clk insertion 306.9/203.0 ps; skew 66.8/48.4 ps; SRAM lead 44.4 to 52.4/28.4 to 35.9 ps (SS/FF)
signoff-6,signoff,81990,37885,54.5,6.9,0.0,6.8,0,0,make felgueiras4-eco2-signoff of daeec2c from a clean checkout with --record: ECO 2 layout SIGNOFF OPEN with 28 checks passed; open only the four felgueiras4_eco2 lane rows; frozen 17/1/0 cells and 22 nets rerouted; mutants 28 of 30 and 20 of 20 with survivor 11 caught on ECO 1's bench but not on this one (bench changed after this run); own checks and comparison passed
signoff-7,signoff,81990,37885,54.5,6.9,0.0,6.8,0,0,make felgueiras4-signoff of 1f9399a from a clean checkout: released ECO 1 and ECO 2 DEFs byte for byte as before; SIGNOFF OPEN on all three (28 29 29 passed) with only each one's four lane rows open; record 17 of 17 on each; ECO 2 mutants 29 of 30 and 20 of 20 (mutant 11 caught); own checks and both comparisons passed

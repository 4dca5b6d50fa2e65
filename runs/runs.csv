run,stage,cells,area_um2,utilization_pct,core_wns_ps,core_tns_ps,hold_ps,overflow,drc,note
synth-1,synthesis,75410,34952.2,,,,,,,first synthesis of the full RTL; the area holds 23046.2 um2 of macros
place-1,placement,74096,37560,55.0,-88.0,-5184.5,,,,planned clock latency on the clocks moved the subcarrier port delays with it
place-2,placement,74096,37487,54.9,82.4,0.0,,,,latency on the register clock pins; hclk +1020.1 and dac_clk +425.7
place-3,placement,74096,,,49.6,0.0,,,,constraints after early-1; hclk +999.5 and dac_clk +402.7
place-4,placement,74874,37511,54.9,69.6,0.0,,,,RTL of the next landing; hclk +976.6 and dac_clk +431.2
place-5,placement,74482,37528,54.9,96.5,0.0,,,,register file guide at the north end of the east column; hclk +935.9 and dac_clk +536.8
cts-fc8a58e621,cts,84965,38087,55.8,6.6,0.0,-18.2,,,core_clk 367.8 ps insertion and 49.8 ps skew at SS; SRAM lead 26.3 ps at SS and 16.0 at FF; 5392 hold cells
place-6,placement,74482,,,93.1,0.0,,,,core_clk scan mux fixed at the top of the south gap with a soft blockage; hclk +920.3 and dac_clk +511.4
route-05cc295297,route,86603,38203,55.9,6.8,0.0,-50.2,0,0,11 gcell edges over the reduced capacity  none over the tracks
eco-3e75bdf430,eco,86895,38225,56.0,6.8,0.0,-38.7,,0,ECO round: setup 6.8 to 6.8 ps  hold -50.2 to -38.7 ps  limit violations 0 to 0  582 nets changed
final-ecd0e107da,final,86895,38225,56.0,6.8,0.0,-38.7,,0,database and DEF for sign-off
place-7,placement,74482,37532,,57.0,0.0,,,,placer's route estimate held to M2-M7 (top 1% of routing at 0.93 of target); hclk +1019.1 and dac_clk +566.2
synth-2,synthesis,59508,26907.8,,,,,,,three slots by default; the area holds 17460.2 um2 of macros
place-8a,placement,63126,,,90.4,0.0,,,,three slots; fence of the rotator and crossbar registers over the south-east quadrant; hclk +931.4 and dac_clk +550.0
place-8b,placement,,,,105.8,0.0,,,,fence of the back end and the logic in front of its registers; route estimate top 1% at 4.33 of the target
place-8c,placement,63580,29084,55.2,-71.3,-214.9,,,,fence of the back-end registers alone; route estimate top 1% at 2.07 of the target
place-8d,placement,63372,29005,55.0,61.7,0.0,,,,fence of the rotator and crossbar and frame sequencer east of the twiddle RAM; route estimate top 1% at 2.54 of the target
place-8,placement,63417,29043,55.1,104.8,0.0,,,,three slots without a back-end fence; 63417 placed cells against 78648 with four slots (place-5); route estimate top 1% at 0.96 of the target; hclk +848.7 and dac_clk +524.7
cts-6c21d6298b,cts,68001,29540,56.0,10.2,0.0,-31.8,,,3871 hold cells; core_clk insertion 300.4/205.2 ps; skew 65.7/52.6 ps; SRAM lead 44.9 to 53.3/27.3 to 40.2 ps (SS/FF)
route-595646b897,route,68682,29594,56.1,18.1,0.0,-56.0,0,0,0 gcell edges over the reduced capacity; none over the tracks; core_clk insertion 279.9/186.0 ps; skew 67.0/47.7 ps; SRAM lead 41.5 to 49.5/28.0 to 35.2 ps (SS/FF)
eco-c33682b90d,eco,68814,29606,56.1,18.1,0.0,7.2,,0,ECO round: setup 18.1 to 18.1 ps  hold -56.0 to 7.2 ps  limit violations 0 to 0  195 nets changed  11 hold cells on 1 ends; core_clk insertion 279.9/186.0 ps; skew 67.0/47.7 ps; SRAM lead 41.5 to 49.5/28.0 to 35.2 ps (SS/FF)
final-952967eb65,final,68814,29606,56.1,18.1,0.0,7.2,,0,database and DEF for sign-off; core_clk insertion 279.9/186.0 ps; skew 67.0/47.7 ps; SRAM lead 41.5 to 49.5/28.0 to 35.2 ps (SS/FF)
eco-d3b6e1d7d3,eco,68844,29608,56.1,18.1,0.0,7.2,,0,ECO round: setup 18.1 to 18.1 ps  hold -56.0 to 7.2 ps  limit violations 0 to 0  195 nets changed  11 hold cells on 1 ends; core_clk insertion 279.9/186.0 ps; skew 67.0/47.7 ps; SRAM lead 41.5 to 49.5/28.0 to 35.2 ps (SS/FF)
final-21f8892b9a,final,68844,29608,56.1,18.1,0.0,7.2,,0,database and DEF for sign-off; core_clk insertion 279.9/186.0 ps; skew 67.0/47.7 ps; SRAM lead 41.5 to 49.5/28.0 to 35.2 ps (SS/FF)
eco-160db7282d,eco,68848,29608,56.1,18.1,0.0,7.2,,0,ECO round: setup 18.1 to 18.1 ps  hold -56.0 to 7.2 ps  limit violations 0 to 0  195 nets changed  11 hold cells on 1 ends; core_clk insertion 279.9/186.0 ps; skew 67.0/47.7 ps; SRAM lead 41.5 to 49.5/28.0 to 35.2 ps (SS/FF)
final-623164305a,final,68848,29608,56.1,18.1,0.0,7.2,,0,database and DEF for sign-off; core_clk insertion 279.9/186.0 ps; skew 67.0/47.7 ps; SRAM lead 41.5 to 49.5/28.0 to 35.2 ps (SS/FF)
cts-53c23b23ac,cts,67668,29482,55.9,8.3,0.0,-37.1,,,rebuild from the current RTL in a clean copy; 3828 hold cells; core_clk insertion 299.0/204.7 ps; skew 66.0/48.6 ps; SRAM lead 40.3 to 55.0/27.1 to 37.7 ps (SS/FF)
route-607bf399b3,route,68493,29552,56.0,17.0,0.0,-56.6,0,0,rebuild from the current RTL in a clean copy; 0 gcell edges over the reduced capacity; none over the tracks; core_clk insertion 273.3/182.4 ps; skew 64.2/46.1 ps; SRAM lead 39.6 to 52.8/26.6 to 35.9 ps (SS/FF)
eco-74bffa0561,eco,68647,29565,56.1,17.2,0.0,7.2,,0,rebuild from the current RTL in a clean copy; ECO round: setup 17.0 to 17.2 ps  hold -56.6 to 7.2 ps  limit violations 0 to 0  257 nets changed  10 hold cells on 1 ends; core_clk insertion 273.3/182.4 ps; skew 64.2/46.1 ps; SRAM lead 39.6 to 52.8/26.6 to 35.9 ps (SS/FF)
final-8380a441a5,final,68647,29565,56.1,17.2,0.0,7.2,,0,rebuild from the current RTL in a clean copy; database and DEF for sign-off; core_clk insertion 273.3/182.4 ps; skew 64.2/46.1 ps; SRAM lead 39.6 to 52.8/26.6 to 35.9 ps (SS/FF)
cts-890147f402,cts,68001,29540,56.0,10.2,0.0,-31.8,,,3871 hold cells; core_clk insertion 300.4/205.2 ps; skew 65.7/52.6 ps; SRAM lead 44.9 to 53.3/27.3 to 40.2 ps (SS/FF)
route-12531d88a6,route,68682,29594,56.1,18.1,0.0,-56.0,0,0,0 gcell edges over the reduced capacity; none over the tracks; core_clk insertion 279.9/186.0 ps; skew 67.0/47.7 ps; SRAM lead 41.5 to 49.5/28.0 to 35.2 ps (SS/FF)
eco-54e3bd8863,eco,68848,29608,56.1,18.1,0.0,7.2,,0,ECO round: setup 18.1 to 18.1 ps  hold -56.0 to 7.2 ps  limit violations 0 to 0  195 nets changed  11 hold cells on 1 ends; core_clk insertion 279.9/186.0 ps; skew 67.0/47.7 ps; SRAM lead 41.5 to 49.5/28.0 to 35.2 ps (SS/FF)
final-32804598b6,final,68848,29608,56.1,18.1,0.0,7.2,,0,database and DEF for sign-off; core_clk insertion 279.9/186.0 ps; skew 67.0/47.7 ps; SRAM lead 41.5 to 49.5/28.0 to 35.2 ps (SS/FF)
cts-618093338d,cts,66888,29438,55.8,8.5,0.0,-33.7,,,NAND2 output stage and M7 grid; 71 um forwarded clock wire (fwd_clk[0] got none); 3620 hold cells; core_clk insertion 300.5/207.0 ps; skew 65.4/52.6 ps; SRAM lead 40.7 to 55.1/24.5 to 39.6 ps (SS/FF)
route-35daae4e13,route,67634,29505,56.0,13.4,0.0,-61.9,0,0,NAND2 output stage and M7 grid; 71 um forwarded clock wire (fwd_clk[0] got none); 0 gcell edges over the reduced capacity; none over the tracks; core_clk insertion 273.5/182.7 ps; skew 64.9/41.8 ps; SRAM lead 40.5 to 54.8/27.3 to 34.6 ps (SS/FF)
eco-33ab649f04,eco,68002,29533,56.0,11.3,0.0,12.9,,0,NAND2 output stage and M7 grid; 71 um forwarded clock wire (fwd_clk[0] got none); ECO round: setup 13.4 to 11.3 ps  hold -61.9 to 12.9 ps  limit violations 0 to 0  326 nets changed  10 hold cells on 1 ends; core_clk insertion 273.5/182.7 ps; skew 64.6/41.8 ps; SRAM lead 40.5 to 54.8/27.3 to 34.6 ps (SS/FF)
final-816291d10a,final,68002,29533,56.0,11.3,0.0,12.9,,0,NAND2 output stage and M7 grid; 71 um forwarded clock wire (fwd_clk[0] got none); database and DEF for sign-off; core_clk insertion 273.5/182.7 ps; skew 64.6/41.8 ps; SRAM lead 40.5 to 54.8/27.3 to 34.6 ps (SS/FF)
cts-61d0aa5fe4,cts,66893,29438,55.8,8.5,0.0,-33.7,,,NAND2 output stage and M7 grid; 65 um forwarded clock wire on both; 3628 hold cells; core_clk insertion 300.5/207.0 ps; skew 65.3/52.6 ps; SRAM lead 40.7 to 55.0/24.5 to 39.6 ps (SS/FF)
route-6cb728aeeb,route,67707,29502,56.0,9.1,0.0,-61.8,0,0,NAND2 output stage and M7 grid; 65 um forwarded clock wire on both; 0 gcell edges over the reduced capacity; none over the tracks; core_clk insertion 274.1/183.0 ps; skew 65.5/42.3 ps; SRAM lead 40.6 to 54.7/27.4 to 34.5 ps (SS/FF)
eco-ffe9eada8b,eco,68025,29527,56.0,9.4,0.0,11.6,,0,NAND2 output stage and M7 grid; 65 um forwarded clock wire on both; ECO round: setup 9.1 to 9.4 ps  hold -61.8 to 11.6 ps  limit violations 0 to 0  316 nets changed  10 hold cells on 1 ends; core_clk insertion 274.1/183.0 ps; skew 65.3/42.3 ps; SRAM lead 40.6 to 54.7/27.4 to 34.5 ps (SS/FF)
final-ea6d936a24,final,68025,29527,56.0,9.4,0.0,11.6,,0,NAND2 output stage and M7 grid; 65 um forwarded clock wire on both; database and DEF for sign-off; core_clk insertion 274.1/183.0 ps; skew 65.3/42.3 ps; SRAM lead 40.6 to 54.7/27.4 to 34.5 ps (SS/FF)
cts-b215a1de7a,cts,64026,29260,54.6,23.6,0.0,-40.5,,,715 hold cells (0 scan_link  0 register  0 bank_input  709 port  6 logic); core_clk insertion 306.1/209.6 ps; skew 69.5/50.8 ps; SRAM lead 40.4 to 49.7/25.2 to 35.7 ps (SS/FF)
cts-cbf16c24a6,cts,64026,29260,54.6,23.6,0.0,-40.5,,,715 hold cells (0 scan_link  16 register  692 bank_input  7 port  0 logic); core_clk insertion 306.1/209.6 ps; skew 69.5/50.8 ps; SRAM lead 40.4 to 49.7/25.2 to 35.7 ps (SS/FF)
cts-cbf16c24a6,cts,64026,29260,54.6,23.6,0.0,-40.5,,,715 hold cells (0 scan_link  16 register  692 bank_input  7 port  0 logic); core_clk insertion 306.1/209.6 ps; skew 69.5/50.8 ps; SRAM lead 40.4 to 49.7/25.2 to 35.7 ps (SS/FF)
cts-7dd477a8e5,cts,64026,29260,54.6,23.6,0.0,-40.5,,,715 hold cells (0 scan_link  16 register  692 bank_input  7 port  0 logic); core_clk insertion 306.1/209.6 ps; skew 69.5/50.8 ps; SRAM lead 40.4 to 49.7/25.2 to 35.7 ps (SS/FF)
cts-3af1ed923b,cts,64026,29260,54.6,23.6,0.0,-40.5,,,715 hold cells (0 scan_link  16 register  692 bank_input  7 port  0 logic); core_clk insertion 306.1/209.6 ps; skew 69.5/50.8 ps; SRAM lead 40.4 to 49.7/25.2 to 35.7 ps (SS/FF)
cts-07ed1152a8,cts,64026,29260,54.6,23.6,0.0,-40.5,,,715 hold cells (0 scan_link  16 register  692 bank_input  7 port  0 logic); core_clk insertion 306.1/209.6 ps; skew 69.5/50.8 ps; SRAM lead 40.4 to 49.7/25.2 to 35.7 ps (SS/FF)
route-43279d2f8e,route,64604,29304,54.7,16.3,0.0,-56.5,0,0,0 gcell edges over the reduced capacity; none over the tracks; 558 hold cells (0 scan_link  395 register  163 bank_input  0 port  0 logic); forwarded clock wire 65.04 and 65.04 um; core_clk insertion 277.5/183.9 ps; skew 64.5/44.2 ps; SRAM lead 39.9 to 52.7/26.5 to 32.7 ps (SS/FF)
eco-4101897055,eco,67204,29499,55.0,13.1,0.0,7.0,,0,ECO round: setup 16.3 to 13.1 ps  hold -57.2 to 7.0 ps  limit violations 0 to 0  3638 nets changed  12 hold cells on 1 ends; core_clk insertion 277.5/183.9 ps; skew 64.5/44.2 ps; SRAM lead 39.9 to 52.7/26.5 to 32.7 ps (SS/FF)
cts-4d3da439a7,cts,64029,29261,54.6,23.6,0.0,-40.5,,,715 hold cells (0 scan_link  16 register  692 bank_input  7 port  0 logic); core_clk insertion 306.1/209.6 ps; skew 69.5/50.8 ps; SRAM lead 40.4 to 49.7/25.2 to 35.7 ps (SS/FF)
route-17ddbb1ba5,route,64623,29307,54.7,18.0,0.0,-56.5,0,0,0 gcell edges over the reduced capacity; none over the tracks; 581 hold cells (0 scan_link  424 register  157 bank_input  0 port  0 logic); forwarded clock wire 70.05 and 70.05 um; core_clk insertion 277.4/183.8 ps; skew 64.7/44.3 ps; SRAM lead 40.1 to 52.5/26.6 to 32.6 ps (SS/FF)
eco-2fb6b504bf,eco,67183,29499,55.0,13.2,0.0,7.0,,0,ECO round: setup 18.0 to 13.2 ps  hold -57.2 to 7.0 ps  limit violations 0 to 0  3635 nets changed  12 hold cells on 1 ends; core_clk insertion 277.4/183.9 ps; skew 64.7/44.4 ps; SRAM lead 40.1 to 52.5/26.6 to 32.6 ps (SS/FF)
trim-1068c59cb7,trim,,,,,,,,,lanes centred at FF in round 3: fwd_clk[0] 85.60 um  setup -0.7 ps  hold -0.6 ps; fwd_clk[1] 72.61 um  setup -0.6 ps  hold -0.2 ps
final-81f4d01d00,final,67183,29499,55.0,13.2,0.0,7.0,,0,database and DEF for sign-off; core_clk insertion 277.4/183.9 ps; skew 64.7/44.4 ps; SRAM lead 40.1 to 52.5/26.6 to 32.6 ps (SS/FF)
cts-c7d17596b7,cts,63996,29258,54.6,11.7,0.0,-33.7,,,730 hold cells (0 scan_link  15 register  709 bank_input  6 port  0 logic); scan links across leaves 7226 before and 758 after stitching again; core_clk insertion 306.1/209.6 ps; skew 69.5/50.8 ps; SRAM lead 40.4 to 49.7/25.2 to 35.7 ps (SS/FF)
route-c696fc253b,route,64559,29299,54.7,13.4,0.0,-51.4,0,0,0 gcell edges over the reduced capacity; none over the tracks; 558 hold cells (0 scan_link  406 register  152 bank_input  0 port  0 logic); forwarded clock wire 70.07 and 70.20 um; core_clk insertion 277.6/183.9 ps; skew 64.5/44.3 ps; SRAM lead 39.6 to 53.0/26.5 to 33.0 ps (SS/FF)
eco-644a316a36,eco,65219,29350,54.8,8.2,0.0,7.0,,0,ECO round: setup 13.4 to 8.2 ps  hold -51.4 to 7.0 ps  limit violations 0 to 0  471 nets changed  12 hold cells on 1 ends; core_clk insertion 277.6/183.9 ps; skew 64.5/44.3 ps; SRAM lead 39.6 to 53.0/26.5 to 33.0 ps (SS/FF)
trim-e3149f6aa3,trim,,,,,,,,,lanes centred at FF in round 4: fwd_clk[0] 72.77 um  setup 0.3 ps  hold 0.6 ps; fwd_clk[1] 54.87 um  setup 0.2 ps  hold 0.7 ps
final-28c3e8f883,final,65219,29350,54.8,8.2,0.0,7.0,,0,database and DEF for sign-off; core_clk insertion 277.6/183.9 ps; skew 64.5/44.3 ps; SRAM lead 39.6 to 53.0/26.5 to 33.0 ps (SS/FF)
cts-c5eea84003,cts,64170,29279,54.6,26.7,0.0,-34.0,,,579 hold cells (0 scan_link  9 register  564 bank_input  6 port  0 logic); scan links across leaves 7119 before and 749 after stitching again; core_clk insertion 331.3/226.7 ps; skew 62.4/46.4 ps; SRAM lead 43.0 to 52.9/25.9 to 35.5 ps (SS/FF)
cts-93c7fed0f5,cts,64748,29305,54.7,0.2,0.0,-31.2,,,650 hold cells (0 scan_link  27 register  615 bank_input  8 port  0 logic); scan links across leaves 7291 before and 789 after stitching again; core_clk insertion 303.3/211.4 ps; skew 66.9/51.1 ps; SRAM lead 41.6 to 55.4/25.5 to 34.5 ps (SS/FF)
route-3a17b71ce9,route,65008,29327,54.7,24.9,0.0,-53.4,0,0,0 gcell edges over the reduced capacity; none over the tracks; 255 hold cells (0 scan_link  250 register  5 bank_input  0 port  0 logic); forwarded clock wire 70.07 and 70.03 um; core_clk insertion 276.6/186.8 ps; skew 63.7/46.0 ps; SRAM lead 42.9 to 54.1/27.0 to 33.9 ps (SS/FF)
eco-fd9a760069,eco,65276,29349,54.8,6.1,0.0,7.0,,0,ECO round: setup 24.9 to 6.1 ps  hold -53.4 to 7.0 ps  limit violations 0 to 0  431 nets changed  12 hold cells on 1 ends; core_clk insertion 276.6/186.8 ps; skew 63.7/46.0 ps; SRAM lead 42.9 to 54.1/27.0 to 33.9 ps (SS/FF)
trim-775da399f2,trim,,,,,,,,,lanes centred at FF in round 3: fwd_clk[0] 71.15 um  setup 0.3 ps  hold 0.3 ps; fwd_clk[1] 55.34 um  setup 0.5 ps  hold 0.3 ps
final-aac1653d76,final,65276,29349,54.8,6.1,0.0,7.0,,0,database and DEF for sign-off; core_clk insertion 276.6/186.8 ps; skew 63.7/46.0 ps; SRAM lead 42.9 to 54.1/27.0 to 33.9 ps (SS/FF)
cts-b22ac7af9b,cts,64788,29307,54.7,26.0,0.0,-41.2,,,692 hold cells (0 scan_link  17 register  670 bank_input  5 port  0 logic); scan links across leaves 7306 before and 788 after stitching again; core_clk insertion 311.7/210.9 ps; skew 68.2/50.2 ps; SRAM lead 40.2 to 57.3/24.5 to 40.7 ps (SS/FF)
route-592b8e24f8,route,65494,29365,54.8,24.7,0.0,-49.3,0,0,0 gcell edges over the reduced capacity; none over the tracks; 699 hold cells (0 scan_link  632 register  67 bank_input  0 port  0 logic); forwarded clock wire 70.05 and 70.29 um; core_clk insertion 284.6/186.6 ps; skew 66.5/45.1 ps; SRAM lead 35.2 to 55.2/26.3 to 33.9 ps (SS/FF)
eco-f6a547fda8,eco,65837,29392,54.8,12.6,0.0,7.0,,0,ECO round: setup 24.7 to 12.6 ps  hold -49.3 to 7.0 ps  limit violations 0 to 0  478 nets changed  11 hold cells on 1 ends; core_clk insertion 284.6/186.6 ps; skew 66.5/45.1 ps; SRAM lead 35.2 to 55.2/26.3 to 33.9 ps (SS/FF)
trim-3bff7ebf1f,trim,,,,,,,,,lanes centred at FF in round 4: fwd_clk[0] 81.10 um  setup -0.2 ps  hold -0.1 ps; fwd_clk[1] 66.24 um  setup -0.5 ps  hold -0.0 ps
final-d47b8d9037,final,65837,29392,54.8,12.6,0.0,7.0,,0,database and DEF for sign-off; core_clk insertion 284.6/186.6 ps; skew 66.5/45.1 ps; SRAM lead 35.2 to 55.2/26.3 to 33.9 ps (SS/FF)
cts-b22ac7af9b,cts,64788,29307,54.7,26.0,0.0,-41.2,,,692 hold cells (0 scan_link  17 register  670 bank_input  5 port  0 logic); scan links across leaves 7306 before and 788 after stitching again; core_clk insertion 311.7/210.9 ps; skew 68.2/50.2 ps; SRAM lead 40.2 to 57.3/24.5 to 40.7 ps (SS/FF)
route-592b8e24f8,route,65494,29365,54.8,24.7,0.0,-49.3,0,0,0 gcell edges over the reduced capacity; none over the tracks; 699 hold cells (0 scan_link  632 register  67 bank_input  0 port  0 logic); forwarded clock wire 70.05 and 70.29 um; core_clk insertion 284.6/186.6 ps; skew 66.5/45.1 ps; SRAM lead 35.2 to 55.2/26.3 to 33.9 ps (SS/FF)
eco-f6a547fda8,eco,65837,29392,54.8,12.6,0.0,7.0,,0,ECO round: setup 24.7 to 12.6 ps  hold -49.3 to 7.0 ps  limit violations 0 to 0  478 nets changed  11 hold cells on 1 ends; core_clk insertion 284.6/186.6 ps; skew 66.5/45.1 ps; SRAM lead 35.2 to 55.2/26.3 to 33.9 ps (SS/FF)
trim-3bff7ebf1f,trim,,,,,,,,,lanes centred at FF in round 4: fwd_clk[0] 81.10 um  setup -0.2 ps  hold -0.1 ps; fwd_clk[1] 66.24 um  setup -0.5 ps  hold -0.0 ps
final-d47b8d9037,final,65837,29392,54.8,12.6,0.0,7.0,,0,database and DEF for sign-off; core_clk insertion 284.6/186.6 ps; skew 66.5/45.1 ps; SRAM lead 35.2 to 55.2/26.3 to 33.9 ps (SS/FF)
cts-fc4144294e,cts,64788,29307,54.7,26.0,0.0,-41.2,,,692 hold cells (0 scan_link  17 register  670 bank_input  5 port  0 logic); scan links across leaves 7306 before and 788 after stitching again; core_clk insertion 311.7/210.9 ps; skew 68.2/50.2 ps; SRAM lead 40.2 to 57.3/24.5 to 40.7 ps (SS/FF)
route-d88b2d6636,route,65494,29365,54.8,24.4,0.0,-49.1,0,0,0 gcell edges over the reduced capacity; none over the tracks; 699 hold cells (0 scan_link  632 register  67 bank_input  0 port  0 logic); forwarded clock wire 70.05 and 70.14 um; core_clk insertion 284.6/186.7 ps; skew 66.6/45.1 ps; SRAM lead 34.9 to 55.2/26.3 to 34.0 ps (SS/FF)
eco-3d935b58c5,eco,65802,29390,54.8,14.1,0.0,6.3,,0,ECO round: setup 24.4 to 14.1 ps  hold -49.1 to 6.3 ps  limit violations 0 to 0  474 nets changed  11 hold cells on 1 ends; core_clk insertion 284.6/186.7 ps; skew 66.6/45.1 ps; SRAM lead 34.9 to 55.2/26.3 to 34.0 ps (SS/FF)
trim-db49d25d00,trim,,,,,,,,,lanes centred at FF in round 5: fwd_clk[0] 84.12 um  setup 0.6 ps  hold 0.6 ps; fwd_clk[1] 68.76 um  setup 0.7 ps  hold 0.4 ps
final-e1cdea1498,final,65802,29390,54.8,14.1,0.0,6.3,,0,database and DEF for sign-off; core_clk insertion 284.6/186.7 ps; skew 66.6/45.1 ps; SRAM lead 34.9 to 55.2/26.3 to 34.0 ps (SS/FF)
signoff-4,signoff,65802,29390,54.2,29.2,0.0,7.0,0,0,whole sign-off of 44e265b from a clean checkout: SIGNOFF OPEN with 26 checks passed; open only the lane-window items at SS (setup -10.2 / hold -7.6 ps) and TT (-3.2 / -2.2 ps); FF lanes +0.58 / +0.39 ps
release-1.1,signoff,65802,29390,54.2,29.2,0.0,7.0,0,0,signoff run --release on the signoff-4 build (release commit a21c9bf): SIGNOFF FAIL on slack alone; its four failing items are the four pending lane-window rows at SS and TT; 27 checks passed and record matched signoff-4
cts-48d67d601a,cts,64788,29307,54.7,26.0,0.0,-41.2,,,692 hold cells (0 scan_link  17 register  670 bank_input  5 port  0 logic); scan links across leaves 7306 before and 788 after stitching again; core_clk insertion 311.7/210.9 ps; skew 68.2/50.2 ps; SRAM lead 40.2 to 57.3/24.5 to 40.7 ps (SS/FF)
route-d9718dd409,route,65494,29365,54.8,24.4,0.0,-49.1,0,0,0 gcell edges over the reduced capacity; none over the tracks; 699 hold cells (0 scan_link  632 register  67 bank_input  0 port  0 logic); forwarded clock wire 70.05 and 70.14 um; core_clk insertion 284.6/186.7 ps; skew 66.6/45.1 ps; SRAM lead 34.9 to 55.2/26.3 to 34.0 ps (SS/FF)
eco-bd253cdf0c,eco,65802,29390,54.8,14.1,0.0,6.3,,0,ECO round: setup 24.4 to 14.1 ps  hold -49.1 to 6.3 ps  limit violations 0 to 0  474 nets changed  11 hold cells on 1 ends; core_clk insertion 284.6/186.7 ps; skew 66.6/45.1 ps; SRAM lead 34.9 to 55.2/26.3 to 34.0 ps (SS/FF)
trim-db1ddf2489,trim,,,,,,,,,lanes centred at FF in round 5: fwd_clk[0] 84.12 um  setup 0.6 ps  hold 0.6 ps; fwd_clk[1] 68.76 um  setup 0.7 ps  hold 0.4 ps
final-2f739f9d4f,final,65802,29390,54.8,14.1,0.0,6.3,,0,database and DEF for sign-off; core_clk insertion 284.6/186.7 ps; skew 66.6/45.1 ps; SRAM lead 34.9 to 55.2/26.3 to 34.0 ps (SS/FF)
release-1.2-make,signoff,65802,29390,54.2,29.2,0.0,7.0,0,0,make signoff of 01a5ee2 (release 1.2) from a clean checkout beside the derivative's whole run: same layout and figures as signoff-4 (record 17 of 17); SIGNOFF FAIL on gatesim alone (gate-level disable runs had no verdict within 20 minutes at load 30 to 32) with the four lane rows open; own checks passed
release-1.2,signoff,65802,29390,54.2,29.2,0.0,7.0,0,0,signoff run --release on that build: SIGNOFF FAIL on slack (the four pending lane rows) and gatesim (two of four gate-level disable runs on the final netlist had no verdict within 20 minutes at load 30 to 36); record 17 of 17; 27 checks passed
signoff-5,signoff,65802,29390,54.2,29.2,0.0,7.0,0,0,make signoff of 40bbc59 from a clean checkout (doubled time-outs; product_clip lives in the bench): same layout as release 1.2 (final DEF byte-identical); SIGNOFF OPEN with 28 checks passed; open only the four lane rows; gatesim 24 of 24; mutants 29/30 and 19/20; record 17 of 17; own checks passed
eco1-6bb0f380f9,eco1,65827,29394,54.8,14.1,0.0,6.3,,0,ECO 1: 25 cells added  65 nets drawn again  setup 14.1 to 14.1 ps  hold 6.3 to 6.3 ps; core_clk insertion 284.6/186.7 ps; skew 66.6/45.1 ps; SRAM lead 34.9 to 55.2/26.3 to 34.0 ps (SS/FF)
signoff-6,signoff,65802,29390,54.2,29.2,0.0,7.0,0,0,make signoff of c81ccc9 from a clean checkout: final DEF byte-identical to release 1.2; SIGNOFF OPEN with 28 checks passed; open only the four lane rows; record 17 of 17; own checks passed
signoff-6-eco1,signoff,65827,29394,54.2,29.2,0.0,7.0,0,0,the same make signoff on the ECO 1 layout: SIGNOFF OPEN with 28 checks passed; open only the four felgueiras_eco1 lane rows at the released figures; frozen cells added 25 moved 0 nets rerouted 76; 15 figures recorded; own checks passed; 218 output-stage nets unchanged and lanes within 0.01 ps
release-1.3,signoff,65827,29394,54.2,29.2,0.0,7.0,0,0,signoff run --release on the signoff-6 ECO 1 build: SIGNOFF FAIL on slack alone (the four felgueiras_eco1 pending lane rows); 29 checks passed; record 17 of 17
eco1-a02db00098,eco1,65827,29394,54.8,14.1,0.0,6.3,,0,ECO 1: 25 cells added  65 nets drawn again  setup 14.1 to 14.1 ps  hold 6.3 to 6.3 ps; core_clk insertion 284.6/186.7 ps; skew 66.6/45.1 ps; SRAM lead 34.9 to 55.2/26.3 to 34.0 ps (SS/FF)
eco2-c3fd0e7cdd,eco2,65843,29395,54.8,14.1,0.0,6.3,,0,ECO 2: 17 cells added  1 removed  21 nets drawn again  setup 14.1 to 14.1 ps  hold 6.3 to 6.3 ps; core_clk insertion 284.6/186.7 ps; skew 66.6/45.1 ps; SRAM lead 34.9 to 55.2/26.3 to 34.0 ps (SS/FF)
signoff-7,signoff,65843,29395,54.2,29.2,0.0,7.0,0,0,make eco2-signoff of daeec2c from a clean checkout with --record: final and ECO 1 DEFs byte for byte as before; ECO 2 layout SIGNOFF OPEN with 28 checks passed; open only the four felgueiras_eco2 lane rows at ECO 1's figures; frozen 17/1/0 cells and 22 nets rerouted; mutants 29 of 30 and 19 of 20; own checks and the comparison with ECO 1's layout passed
signoff-8,signoff,65843,29395,54.2,29.2,0.0,7.0,0,0,make signoff of 1f9399a from a clean checkout: released ECO 1 and ECO 2 DEFs byte for byte as before; SIGNOFF OPEN on all three (28 29 29 passed) with only each one's four lane rows open; record 17 of 17 on each; own checks and both comparisons passed

run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,ir_drop_pct
synth_lanes4,2026-12-20,synthesis,,,,,,20538,170363,
synth_lanes2,2026-12-20,synthesis,,,,,,20319,168761,
place_first,2026-12-20,placement,-319.9,-1464180,31.6,,,22853.0,165316,5.61
place_repair,2026-12-20,placement,-230.8,-764162,23.5,,,22837.1,164400,4.74
place_abc700,2026-12-20,placement (report failed),-181.7,-848209,25.0,,,22778.3,163795,
place_scan_held,2026-12-20,placement,-186.5,-681049,25.3,,,22694.9,162479,
place_c4d2474,2026-12-20,placement,-270.0,-731429,23.6,,,22684.2,162947,
place_timing_round,2026-12-20,placement,-32.3,-3195,23.7,,,22911.2,164984,
place_gate_enables,2026-12-20,placement,-3.6,-7,25.2,,,22901.1,164669,
backend_first_run8,2026-12-20,hold repair,-221.6,-77410,-1.6,,,,,
backend_first_run8_route,2026-12-20,global route (2 rounds),,,,33247,,,,
backend_first_run9,2026-12-20,hold repair,-57.2,-11016,5.4,,,,,
backend_first_run9_route,2026-12-20,global route (2 rounds) of placement,,,,20941,,,,
backend_first_run10,2026-12-20,placement (24 um bank channels),-54.3,-1608,23.5,13193,,23218.3,167036,
route_first_run9_probe,2026-12-21,global route (3 rounds) of run9 placement,-76.1,-22585,,828,,,,
route_first_run11,2026-12-21,global route (18 rounds) and repair,-420.6,-317677,-3.9,0,,,,
route_first_run12,2026-12-21,clock tree (SRAM clocks one level up),-87.1,-30765,-146.1,,,,,
route_first_run13,2026-12-21,placement (merge fenced),-90.6,-4337,24.0,,,22848.1,163966,
route_first_run13_probe,2026-12-21,global route (3 rounds) of run13 placement,-60.0,-12382,,334,,,,
route_first_run11_route,2026-12-21,detailed route (first round; second stopped),,,,,115542,,,
route_first_run14,2026-12-21,placement (committed flow),-144.0,-94980,23.9,,,23262.9,167153,
route_first_run14_hold,2026-12-21,clock tree and hold repair,-226.0,-112311,1.4,,,,,
route_full_run15_global,2026-12-21,global route and repair of run14 hold database,-235.2,-445448,-7.3,0,,,,
route_full_run15_route_attempt,2026-12-21,detailed route (one round; fill stopped with DPL-0050),,,,,114374,,,
route_full_run15_route,2026-12-21,detailed route (one round) and fill,,,,,114374,,179139,
route_full_run16_place,2026-12-21,placement (committed flow from synthesis; equals run14),-144.0,-94980,23.9,,,,,
route_full_run16_hold,2026-12-21,clock tree and hold repair,-226.0,-112379,1.4,,,,,
route_full_run16_global,2026-12-21,global route and repair,-302.5,-463191,0.6,0,,,,
route_full_run16_route,2026-12-21,detailed route (one round) and fill,,,,,114541,,178729,
route_full_run16_final,2026-12-21,final stage on extracted wires (SS setup; FF hold),-374.8,-826853,-13.2,,,,178729,
route_full_run16_signoff,2026-12-21,sign-off in every group and mode (SIGNOFF OPEN; SS setup and FF hold; router check markers),-374.8,-822200,-13.2,,89892,24960,,1.44
route_full_run17_place,2026-12-21,placement with the resizer's fanout bound of 32,-93.9,-77160,23.9,,,23384,170378,
route_full_run17_hold,2026-12-21,clock tree and hold repair,-76.0,-41391,2.0,,,,,
route_full_run17_global,2026-12-21,global route with setup repair and slew and load margins,-132.8,-59673,-21.1,0,,,,
route_full_run17_route,2026-12-22,detailed route (one round) and fill,,,,,117625,,,
route_full_run17_final,2026-12-22,final stage on extracted wires (SS setup; FF hold),-204.3,-185864,-24.1,,,,182610,
route_full_run17_signoff_timing,2026-12-22,sign-off slack electrical clocks and lvs only (SS setup; FF hold),-204.3,-184700,-24.1,,,,,
synth_flop_names,2026-12-22,synthesis,,,,,,,175980,
clock_balance_cts,2026-12-22,clock tree and setup repair on run17 placement (before routing),-62.5,-42013,,,,,,
clock_balance_hold,2026-12-22,hold repair on run17 placement (before routing; SS setup; SS and FF hold),-62.5,-41647,8.6,,,,,
route_bankrow_run18b_place,2026-12-22,placement with cell padding (ideal clocks),-74.0,-11614,25.4,,,23063,167075,
route_bankrow_run18b_probe,2026-12-22,global route probe of the placement at half reserve (five extra rounds),,,,53815,,,,
route_bankrow_run17_probe,2026-12-22,global route probe of run17's placement at half reserve (five extra rounds),,,,53368,,,,
route_bankrow_run19_place,2026-12-22,placement of the decoder steering RTL with the second timing-driven step at 0.4 (ideal clocks),-287.5,-303658,24.0,,,23236,169369,
route_bankrow_run19_probe,2026-12-22,global route probe of run19's placement at half reserve (five extra rounds),,,,56545,,,,
route_bankrow_run20_place,2026-12-22,placement of the decoder steering RTL with run18b's settings (ideal clocks),-76.7,-17337,25.4,,,23245,169326,
route_full_run17_repair_global,2026-12-22,repair stage to incremental global routing (SS setup; FF hold; rerouted nets estimated),-163.8,-66935,3.5,,,,,
eco_run17_trial,2026-12-22,ECO on run17's final database to incremental global route (global-route parasitics of the base's guides),28.1,,-59.5,,,,182627,
route_bankrow_run21_place,2026-12-22,placement with the 24 um decoder channel (ideal clocks),-42.8,-3202,25.4,,,23054,166867,
route_bankrow_run21_probe,2026-12-22,global route probe of run21's placement at half reserve (five extra rounds),,,,41460,,,,
route_bankrow_run21_cts,2026-12-22,clock tree and setup repair of the committed flow (placement parasitics),-66.7,-18402,,,,,,
route_bankrow_run21_hold,2026-12-22,hold repair of the committed flow (placement parasitics; SS setup; SS and FF hold),-69.9,-17971,8.3,,,,,
route_bankrow_run22_place,2026-12-22,placement with the read buffers flush with the west edge (ideal clocks),-188.8,-154316,25.3,,,23225,168196,
route_bankrow_run22_probe,2026-12-22,global route probe of run22's placement at half reserve (five extra rounds),,,,36670,,,,
route_bankrow_run23_place,2026-12-22,placement of the committed flow from an empty build folder on a new machine (ideal clocks),-42.8,-3202,25.4,,,23054,166867,
route_bankrow_run23_hold,2026-12-22,hold repair of the committed flow from an empty build folder on a new machine (placement parasitics; SS setup; SS and FF hold),-69.9,-17971,8.3,,,,173409,
route_channels_run24_place,2026-12-22,placement of commit 14e41c0 from an empty build folder (ideal clocks),-42.8,-3202,25.4,,,23054,166867,
route_channels_run24_probe,2026-12-22,global route probe of run24's placement at half reserve (five extra rounds),,,,41460,,,,
route_channels_run25_place,2026-12-22,placement with the bank read data gated by reader (ideal clocks),-97.7,-41550,24.6,,,22696,162330,
route_channels_run25_probe,2026-12-22,global route probe of run25's placement at half reserve (five extra rounds),,,,33711,,,,
route_channels_run26_place,2026-12-22,placement with the bank channels left without rows (ideal clocks; rejected),-376.9,-406520,24.7,,,23561,170479,
route_channels_run26_probe,2026-12-22,global route probe of run26's placement at half reserve (one extra round; five stopped on GRT-0229),,,,124721,,,,
route_channels_run27_place,2026-12-22,placement of run25's RTL with run26's channels (ideal clocks; rejected),-321.0,-532359,24.8,,,23152,164648,
route_channels_run27_probe,2026-12-22,global route probe of run27's placement at half reserve (one extra round; five stopped on GRT-0229),,,,114313,,,,
route_channels_run24_probe1,2026-12-22,global route probe of run24's placement at half reserve (one extra round),,,,87851,,,,
route_channels_run24_drt1,2026-12-22,first detailed round on run24's probe guides at half reserve (no clock tree),,,,,88836,,,
route_channels_run24_drt2,2026-12-22,second detailed round on run24's probe guides at half reserve (no clock tree),,,,,17816,,,
route_channels_run25_hold,2026-12-22,hold repair of run25 (placement parasitics; SS setup; SS and FF hold),-172.1,-52060,8.5,,,,168701,
route_channels_run25_hold_probe,2026-12-22,global route probe of run25's hold database at half reserve (five extra rounds),,,,39788,,,,
route_channels_run25_hold_drt1,2026-12-22,first detailed round on the probe guides of run25's hold database at half reserve,,,,,82198,,,
route_channels_run25_hold_drt2,2026-12-22,second detailed round on the probe guides of run25's hold database at half reserve,,,,,14403,,,
route_grid_base,2026-12-23,global route probe of run25's hold database with its grid rebuilt as committed (four cuts a stack),,,,39788,,,,
route_grid_a,2026-12-23,global route probe of run25's hold database with two cuts a stack,,,,36013,,,,
route_grid_d,2026-12-23,global route probe of run25's hold database with one cut a stack,,,,33214,,,,
run28_place,2026-12-23,placement (one cut a stack; equal to run25),-97.7,-41550,24.6,,,,162330,
run28_hold,2026-12-23,hold repair (placement parasitics; SS setup; SS and FF hold),-172.1,-52060,8.5,,,,,
run28_global,2026-12-23,global route at half reserve after slew and load repair (global-route parasitics),-316.8,-559549,-32.9,33078,,,,
run28_route,2026-12-23,detailed route stopped after 13 rounds (round database 12),,,,,163,,,
run28_final,2026-12-23,final stage on extracted wires (flow's own report; SS setup; FF hold),-279.7,-443974,-35.6,,,,,
run28_more,2026-12-23,detailed route continued from round database 12 (11 more rounds; stopped),,,,,192,,,
run29_place,2026-12-23,placement (scan enable's port buffer cut from timing in global placement; 4 threads),-18.3,-132.8,24.9,,,22659.5,162010,
run29_hold,2026-12-23,hold repair (placement parasitics; SS setup; SS and FF hold; 4 threads),-52.7,-10449,4.9,,,,,
run29_global,2026-12-23,global route at half reserve after slew and load repair (global-route parasitics; 4 threads),-336.8,-302666,-40.2,33374,,,,
eco_run28,2026-12-23,ECO on run28 final database: detailed route of 785 nets stopped after 10 rounds,,,,,1070,,,
run29_probe,2026-12-23,global-route probe of run29's placed database (half reserve; 4 threads),,,,27929,,,,
run30_place,2026-12-23,placement with the bank input drivers at their channel mouth (4 threads; probe),-33.6,-377.4,24.9,76742,,22692.6,162192,
run31_place,2026-12-23,placement with bank channels of 20 um (4 threads; probe),-9.4,-162.7,25.0,24772,,22620.9,161806,
run32_place,2026-12-23,placement with bank channels of 28 um (4 threads; probe),-7.9,-95.8,24.7,22687,,22643.0,162026,
run33_place,2026-12-23,placement with bank channels of 28 um and the bank input drivers at their channel mouth (4 threads; probe),-7.9,-121.3,24.7,48307,,22695.7,162265,
eco2_run28,2026-12-23,ECO on run28 final database: detailed route of 785 nets in 13 bounded rounds; final stage,-279.75,-442503,-37.8,,1042,,,
run34_place,2026-12-23,placement (committed flow from an empty build folder; 8 threads; as run29),-18.26,-132.8,24.88,,,,,
run34_cts,2026-12-23,tree and chains with scan port buffers (placement parasitics; 8 threads),-34.43,-8983,,,,,,
run34_hold,2026-12-23,hold repair (placement parasitics; SS setup; SS and FF hold; 8 threads; as run29),-52.74,-10449,4.87,,,,,
run34_global,2026-12-23,global route at half reserve after slew and load repair (global-route parasitics; 8 threads),-397.29,-539247,-61.15,33683,,,,
run34_route1,2026-12-23,detailed route: first round (8 threads; 74.5 min),,,,,81532,,,
run35_place,2026-12-23,placement with bank channels of 28 um and a merge fence of 216 um (6 threads),-9.32,-125.4,24.85,,,,,
run35_hold,2026-12-23,hold repair of run35 (placement parasitics; 6 threads),-142.20,-4330,-3.37,,,,,
run35_global,2026-12-23,global route of run35 at half reserve after slew and load repair (global-route parasitics; 6 threads),-344.17,-545962,-71.48,37998,,,,
run34_route2,2026-12-23,detailed route: second round (8 threads; 92.0 min; stopped in the third),,,,,10561,,,
run36_synth,2026-12-24,synthesis of the RTL with the flush and reset repairs (fea8c42),,,,,,,170011,
run36_place,2026-12-24,placement (8 threads),-25.07,-202.9,25.17,,,,,
run36_cts,2026-12-24,tree and setup repair (8 threads),-34.53,-11423,,,,,,
run36_hold,2026-12-24,hold repair (placement parasitics; 8 threads),-43.88,-12792,1.50,,,,,
run37_synth,2026-12-24,synthesis with the shifting write queues (b9c9b63),,,,,,,185818,
run37_place,2026-12-24,placement (8 threads; global placement diverged and reverted to 20.6% overflow; stopped in the tree stage),-183.36,-255080,24.27,,,,,
run38_synth,2026-12-24,synthesis with the ring write queues (ff351f5),,,,,,,179181,
run38_place,2026-12-24,placement (6 threads),-178.52,-103960,24.42,,,,,
run38_cts,2026-12-25,tree and setup repair (placement parasitics; 8 threads),-224.56,-122363,,,,,,
run38_hold,2026-12-25,hold repair (placement parasitics; 8 threads; 3146 hold buffers),-224.61,-122213,5.63,,,,,
run38_global,2026-12-25,global route at half reserve after slew and load repair (global-route parasitics; 8 threads; detailed routing not started),-704.14,-1486720,-35.29,86990,,,,
run36_probe,2026-12-25,global route probe of run36's placed database (half reserve; 3 threads),,,,22154,,,,
run38_probe,2026-12-25,global route probe of run38's placed database (half reserve; 3 threads),,,,68149,,,,
run39_place,2026-12-25,placement with the S6 bank write register in the merge fence (6 threads),-147.33,-12462,25.00,,,24310.2,171705,
run39_probe,2026-12-25,global route probe of run39's placed database (half reserve; 4 threads),,,,63847,,,,
run40_synth,2026-12-25,synthesis with the L2 write buffer's empty and full registered (not landed),,,,,,,179758,
run40_place,2026-12-25,placement of run40's netlist with run39's flow (6 threads; global placement diverged and reverted to 19.7% overflow),-71.94,-19623,24.64,,,24221.2,171870,
run41_synth,2026-12-25,synthesis of run40's RTL with each pair's merge read word kept as a net (not landed),,,,,,,178903,
run41_place,2026-12-25,placement of run41's netlist with run39's flow (6 threads),-142.91,-100459,25.30,,,24170.1,171222,
run40_probe,2026-12-25,global route probe of run40's placed database (half reserve; 4 threads),,,,46233,,,,
run41_probe,2026-12-25,global route probe of run41's placed database (half reserve; stopped in the third extra round on GRT-0229),,,,,,,,
run41_probe1,2026-12-25,global route probe of run41's placed database with one extra round (half reserve; 2 threads),,,,142632,,,,
run39_probe1,2026-12-25,global route probe of run39's placed database with one extra round (half reserve; 2 threads),,,,140468,,,,
run42_place,2026-12-25,placement with the queue entries in the merge fence as well (6 threads; global placement diverged; stopped),,,,,,,,
run43_place,2026-12-25,placement of the committed flow: run39 with setup repair bounded at 3000 iterations (6 threads),-147.4,-17425,25.0,,,24292.6,171562,
run44_place,2026-12-25,placement with each bank pair fenced in its channel during global placement (6 threads; GPL-0307 divergence at iteration 610),,,,,,,,
run45_place,2026-12-25,placement with each bank pair fenced in a 16 um band below it (6 threads; pair overflow stuck at 1.57; stopped),,,,,,,,
pm43_probe,2026-12-25,global route probe of run43's placed database with each pair's cells packed into its channel (half reserve; 3 threads),,,,938419,,,,
b16_probe,2026-12-25,global route probe of run43's placed database with each pair's cells packed into a 16 um band below it (half reserve; 4 threads),,,,905173,,,,
b24_probe,2026-12-25,global route probe of run43's placed database with each pair's cells packed into a 24 um band at 45% (half reserve; 4 threads),,,,1017964,,,,
i16_probe,2026-12-25,global route probe of b16's packing with the other cells put back by incremental global placement (half reserve; 6 threads),,,,582418,,,,
run47_gpl,2026-12-25,global placement stage of the committed RTL (6 threads; 1117 s; converged at iteration 764),,,,,,,,
g47_probe,2026-12-25,global route probe of run47's global placement (half reserve; 4 threads),,,,59566,,,,
run48_synth,2026-12-25,synthesis of the RTL with each queue entry's forwarding copy,,,,,,,181528,
run48_gpl,2026-12-25,global placement of the forwarding-copy RTL (6 threads; 1299 s; converged at iteration 762),,,,,,,,
g48_probe,2026-12-25,global route probe of run48's global placement (half reserve; 4 threads),,,,88517,,,,
run48_place,2026-12-25,repair and detailed placement of run48's global placement (6 threads; 1714 s),-117.9,-75471,25.1,,,25041.6,174472,
run49_gpl,2026-12-25,global placement of the forwarding-copy RTL with the merge fence 16 um below the row and 190 um wide (6 threads; 1287 s; converged at iteration 759),,,,,,,,
g49_probe,2026-12-25,global route probe of run49's global placement (half reserve; 6 threads),,,,70221,,,,
run51_gpl,2026-12-25,global placement of the committed RTL with the merge fence 16 um below the row and 190 um wide (6 threads; 994 s; converged at iteration 758),,,,,,,,
g51_probe,2026-12-25,global route probe of run51's global placement (half reserve; 8 threads),,,,153337,,,,
run50_gpl,2026-12-25,global placement stage of the committed flow on run43's netlist (6 threads; 1015 s; converged at iteration 764),,,,,,,,
run50_place,2026-12-25,repair and detailed placement stage of the committed flow on run50's global placement (6 threads; 3295 s beside two other runs),-147.4,-17425,25.0,,,24292.6,171562,
run52_gpl,2026-12-25,global placement with bank channels of 20 um (4 threads; diverged after the second timing-driven repair and reverted to 19.9% overflow; not landed),,,,,,,,
run53_gpl,2026-12-25,global placement with bank channels of 28 um (4 threads; 958 s; converged at iteration 764; not landed),,,,,,,,
run53_place,2026-12-25,repair and detailed placement with bank channels of 28 um (8 threads; 1723 s; not landed),-271.2,-101071,24.8,,,24213.5,171303,
p53_probe,2026-12-25,global route probe of run53's placed database with two cut lines (half reserve; 3 threads),,,,47184,,,,
run54_gpl,2026-12-25,global placement with bank channels of 36 um (4 threads; diverged after the second timing-driven repair and reverted to 19.0% overflow; not landed),,,,,,,,
run55_gpl,2026-12-25,global placement with 28 um channels and net weight 4 on the bank SRAM nets (4 threads; trajectory equal to run53's; stopped),,,,,,,,
run57_gpl,2026-12-25,global placement with 28 um channels and net weight 8 on the bank SRAM nets (4 threads; trajectory equal to run53's; stopped),,,,,,,,
g47_cuts,2026-12-25,global route probe of run47's global placement again with two cut lines across the bank row (half reserve; 3 threads),,,,59566,,,,
p50_probe,2026-12-25,global route probe of run50's placed database with two cut lines (half reserve; 2 threads),,,,64033,,,,
run58_gpl,2026-12-25,global placement with the cells that read bank read data in the merge fence (6 threads; diverged after the second timing-driven repair and reverted to 20.5% overflow; not landed),,,,,,,,
run59_gpl,2026-12-25,global placement as run58 with one timing-driven repair (6 threads; 837 s; converged at iteration 741; not landed),,,,,,,,
g59_probe,2026-12-25,global route probe of run59's global placement with two cut lines (half reserve; 3 threads),,,,89456,,,,
run59_place,2026-12-25,repair and detailed placement of run59's global placement (6 threads; 1646 s; not landed),-117.5,-96111,25.3,,,24559.6,173584,
p59_probe,2026-12-25,global route probe of run59's placed database with two cut lines (half reserve; 4 threads),,,,98965,,,,
run60_gpl,2026-12-25,global placement of the committed flow with one timing-driven repair (6 threads; 871 s; converged at iteration 749; not landed),,,,,,,,
g60_probe,2026-12-25,global route probe of run60's global placement with two cut lines (half reserve; 3 threads),,,,77722,,,,
run60_place,2026-12-25,repair and detailed placement of run60's global placement (6 threads; 1931 s; not landed),-157.4,-228960,25.3,,,24723.1,175323,
run53_cts,2026-12-25,tree and setup repair with bank channels of 28 um (placement parasitics; 8 threads; 2902 s),-322.2,-108456,,,,,,
run53_hold,2026-12-25,hold repair with bank channels of 28 um (placement parasitics; 8 threads; 460 s; 3189 hold buffers),-323.6,-112604,8.5,,,,,
p60_probe,2026-12-25,global route probe of run60's placed database with two cut lines (half reserve; 4 threads),,,,87160,,,,
run53_global,2026-12-25,global route at half reserve after slew and load repair with bank channels of 28 um (global-route parasitics; 8 threads; 4693 s; detailed routing not started; not landed),-556.0,-795175,-65.5,60972,,,,
run61_gpl,2026-12-25,global placement of run48's netlist (each entry's word held twice) with bank channels of 28 um (6 threads; 875 s; converged at iteration 764; not landed),,,,,,,,
g61_probe,2026-12-25,global route probe of run61's global placement with two cut lines (half reserve; 4 threads),,,,66677,,,,
run61_place,2026-12-25,repair and detailed placement of run61's global placement (6 threads; 885 s; not landed),-105.1,-40246,25.2,,,25023.7,174808,
p61_probe,2026-12-25,global route probe of run61's placed database with two cut lines (half reserve; 6 threads),,,,70694,,,,
run62_gpl,2026-12-25,global placement with bank channels of 28 um and the cells that read bank read data in the merge fence (6 threads; 1129 s; converged at iteration 752; not landed),,,,,,,,
g62_probe,2026-12-25,global route probe of run62's global placement with two cut lines (half reserve; 4 threads),,,,57311,,,,
run62_place,2026-12-25,repair and detailed placement of run62's global placement (6 threads; 1350 s; not landed),-104.8,-44684,24.8,,,24117.3,170622,
p62_probe,2026-12-25,global route probe of run62's placed database with two cut lines (half reserve; 8 threads),,,,60683,,,,
run63_place,2026-12-26,placement (12 um; bank SRAM net cells and queue entries in a merge fence of 200 um; placer repairs not kept; 6 threads),-752.11,-4869762,53.3,,,24232,166805,
run64_place,2026-12-26,placement (run63 on 28 um channels with a fence of 230 um; 6 threads),-424.8,-3237705,50.6,,,24387,166989,
p64_probe,2026-12-26,global route probe of run64's placed database (half reserve; 4 threads),,,,1050931,,,,
run65_gpl,2026-12-26,global placement (run63 with the placer repairs kept; diverged),,,,,,,,
run66_gpl,2026-12-26,global placement (28 um; bank read gates in the merge fence of 160 um; 6 threads; iteration 756),,,,,,,,
g66_probe,2026-12-26,global route probe of run66's global placement (half reserve; 4 threads),,,,47801,,,,
run66_place,2026-12-26,placement (6 threads),-173.9,-63875,25.2,,,24174,170974,
run66_hold,2026-12-26,tree and hold repair (placement parasitics; 8 threads),-191.08,-136330,6.76,,,,,
run66_global,2026-12-26,first global route of the global-route stage (half reserve; 8 threads; stopped in repair),,,,66139,,,,
run67_gpl,2026-12-26,global placement (run66 with a fence of 230 um; diverged),,,,,,,,
run68_gpl,2026-12-26,global placement (forwarded words kept; committed flow; diverged),,,,,,,,
run69_gpl,2026-12-26,global placement (forwarded words kept; second timing-driven repair at overflow 0.30; 6 threads; iteration 753),,,,,,,,
run69_place,2026-12-26,placement (6 threads),-208.34,-110323,25.1,,,24088,169796,
p69_probe,2026-12-26,global route probe of run69's placed database (half reserve; 6 threads),,,,38073,,,,
run70_gpl,2026-12-26,global placement (forwarded words kept; run66's floorplan and fence; repairs at 0.64 and 0.30; diverged),,,,,,,,
run69_cts,2026-12-26,tree and setup repair (placement parasitics; 8 threads; 1837 s),-254.23,-120029,,,,,,
run69_hold,2026-12-26,hold repair (placement parasitics; SS setup; SS and FF hold; 8 threads; 3064 hold buffers),-256.11,-122089,4.25,,,,,
run69_global1,2026-12-26,first route of the global-route stage (half reserve; 8 threads; before slew and load repair),-545.74,-1421723,-47.89,52786,,,,
run71_gpl,2026-12-26,global placement (forwarded words kept; 28 um bank channels; repairs at 0.64 and 0.30; 6 threads; diverged at iteration 614),,,,,,,,
run69_global,2026-12-26,global route at half reserve after slew and load repair (global-route parasitics; 8 threads; 5154 s; 2444 buffers; overflow of the first route),-510.55,-1032308,-54.22,52786,,,,
run69_route,2026-12-26,detailed route: stopped in the first round at 60% (8 threads; 40 min),,,,,46461,,,

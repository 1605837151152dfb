run,date,netlist,change,stage,placed_wns_ps,placed_tns_ns,routed_wns_ps,routed_tns_ns,routed_hold_ps,eco_wns_ps,eco_tns_ns,eco_hold_ps,signoff_setup_ps,signoff_hold_ps,gr_overflow_edges,router_drc,cell_area_um2,utilization_pct,cells,slvt_pct,record
R1,2026-12-25,dwtm RTL (86284 cells),first full-size placement; horizontal engine sliced beside the vertical lanes,placed,-82.5,-31.6,,,,,,,,,,,,,,,slice_blocks.rst
R2,2026-12-25,dwtm RTL (86284 cells),trial: no register sliced,placed,-58.0,-17.2,,,,,,,,,,,,,,,slice_blocks.rst
R3,2026-12-25,dwtm RTL (86284 cells),trial: vertical lanes sliced only,placed,-52.9,-20.4,,,,,,,,,,,,,,,slice_blocks.rst
R4,2026-12-25,dwtm RTL (86284 cells),horizontal engine in its own block in the middle channel,placed,-52.6,-11.0,,,,,,,,,,,,,,,slice_blocks.rst
R5,2026-12-25,dwtm RTL (86284 cells),horizontal block centred in the channel,routed,-59.0,-27.6,-37.8,-21.3,1.3,,,,,,102,2,15225,65.9,98118,8.0,slice_blocks.rst
R6,2026-12-25,dwtm RTL (86284 cells),one-bit lane registers sliced too,routed,-36.4,-3.2,-30.4,-13.5,1.6,,,,,,115,2,15434,66.3,99449,10.4,slice_blocks.rst
R7,2026-12-25,dwtm RTL (86284 cells),back-to-back macros 30 nm apart,routed,-57.7,-29.7,-39.0,-19.8,4.0,,,,,,141,0,15272,66.0,98293,8.6,repair_price.rst
R8,2026-12-25,dwtm RTL (86284 cells),trial on R7: repair price of area 10,placed,-17.6,-0.8,,,,,,,,,,,,,,,repair_price.rst
R9,2026-12-25,dwtm RTL (86284 cells),repair price of area 10 in every stage,routed,-17.1,-0.7,-40.8,-6.5,9.2,,,,,,99,0,15694,66.9,101069,12.9,full_size_flow.rst
R10,2026-12-25,dwtm RTL (86284 cells),SRAM clock stubs from BUFx2 to BUFx12f,routed,-17.1,-0.7,-49.1,-15.0,8.6,,,,,,101,0,15694,66.9,101069,12.9,full_size_flow.rst
R11,2026-12-25,dwtm RTL (86284 cells),R10 again in its own folder (the same results),routed,-17.1,-0.7,-49.1,-15.0,8.6,,,,,,101,0,15694,66.9,101069,12.9,clock_tree.rst
R12,2026-12-25,dwtm RTL (86284 cells),tree skew bound 15 ps in place of 30,routed,-17.1,-0.7,-37.8,-6.8,9.3,,,,,,79,0,15694,66.9,101069,12.9,clock_tree.rst
R13,2026-12-25,dwtm RTL (86284 cells),trial on R12: sliced RVT registers within 20 ps of a miss to LVT after the tree,routed,-17.1,-0.7,-34.8,-6.4,5.8,,,,,,94,0,15694,66.9,101069,12.9,clock_tree.rst
R14,2026-12-25,dwtm RTL (86284 cells),trial on R13: global-route reserve 0.15 on M4 to M7,routed,-17.1,-0.7,-38.0,-10.5,6.1,,,,,,21,0,15694,66.9,101069,12.9,clock_tree.rst
R15,2026-12-25,dwtm RTL (86284 cells),trial on R13: global-route reserve 0.10 on M4 to M7,routed,-17.1,-0.7,-32.1,-6.6,6.5,,,,,,1,0,15694,66.9,101069,12.9,clock_tree.rst
R16,2026-12-25,dwtm RTL (86284 cells),trial on R15: 100 congestion rounds,routed,-17.1,-0.7,-32.1,-6.6,6.5,,,,,,1,0,15694,66.9,101069,12.9,clock_tree.rst
R17,2026-12-25,dwtm RTL (86284 cells),trial on R15: global-route reserve 0.20 on M2 and M3,routed,-17.1,-0.7,-44.2,-16.6,5.6,,,,,,3,0,15694,66.9,101069,12.9,clock_tree.rst
R18,2026-12-25,dwtm RTL (86284 cells),R15 without the LVT registers (kept),routed,-17.1,-0.7,-39.4,-7.4,9.2,,,,,,1,0,15694,66.9,101069,12.9,clock_tree.rst
R19,2026-12-25,dwtm RTL (86284 cells),power grid every 5.4 um on M5 and M6 and 10.8 um on M7 to M9 with port buffers kept from repair,routed,-39.2,-2.6,-28.9,-4.3,4.2,,,,,,9,0,15114,65.7,93448,11.7,power_grid.rst
R20,2026-12-25,dwtm RTL (89922 cells),full flow with the committed power grid and port buffers from the low-threshold-first netlist,routed,-36.6,-6.8,-28.9,-5.6,6.2,,,,-23.4,6.0,15 (12),0,16516,67.5,105546,14.1,eco.rst
R21,2026-12-25,dwtm RTL (89922 cells),ECO on R20: threshold swaps and sizing on extracted wires,eco,-36.6,-6.8,-28.9,-5.6,6.2,-28.7,-2.05,6.2,-23.7,5.9,15 (12),0,16520,67.6,105546,15.0,eco.rst
R22,2026-12-25,dwtm RTL (108856 cells),every subband masked and FIFO flags from registers; full flow with the ECO,eco,-43.9,-23.1,-47.1,-18.3,4.6,-29.7,-0.80,4.6,-19.4,4.0,23,0,19828,67.5,125885,10.6,final_signoff.rst
R23,2026-12-25,dwtm RTL (108856 cells),ECO on the R22 route may take SLVT scan flops on failing paths,eco,-43.9,-23.1,-47.1,-18.3,4.6,-29.7,-0.10,4.6,1.6,4.0,23,0,19826,67.4,125885,11.2,final_signoff.rst
R24,2026-12-26,dwtm RTL (108856 cells),clean rebuild at the frozen outline from a fresh checkout: make signoff,eco,-43.9,-23.1,-47.1,-18.3,4.6,-29.7,-0.10,4.6,1.6,4.0,23,0,19826,67.4,125885,11.2,clean_rebuild.rst
R25,2026-12-26,dwtm RTL (109553 cells),release 1.0: output data registers off the port clear; ECO may take SLVT buffers and inverters; make release from a fresh checkout,eco,-19.5,-0.15,-38.2,-12.4,3.1,-7.1,-0.04,3.3,1.1,2.9,33,0,19803,67.4,125052,10.8,release.rst
T1,2026-12-26,dwtm RTL with the lane-2 tap registered (108602 cells),trial: lane-2 tap from the SRAM read data; not taken,eco,,,,,,-23.2,-0.51,0.2,-14.5,-2.2,,0,,,123652,13.1,trial_layouts.rst
T2,2026-12-26,dwtm RTL (109553 cells),trial: flow's timer with inputs on one signal timed one at a time; not taken (SRAM clock lead 9.0 ps),eco,,,,,,-4.0,,8.4,4.2,8.2,,0,,,124173,13.4,trial_layouts.rst
T3,2026-12-26,dwtm RTL with the lane-2 tap registered (108602 cells),trial: T1 and T2 together; not taken (setup miss),eco,,,,,,-10.2,-0.02,6.0,-5.9,5.2,,0,,,125106,12.0,trial_layouts.rst
T4,2026-12-26,dwtm RTL (109553 cells),trial: T2 with the SRAM clock lead target at 30 ps; not taken (SRAM clock lead 8.4 ps),eco,,,,,,-3.5,,8.2,6.7,7.9,,0,,,124218,14.0,trial_layouts.rst
T5,2026-12-26,dwtm RTL with the lane-2 tap registered (108602 cells),trial: T3 with the ECO's SRAM lead repair and scan-input buffers; taken as release 1.0.1,eco,-37.9,-3.30,-35.6,-12.15,5.9,-4.5,-0.007,5.6,3.7,5.5,34,0,19809,67.4,125110,12.0,trial_layouts.rst
R26,2026-12-26,dwtm RTL with the lane-2 tap registered (108602 cells),release 1.0.1: lane-2 tap registered; router's timer as sign-off's; ECO mends SRAM leads and buffers scan inputs; make release from a fresh checkout,eco,-37.9,-3.30,-35.6,-12.15,5.9,-4.5,-0.007,5.6,3.7,5.5,34,0,19809,67.4,125110,12.0,release_1_0_1.rst
T6,2026-12-26,dwtm RTL two-column engine first build (100224 cells),trial: first layout of the two-column engine and 15 macros,route,-43.8,-36.60,-41.7,-14.01,-3.6,,,,,,39,0,,,,,release_1_1.rst
T7,2026-12-26,dwtm RTL two-column engine (101561 cells),trial: not taken (lane output to row pipe -16.7 ps across gated branches),eco,-30.3,-2.81,-46.3,-11.77,0.7,-16.7,-0.184,1.7,,,24,0,19176,65.6,122242,10.8,release_1_1.rst
T8,2026-12-26,dwtm RTL two-column engine with the row pipe's input register (102302 cells),trial: lane pairs registered in lx_horz,eco,-43.3,-16.00,-45.9,-13.06,4.2,-13.7,-0.023,4.2,8.5,3.9,35,0,19132,65.5,121264,9.9,release_1_1.rst
T9,2026-12-26,dwtm RTL two-column engine (100873 cells),trial: final RTL of release 1.1,eco,-42.1,-11.59,-32.7,-5.32,8.6,-3.7,-0.005,7.5,2.4,6.8,36,0,19235,65.7,122936,10.8,release_1_1.rst
R27,2026-12-26,dwtm RTL two-column engine (100873 cells),release 1.1 sign-off: make signoff with --record from a fresh checkout; 15 macros,eco,-42.1,-11.59,-32.7,-5.32,8.6,-3.7,-0.005,7.5,2.4,6.8,36,0,19235,65.7,122936,10.8,release_1_1.rst
R28,2026-12-26,dwtm RTL two-column engine (100873 cells),release 1.1: make release and make handoff from a fresh checkout at a202586; same routed DEF as R27,eco,-42.1,-11.59,-32.7,-5.32,8.6,-3.7,-0.005,7.5,2.4,6.8,36,0,19235,65.7,122936,10.8,release_1_1.rst
T10,2026-12-27,dwtm RTL two lanes (84387 cells),trial: first two-lane layout; working tree before the masking unit's word pipeline; outline 353.16 x 176.58,eco,-36.7,-9.71,-36.6,-4.78,-7.4,-25.5,-0.111,7.2,,,,0,,,97401,8.3,two_lane.rst
T11,2026-12-27,dwtm RTL two lanes (82632 cells),trial: commit 3189479 on the frozen outline 350.46 x 175.23,eco,,,-15.0,-0.238,1.8,5.3,0.000,10.0,,,,0,,68.3,101723,7.7,two_lane.rst
R29,2026-12-27,dwtm RTL two lanes (82705 cells),two-lane block at RTL freeze: make flow handoff and make signoff with --record; outline 350.46 x 175.23,eco,-33.8,-8.25,-1.5,-0.003,7.9,5.9,0.000,10.2,8.8,9.9,1,0,15271.7,67.4,95282,8.0,two_lane.rst
R30,2026-12-27,dwtm RTL two lanes (82705 cells),whole make signoff with --record in a fresh clone at c06e60c after the planted faults were mended; routed DEF equal to R29's; SIGNOFF PASS,eco,-33.8,-8.25,-1.5,-0.003,7.9,5.9,0.000,10.2,8.8,9.9,1,0,15271.7,67.4,95282,8.0,two_lane.rst
T12,2026-12-27,dwtm RTL two lanes (82705 cells),trial: make release in a fresh clone at 899cd7e with the locked two-lane limits; routed DEF equal to R30's; SIGNOFF PASS with the release bars; own checks stopped,eco,-33.8,-8.25,-1.5,-0.003,7.9,5.9,0.000,10.2,8.8,9.9,1,0,15271.7,67.4,95282,8.0,release_2_0.rst
R31,2026-12-27,dwtm RTL two lanes (82705 cells),release 2.0: make release and make handoff in a fresh clone at fac92ea; routed DEF equal to R30's; SIGNOFF PASS with the release bars and every own check,eco,-33.8,-8.25,-1.5,-0.003,7.9,5.9,0.000,10.2,8.8,9.9,1,0,15271.7,67.4,95282,8.0,release_2_0.rst
T13,2026-12-28,dwtm RTL two lanes (83143 cells),trial: in_tready gated by rst_n and the incremental global route opened before repair; window as input delays of rst_n failed the sign-off's sdc check,eco,,,-3.9,-0.009,9.5,6.4,0.000,8.7,,,,0,,67.7,96703,8.2,release_2_1.rst
T14,2026-12-28,dwtm RTL two lanes (86255 cells),trial: HEIGHT at 32 bits with a register in each unit; rst_n asynchronous again,eco,,,-69.3,-25.001,1.8,-20.6,-0.136,9.8,,,,0,,68.7,100235,8.4,release_2_1.rst
T15,2026-12-28,dwtm RTL two lanes (84658 cells),trial: one shared last line; flow times the window on the gate's path,eco,,,-32.5,-4.529,8.9,-23.2,-0.055,9.8,,,,0,,68.0,97475,7.5,release_2_1.rst
T16,2026-12-28,dwtm RTL two lanes (84658 cells),trial: no setup from scan_en in the flow,eco,,,3.7,0.000,6.1,9.4,0.000,7.9,,,,0,,68.1,97808,9.7,release_2_1.rst
T17,2026-12-28,dwtm RTL two lanes (83083 cells),trial: masking unit counts rows once per level,eco,,,-17.1,-0.017,8.2,5.7,0.000,8.2,,,,0,,67.2,95879,9.0,release_2_1.rst
T18,2026-12-28,dwtm RTL two lanes (83335 cells),trial: ingress line count a cycle after the line end; timing sign-off passed,eco,,,9.0,0.000,4.4,6.8,0.000,4.4,8.9,7.3,,0,,67.2,95840,9.4,release_2_1.rst
R32,2026-12-28,dwtm RTL two lanes (83320 cells),make signoff with --record in a fresh clone at 0a08a9b; routed DEF equal to T18's; FAIL on faults (clock report fails on the clean layout) with heights listed open,eco,,,9.0,0.000,4.4,6.8,0.000,4.4,8.9,7.3,,0,15197.7,67.2,95840,9.4,release_2_1.rst
T19,2026-12-28,dwtm RTL two lanes (83320 cells),trial: the shared engine's cycle gate held at the centre of its SRAM clock pins through the tree build; ECO buffers scan hops short of hold on the final wires; clock report passes,eco,,,-2.8,-0.012,1.0,5.0,0.000,1.1,7.7,6.5,,0,,67.4,95840,9.4,release_2_1.rst
R33,2026-12-28,dwtm RTL two lanes (83320 cells),make signoff with --record in a fresh clone at c47ada8; routed DEF equal to T19's; OPEN: every check passed but bench coverage mutants and gatesim on the held run heights; faults 16 of 16,eco,,,-2.8,-0.012,1.0,5.0,0.000,1.1,7.7,6.5,,0,15289.4,67.4,95840,9.4,release_2_1.rst
R34,2026-12-28,dwtm RTL two lanes (83320 cells),release 2.1: make release and make handoff in a fresh clone at d9f2d56 with the renewed held case heights; routed DEF equal to R33's; SIGNOFF PASS with the release bars and every own check; faults 16 of 16,eco,,,-2.8,-0.012,1.0,5.0,0.000,1.1,7.7,6.5,,0,15289.4,67.4,95840,9.4,release_2_1.rst

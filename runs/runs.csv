level,run,stage reached,setup WNS ps (SS),setup TNS ps,hold WNS ps (FF),overflow,router DRC,cell area um2,hold cells % area,commit,note
ddb_tile,t1,final,21.7,0,7.7,0,0,3153,10.7,,plain buffers for hold; 4967 hold cells
ddb_tile,t2,final,18.4,0,3.8,0,0,3025,6.95,429da2c,hold split at the edge; delay cells; padding of met endpoints off
ddb_tile,t3,final,19.9,0,3.8,0,0,2998,6.59,1096cea,port buffers; sign-off slack +28.7/+3.2 ps and electrical pass
ddb_top,p1,cts,,,,,,,,,tile registers at 757 ps against 650 (minimum-width trunk)
ddb_top,p2,cts,-66.1,-1455,4.1,,,,,,wide trunk; gated leg nets built with their parents: leg registers 400 to 600 ps
ddb_top,p3,global route,0.9,0,4.1,3554,,7657,4.87,0b17cd1,gated nets first; global route stopped on tile-to-tile nets buffered in the strip
ddb_top,p4,route,4.8,0,-13.3,0,312,,,,tile-to-tile nets held; 268 violations at pins against the notch
ddb_top,p5,route,,,,0,207,,,,M6 stripes in step with the tiles; pins 48 nm from the notch
ddb_top,p6,route,10.9,0,-6.9,0,0,,,e3affb5,pins 96 nm from the notch; no grid in tile channels
ddb_top,p7,final,12.1,0,0.2,0,0,8561,4.79,7413659,hold repaired on extracted wires with an incremental route
ddb_tile,t4,final,21.8,0,2.2,0,0,3024,6.82,fcb2800,shift-mode hold pass; port buffers after hold repair; sign-off slack +25.8/+3.7 ps and electrical pass
ddb_top,p8,final,21.9,0,5.1,0,0,8245,6.75,fcb2800,tile tree balanced on extracted wires; sign-off setup +0.7 ps but hold -0.3 ps (func FF) and -7.6 ps (shift); insertion 649.5 ps
ddb_top,p9,final,11.3,0,5.0,0,0,8637,6.03,d5c1ca5,bank registers at tile 0; scan input delay cells; sign-off slack +8.4/+1.2 ps and electrical pass; insertion 610 ps; skew 74 ps
ddb_tile,t5,final,20.6,0,3.8,0,0,3024,6.83,3d62150,"M5 straps at 2.7 um; whole sign-off PASS, drop 0.26%, setup +26.6 ps, hold +3.5 ps (FF)"
ddb_top,p10,final,4.6,0,4.1,0,0,8087,4.72,3d62150,on tile t5; whole sign-off: hold -2.5 ps (func FF) and -6.8 ps (shift FF) from ports; gate-level runs stopped by a tile assertion before reset
ddb_top,p11,final,1.0,0,7.8,0,0,8091,4.77,dadef7f,hold ECO judged with both corners loaded (74 cells); whole sign-off: hold -0.36 ps at one endpoint
ddb_top,p12,final,4.6,0,6.4,0,0,8097,4.84,25da6e4,"hold ECO one corner a session (173 cells); whole sign-off PASS: setup +12.2 ps, hold +3.2 ps, drop 1.78%"
ddb_tile,t6,final,19.9,0,2.9,0,0,2923,3.58,c15ed1b,scan chains regrouped by clock leaf after the tree; whole sign-off PASS (+25.8 ps setup at SS and +1.9 ps hold at FF); withdrawn with the top in c58a3ad
ddb_top,p13,final,10.0,0,7.7,0,0,,,c15ed1b,on tile t6; the leg's padding passed its target and the insertion delay reached 652.1 ps at SS (limit 650)
ddb_top,p14,final,24.2,0,7.5,0,0,8183,5.72,84baeb9,on tile t6 with padding that stops short of its target; insertion 629.1 ps; whole sign-off FAIL on IR drop only (VDD 2.22% and VSS 2.12% against 2.1% at the window bank's clock buffers)
ddb_top,p15,final,-23.2,0,-13.3,0,0,,,,scratch build of p14 with M5 straps at 2.7 um over the whole top; the leg's placement moved and rec_ready paths missed setup
ddb_top,p16,final,-137.3,0,-5.4,0,0,,,,scratch build of p14 with three extra M5 straps over the window bank's column; rec_ready to record_count[2] missed setup
ddb_top,p17,final,10.4,0,2.2,0,0,,,,scratch build of p12 with three extra M5 straps over the window bank's column; with bumps VDD 2.28% at a clock root buffer; sign-off slack +9.6 ps setup and 0.0 ps hold
ddb_top,p18,final,12.1,0,1.6,0,0,,,,scratch build of p12 with M5 straps at 2.7 um over the top; with bumps the drop passes; sign-off hold -0.027 ps at one SRAM input
ddb_top,e1,grid_eco,2.2,0,-5.4,0,0,8096.9,4.88,1c1e42a,supply ECO (release 1.1) first run: M5 between the grid's own over the leg; 70 strap pieces joined nothing so the drop was not solved; the leg's clock arrivals rose up to 31 ps at SS (sign-off slack shown)
ddb_top,try9,grid_eco,,,-6.3,0,0,8096.9,4.88,,scratch: pieces that join nothing left out; clock wires kept clear; other nets fixed; displaced nets at twice the spacing; bump-model drop VDD 2.52% / VSS 2.27%
ddb_top,vB,grid_eco,,,-2.7,0,0,8096.9,4.88,,scratch: M5 over the leg and M7 over the tile row; drop 2.48% / 2.24%
ddb_top,vD,grid_eco,,,,0,0,8096.9,4.88,,scratch: M7 between the grid's own over the whole top; drop 2.38% / 2.16%
ddb_top,vH,grid_eco,-46.2,,-6.3,0,0,8096.9,4.88,,scratch: bank column rails carried to the halo strap and M7 over the whole top; drop 1.97% / 2.05% (pass); leg M7 cost setup at SRAM inputs
ddb_top,vL,grid_eco,,,-0.02,0,0,8096.9,4.88,,scratch: rail ends 35 to 115 um and M7 over the tile row; held margins 60/20 ps and delay cells' nets; drop 2.09% / 2.06%; one port path 0.02 ps short of hold
ddb_top,vO,grid_eco,13.1,0,1.1,0,0,8096.9,4.88,841cfec,scratch run of the landed settings: rail ends 38 to 66 um and M7 over the tile row; drop 2.09% / 2.06%; sign-off slack and flat checks pass (sign-off slack shown)
ddb_top,rec t2,rec_final,33.9,,-11.4,0,0,,,,release 1.2 ECO attempt A: stage on the merge's leaf; rec_ready setup 81.7 to 96.9 ps (transfer flag 49.5); 46 scan links into entry 1 miss hold (sign-off slack shown)
ddb_top,rec t4,rec_final,1.8,,-32.2,0,0,,,,release 1.2 ECO attempt B: transfer flag rebuilt and the rec_ready flops clocked through a buffer; rec_ready setup 124.8 to 144.5 ps and hold -32.3 to -26.3 ps
ddb_top,rec t5,rec_final,31.6,,-10.1,0,0,,,,release 1.2 ECO attempt C: no clock buffer and no delay cells on rec_ready paths; rec_ready setup 79.5 to 108.9 ps and hold -10.1 to -1.4 ps
ddb_top,rec t8,rec_final,19.7,,1.1,0,0,,,,release 1.2 ECO: delay cells to 29 ps on the placed estimates; rec_ready setup 19.5 ps and hold 12.5 ps; start cells locked through repair
ddb_top,rec r1,rec_final,25.1,,1.1,0,0,,,7e8c302,release 1.2 whole sign-off run: port buffers on the changed outputs; rec_ready setup 24.9 ps and hold 13.0 ps; VDD drop 2.1051% (fail); not signed off
ddb_top,rec r2,rec_final,25.1,,1.1,0,0,8133.4,,7e8c302,release 1.2 whole sign-off run with --record: SIGNOFF OPEN (30 passed; ir and goals open); rec_ready setup 24.9 ps and hold 13.0 ps
ddb_top,rec d1,rec_final,-33.1,,-67.7,0,0,,,,release 1.2 attempt D: one chain of RVT buffers from clknet_4_1_0 for the five rec_ready registers; rec_ready setup 109.0 ps (select); port registers 82.8 ps after the mean at SS; hold is the worst at any corner (SS scan link)
ddb_top,rec d2,rec_final,27.5,,-11.3,0,0,,,,attempt D: a chain for each group of registers; rec_ready setup 81.6 ps; the transfer flag 44.8 ps after the mean at SS; hold at SS
ddb_top,rec d3,rec_final,27.5,,-8.3,0,0,,,,attempt D: delay cells set per register; clocks pass; rec_ready setup 87.0 ps; hold at SS on rec_ready to the select
ddb_top,rec d4,rec_final,32.8,,-3.7,0,0,,,,attempt D: all five rec_ready registers rebuilt with one last gate; the mux forms leave about 70 ps for setup and hold at SS
ddb_top,rec d5,rec_final,32.8,,-46.7,0,0,,,,attempt D: AOI21 for the valid bits and AND plus XOR for rec_valid; two nets without parasitics (cell and net of one name); hold at SS
ddb_top,rec d6,rec_final,32.5,,-3.7,0,0,,,,attempt D: delay cells trimmed; hold at SS on rec_valid
ddb_top,rec d7,rec_final,32.9,,-1.4,0,0,,,,attempt D: nets renamed; the select's last AND in SLVT; hold at SS on rec_valid
ddb_top,rec d8,rec_final,33.3,,1.1,0,0,,,,attempt D: rec_valid takes two RVT delay cells; rec_ready setup 103.5 ps and hold 20.0 ps (FF); start scan paths of the reference port at 1.09 ps (FF)
ddb_top,rec d9,rec_final,33.0,,1.05,0,0,,,,attempt D: a delay cell on five start endpoints; hold at FF 2.067 ps; a new scan link at SS 1.05 ps
ddb_top,rec d10,rec_final,33.0,,2.067,0,0,8137.2,4.81,,attempt D: scan inputs of the own branch checked at SS; rec_ready setup 103.1 ps and hold 23.5 ps (FF); VDD drop 2.1083% (fail)
ddb_top,rec r3,rec_final,33.0,,2.067,0,0,8137.2,4.81,4333732,release 1.2 whole sign-off run with --record on the layout of d10: SIGNOFF OPEN (31 passed; ir open)
ddb_top,rec k0,rec_route,,,,0,1474,,,,drop fix: obstruction bands beside held clock wires on M6/M7; the router counts held wires under them as shorts; withdrawn
ddb_top,rec k1,rec_final,33.5,,2.067,0,0,,,,drop fix: routed nets at three times the spacing on M6/M7; VDD drop 2.0869%; rec_ready setup 92.7 ps at SS (own branch faster; fail)
ddb_top,rec k2,rec_final,33.8,,2.067,0,0,8137.2,4.81,6b163fc,drop fix: as k1 with the ECO's own clock nets at the layers' spacing; VDD drop 2.0861%; rec_ready setup 103.0 ps (SS) and hold 20.3 ps (FF)
ddb_top,rec r4,rec_final,33.8,,2.067,0,0,8137.2,4.81,6b163fc,release 1.2 whole sign-off run with --release on the layout of k2: SIGNOFF PASS ddb_top_rec (33 passed)
ddb_tile,r13a,final,25.8,,1.9,0,0,2922.6,3.58,,release 1.3 trial: commit c15ed1b's regrouping in the tile's own build; power 10.941 mW over the 10.93 mW goal (2860 SLVT cells); setup and hold from sign-off's --only run t_a
ddb_tile,r13b,final,,,,0,0,2925.8,3.76,,release 1.3 trial: leaves by their centres and flops nearest first; scan-input delay cells 176 (short hops between leaves lost their wire delay)
ddb_tile,r13c,final,,,,0,0,2927.6,3.74,,release 1.3 trial: leaves in the old walk's order and flops nearest first
ddb_tile,r13d,final,,,,0,0,2925.8,3.76,,release 1.3 trial: leaves in bands of placed-estimate clock arrival (15 and 25 ps); one band each
ddb_tile,r13e,final,,,,0,0,2927.2,3.74,,release 1.3 trial: leaves in bands of release 1.2's routed arrivals at FF (6 ps; 10 ps gave 3.76%)
ddb_tile,r13f,final,32.7,0,4.6,0,0,2919.5,3.48,4ed75f7,release 1.3's tile: leaves in the clock tree's depth-first order; scan-input delay cells 40; power 10.907 mW; setup and hold from sign-off's --only run
ddb_tile,s4,final,32.7,0,4.6,0,0,2919.5,3.48,6af5a68,release 1.3 tile whole sign-off run with --release on the layout of r13f: SIGNOFF PASS ddb_tile_r13 (30 passed); setup and hold are sign-off's
ddb_top,h1,r13_final,33.8,,2.067,0,0,8137.2,4.81,6af5a68,release 1.3 whole sign-off run with --release: release 1.2's top held on the tile of run s4: SIGNOFF PASS ddb_top_r13 (33 passed); power 289.03 mW; drop VDD 2.0861% VSS 1.955%
ddb_tile,t15a,final,33.7,,3.9,0,0,2926.7,,,1.50 GHz grade trial: release 1.3's settings at 0.666 ns; die 4503.3 um2 (the floorplan sized the core from the new netlist); 11.810 mW; sign-off --only
ddb_tile,t15b,final,18.3,,4.7,0,0,2923.1,3.58,79828de,1.50 GHz grade trial: release 1.3's core size held (CORE_SIZE); 11.595 mW; scan check: chain 0 ends on a flop whose output reaches win_out[104]
ddb_tile,t15c,final,26.7,,4.6,0,0,2926.5,3.60,,1.50 GHz grade trial: no chain ends on a flop whose output reaches a port; 11.606 mW; hold cells over the 3.6% bound
ddb_tile,t15d,final,26.6,,4.2,0,0,2923.0,3.49,2c837d3,1.50 GHz grade trial: hold margin 5 ps at the tree; 11.588 mW; chain sets differ from release 1.2's
ddb_tile,t15e,final,28.0,,3.7,0,0,2924.8,3.51,4a82a7e,1.50 GHz grade's tile: each chain keeps release 1.2's flops (SCAN_CHAIN_SETS); 11.607 mW
ddb_tile,s5,final,28.0,0,3.7,0,0,2924.8,3.51,4a82a7e,1.50 GHz grade tile whole sign-off run with --release on the layout of t15e: SIGNOFF PASS ddb_tile_1500 (30 passed); setup and hold are sign-off's
ddb_top,g15 before,g15_start,-14.2,,-12.5,0,0,,,,1.50 GHz grade: release 1.3's top at 0.666 ns on tile t15d (sign-off --only parasitics/slack/power/ir); VDD 2.2337% VSS 2.0939%; 308.11 mW
ddb_top,g15 e2,g15_final,12.6,,2.1,0,0,,,,1.50 GHz grade trial: three VDD clock buffers over their rails' via stacks; repair at 15 ps; VDD 2.0364% VSS 2.1066% (fail); 308.13 mW
ddb_top,g15 e3,g15_final,13.9,,0.62,0,0,,,,1.50 GHz grade trial: five buffers and nine VSS M8 straps; VDD 1.925% VSS 1.8939%; 308.01 mW; hold at the reference port 0.62 ps
ddb_top,g15 e4,g15_final,13.8,,2.067,0,0,,,2c837d3,1.50 GHz grade trial: a delay cell at each input-port endpoint under 9 ps of hold; VDD 1.925% VSS 1.8939%; 308.01 mW; frozen passes
ddb_top,g15 e5-e8,g15_final,,,,0,0,,,,1.50 GHz grade trials on tile t15e: the flow's final check read hold -3.8 to -1.0 ps at rec_valid (its reference register 3 to 5 ps earlier after the merge's clock nets were routed again); trunk leaf left in place; repair at 8 ps
ddb_top,g15 e9,g15_final,,,,0,0,,,0323625,1.50 GHz grade's top: rec_ready's last gate before rec_valid LVT; flow final check setup +6.3 ps hold +1.5 ps
ddb_top,h2,g15_final,13.053,0,2.067,0,0,8142.2,,0323625,1.50 GHz grade whole sign-off run with --release on the layout of e9: SIGNOFF FAIL ddb_top_1500 (32 passed; electrical: 60 window inputs of the tiles at 0.312 ns against their 0.296 ns slew limit); VDD and VSS drop and power passed (308.34 mW)
ddb_tile,t15f,final,26.5,,4.2,0,0,2934.0,3.50,,1.50 GHz grade trial: a port buffer on each input over 6 fF at the tree (151 inputs); 11.832 mW over the 11.81 mW goal
ddb_tile,t15g,final,26.8,,4.6,0,0,2926.7,3.52,,1.50 GHz grade's tile: a port buffer on each input over 9 fF at the tree (24 inputs; widest window input 10.6 fF against 13.75); 11.642 mW
ddb_top,g15 e10,g15_final,13.565,,2.067,0,0,,,,1.50 GHz grade's top on tile t15g (sign-off --only parasitics/electrical/slack): electrical passes; flow final check setup +5.5 ps hold +0.6 ps
ddb_tile,s6,final,26.8,0,4.6,0,0,2926.7,3.52,caf2c9a,1.50 GHz grade tile whole sign-off run with --release on the layout of t15g: SIGNOFF PASS ddb_tile_1500 (30 passed); 11.642 mW
ddb_tile,c15,final,26.8,0,4.6,0,0,2926.7,3.52,caf2c9a,1.50 GHz grade clean make signoff GRADE=1500 --release from a fresh clone: SIGNOFF PASS ddb_tile_1500 (30 passed); DEF byte for byte the checkout's
ddb_top,c15,g15_final,13.565,0,2.067,0,0,8142.2,4.86,caf2c9a,1.50 GHz grade clean make signoff GRADE=1500 --release from a fresh clone: SIGNOFF PASS ddb_top_1500 (33 passed); VDD 1.9334% VSS 1.8946%; 308.88 mW; DEF byte for byte the checkout's
ddb_tile,r15 v40,final,,,,0,0,,,,release 1.5 trial on release 1.3's tile: every cell with 40 ps of setup slack at its RVT twin (timing broken; flow setup -174 ps); 10.515 mW (sign-off --only parasitics/power); bound on the threshold saving
ddb_tile,r15 vtf10,final,10.3,0,5.5,0,0,,,,release 1.5 trial on release 1.3's tile: flops only at RVT where setup allows (4693 of 4833); flow's figures; 10.585 mW (sign-off --only parasitics/power)
ddb_tile,r15a,final,,,,0,0,,,,release 1.5 tile from the unpatched RTL with the threshold stage (4619 flops RVT); sign-off slack and electrical pass; 10.571 mW
ddb_top,r15 p1,r15_final,14.55,,0.73,0,0,,,,release 1.5 top ECO on tile r15a with LVT ICGx4 SRAM gates (sign-off --only parasitics/electrical/slack/power/ir/clocks): all pass; top cells 97.13 mW (no tile power: no PASS run of r15a); SRAM lead cut from 72.5 to 47.8 ps at SS
ddb_tile,r15b,final,14.25,0,5.48,0,0,2903.0,3.35,9536f54,release 1.5 tile from the patched RTL (69 flops gated; 4676 flops RVT): SIGNOFF PASS ddb_tile_r15 (30 passed); 10.211 mW
ddb_top,r15 p2,r15_final,14.52,,2.646,0,0,8147.8,,9536f54,release 1.5 top on r15b with SLVT ICGx8DC gates and FIXED clock nets (--record --only): 260.76 mW; VDD 1.6967% VSS 1.5457%; electrical FAIL: win_in[185] of 11 tiles at 0.3072 ns against 0.3069
ddb_tile,r15c,final,13.89,0,6.86,0,0,2904.7,,,release 1.5 tile with port buffers on inputs over 9 fF (94 buffers): SIGNOFF PASS ddb_tile_r15 (30 passed); 10.252 mW
ddb_top,r15 p3,r15_final,,,,0,0,,,,release 1.5 top on r15c: electrical FAIL: win_in[195] of 15 tiles at 0.3012 ns against 0.2996 (11.8 fF after routing)
ddb_tile,r15d,final,13.78,0,5.93,0,0,2904.7,,,release 1.5 tile trial: flops that drive output ports kept at LVT (971): 10.397 mW (sign-off --record); undone
ddb_top,r15 p4,r15_final,14.52,,2.646,0,0,,,,release 1.5 top on r15d (sign-off --only parasitics/electrical/slack): electrical FAIL as p3 (0.3010 ns)
ddb_tile,r15e,final,13.83,0,4.47,0,0,2921.1,,,release 1.5 tile trial: port buffers over 6 fF (243 inputs): 10.579 mW (sign-off --record)
ddb_top,r15 p5,r15_final,14.52,,2.66,0,0,,,,release 1.5 top on r15e (sign-off --only parasitics/electrical/slack): all pass; widest window input 6.8 fF
ddb_tile,r15 s2,final,13.82,0,5.79,0,0,2911.8,3.41,3ce695e,release 1.5 tile with port buffers over 7.5 fF (99 inputs): SIGNOFF PASS ddb_tile_r15 (30 passed) with --release; 10.371 mW
ddb_top,r15 p6,r15_final,14.52,,2.66,0,0,8146.0,4.83,3ce695e,release 1.5 top on s2's tile (--record --only): 263.22 mW; VDD 1.7226% VSS 1.5457%; electrical and every run check pass
ddb_tile,r15 c,final,13.82,0,5.79,0,0,2911.8,3.41,755ef9f,release 1.5 clean make signoff --release from a fresh clone: SIGNOFF PASS ddb_tile_r15 (30 passed); 10.371 mW; DEF byte for byte the checkout's
ddb_top,r15 c,r15_final,14.52,0,2.66,0,0,8146.0,4.83,755ef9f,release 1.5 clean make signoff --release from a fresh clone: SIGNOFF PASS ddb_top_r15 (33 passed); 263.22 mW; VDD 1.7226% VSS 1.5457%; every release's DEF byte for byte the checkout's
ddb_top,r16 a1,r16_final,14.52,,2.66,0,0,,,,release 1.6 top first layout (plan matched on 2048 vectors): equivalence NOT-EQUIVALENT at hreadyout; top bench on the netlist answered every access with ERROR; sign-off electrical failed port_buffers (10 hwdata inputs); slack passed
ddb_top,g16 a1,g16_final,12.77,,2.067,0,0,,,,grade release 1.6 top first layout: the same faults as r16 a1
ddb_top,r16 a2,r16_final,14.52,,2.66,0,0,8155.7,4.82,43d72be,plan checked under 2^18 vectors and input-port buffers: EQUIVALENT; sign-off slack and electrical pass; bench on the netlist passes; 17 delay cells; router 0 violations
ddb_top,g16 a2,g16_final,12.65,,2.067,0,0,8151.9,4.85,43d72be,the same for the grade: EQUIVALENT; slack and electrical pass; 21 delay cells
ddb_top,r16 r1,r16_final,14.52,0,2.66,0,0,8155.7,4.82,2079e42,--record whole run: 31 passed; levels failed (no tile run yet) and power renewed after the tile's run by --record --only power levels goals: 263.227 mW; a first attempt failed design (13 bench runs of at most 12) and was stopped
ddb_top,g16 r1,g16_final,12.65,0,2.067,0,0,8151.9,4.85,95d4714,--record whole run killed by the out-of-memory killer in faults beside the clean run r16 c; figures from two partial --record runs (14 and 2 checks passed): 308.892 mW
ddb_tile,r16 c,final,13.82,0,5.79,0,0,2911.8,3.41,2079e42,release 1.6 clean make signoff --release from a fresh clone: SIGNOFF PASS ddb_tile_r15 (30 passed); release 1.5's tile byte for byte
ddb_top,r16 c,r16_final,14.52,0,2.66,0,0,8155.7,4.82,2079e42,release 1.6 clean make signoff --release from a fresh clone: SIGNOFF PASS ddb_top_r16 (33 passed); 263.23 mW; VDD 1.7226% VSS 1.5457%; every step passed in 79 min 56 s; every release's DEF byte for byte the checkout's
ddb_tile,g16 c,final,26.76,0,4.59,0,0,2926.7,3.52,95d4714,grade release 1.6 clean make signoff GRADE=1500 --release from a fresh clone: SIGNOFF PASS ddb_tile_1500 (30 passed)
ddb_top,g16 c,g16_final,12.65,0,2.067,0,0,8151.9,4.85,95d4714,grade release 1.6 clean run: SIGNOFF PASS ddb_top_g16 (33 passed); equivalence and checks pass; rec-checks FAIL: rec_ready setup 51.4 ps at SS against 52 (release 1.4: 52.6); make signoff: a step failed
ddb_top,g16 s1,g16_final,12.65,,2.067,0,0,8151.9,4.85,d96e2a4,rec_valid's last XOR back to SLVT in the route step: rec_ready setup 54.3 ps (SS) and hold 18.8 ps (FF); sign-off parasitics/slack/electrical pass; EQUIVALENT
ddb_top,g16 c2,g16_final,12.65,0,2.067,0,0,8151.9,4.85,d96e2a4,grade release 1.6 clean make signoff GRADE=1500 --release from a fresh clone: SIGNOFF PASS ddb_tile_1500 (30 passed); top 32 passed and faults could not run (disk full: No space left on device); equivalence checks and rec-checks pass (rec_ready 54.3 / 18.8 ps); 308.89 mW; VDD 1.9334% VSS 1.8947%
ddb_top,g16 c3,g16_final,12.65,0,2.067,0,0,8151.9,4.85,6cccb9e,grade release 1.6 clean make signoff GRADE=1500 --release from a fresh clone (layouts of d96e2a4): SIGNOFF PASS ddb_tile_1500 (30 passed) and ddb_top_g16 (33 passed; faults 12 of 12); equivalence checks and rec-checks pass (rec_ready 54.3 / 18.8 ps); 308.89 mW; VDD 1.9334% VSS 1.8947%; every step passed in 62 min 36 s; every layout built byte for byte the checkout's
ddb_top,r17 a1,r17_final,14.52,,2.66,0,0,8156.4,4.82,8aae9c7,release 1.7 top (ERROR response ECO on r16_final): 2 cells out and 7 in with 1 flop; 0 delay cells; 53 nets routed; router 0 violations; EQUIVALENT; flow check setup 14.5 ps hold 2.7 ps
ddb_top,g17 a1,g17_final,12.65,,2.067,0,0,8152.5,4.85,8aae9c7,grade release 1.7 top (ERROR response ECO on g16_final): the same cells and nets; router 0 violations; EQUIVALENT
ddb_top,r17 r1,r17_final,14.52,0,2.66,0,0,8156.4,4.82,8aae9c7,--record runs in the checkout: 25 layout and logic checks passed (goals only missed the bench figure) and design and bench 3 of 3; 263.23 mW; VDD 1.7226%
ddb_top,g17 r1,g17_final,12.65,0,2.067,0,0,8152.5,4.85,8aae9c7,--record runs in the checkout: 25 layout and logic checks passed (goals only missed the bench figure) and design and bench 3 of 3; 308.89 mW; VDD 1.9334%
ddb_tile,r17 c,final,13.82,0,5.79,0,0,2911.8,3.41,8aae9c7,release 1.7 clean make signoff --release from a fresh clone: SIGNOFF PASS ddb_tile_r15 (30 passed); release 1.5's tile byte for byte
ddb_top,r17 c,r17_final,14.52,0,2.66,0,0,8156.4,4.82,8aae9c7,release 1.7 clean make signoff --release from a fresh clone: SIGNOFF PASS ddb_top_r17 (33 passed; faults 15 of 15); equivalence checks and rec-checks pass (rec_ready 101.9 / 21.0 ps); 263.23 mW; VDD 1.7226% VSS 1.5457%; every step passed in 71 min 7 s; every release's DEF byte for byte the checkout's
ddb_tile,g17 c,final,26.76,0,4.59,0,0,2926.7,3.52,8aae9c7,grade release 1.7 clean make signoff GRADE=1500 --release from a fresh clone: SIGNOFF PASS ddb_tile_1500 (30 passed)
ddb_top,g17 c,g17_final,12.65,0,2.067,0,0,8152.5,4.85,8aae9c7,grade release 1.7 clean run: top sign-off killed by the out-of-memory killer in faults (15 fault bench builds at once at default parallelism) after 31 checks passed; equivalence checks and rec-checks pass (rec_ready 54.3 / 18.8 ps); every layout built byte for byte the checkout's; make signoff: a step failed in 75 min 21 s
ddb_tile,g17 c2,final,26.76,0,4.59,0,0,2926.7,3.52,8aae9c7,grade release 1.7 clean make signoff GRADE=1500 --release -j 8 from a fresh clone: SIGNOFF PASS ddb_tile_1500 (30 passed); the top's run ended with its session after gatesim and gave no verdict
ddb_tile,g17 c3,final,26.76,0,4.59,0,0,2926.7,3.52,5899d5e,grade release 1.7 clean make signoff GRADE=1500 --release -j 8 from a fresh clone (layouts of 8aae9c7): SIGNOFF PASS ddb_tile_1500 (30 passed); the grade's tile byte for byte
ddb_top,g17 c3,g17_final,12.65,0,2.067,0,0,8152.5,4.85,5899d5e,grade release 1.7 clean run: SIGNOFF PASS ddb_top_g17 (33 passed; faults 15 of 15); equivalence checks and rec-checks pass (rec_ready 54.3 / 18.8 ps); 308.89 mW; VDD 1.9334%; every step passed in 112 min 36 s; every layout built byte for byte the checkout's

run,rtl_commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-mapping,7622b1a,synthesis,,,,,,27308,"91,680 cells with the &nf mapping, was 116,258 with the map script; spe_array alone 22,913 cells at +254 ps ideal"
place-0,uncommitted,placement,-109,-96445,,0.099,not routed,29932,"hand-run scripts on an earlier RTL; scan_en left unbuffered"
place-1,7622b1a,placement,-214,-263243,-7.7,0.099,not routed,29647,"first make run on the full RTL; 2054 violating endpoints, worst in u_interp blends; scan_en unbuffered"
first-synthesis,7ddef1b,synthesis,,,,,,27934,"94,192 cells by unit, 88,381 flat; NUM_MAC stays 16"
place-2,7ddef1b,placement,-315,-1833,-8.6,0.0998,not routed,29188,"clk -1.5 ps (bar met); clk_axi -315 ps from a clk flop gating the AXI handshake outputs"
place-3,123b1c1,placement,-296,-1864,-9.0,,not routed,29036,"clk -8.3 ps; AXI outputs -281 to -296 ps: gate flop on clk timed against clk_axi"
place-4,dd0c786,placement,-0.97,-0.97,-8.9,,not routed,29016,"one endpoint short (u_array/low_product[40]); AXI outputs met with the gate on clk_axi"
place-5,dd0c786,placement,-0.97,-0.97,-8.9,,not routed,29016,"place-4 with the reset ports' input delay against the ideal clock edge; same figures"
cts-1,dd0c786,clock tree,-0.80,-1.09,-12.2,,not routed,29777,"clk insertion 426 ps at SS (limit 350); SRAM clocks lead the mean by 29 to 51 ps; 3697 HB4 hold cells"
groute-1,dd0c786,global route,0.00,0.00,3.96,0,not routed,29940,"no overflow on M2-M7 (usage 26%); repair from -93.5 ps setup and -111 ps hold at global-route parasitics; 100 max-slew pins left"
route-1,dd0c786,detailed route,-31.08,-277.46,-22.39,0,0 router markers,29940,"64 min on 10 threads; own extraction, no ECO round; GDS has 0 shapes above M7"
eco-1,dd0c786,ECO and detailed route,-96.91,-398.46,-59.89,,0 router markers,29952,"every signal net routed again (67 min, 10 threads); statistics RAM clock gates moved off the solver's record gate; own extraction"
signoff-1,dd0c786,sign-off,-109.8,,-59.6,,0 deck markers in 111 of 551 windows,29952,"signoff run on eco-1: func setup at SS, hold at FF; shift output setup -142.0 ps; gatesim, equiv, LVS, routing, IR (1.43%) pass; 38.7 mW"
signoff-2,dd0c786,sign-off,-109.8,,-59.6,,0 deck markers in the windows drawn,29952,"make signoff on eco-1 with the new configuration and pending list: SIGNOFF OPEN (slack, clocks, electrical), 26 checks pass; own scripts pass but the clock report (pending); 83 min on 10 jobs"
slack-1,dd0c786,sign-off slack only,-109.8,,-59.6,,,29952,"signoff run --only slack on eco-1 with axi_rst_n timed from the ideal clock edge in the shift constraints: shift output setup +180.1 ps at SS (signoff-2: -142.0); other slack figures as signoff-2"
cts-4,dd0c786,clock tree and global route,-100.33,-5290.63,-91.92,0,not routed,,"rewritten tree step, first global route before repair (estimates): clk mean 294.8 ps, latest 426.3 ps at SS, 190 register clock pins over 60 ps (port registers piled onto three leaves); setup repair at 20 ps margin reached +16.9 ps; hold repair at 15 ps margin (6,091 endpoints) stopped unfinished after 35 min"
cts-5,dd0c786,clock tree and global route,-92.57,-6183.09,-80.73,0,not routed,,"setup repair at 20 ps margin reached +9.3 ps, hold repair (6,079 endpoints, -71.1 ps) unfinished after an hour; cts-4 with a leaf cap on port register moves, first global route before repair (estimates): clk mean 294.9 ps, latest 401.5 ps at SS, p99 346.9 ps, clk_axi mean 284.5 ps, 6 register clock pins over 60 ps (worst 80.3 ps), SRAM lead 3.9 to 53.7 ps; structure check 0 faults"
place-6,dd0c786,placement,-0.97,-0.97,-8.87,,not routed,29016,"make place at 6fe7440 with the clock slew limit in the constraints: the same result as place-4 (the limit acts only once clocks propagate); 57% utilization"
cts-5r,dd0c786,clock tree repair,-6.61,,5.00,,not routed,,"the tree step's repair section (setup at 5 ps, hold at 5 ps margin, HB cells allowed) rerun on the cts-5 tree database: 12 min at 4 threads, 3,118 hold cells; restored in the tree step after hold repair at global route alone did not finish"
cts-6,dd0c786,clock tree,-18.37,-26.72,-11.77,,not routed,29830,"make cts at 79dd91d (8 threads, 30 min): tree check 0 faults, 3,100 HB hold cells; SRAM taps 28 to 61 ps after their target on the step's own estimate; first global route before repair: clk mean 292.6 ps, latest 375.0 ps at SS, setup -76.7 ps, hold -24.3 ps (record runs/groute-8.rst)"
groute-6,dd0c786,global route,,,,0,not routed,,"repair on live global-route parasitics: hold repair still in its first pass after about 40 minutes (every buffer reroutes and recounts the grid); stopped"
groute-7,dd0c786,global route,-50.97,-1110.42,-9.65,0,not routed,30268,"repair on global-route parasitics read back as SPEF over placement estimates, two rounds, default router (38 min, 8 threads)"
groute-8,dd0c786,global route,3.42,0.00,15.05,0,not routed,30213,"groute-7 with the resistance-aware router (44 min, 14 threads): clk mean 269.8 ps, latest 325.8 ps at SS on the estimate; SRAM clock lead -0.3 to +61.1 ps; 6,646 HB hold cells; 4 clock pins over 60 ps (worst 90.9 ps)"
route-2,dd0c786,detailed route,-64.65,-952.9,-2.57,0,0 router violations,30213,"make route on groute-8 (14 threads, 62 min, peak 45.2 GB); own extraction: clk mean 267.2 ps, latest 320.6 ps at SS; 60 setup endpoints (worst a clock gate enable in u_interp), 1 hold endpoint, 68 slew pins; no ECO"
eco-2,dd0c786,eco,-86.5,-1408.4,6.1,0,0 router violations,,"make eco at 526b029 on route-2 (ECO_REROUTE=all, 14 threads, 76 min): repair on extraction (35 buffers, 24 resized, 1 hold buffer; resizer view +2.48 ps), every net routed again; own extraction after: 33 slew pins; rejected, route-2 kept (record runs/eco-2.rst)"
eco-3,dd0c786,eco,,,,0,280 violations (stopped),,"ECO_REROUTE=changed ECO_ROUNDS=1 on route-2: 1,351 nets routed over the kept wires; violations 14,326 to 280 in 11 iterations without converging; stopped"
signoff-3,dd0c786,sign-off,-50.56,,-9.40,0,0 router violations,,"make signoff THREADS=14 at 3305a0b on route-2 (ECO_ROUNDS=0, since eco-2 had been rejected on the same input): SIGNOFF OPEN, 25 checks pass; slack, clocks, electrical open; power 42.21 mW, IR 1.66% (record runs/signoff-3.rst)"
eco-4,dd0c786,eco,2.5,0.0,-2.6,0,not rerouted,30213,"threshold-voltage ECO (eco_vt.tcl of 6a0b7cd) on route-2 in a trial folder (4 threads, 13 min): 305 cells LVT to SLVT by swapMaster, wires kept; own extraction: 3 slew pins, SLVT 2.72% (record runs/eco-2.rst)"
slack-2,dd0c786,sign-off,7.70,,-9.40,0,,,"signoff run --only slack,electrical,clocks on the final database of eco-4: setup met everywhere; hold -6.4 ps func FF (1 endpoint), -9.4 ps shift FF (21); 3 slew pins at SS; clocks as signoff-3"
eco-5,dd0c786,eco,,,,0,DRT-1231 (stopped),,"trial: ECO_MODE=reroute ECO_REROUTE=changed ECO_ACCESS_CHECK=0 on eco-4 (6 threads): 38 changed nets (21 slew buffers, 1 hold buffer); DRT-1231 at a scan-enable pin of an untouched net in each of two attempts; stopped in the third"
signoff-4,dd0c786,sign-off,7.70,,-9.40,0,0 router violations,,"make signoff THREADS=10 SIGNOFF_ARGS=--record at 04d722e (LVT/SLVT ECO on route-2, 305 swaps as eco-4): SIGNOFF OPEN, 25 checks pass; slack (hold only), clocks, electrical open; power 42.22 mW, IR 1.66% (record runs/signoff-4.rst)"
eco-6,dd0c786,eco,2.5,0.0,7.3,0,not rerouted,,"LVT-to-RVT hold swaps added to the VT ECO (af2eb8f), make eco final gds views THREADS=4 in a copy of the build folder: 305 SLVT and 95 RVT swaps, wires kept; shift hold at FF -8.7 -> +1.7 ps on our extraction; RVT fillers added (71200c7) (record runs/eco-6.rst)"
slack-3,dd0c786,sign-off,7.70,,0.96,0,,,"signoff run --only slack -j 4 on the final database of eco-6: every setup and hold item passes in both modes and at SS, TT and FF (hold +0.96 ps shift FF, +2.1 ps func FF); the stale slack pending row then failed, and was removed"
signoff-5,dd0c786,sign-off,7.70,,0.96,0,0 router violations,,"make signoff THREADS=14 SIGNOFF_ARGS=--record at 3348320 (ECO of eco-6: 305 SLVT and 95 RVT swaps on route-2): SIGNOFF OPEN, 26 checks pass, slack passes for the first time; clocks and electrical open; power 42.22 mW, IR 1.66%; every own script passes (record runs/signoff-5.rst)"
release-1,dd0c786,sign-off,10.78,,1.20,0,0 router violations,,"release 1.0: make signoff THREADS=14 SIGNOFF_ARGS=--record in a fresh clone of 25413c1 with no build folder, 4 h 03 min: SIGNOFF OPEN, 26 checks pass, clocks (48.3 ps port skew, 63.3 ps clock slew) and electrical (34 slew pins at SS) open; every own script passes; detailed route differs from route-2 at the same thread count (829,311 um, ECO from -86.2 ps and 100 slew pins); record runs/release-1.rst"
cts-7,dd0c786,clock tree and global route,,,,,not routed,,"trial of tree-step changes on the placed database of release-1 (4 threads, tree check 0 faults): far registers in groups with a buffer each, late gates tapped up to 120 um away through a tap buffer; on global-route estimates at SS record_high latest 326.2 -> 246.2 ps (port mean 246.9), pixel_sof_reg clock slew 48.5 -> 19.2 ps, latest clk register 326.2 -> 301.8 ps; a group buffer input sees 88.4 ps; with a 30% slew margin at global route, make cts groute (11 threads) gives +4.03 ps setup and +15.11 ps hold on its estimates, no overflow; not in the flow, not routed (runs/cts-7.rst, runs/cts-7.diff)"
gpl-time,dd0c786,global placement,,,,,not routed,,"timing of the global-placement stage line by line on release-1's scan database (2 threads): 1,273 s, the same result as release-1 at 14 threads; the first timing-driven pass takes 79% of it, mostly the resizer's first rebuffering of the netlist (755 s); moving the timing-driven points to {45 20} or {20} saved about 2 min and left -8.86 ps after place.tcl against -0.97; not taken. Profile: the rebuffering takes the 5,303 synthesised buffers apart and walks each merged net pin by pin; variant F (remove_buffers first, e78f678, taken out again after signoff-8) rebuffers in 41 s, stage 503 s, HPWL 588,414 um (602,707), after place.tcl -3.29 ps setup, -8.25 ps hold, 29,006 um2 (runs/gpl-time.rst)"
signoff-6,dd0c786,sign-off,6.92,,-2.01,0,0 router violations,,"make signoff THREADS=14 SIGNOFF_ARGS=--record in a fresh clone of 48aacaf (tree step and global route of trial cts-7) with no build folder: SIGNOFF FAIL, 25 checks pass; every clock item passes (port skew 42.3 ps, clock slew 24.1 ps; the clocks row asked to be removed); shift hold at FF -2.0 ps on s_axi_awaddr[6] and [9] (release-1 +1.2 ps); electrical open with 31 slew pins, all loads of net10314 (worst 0.399 ns at SS); global route +4.58/+15.17 ps, ECO from -89.9 ps and 32 slew pins; 832,540 um; power 42.29 mW, IR 1.67% (record runs/signoff-6.rst)"
eco-7,dd0c786,eco,,,,0,278 violations (stopped),,"trial on a copy of signoff-6's build: two HB1 delay cells at the two failing shift-hold D pins and one BUFx6f for the 31 east loads of net10314, the 6 changed nets routed alone (ECO_REROUTE=changed, no access check, 8 threads); DRT-1231 at a scan-enable pin of an untouched net in attempts 1 and 2, attempt 3 held at 278 violations from its fifth iteration; stopped 56 min after the stage started (record runs/eco-7.rst)"
groute-9,dd0c786,global route,5.89,,13.74,0,not routed,30276,"trial on signoff-6's tree (copy of its build through the tree step, make groute THREADS=14): 93 nets with more than 40 loads over 40 um or more split with a buffer for the far half, AXI input hold held 23 ps early; +5.89/+13.74 ps on estimates (signoff-6 +4.58/+15.17), no overflow; net10314 31 loads at 74.6 ps (was 62 at 175.7); a far half of 33 loads over 100.8 x 32.1 um read 214.4 ps, so the committed stage (c15b827) splits by the estimate over 130 ps in up to three passes (runs/groute-9.rst)"
signoff-7,dd0c786,sign-off,5.09,,4.46,0,0 router violations,,"empty build folder, make cts THREADS=14 at d63cb18, then make signoff THREADS=14 SIGNOFF_ARGS=--record at c15b827 (global route splits wide nets and holds the AXI input hold 23 ps early; stages before it equal signoff-6's): SIGNOFF FAIL with 27 checks passing, failed only on the stale electrical pending row; slack met everywhere (setup +5.1 ps func SS, hold +4.5 ps func and shift FF), 0 slew pins (worst 0.295 ns); global route 134 nets split, -3.68/+15.15 ps; ECO from -53.0 ps and 0 slew pins, 279 SLVT and 5 RVT swaps; 834,030 um; power 42.32 mW, IR 1.67%; every own script passes (record runs/signoff-7.rst)"
release-2,dd0c786,sign-off,5.09,,4.46,0,0 router violations,,"signoff run signoff/arjuno_spe.toml --release -j 11 --out build/signoff/release on the build of signoff-7 with signoff/pending removed: SIGNOFF PASS arjuno_spe, 29 checks pass (record compares with runs/signoff.csv of signoff-7); release 1.1 (status lines runs/release-2.txt)"
signoff-8,dd0c786,sign-off,12.2,,7.1,0,2 router markers,,"make signoff at e78f678 (variant F of gpl-time: synthesis buffers removed before global placement) from an empty build folder: global placement 10.4 min (22), groute +8.07/+13.45 ps, 804,928 um with 2 M3 spacing markers at scan-enable pins beside a VSS strap column, ECO +8.7/+7.8 ps with 2 slew pins on our extraction; sign-off: slack passes (setup +12.2 ps SS, hold +7.1 ps FF), SIGNOFF FAIL, 26 passed: clocks fail on port register skew 51.2 ps at SS (45.5), routing on the 2 markers; every own script passes, hold buffers 7,169; variant F taken out of the flow (runs/signoff-8.rst)"
signoff-9,dd0c786,sign-off,9.46,,7.88,0,1 router marker,,"make cts THREADS=14 at e159538 (variant F) from an empty build folder, then make signoff THREADS=14 SIGNOFF_ARGS=--record at db0ba9b (global route balances the clk port registers on routed parasitics): groute +8.51/+14.07 ps, port registers -30.9..+20.5 ps on its estimates (was -70.2); 805,061 um with 1 M3 spacing marker (net15540 against a VSS via pad, at one of signoff-8's two spots); ECO +3.5/+8.4 ps, 163 SLVT swaps; sign-off SIGNOFF FAIL, 26 passed: slack passes (setup +9.5 ps SS, hold +7.9 ps FF), clocks fail on port register skew 45.53 ps at FF (45.45; SS 45.27, TT 44.73, u_solver/column[0]_reg late), routing on the marker; every own script passes, hold buffers 7,234 (runs/signoff-9.rst)"
groute-10,dd0c786,ECO (own extraction),2.1,,5.9,0,0 router violations,,"make signoff at 5f34e83 from an empty build folder through the tree step, then five global routes on that tree (commits 5f34e83, b093fd3, a466a23, d42807c, 8ddda04): the 12 ps late window left u_solver/column[0]_reg at +20.7 ps on the estimates; a buffer of its own took it to +33.3 ps (beside it) and +29.5 ps (beside its leaf buffer); retapping its late leaf buffer gave -29.8..+16.1 ps about the port register mean, setup +8.67/hold +13.87 ps; then route 804,800 um with 0 violations, route-repair with no marker, ECO +2.1/+5.9 ps with 2 slew pins on our extraction (152 SLVT); not signed off (runs/groute-10.rst)"
cts-8,dd0c786,clock tree,,,,,not routed,,"clock-network slew (the SDC's 60 ps -clock_path limit on every tree pin) on the placed database of a 5e5840a build: the tree step's estimate reads 82 nets over 60 ps (worst 212.3 ps, wire-bound upper nets, gates driving their branch, long tap wires) and high against sign-off (154.0 against 118.1 ps); full repair on that estimate cascaded up the tree (43 pins still over after four passes, register mean 363.6 to 416.5 ps) and was dropped; upsizing only in the tree step, repair on routed parasitics at global route, whose worst (118.4 ps) matched sign-off's 118.1 (runs/cts-8.rst)"
signoff-11,dd0c786,detailed route (own extraction),-30.9,-487.1,-3.2,0,1 router marker repaired,,"make signoff THREADS=14 SIGNOFF_ARGS=--record at e595cc4, stages up to placement copied from a 5e5840a build: global route passes 266 -> 59 -> 24 clock-network pins over 50 ps (worst 118.1 -> 64.5 ps), 21 over 60 ps at the end of the stage after the second round's pass (88.7 ps), setup -21.03/hold +2.78 ps; route 1 marker, repaired; clock report on our extraction of the route: 37/21/22 clock-network pins over 60 ps at SS/TT/FF (worst 98.7 ps), clk latest 318.4 ps at SS, 7,565 hold buffers; the ECO stopped on a timer assertion in its third setup pass; not through sign-off (runs/signoff-11.rst)"
eco-8,dd0c786,ECO (own extraction),4.8,0,5.2,0,1 router marker repaired,,"signoff-11's clone (e595cc4) with the ECO stage of 18fb8d8 (paths read into instances before the swaps they lead to): make eco THREADS=8 on signoff-11's routed database ran through where signoff-11 had stopped on a timer assertion, 400 SLVT and 63 RVT swaps, setup -30.9 -> +4.8 ps, hold -3.2 -> +5.2 ps; then make signoff THREADS=2 SIGNOFF_ARGS=--record: SIGNOFF PASS, 28 checks, setup +11.6 ps, hold +4.8 ps; not a release (no commit's flow) and 37 clock-network pins over 60 ps at SS by our clock report, which the command's electrical check does not see (runs/eco-8.rst)"
signoff-12,dd0c786,global route,-43.07,-128.51,-6.48,0,not routed,30340,"make signoff THREADS=14 SIGNOFF_ARGS=--record at 18fb8d8 (closing clock passes after the repair rounds), stages up to placement from signoff-11: first passes 268 -> 58 -> 22 clock-network pins over 50 ps (worst 117.1 -> 64.5 ps), closing passes 17 -> 16 -> 11 (the rest on drivers' own pins, which the repair did not judge), 14 over 60 ps at the end of the stage (73.6 ps); setup -43.07 ps on three ENA checks of u_former/u_matrix_gate and its copies, port registers -45.4..+20.9 ps; detailed route killed by the out-of-memory killer, then stopped by hand (runs/signoff-12.rst)"
groute-11,dd0c786,ECO (own extraction),2.3,0,6.0,0,1 router marker left,30322,"global route of db747fd's clock-slew changes (driver pins judged, copies halfway, closing passes and a setup repair after them) on signoff-12's tree, then detailed route, route repair and ECO by hand: global route 268 -> 32 -> 4 pins over 50 ps before the rounds, 0 after the closing passes, 0 over 60 ps at the end (56.0 ps), setup +7.40/hold +8.81 ps, port registers -26.6..+20.7 ps; route 802,251 um, 1 M3 spacing marker not repaired; ECO -30.5 -> +2.3 ps setup, hold +6.0 ps (166 SLVT, 12 RVT); clock report on our extraction: 7/6/6 clock-network pins over 60 ps at SS/TT/FF (worst 66.6/65.2/68.3 ps), clk latest 309.3 ps at SS, 7,481 hold buffers; not through sign-off (runs/groute-11.rst)"

run,level,commit,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC,cell area um2,note
e01,ldpc_engine,a0e36be,global route,-4.0,-4.0,+14.3,0,not run,2185.4,trial placement; one load/unload ordering path
e02,ldpc_engine,c4152ab,signoff subsets,+62.8,0,+15.1,0,0,2213.4,first route; utilization 62.8% after hold repair
e03,ldpc_engine,bc0c335,signoff whole,+75.9,0,+15.2,0,0,2172.8,outline resized for 56%; 25 checks pass; mutants and gatesim fail
e04,ldpc_engine,45fa20b,signoff whole,+75.9,0,+15.2,0,0,2172.8,SIGNOFF OPEN: mutants 80% only; figures in runs/signoff.csv
t01,ldpc_top,45fa20b,signoff subsets,+113,0,+9.2,0,0,1310,slack electrical clocks sdc crossings placement grid routing drc lvs pass
t02,ldpc_top,45fa20b,signoff whole,+113.0,0,+9.2,0,0,1310.0,SIGNOFF FAIL: structure (unread csr bits) and ir 3.50%; mutants and levels open
t04,ldpc_top,9f0c69b,signoff whole,+55.7,0,+16.8,0,0,1326.3,SIGNOFF OPEN: mutants; ir listed as a fault of the command (2.56%; own estimate 0.50%); levels
e05,ldpc_engine,8c995e2,signoff whole,+75.9,0,+15.2,0,0,2172.8,SIGNOFF PASS: 29 passed; mutants 90% and 95% with the exact-count vector sets
t05,ldpc_top,3bf73c8,ir check only,not run,not run,not run,not run,not run,1326.3,ir 2.55%/2.56% by signoff 1.6d (maps as t04) and 0.49%/0.50% by the own estimate with workload power; engine ir 0.90%/0.86%; no macro below its power floor
e06,ldpc_engine,7b865dd,signoff whole,+75.9,0,+15.2,0,0,2172.8,SIGNOFF PASS: 30 passed; make signoff from a clean checkout with the new limits
t07,ldpc_top,7b865dd,signoff whole,+55.7,0,+16.8,0,0,1326.3,SIGNOFF FAIL: goals (codeword latency 5102 against the new 5097 exactly); ir open (tool); make signoff from a clean checkout
e07,ldpc_engine,a37a1e0,signoff whole,+75.9,0,+15.2,0,0,2172.8,SIGNOFF PASS: 29 passed; recorded; bench of the changed collector (latency 5097)
t08,ldpc_top,a37a1e0,signoff whole,+93.0,0,+14.3,0,0,1306.4,SIGNOFF OPEN: ir only (tool; 2.55%/2.56% by the command and 0.49%/0.50% by the own estimate); recorded; new collector and RAM hold derate
e08,ldpc_engine,bdfd2f0,signoff whole,+75.9,0,+15.2,0,0,2172.8,SIGNOFF PASS: 30 passed; make signoff from a clean checkout; every figure equal to e07
t09,ldpc_top,bdfd2f0,signoff whole,+93.0,0,+14.3,0,0,1306.4,SIGNOFF OPEN: ir only (tool); make signoff from a clean checkout; every figure equal to t08
e09,ldpc_engine,8efaa3c,signoff whole,+44.8,0,+14.2,0,0,2227.8,SIGNOFF PASS: 29 passed; recorded; release 1.1 with 15 spare clusters and 8778 decap cells
t10,ldpc_top,26effff,signoff whole,not judged,not judged,-52.8,0,not run,not judged,stopped after slack failed: hold in shift from scan_en into core_clk registers with the reg_clk tree 166 ps shorter than the core_clk tree
t11,ldpc_top,b08be12,signoff whole,+65.6,0,+15.0,0,0,1329.3,SIGNOFF OPEN: ir only (tool; 2.56%/2.56% by the command and 0.49%/0.67% by the own estimate); recorded; release 1.1 with 22 spare clusters and 77636 decap cells and the reg_clk tree delayed
e10,ldpc_engine,fe79b3e,signoff whole,+44.8,0,+14.2,0,0,2227.8,SIGNOFF PASS under --release: make signoff from a clean checkout; every figure equal to e09
t12,ldpc_top,fe79b3e,signoff whole,+65.6,0,+15.0,0,0,1329.3,SIGNOFF FAIL under --release on the pending ir row alone: make signoff from a clean checkout; every figure equal to t11
t13,ldpc_top,e90b1b5,signoff whole,+65.6,0,+15.0,0,0,1329.3,SIGNOFF FAIL of signoff/ldpc_top_eco.toml: release 1.2's change before the bench patch; the bench's STATUS reads after failures expected bit 2 at 0; frozen equiv rtl and every layout check passed; ir open (tool)
t14,ldpc_top,044b874,signoff whole,+65.6,0,+15.0,0,0,1329.3,SIGNOFF OPEN of signoff/ldpc_top_eco.toml: ir only (tool; 2.56%/2.56% by the command and 0.49%/0.67% by the own estimate); recorded; release 1.2 failure flag on 6 spares with 0 cells added removed moved or resized and 17 nets changed
e11,ldpc_engine,661afac,signoff whole,+44.8,0,+14.2,0,0,2227.8,SIGNOFF PASS under --release: make signoff of release 1.2 from a clean checkout; every figure equal to e09
t15,ldpc_top,661afac,signoff whole,+65.6,0,+15.0,0,0,1329.3,SIGNOFF FAIL of signoff/ldpc_top_eco.toml under --release on the pending ir row alone: make signoff of release 1.2 from a clean checkout; every figure equal to t14
e12,ldpc_engine,8ddd013,signoff whole,+46.1,0,+16.2,0,0,2237.7,SIGNOFF FAIL of signoff/ldpc_engine_1200.toml on record alone (no row yet): release 2.0 grade 1200 engine at 833 ps on release 1.x's floorplan; 29 checks passed
e13,ldpc_engine,8ddd013,signoff whole,+46.1,0,+16.2,0,0,2237.7,SIGNOFF PASS of signoff/ldpc_engine_1200.toml: release 2.0 grade 1200 engine; recorded; same layout as e12
t16,ldpc_top,559a0c9,signoff subsets,+41.8,0,+11.6,0,0,1342.6,1200 MHz grade top (signoff/ldpc_top_1200.toml) around the grade's engine views of e13; cd_ready cone moved to LVT and SLVT after global routing (23 cells and 21 of them SLVT; 5.2% of logic cells); every check run passes but ir (2.87% / 2.88% by the command; cause as ldpc_top:ir); around release 1.1's engine views +33.2 / +15.8 ps with only the stand-in engine's minimum period failing
t17,ldpc_top,23099eb,signoff whole,+34.8,0,+4.5,0,0,1362.4,SIGNOFF FAIL of signoff/ldpc_top_1200.toml on ir alone (2.87% / 2.88% by the command; the pending row ldpc_top_1200:ir was written during the run): release 2.0 grade 1200 top at 833 ps with release 1.x's pins and the cd_ready cone on LVT and SLVT; recorded; faults 7 of 7; own IR estimate 0.54% / 0.56%
e14,ldpc_engine,735d787,signoff whole,+44.8,0,+14.2,0,0,2227.8,SIGNOFF PASS under --release: make signoff of both grades from a clean checkout (release 1.2 part); every figure equal to e09
t18,ldpc_top,735d787,signoff whole,+65.6,0,+15.0,0,0,1329.3,SIGNOFF FAIL of signoff/ldpc_top_eco.toml under --release on the pending ir row alone: make signoff of both grades from a clean checkout; release 1.2; every figure equal to t14; faults 7 of 7
e15,ldpc_engine,735d787,signoff whole,+46.1,0,+16.2,0,0,2237.7,SIGNOFF PASS of signoff/ldpc_engine_1200.toml under --release: make signoff of both grades from a clean checkout; release 2.0 grade 1200 engine; every figure equal to e13
t19,ldpc_top,735d787,signoff whole,+34.8,0,+4.5,0,0,1362.4,SIGNOFF FAIL of signoff/ldpc_top_1200.toml under --release on the pending ir row alone: make signoff of both grades from a clean checkout; release 2.0 grade 1200 top; every figure equal to t17; faults 7 of 7
e16,ldpc_engine,1c70ceb,signoff whole,+47.3,0,+14.2,0,0,2238,SIGNOFF PASS of signoff/ldpc_engine_1200_lp.toml: release 2.1 engine with memory clock gates; 29.6 mW on the workload without additions (e13: 68.6 mW)
t20,ldpc_top,005c189,signoff whole,+44.3,0,+12.2,0,0,1347.9,SIGNOFF FAIL of signoff/ldpc_top_1200_lp.toml on ir alone (its pending 'tool:' row added while it ran): release 2.1 top with memory clock gates; block 131.7 mW on the workload without additions (t17: 310.5 mW); faults 7 of 7
t22,ldpc_top,005c189,signoff whole,+44.3,0,+12.2,0,0,1347.9,SIGNOFF OPEN of signoff/ldpc_top_1200_lp.toml on its pending 'tool:' ir row alone: t20's layout run again with the row in place; every figure equal to t20's; faults 7 of 7
e16a,ldpc_engine,30ca978,routed (flow),+28.1,0,+16.5,0,not run,2370.0,release 2.1 engine first layout: gates tapped on the nearest six nets with R and L flavours; macro pins -24.0 to +16.9 ps from the registers' mean; 2750 hold buffers; utilization 58.3% fails (record e16)
e16b,ldpc_engine,30ca978,routed (flow),+33.6,0,+15.7,0,not run,2339.5,as e16a with SL gates and 0.2 ps a micron of tap; macro pins -9.0 to +11.7 ps; utilization 57.5% fails (record e16)
e16c,ldpc_engine,30ca978,routed (flow),+41.0,0,+13.8,0,not run,2290.1,as e16b with the macro pins 15 ps ahead of their partners; utilization 56.3% (record e16)
e16d,ldpc_engine,2f95a73,routed (flow),+34.6,0,+16.9,0,not run,2325.8,as e16c with port budgets following the parasitics and a hold margin of 20 ps; utilization 57.2% fails (record e16)
t20a,ldpc_top,a632dcc,routed (flow),+16.1,0,+12.8,0,not run,,release 2.1 top first layout: one gate legalized 4.3 um from its RAM pin over the 3.228 um limit (record t20)
e17,ldpc_engine,92ea321,signoff whole,+44.8,0,+14.2,0,0,2227.8,SIGNOFF PASS under --release: make signoff of releases 1.2 and 2.1 from a clean checkout (release 1.2 part); every figure equal to e09 (record c05)
t23,ldpc_top,92ea321,signoff whole,+65.6,0,+15.0,0,0,1329.3,SIGNOFF FAIL of signoff/ldpc_top_eco.toml under --release on the pending ir row alone: make signoff of releases 1.2 and 2.1 from a clean checkout; release 1.2; every figure equal to t14; ir 2.56%/2.56% with the row tried again; faults 7 of 7 (record c05)
e18,ldpc_engine,92ea321,signoff whole,+47.3,0,+14.2,0,0,2238.0,SIGNOFF PASS of signoff/ldpc_engine_1200_lp.toml under --release: make signoff of releases 1.2 and 2.1 from a clean checkout; release 2.1 engine; every figure equal to e16 (record c05)
t24,ldpc_top,92ea321,signoff whole,+44.3,0,+12.2,0,0,1347.9,SIGNOFF FAIL of signoff/ldpc_top_1200_lp.toml under --release on the pending ir row alone: make signoff of releases 1.2 and 2.1 from a clean checkout; release 2.1 top; every figure equal to t22; ir 2.18%/2.18% with the row tried again; faults 7 of 7 (record c05)
e19,ldpc_engine,92ea321,signoff whole,+46.1,0,+16.2,0,0,2237.7,SIGNOFF PASS of signoff/ldpc_engine_1200.toml with lock: release 2.0 engine rebuilt by make layout-1200 to the same routed DEF; every figure equal to e13 (record c05)
t25a,ldpc_top,92ea321,signoff subsets,+34.8,0,+4.5,0,not run,1362.4,signoff/ldpc_top_1200.toml slack placement routing power and ir without levels on release 2.0's rebuilt top: each engine counted at 0 mW so the block read 35.87 mW and ir 0.36%/0.40%; not a reading of the pending row (record c05)
t25,ldpc_top,92ea321,ir check only,not run,not run,not run,not run,not run,,signoff/ldpc_top_1200.toml levels power and ir on release 2.0's rebuilt top after e19: 310.47 mW and ir 2.87%/2.88% at the engine nodes under the pending row ldpc_top_1200:ir as in t17 (record c05)
t26,ldpc_top,92ea321,ir check only,not run,not run,not run,not run,not run,,signoff/ldpc_top.toml levels power and ir on release 1.1's top in the clean checkout of c05: 276.42 mW and ir 2.56%/2.56% at the engine nodes under the pending row ldpc_top:ir as in t11 (record c05)
e20,ldpc_engine,92ea321,signoff whole,+46.1,0,+16.2,0,0,2237.7,SIGNOFF PASS of signoff/ldpc_engine_1200.toml under --release: make signoff-1200 in the clean checkout of c05; release 2.0 engine to the same routed DEF; every figure equal to e13 (record c05)
t27,ldpc_top,92ea321,signoff whole,+34.8,0,+4.5,0,0,1362.4,SIGNOFF FAIL of signoff/ldpc_top_1200.toml under --release on the pending ir row alone: make signoff-1200 in the clean checkout of c05; release 2.0 top to the same routed DEF; every figure equal to t17; faults 7 of 7 (record c05)
t28a,ldpc_top_x2,af48ea4,detailed route,+34.7,0,+16.0,0,82,not read,trial of the two-engine floorplan and flow on a two-engine cut of release 2.1's netlist in a scratch build: global route met timing with 4 tracks of overflow that had free tracks; detailed route left 82 cut spacing and cut short violations on V7 of VSS under the engines where an M8 strap straddled the engine grid's edge; the floorplan then moved band and engines down 0.62 um and the route was clean with setup +39.7 ps and hold +14.5 ps (record t29)
t28,ldpc_top_x2,ec674ad,signoff subsets,+45.6,0,+13.6,0,not run,1319.3,signoff/ldpc_top_x2.toml every check but drc lvs and the bench's on the derivative's routed top (same DEF as t29 but for its header) with a table without additions: all pass but ir 2.14%/1.91% at the two engine nodes alone and goals without bench figures; ldpc_top_x2:ir written (record t29)
t29,ldpc_top_x2,ec674ad,signoff whole,+45.6,0,+13.6,0,0,1319.3,SIGNOFF OPEN of signoff/ldpc_top_x2.toml on its pending 'tool:' ir row alone: release 3.0 two-engine top around e18's engine; 29 passed; bench interval 1740.9 pass 580 latency 5097; mutants 90%/100%; faults 7 of 7; block 67.7 mW; own drop 0.30%/0.35% (record t29)
e21,ldpc_engine,f653e27,signoff whole,+44.8,0,+14.2,0,0,2227.8,SIGNOFF PASS under --release: make signoff of releases 1.2 2.1 and 3.0 from a clean checkout (release 1.2 part); same DEF and every figure equal to e17 and e09 (record c06)
t30,ldpc_top,f653e27,signoff whole,+65.6,0,+15.0,0,0,1329.3,SIGNOFF FAIL of signoff/ldpc_top_eco.toml under --release on the pending ir row alone: make signoff from a clean checkout; same DEF and every figure equal to t23 and t14 (record c06)
e22,ldpc_engine,f653e27,signoff whole,+47.3,0,+14.2,0,0,2238.0,SIGNOFF PASS of signoff/ldpc_engine_1200_lp.toml under --release: make signoff from a clean checkout; release 2.1 engine; same DEF and every figure equal to e18 (record c06)
t31,ldpc_top,f653e27,signoff whole,+44.3,0,+12.2,0,0,1347.9,SIGNOFF FAIL of signoff/ldpc_top_1200_lp.toml under --release on the pending ir row alone: make signoff from a clean checkout; release 2.1 top; same DEF and every figure equal to t24 (record c06)
t32,ldpc_top_x2,f653e27,signoff whole,+45.6,0,+13.6,0,0,1319.3,SIGNOFF FAIL of signoff/ldpc_top_x2.toml under --release on the pending ir row alone: make signoff from a clean checkout; release 3.0 top; same DEF and every figure equal to t29; faults 7 of 7 (record c06)
e23,ldpc_engine,04675f6,signoff whole,+47.3,0,+14.2,0,0,2238.0,SIGNOFF PASS of signoff/ldpc_engine_1200_lp.toml: release 2.1 engine judged against its new drop share of 0.65% on the same DEF as e16 and e22 with the GDS streamed at a fixed date; ir 0.51%/0.49% (at most 0.65); every other figure equal to e16 (record t33)
t33,ldpc_top,04675f6,signoff whole,+44.3,0,+12.2,0,0,1347.9,SIGNOFF PASS of signoff/ldpc_top_1200_lp.toml: release 2.1 top judged against its new drop share of 2.35% on the same DEF as t22 and t31 with the GDS streamed at a fixed date; 30 passed; ir 2.18%/2.18% at the engine nodes (at most 2.35); levels on e23; every other figure equal to t22 (record t33)
t34,ldpc_top_x2,04675f6,signoff whole,+45.6,0,+13.6,0,0,1319.3,SIGNOFF PASS of signoff/ldpc_top_x2.toml: release 3.0 top judged against its new drop share of 2.35% on the same DEF as t29 and t32 with the GDS streamed at a fixed date; 30 passed; ir 2.14%/1.91% at the engine nodes (at most 2.35); levels on e23; every other figure equal to t29 (record t33)
e24,ldpc_engine,0123adf,signoff whole,+44.8,0,+14.2,0,0,2227.8,SIGNOFF PASS under --release: make signoff of releases 1.2 2.1 and 3.0 from a clean checkout (release 1.2 part); same DEF and GDS and every figure equal to e21 (record c07)
t35,ldpc_top,0123adf,signoff whole,+65.6,0,+15.0,0,0,1329.3,SIGNOFF FAIL of signoff/ldpc_top_eco.toml under --release on the pending ir row alone (2.56%/2.56%): release 1.2 make signoff from a clean checkout; same DEF and every figure equal to t30; the run's hand-off check then failed on release 1.2's and 3.0's engine mode SDCs whose derate lines came in another order (record c07)
e25,ldpc_engine,0123adf,signoff whole,+47.3,0,+14.2,0,0,2238.0,SIGNOFF PASS of signoff/ldpc_engine_1200_lp.toml under --release: make signoff from a clean checkout; release 2.1 engine at 0.65%; same DEF and GDS and every figure equal to e23 (record c07)
t36,ldpc_top,0123adf,signoff whole,+44.3,0,+12.2,0,0,1347.9,SIGNOFF PASS of signoff/ldpc_top_1200_lp.toml under --release: make signoff from a clean checkout; release 2.1 top at 2.35%; levels on e25; same DEF and GDS and every figure equal to t33 (record c07)
t37,ldpc_top_x2,0123adf,signoff whole,+45.6,0,+13.6,0,0,1319.3,SIGNOFF PASS of signoff/ldpc_top_x2.toml under --release: make signoff from a clean checkout; release 3.0 top at 2.35%; levels on e25; same DEF and GDS and every figure equal to t34 (record c07)
e26,ldpc_engine,96d2d8b,signoff whole,+44.8,0,+14.2,0,0,2227.8,SIGNOFF PASS under --release: make signoff of releases 1.2 2.1 and 3.0 from a clean checkout (release 1.2 part); same DEF and GDS and every figure equal to e24 (record c07)
t38,ldpc_top,96d2d8b,signoff whole,+65.6,0,+15.0,0,0,1329.3,SIGNOFF FAIL of signoff/ldpc_top_eco.toml under --release on the pending ir row alone (2.56%/2.56%): release 1.2 make signoff from a clean checkout; same DEF and GDS and every figure equal to t35; every hand-off view of releases 1.2 2.1 and 3.0 equal to its committed manifest (record c07)
e27,ldpc_engine,96d2d8b,signoff whole,+47.3,0,+14.2,0,0,2238.0,SIGNOFF PASS of signoff/ldpc_engine_1200_lp.toml under --release: make signoff from a clean checkout; release 2.1 engine at 0.65%; same DEF and GDS and every figure equal to e23 (record c07)
t39,ldpc_top,96d2d8b,signoff whole,+44.3,0,+12.2,0,0,1347.9,SIGNOFF PASS of signoff/ldpc_top_1200_lp.toml under --release: make signoff from a clean checkout; release 2.1 top at 2.35%; levels on e27; same DEF and GDS and every figure equal to t33 (record c07)
t40,ldpc_top_x2,96d2d8b,signoff whole,+45.6,0,+13.6,0,0,1319.3,SIGNOFF PASS of signoff/ldpc_top_x2.toml under --release: make signoff from a clean checkout; release 3.0 top at 2.35%; levels on e27; same DEF and GDS and every figure equal to t34 (record c07)
e28a,ldpc_engine,32c8b4f,routed (flow),+64.2,0,+14.6,0,not run,,release 1.3 engine trial with release 2.1's stage wrappers (port budgets by stage) at density 0.62: 57.0% routed without spares; 2465 hold buffers of which 545 on scan-enable pins; not kept (record e28)
e28b,ldpc_engine,32c8b4f,routed (flow),+62.2,0,+11.9,0,not run,,release 1.3 engine trial with the wrappers and release 2.1's density 0.60: 58.9% routed and a write gate 3.386 um from its pin; not kept (record e28)
e28c,ldpc_engine,32c8b4f,routed (flow),+26.5,0,+12.9,0,not run,,release 1.3 engine trial with release 1.1's stages at density 0.60: 58.1% routed and the same gate 3.386 um away; not kept (record e28)
e28,ldpc_engine,32c8b4f,signoff whole,+63.2,0,+13.2,0,0,2175.3,SIGNOFF PASS of signoff/ldpc_engine_lp.toml: release 1.3 engine at 937 ps; ir 0.46%/0.44% (at most 0.65); 26.3 mW on the workload without additions (estimate); 55.1% routed; placed check unmet on its forecasts (51.6% and 71.1% local) (record e28)
t41,ldpc_top,32c8b4f,signoff whole,+92.8,0,+13.8,0,0,1370.2,SIGNOFF PASS of signoff/ldpc_top_lp.toml: release 1.3 top at 937 ps; levels on e28; ir 2.07%/2.07% (at most 2.35); block 117.2 mW on the workload without additions (estimate); faults 7 of 7 (record t41)
e29,ldpc_engine,07952ba,signoff whole,+63.2,0,+13.2,0,0,2175.3,SIGNOFF PASS of signoff/ldpc_engine_lp.toml under --release: make signoff of releases 1.3 2.1 and 3.0 from a clean checkout; release 1.3 engine; same DEF and GDS and every figure equal to e28 (record c08)
t42,ldpc_top,07952ba,signoff whole,+92.8,0,+13.8,0,0,1370.2,SIGNOFF PASS of signoff/ldpc_top_lp.toml under --release: make signoff from a clean checkout; release 1.3 top; levels on e29; same DEF and GDS and every figure equal to t41 (record c08)
e30,ldpc_engine,07952ba,signoff whole,+47.3,0,+14.2,0,0,2238.0,SIGNOFF PASS of signoff/ldpc_engine_1200_lp.toml under --release: make signoff from a clean checkout; release 2.1 engine at 0.65%; same DEF and GDS and every figure equal to e23 (record c08)
t43,ldpc_top,07952ba,signoff whole,+44.3,0,+12.2,0,0,1347.9,SIGNOFF PASS of signoff/ldpc_top_1200_lp.toml under --release: make signoff from a clean checkout; release 2.1 top at 2.35%; levels on e30; same DEF and GDS and every figure equal to t33 (record c08)
t44,ldpc_top_x2,07952ba,signoff whole,+45.6,0,+13.6,0,0,1319.3,SIGNOFF PASS of signoff/ldpc_top_x2.toml under --release: make signoff from a clean checkout; release 3.0 top at 2.35%; levels on e30; same DEF and GDS and every figure equal to t34; every hand-off view of releases 1.3 2.1 and 3.0 equal to its manifest (record c08)
e31,ldpc_engine,07952ba,signoff whole,+44.8,0,+14.2,0,0,2227.8,SIGNOFF PASS under --release: make signoff-1067 from a clean checkout (kept release 1.2); same DEF and GDS and every figure equal to the working build's (record c08)
t45,ldpc_top,07952ba,signoff whole,+65.6,0,+15.0,0,0,1329.3,SIGNOFF FAIL of signoff/ldpc_top_eco.toml under --release on the pending ir row alone (2.56%/2.56%): kept release 1.2 make signoff-1067 from a clean checkout; the row tried again; same DEFs and GDS; hand-off views equal to their manifests (record c08)
e32,ldpc_engine,07952ba,signoff whole,+46.1,0,+16.2,0,0,2237.7,SIGNOFF PASS of signoff/ldpc_engine_1200.toml under --release: make signoff-1200 from a clean checkout (kept release 2.0); same DEF as the working build's (record c08)
t46,ldpc_top,07952ba,signoff whole,+34.8,0,+4.5,0,0,1362.4,"SIGNOFF FAIL of signoff/ldpc_top_1200.toml under --release on the pending ir row alone (2.87%/2.88%): kept release 2.0 make signoff-1200 from a clean checkout; the row tried again; same DEFs; its GDS not the first manifests' (written from the working build's GDS dated by its run), which were then written again from this checkout (record c08)"
e33,ldpc_engine,1082320,signoff whole,+46.1,0,+16.2,0,0,2237.7,SIGNOFF PASS of signoff/ldpc_engine_1200.toml under --release: make signoff-1200 from a clean checkout with release 2.0's new manifests; same DEF and GDS and every figure equal to e32 (record c08)
t47,ldpc_top,1082320,signoff whole,+34.8,0,+4.5,0,0,1362.4,SIGNOFF FAIL of signoff/ldpc_top_1200.toml under --release on the pending ir row alone (2.87%/2.88%): kept release 2.0 make signoff-1200 from a clean checkout; same DEFs and GDS as t46 and the working build; every hand-off view equal to its manifest (record c08)
e34a,ldpc_engine,ee23e89,routed (flow),,,,,not run,,release 1.3 engine trial with 8 load words behind the pin register and ld_ready high while at most 3 are held (RTL not committed): 59.7% routed without spares and 54.4% placed; slack and hold buffers not kept; not kept (record e34)
e34b,ldpc_engine,ee23e89,routed (flow),,,,,not run,,release 1.3 engine trial with 7 load words from the pins and ld_ready high while at most 4 are held (RTL not committed): 56.5% routed without spares and 52.9% placed; slack and hold buffers not kept; not kept since e35b fails (record e34)
e34c,ldpc_engine,ee23e89,routed (flow),,,,,not run,,release 1.3 engine with the kept 6-word load buffer and scan order by location: 57.1% routed without spares; 1891 hold buffers of which 326 on the load words' scan inputs; slack not kept; not kept (record e34)
e34d,ldpc_engine,ee23e89,routed (flow),+48.8,0,+13.6,,not run,,release 1.3 engine as e34c with each buffer word's flops chained together (flow/scan_stitch_grouped.tcl): 55.6% routed without spares; placed 52.1% and local density 70.8% over their forecasts; 1193 hold buffers; kept (record e34)
e35b,ldpc_engine,ee23e89,routed (flow),,,,,not run,,release 2.1 engine trial with 7 load words from the pins and ld_ready high while at most 4 are held (RTL not committed): 57.1% routed without spares and 52.7% placed; over 56% +-1 and 57.0%; slack and hold buffers not kept; not kept (record e34)
e35c,ldpc_engine,ee23e89,routed (flow),,,,,not run,,release 2.1 engine with the kept 6-word load buffer and scan order by location: 58.1% routed without spares; 2404 hold buffers of which 305 on the load words' scan inputs; slack not kept; not kept (record e34)
e35d,ldpc_engine,ee23e89,routed (flow),+22.9,0,+12.7,,not run,,release 2.1 engine as e35c with each buffer word's flops chained together (flow/scan_stitch_grouped.tcl): 56.3% routed without spares; placed 52.1% over its forecast; 1237 hold buffers; kept (record e34)
e34,ldpc_engine,ee23e89,signoff whole,+56.1,0,+9.8,0,0,2201.1,SIGNOFF PASS of signoff/ldpc_engine_lp.toml with --record (release bars not applied): release 1.3 engine with the STATUS and load buffer mends on e34d; ir 0.46%/0.44% (at most 0.65); 49.52 mW with the memories' additions (estimate); survivors 2 and 17 and control 105 (record e34)
e35,ldpc_engine,ee23e89,signoff whole,+40.9,0,+12.3,0,0,2225.9,SIGNOFF PASS of signoff/ldpc_engine_1200_lp.toml with --record (release bars not applied): release 2.1 and 3.0 engine with the STATUS and load buffer mends on e35d; ir 0.51%/0.49% (at most 0.65); 52.02 mW with the memories' additions (estimate); survivors 2 and 17 and control 105 (record e34)
t48,ldpc_top,ee23e89,signoff whole,+78.2,0,+9.6,0,0,1296.5,SIGNOFF PASS of signoff/ldpc_top_lp.toml with --record (release bars not applied): release 1.3 top with the mends; levels on e34; ir 2.07%/2.08% (at most 2.35); bench 16 of 16 with core_reset backpressure and phases; faults 7 of 7; survivors 18 and control 106 (record t48)
t49,ldpc_top,ee23e89,signoff whole,+31.6,0,+12.9,0,0,1298.5,SIGNOFF PASS of signoff/ldpc_top_1200_lp.toml with --record (release bars not applied): release 2.1 top with the mends; levels on e35; ir 2.18%/2.18% (at most 2.35); bench 16 of 16 with core_reset backpressure and phases; faults 7 of 7; survivors 18 and control 106 (record t48)
t50,ldpc_top_x2,ee23e89,signoff whole,+30.5,0,+14.1,0,0,1317.8,SIGNOFF PASS of signoff/ldpc_top_x2.toml with --record (release bars not applied): release 3.0 top with the mends; levels on e35; ir 2.14%/1.91% at the engine nodes (at most 2.35); bench 16 of 16 with core_reset backpressure and phases; faults 7 of 7; survivors 16 25 and 28 (record t48)
e36,ldpc_engine,cc07730,signoff whole,+44.8,0,+14.2,0,0,2227.8,SIGNOFF PASS of signoff/ldpc_engine.toml: kept release 1.2's engine (release 1.1's) by make signoff-1067 in the working build after the scan stitch script gained its buffer-word option; same DEF as runs/layouts/1.2.sha256 (record c09)
t51,ldpc_top,cc07730,signoff whole,+65.6,0,+15.0,0,0,1329.3,"SIGNOFF OPEN of signoff/ldpc_top_eco.toml on the pending ir row alone (2.56%/2.56%): kept release 1.2 by make signoff-1067, the 'tool:' row tried again with signoff 1.6d; same DEFs and hand-off views as recorded (record c09)"
e37,ldpc_engine,0f63243,signoff whole,+56.1,0,+9.8,0,0,2201.1,"SIGNOFF PASS of signoff/ldpc_engine_lp.toml: release 1.3 engine from a clean checkout of commit 0f63243 by make signoff under --release; every figure, DEF and hand-off view equal to the working build's (record c09)"
t52,ldpc_top,0f63243,signoff whole,+78.2,0,+9.6,0,0,1296.5,"SIGNOFF PASS of signoff/ldpc_top_lp.toml: release 1.3 top from a clean checkout of commit 0f63243 by make signoff under --release; every figure, DEF and hand-off view equal to the working build's (record c09)"
e38,ldpc_engine,0f63243,signoff whole,+40.9,0,+12.3,0,0,2225.9,"SIGNOFF PASS of signoff/ldpc_engine_1200_lp.toml: release 2.1 engine from a clean checkout of commit 0f63243 by make signoff under --release; every figure, DEF and hand-off view equal to the working build's (record c09)"
t53,ldpc_top,0f63243,signoff whole,+31.6,0,+12.9,0,0,1298.5,"SIGNOFF PASS of signoff/ldpc_top_1200_lp.toml: release 2.1 top from a clean checkout of commit 0f63243 by make signoff under --release; every figure, DEF and hand-off view equal to the working build's (record c09)"
t54,ldpc_top_x2,0f63243,signoff whole,+30.5,0,+14.1,0,0,1317.8,"SIGNOFF PASS of signoff/ldpc_top_x2.toml: release 3.0 top from a clean checkout of commit 0f63243 by make signoff under --release; every figure, DEF and hand-off view equal to the working build's (record c09)"
e39,ldpc_engine,bc4f9b0,signoff whole,+44.8,0,+14.2,0,0,2227.8,"SIGNOFF PASS of signoff/ldpc_engine.toml: release 1.2's engine (release 1.1's) by make signoff-1067 at commit bc4f9b0 in a build of its own, the last run of release 1.2 before it became history; same DEF as its recorded hash (record c10)"
t55,ldpc_top,bc4f9b0,signoff whole,+65.6,0,+15.0,0,0,1329.3,"SIGNOFF OPEN of signoff/ldpc_top_eco.toml on the pending ir row alone (2.56%/2.56%, 17.9 mV): release 1.2 by make signoff-1067 at commit bc4f9b0, the 'tool:' row tried again with signoff 1.6d; same DEFs and hand-off views as recorded (record c10)"
e40,ldpc_engine,48fe550,signoff whole,+56.1,0,+9.8,0,0,2201.1,"SIGNOFF PASS of signoff/ldpc_engine_lp.toml: release 1.3 engine from a clean checkout of commit 48fe550, after releases 1.2 and 2.0 became history, by make signoff under --release; every figure, DEF and hand-off view equal to the recorded ones (record c10)"
t56,ldpc_top,48fe550,signoff whole,+78.2,0,+9.6,0,0,1296.5,"SIGNOFF PASS of signoff/ldpc_top_lp.toml: release 1.3 top from a clean checkout of commit 48fe550 by make signoff under --release; every figure, DEF and hand-off view equal to the recorded ones (record c10)"
e41,ldpc_engine,48fe550,signoff whole,+40.9,0,+12.3,0,0,2225.9,"SIGNOFF PASS of signoff/ldpc_engine_1200_lp.toml: release 2.1 engine from a clean checkout of commit 48fe550 by make signoff under --release; every figure, DEF and hand-off view equal to the recorded ones (record c10)"
t57,ldpc_top,48fe550,signoff whole,+31.6,0,+12.9,0,0,1298.5,"SIGNOFF PASS of signoff/ldpc_top_1200_lp.toml: release 2.1 top from a clean checkout of commit 48fe550 by make signoff under --release; every figure, DEF and hand-off view equal to the recorded ones (record c10)"
t58,ldpc_top_x2,48fe550,signoff whole,+30.5,0,+14.1,0,0,1317.8,"SIGNOFF PASS of signoff/ldpc_top_x2.toml: release 3.0 top from a clean checkout of commit 48fe550 by make signoff under --release; every figure, DEF and hand-off view equal to the recorded ones (record c10)"

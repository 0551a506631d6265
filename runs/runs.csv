run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,cell area (um2),cells,notes
p1,2026-12-22,2ff34aa (RTL) + flow scripts,detail placement,+59.4,0,+29.5,n/a,n/a,24508 (design area),71740,first placement of the full RTL at 900 MHz; SS func; ideal clocks; NUM_BEAM_SLOTS 4
p2,2026-12-22,b5fd162,detail placement,+71.1,0,+29.5,n/a,n/a,24474 (design area),72242,same flow on the RTL with the slot-free and reset fixes; SS func; ideal clocks
s1,2026-12-22,a1426b8 / 00392d6,synthesis,n/a,n/a,n/a,n/a,n/a,22668 (cells at 2 slots),77781,streaming walk; NUM_BEAM_SLOTS 2 / 4 / 8 give 77781 / 81111 / 85062 cells; set to 2 (s1-beam-slots.rst)
r1,2026-12-22,1526be8,GDS,+56.6,0,+8.5,0,0 router markers,n/a,71933,first route by make; sign-off slack; clk 326.2 / 49.9 ps at SS; whole sign-off failed crossings (scan outputs) (r1-first-route.rst)
r2,2026-12-22,1526be8 + scan outputs gated,GDS,+17.3,0,n/a,0,n/a,n/a,71933,flow figures; clk 341.6 ps at SS on an SRAM pin; SRAM clocks fed a level higher after it (r1-first-route.rst)
r3,2026-12-22,00392d6,GDS,+55.9,0,+7.6,0,0 router markers,26435 (design area),77781,sign-off slack; clk 307.8 / 35.1 ps at SS (r1-first-route.rst)
r4,2026-12-22,6fd6cef,whole sign-off,+71.2,0,+5.7,0,0 (DRC pass),14214 (cell area),77724,SIGNOFF FAIL: ir 4.09% on VSS; one unmatched exception; sdc limit items (r4-r5-signoff.rst)
r5,2026-12-22,af2149b,whole sign-off,+71.9,0,-3.7,0,0 (DRC pass),14050 (cell area),77724,SIGNOFF FAIL: hold at TT and FF on input-port paths; sdc open (limit); ir 1.37%; runs/signoff.csv recorded (r4-r5-signoff.rst)
r6,2026-12-22,fbd63b3,GDS + sign-off slack/electrical/routing,+71.8,0,+0.6,0,0 router markers,n/a,77724,repair stage holds 15 ps; slack passes at every corner; whole sign-off not run (r4-r5-signoff.rst)
r7,2026-12-22,00ba96b,whole sign-off,+59.8,0,+11.4,0,0 (DRC pass),14214 (cell area),77724,SIGNOFF FAIL on electrical only: 16 pins over the 320 ps slew limit at SS (hold and slew buffers); flow and sign-off hold agree to 0.1 ps; floorplan check read the filled database (r7-hold-and-slew.rst)
r8a,2026-12-23,00ba96b + hold stage ahead of SS repair,GDS + sign-off electrical/slack,+59.8,0,+11.3,0,0 router markers,n/a,77724,electrical still failed on 22 pins: repair saw neither the library's default slew limit nor wire load on some nets (r7-hold-and-slew.rst)
r8b,2026-12-23,00ba96b + default slew limit and second extraction,GDS + sign-off electrical/slack,+65.7,0,+11.3,0,0 router markers,n/a,77724,electrical and slack pass; flow reads SS setup 65.6 ps and FF hold 11.3 ps
r8,2026-12-23,f5e2995,whole sign-off of both levels,+65.7,0,+11.3,0,0 (DRC pass),14159 (cell area),77724,SIGNOFF PASS epdcch (27 passed) and every own check; runs/signoff.csv recorded (r8-signoff-both-levels.rst)
e1,2026-12-23,f5e2995,ECO on the r8 frozen database + whole sign-off,+62.2,0,+11.4,0,0 (DRC pass),14159 (cell area),77724,SIGNOFF PASS epdcch_eco (28 passed) on the updated kit; 0 banned instances; 0 cells added or resized; every own check passes (e1-kit-update-eco.rst)
r9,2026-12-23,89d99bc,whole sign-off of the frozen level (release 1.0.1),+65.7,0,+11.3,0,0 (DRC pass),14159 (cell area),77724,SIGNOFF PASS epdcch (28 passed incl. lock) and every own check; routed DEF byte for byte that of r8; coverage 99.89%/99.70%; mutants 29/30 and 17/20 (survivors 4 94 101 106); runs/signoff.csv unchanged (r9-release-1.0.1.rst)
b1,2026-12-23,b5c25be and 75a680b (bench only),bench build and runs; gatesim on the r9 netlists,n/a,n/a,n/a,n/a,n/a,n/a,n/a,bench compile 836.5 s -> 50.1 s alone (largest unit 830.2 s -> 42.5 s); 14 tests in 12 runs with the same lines as alone before; gatesim 24 of 24 at both levels (b1-bench-build.rst)
r10,2026-12-23,0c15afd,whole sign-off of both levels (release 1.0.2),+65.7,0,+11.3,0,0 (DRC pass),14159 (cell area),77724,SIGNOFF PASS epdcch (29 passed) and epdcch_eco (30 passed; SS_update +62.2 ps; FF_update hold +11.4 ps) with lock and record; --release passes too; every own check on both; DEF the same bytes as r8; 14 tests in 12 runs at gatesim 24 of 24; coverage 99.89%/99.70%; mutants 29/30 and 17/20 (survivors 4 94 101 106); 2 h 06 min (r10-release-1.0.2.rst)
d1a,2026-12-23,6e9d6aa flow with release 1.0's hold margins (epdcch_compact),flow final timing,+50.5,0,+12.3,0,0 (router markers),13576 (cell area),77724,compact outline 224.64 x 174.96 um; pins in released order; chains stitched again by tree leaf; 6074 hold buffers; 89722 placed cells (d1-compact-derivative.rst)
d1b,2026-12-23,6e9d6aa flow with hold margins 0/0/3/3 ps and the shift D-pin exception (epdcch_compact),flow final timing,+54.5,0,+8.1,0,0 (router markers),n/a,77724,3666 hold buffers; 87240 placed cells; hold TT +14.2 SS +27.7 (d1-compact-derivative.rst)
d1,2026-12-24,6e9d6aa flow with M5 straps on 4.32 um (epdcch_compact),flow final timing + sign-off timing group,+45.9,0,+7.6,0,0 (router markers),13285 (cell area),77724,3659 hold buffers (SI 569 D 1320 SRAM 1249 logic 510 several 11); 87330 placed cells; restitched netlist EQUIVALENT; signoff --only timing PASS (slack sdc constrained exceptions clocks electrical); DEF 69938e2d (d1-compact-derivative.rst)
d2,2026-12-24,b9aceda (flow of d6e6a62; epdcch_compact),whole sign-off of the compact level in the working build,+45.9,0,+7.6,0,0 (DRC pass),13285 (cell area),77724,SIGNOFF PASS epdcch_compact (29 passed; lock passed; record written); every own check PASS; DEF 69938e2d as d1; IR VDD 0.80% VSS 1.26%; power 89.7 mW; coverage 99.89%/99.70%; mutants 29/30 and 17/20 (survivors 4 94 102 107); clock tree 299.6/47.5 ps SS_update; SLVT 1.9% (d1-compact-derivative.rst)
r11,2026-12-24,d6e6a62,whole sign-off of the three levels (release 1.1),+65.7,0,+11.3,0,0 (DRC pass),14159 (cell area),77724,SIGNOFF PASS epdcch (28 passed) epdcch_eco (29; SS_update +62.2 ps; FF_update hold +11.4 ps) and epdcch_compact (29; SS_update +45.9 ps; FF_update hold +7.6 ps; IR 0.80%/1.26%; 89.7 mW; 13285 um2) with lock; record written (released rows as committed; compact rows as d2); every own check at all three; DEFs ce8e441f and 69938e2d as before; 6 h 13 min (r11-release-1.1.rst)
f1a,2026-12-24,909d489 (epdcch_fast; synthesis at 1 GHz default effort; released grid),flow final timing,+27.2,0,+3.6,0,0 (router markers),n/a,81049,first layout of the speed grade; placed +79.3 ps (ideal clocks; 0 failing) clock tree +2.4 global route +18.0; the released layout timed at 1 GHz fails 857 endpoints (-56.3 ps) (f1-speed-grade.rst)
f1c,2026-12-24,909d489 (epdcch_fast; synthesis at 1 GHz high effort; M5 and M6 straps 4.32 um),flow final timing,+50.5,0,+6.4,0,0 (router markers),n/a,78596,placed +95.3 clock tree +35.0 global route +46.7 ps; precoder +66.1 ps on the clock tree against +21.5 with release 1.0's netlist (f1-speed-grade.rst)
f1d,2026-12-24,70a3332 (epdcch_fast; pins written to the database unit),flow final timing,+30.1,0,+4.1,0,0 (router markers),13446.9 (cell area),78576,DEF 4bc1d5a8; 0 failing endpoints; 3737 hold buffers (SI 462 D 1276 SRAM 1556 logic 434 several 9); 89038 placed cells; frozen check PASS (f1-speed-grade.rst)
r12,2026-12-24,e76f82c,whole sign-off of the four levels (release 1.2),+30.5 (epdcch_fast SS_update at 1 GHz),0,+4.1 (epdcch_fast FF_update),0,0 (DRC pass),13446.9 (epdcch_fast cell area),78576 (epdcch_fast),SIGNOFF PASS epdcch (29) epdcch_eco (30) epdcch_compact (30) with record unchanged and epdcch_fast (29; record written) with lock and frozen; every own check at all four; DEFs ce8e441f 69938e2d 4bc1d5a8; epdcch_fast IR 0.82%/0.82%; 99.4 mW; clock tree 320.1/55.7 ps SS_update; SLVT 0.8%; two lanes; 5 h 43 min (r12-release-1.2.rst)
r13a,2026-12-25,b175c12 (epdcch; mended RTL; released outline and pins),whole sign-off in the working build,+59.6,0,+11.2,0,0 (DRC pass),14359.5,78049,SIGNOFF PASS epdcch (28 passed; record written); every own check PASS; DEF 0bd8ce01; 103297 placed cells; 18842 hold buffers; IR VDD 1.29% VSS 1.35%; 88.7 mW; mapping 6048/6192/6370 (r13-release-1.3.rst)
r13b,2026-12-25,b175c12 (epdcch_eco on the r13a database),ECO + whole sign-off in the working build,+55.8,0,+11.3,0,0 (DRC pass),14359.5,78049,SIGNOFF PASS epdcch_eco (29 passed incl. frozen; record written); ECO changed nothing (DEF 0bd8ce01); 0 banned instances; every own check PASS (r13-release-1.3.rst)
r13c,2026-12-25,b175c12 (epdcch_compact; release 1.1's outline),whole sign-off in the working build,+83.2,0,+8.7,0,0 (DRC pass),13433.1,78049,SIGNOFF PASS epdcch_compact (29 passed; record written); every own check PASS; DEF d5dbc24e; 88134 placed cells; 3703 hold buffers; IR VDD 0.80% VSS 1.29%; 89.0 mW (r13-release-1.3.rst)
r13d,2026-12-25,b175c12 (epdcch_fast at 1 GHz; released outline and pins),whole sign-off in the working build,+41.1,0,+5.1,0,0 (DRC pass),13446.7,78372,SIGNOFF PASS epdcch_fast (29 passed incl. frozen; record written); every own check PASS; DEF 34e588e4; 88889 placed cells; 3593 hold buffers; IR VDD 0.87% VSS 0.82%; 98.4 mW; scan_en tree kept whole (r13-release-1.3.rst)
t1,2026-12-25,e35a5d7 (copies of RTL and bench by make mapping-probe),bench (throughput run only),n/a,n/a,n/a,n/a,n/a,n/a,n/a,mapping time of the throughput load by CRS ports at 2 and 8 beam slots and 24 seeds: one port from start symbol 0 (13056 REs) 7124 to 7133 cycles at 2 slots and 7122 to 7131 at 8; every other case within 7000 (t1-mapping-crs-ports.rst)

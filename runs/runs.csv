run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,cell area (um2),cells
synth-c4,1c67f9a,synthesis,0.05,0,n/a,n/a,n/a,451624,35958 synthesized
synth-c3,1c67f9a,synthesis,0.02,0,n/a,n/a,n/a,406273,31350 synthesized
place-c4,1c67f9a,detailed placement,0.945,0,0.262,n/a,n/a,458166 (synthesized with scan),46222 placed
place-c3,1c67f9a,detailed placement,0.866,0,0.215,n/a,n/a,455569,39414 placed
place-final,1668ab9,detailed placement,0.912,0,0.275,n/a,n/a,461202,40739 placed
route-final,acd75b2,final (routed and filled),0.518,0,0.130,0,0 router violations,477588,40766 placed
signoff-first,b2efa55,sign-off (SIGNOFF PASS),0.518,0,0.079,0,0 (DRC deck and router),477768,40766 placed
signoff-second,36fd92e,sign-off (SIGNOFF PASS),0.518,0,0.079,0,0 (DRC deck and router),477768,40766 placed
views-check,6994505,hand-off views and their timing check (PASS),n/a,n/a,n/a,n/a,n/a,n/a,n/a
route-derates,7d12d5f,final (routed and filled),0.376,0,0.114,0,0 router violations,n/a,n/a
route-extract,02ea9b6,final (routed and filled),0.384,0,0.113,0,0 router violations,n/a,n/a
route-eco,43881a6,final (routed and filled),0.382,0,0.170,0,0 router violations,n/a,n/a
signoff-closing,e7e0b2b,sign-off (SIGNOFF PASS),0.382,0,0.170,0,0 (DRC deck and router),486958,43113 placed
release-1.0,0cad6d9,release sign-off (SIGNOFF PASS),0.382,0,0.170,0,0 (DRC deck and router),486958,43113 placed
clock-top,da100ab,final (routed and filled),0.528,0,0.153,0,0 router violations,n/a,n/a
route-ports,fd194c8,final (routed and filled),0.251,0,0.075,0,0 router violations,n/a,n/a
signoff-1.1,ebe0aef,sign-off (SIGNOFF PASS),0.365,0,0.068,0,0 (DRC deck and router),485190,41492 placed
release-1.1,2519c8c,release sign-off (SIGNOFF PASS),0.365,0,0.068,0,0 (DRC deck and router),485190,41492 placed
power-base,9cfe3df,tree (power estimate),0.166,0,0.093,n/a,n/a,484735,41396 at the tree
power-keep0,9cfe3df,placement (power estimate),0.490,0,0.270,n/a,n/a,455511,38990 placed
power-gating,09defae,tree,0.346,0,0.063,n/a,n/a,n/a,n/a
power-macro-regs,c4da5a1,tree (power estimate),0.154,0,0.089,n/a,n/a,487838,42118 at the tree
power-spend,c4da5a1,tree (power estimate),0.180,0,0.073,n/a,n/a,486500,41720 at the tree
power-replan,c4da5a1,tree (power estimate),0.134,0,n/a,n/a,n/a,488612,42001 at the tree
power-unbuffer,c4da5a1,tree (power estimate),0.136,0,n/a,n/a,n/a,488507,41359 at the tree
power-area-price,c4da5a1,tree (power estimate),0.361,0,n/a,n/a,n/a,490110,41612 at the tree
power-enables,cc615b4,tree (power estimate),0.268,0,0.062,n/a,n/a,480018,40788 at the tree
power-small-clock,cc615b4,tree (power estimate),0.168,0,0.060,n/a,n/a,480684,41888 at the tree
power-no-delay,cc615b4,tree (skew 2.2 ns; stopped),n/a,n/a,n/a,n/a,n/a,n/a,n/a
signoff-1.2-memories,fdc51f2,sign-off (rtl check stopped; run stopped after LVS),0.193,0,0.089,0,n/a,n/a,n/a
signoff-1.2-shrunk,8ad3ee1,sign-off (SIGNOFF PASS),0.333,0,0.038,0,0 (DRC deck and router),481498,41728 placed
signoff-1.2,95425eb,sign-off (SIGNOFF PASS),0.370,0,0.056,0,0 (DRC deck and router),476598,40882 placed
release-1.2,7cbaf46,release sign-off (SIGNOFF PASS),0.370,0,0.056,0,0 (DRC deck and router),476598,40882 placed
units-48,c683b57,synthesis with modules kept (counts only),n/a,n/a,n/a,n/a,n/a,n/a,32288 synthesized
units-q64,c683b57,synthesis with modules kept (counts only),n/a,n/a,n/a,n/a,n/a,n/a,36695 synthesized
synth-q64,f1d5851,synthesis,0.11,0,n/a,n/a,n/a,395934,36778 synthesized
place-q64,c683b57,detailed placement,0.478,0,0.270,n/a,n/a,459568 (synthesized with scan),44722 placed
groute-q64,c683b57,global route,0.042,0,0.023,0,n/a,n/a,n/a
groute-q64-narrow,c683b57 with a 1.44:1 outline,global route (stopped on overflow),0.418,0,0.041,2,n/a,n/a,n/a
layout-q64,c683b57,final layout and GDS,0.141,0,0.079,0,0 (router),n/a,n/a
signoff-q64-a,40d0fad,sign-off (SIGNOFF FAIL: bench not built at 64 queues),0.141,0,0.079,0,0 (DRC deck and router),544586,48581 placed
signoff-q64,510e065,sign-off (SIGNOFF FAIL: mutants and record),0.141,0,0.079,0,0 (DRC deck and router),544586,48581 placed
function-q64,f1b0038,"function checks (lock, design, bench, coverage, mutants all passed)",n/a,n/a,n/a,n/a,n/a,n/a,n/a
rebuild-1.2-held,f1b0038,final layout and hand-off views (manifest equal to release 1.2's),0.370,0,0.056,0,0 (router),n/a,n/a
signoff-1.2-held,3b19095,sign-off (SIGNOFF PASS; record compared with release 1.2),0.370,0,0.056,0,0 (DRC deck and router),476598,40882 placed
layout-q64-base,aa7d6d2,final layout and hand-off views (manifest equal to run signoff-q64's),0.141,0,0.079,0,0 (router),544586,48581 placed
power-q64-base,aa7d6d2,sign-off power check alone on layout-q64-base (100.59 mW),n/a,n/a,n/a,n/a,n/a,n/a,n/a
layout-q64-gates,f7b4c23,"final layout, chains by clock gate, tree of signoff-q64 (71 hold buffers)",n/a,0,0.042 before repair after routing,0,0 (router),n/a,n/a
layout-q64-designed,f7b4c23,global route (stopped: 2 tracks over capacity),n/a,n/a,n/a,2,n/a,n/a,n/a
layout-q64-move,f7b4c23,global route (stopped: 1 track over capacity),n/a,n/a,n/a,1,n/a,n/a,n/a
cts-q64-experiments,f7b4c23,tree stage alone (eight settings of the tree builder),n/a,n/a,n/a,n/a,n/a,n/a,n/a
layout-q64-v2,00275ca,final layout and hand-off views (views check passed),0.440,0,0.060,0,0 (router),n/a,n/a
signoff-q64-closure,b72a3af,sign-off (SIGNOFF PASS; record written),0.440,0,0.060,0,0 (DRC deck and router),547221,47747 placed
gatesim-q64-agents,3086482,"sign-off lock, design, bench and gatesim with the agents on the clock edge (all passed)",n/a,n/a,n/a,n/a,n/a,n/a,n/a
release-1.3-48,bf58403,sign-off with --release (SIGNOFF PASS; nothing open; record compared),0.370,0,0.056,0,0 (DRC deck and router),476598,40882 placed
make-signoff-1.3-48,bf58403,"make signoff (SIGNOFF PASS; manifest equal to release 1.2's; views check failed on fr_ready)",0.370,0,0.056,0,0 (DRC deck and router),476598,40882 placed
release-1.3-q64,bf58403,sign-off with --release (SIGNOFF PASS; nothing open; record compared),0.440,0,0.060,0,0 (DRC deck and router),547221,47747 placed
make-signoff-1.3-q64,bf58403,"make signoff (SIGNOFF PASS; own checks, manifest and views check passed)",0.440,0,0.060,0,0 (DRC deck and router),547221,47747 placed
stall-diagnosis,126a14b,"bench of ae58b2a with random stalls in the ring reset step and the state probe (+seed=1 at 48 queues, +seed=12 at 64; both false reports of the bench)",n/a,n/a,n/a,n/a,n/a,n/a,n/a
faults-1.4,a64e7e5,"sign-off lock, design, bench and faults at both sizes, on the checks of a64e7e5 computed once per queue and both new faults named for the hazards run (9 of 9 at 48 queues; 8 of 9 at 64)",n/a,n/a,n/a,n/a,n/a,n/a,n/a
bench-sweep-1.4,a64e7e5,"seeds 1 to 20 of workload, resets and hazards at both sizes (60 of 60 at each size)",n/a,n/a,n/a,n/a,n/a,n/a,n/a
make-signoff-1.4-48,2d1a58f,"make signoff from a fresh clone (SIGNOFF PASS; record compared; manifest equal to release 1.2's; views check failed on fr_ready)",0.370,0,0.056,0,0 (DRC deck and router),476598,40882 placed
release-1.4-48,7535567,sign-off with --release from a fresh clone (SIGNOFF PASS; nothing open; record compared),0.370,0,0.056,0,0 (DRC deck and router),476598,40882 placed
make-signoff-1.4-q64,2d1a58f,"make BLOCK=valance_sched_q64 signoff from a fresh clone (SIGNOFF PASS; own checks, manifest and views check passed)",0.440,0,0.060,0,0 (DRC deck and router),547221,47747 placed
release-1.4-q64,7535567,sign-off with --release from a fresh clone (SIGNOFF PASS; nothing open; record compared),0.440,0,0.060,0,0 (DRC deck and router),547221,47747 placed
signoff-1.5-48,d6dd49d,"ECO=hold sign-off with --record (SIGNOFF FAIL: electrical, routing, drc; 29 passed)",0.217,0,0.057,0,4 (met3 spacing; DRC deck and router),476598,40882 placed
signoff-1.5-q64,d6dd49d,"ECO=hold sign-off with --record (SIGNOFF FAIL: electrical, routing, drc, clocks; 28 passed)",0.055,0,0.060,0,7 (met3 spacing; DRC deck and router),547221,47747 placed
eco-hold-48,7162097,make ECO=hold eco-hold and final timing (flow),0.243,0,0.058,0,0 (router),476598,40882 placed
eco-hold-q64,7162097,make BLOCK=valance_sched_q64 ECO=hold eco-hold and final timing (flow),0.111,0,0.060,0,0 (router),547221,47747 placed
signoff-1.5b-48,7162097,"ECO=hold sign-off with --record (SIGNOFF FAIL: electrical only; 31 passed)",0.243,0,0.058,0,0 (DRC deck and router),476598,40882 placed
signoff-1.5b-q64,7162097,"ECO=hold sign-off with --record (SIGNOFF FAIL: electrical only; 31 passed)",0.111,0,0.060,0,0 (DRC deck and router),547221,47747 placed
rebuild-1.5-48,7e136c2,"make layout and make handoff into an empty build folder (views equal to release 1.2's manifest; views check failed on fr_ready; SRAM hold read in both timers, runs/sram_hold_factor.rst)",0.370,0,0.056,0,0 (router),476598,40882 placed
rebuild-1.5-q64,7e136c2,"make BLOCK=valance_sched_q64 layout and handoff into an empty build folder (views equal to release 1.3's manifest; SRAM hold read in both timers)",0.440,0,0.060,0,0 (router),547221,47747 placed
make-signoff-1.5a-48,02181b7,"make signoff from a fresh clone (SIGNOFF OPEN on the change: electrical pending; 31 passed; views check failed on fr_ready)",0.243,0,0.058,0,0 (DRC deck and router),476598,40882 placed
make-signoff-1.5a-q64,02181b7,"make BLOCK=valance_sched_q64 signoff from a fresh clone (SIGNOFF OPEN on the change: electrical pending; 31 passed; views check passed)",0.111,0,0.060,0,0 (DRC deck and router),547221,47747 placed
make-signoff-1.5-48,16d2350,"make signoff from a fresh clone (SIGNOFF OPEN on the change: electrical pending; 31 passed, faults 13 of 13; views check failed on fr_ready)",0.243,0,0.058,0,0 (DRC deck and router),476598,40882 placed
make-signoff-1.5-q64,16d2350,"make BLOCK=valance_sched_q64 signoff from a fresh clone (SIGNOFF OPEN on the change: electrical pending; 31 passed, faults 13 of 13; views check passed)",0.111,0,0.060,0,0 (DRC deck and router),547221,47747 placed
signoff-released-1.5-48,16d2350,"make signoff-released after make-signoff-1.5-48 (SIGNOFF PASS; 31 passed, faults 10 of 10)",0.370,0,0.056,0,0 (DRC deck and router),476598,40882 placed
signoff-released-1.5-q64,16d2350,"make BLOCK=valance_sched_q64 signoff-released after make-signoff-1.5-q64 (SIGNOFF PASS; 31 passed, faults 10 of 10)",0.440,0,0.060,0,0 (DRC deck and router),547221,47747 placed

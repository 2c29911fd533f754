run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
synth-1,synthesis,0.02,0.00,,,,2721120,"64,117 cells; estimate of the synthesis tool, func mode"
place-1,detailed placement,0.84,0.00,-0.59,327,,3013291,"ideal clocks, placement parasitics, func slow corner; overflow in tracks over the adjusted capacity, none over the real one"
synth-2,synthesis,0.01,0.00,,,,2950800,"76,187 cells with the session controller, configuration registers and ring node in"
place-2,detailed placement,0.83,0.00,-0.59,160,,3294144,"ideal clocks; shift +3.83 ns and capture +20.88 ns; setup repair by sizing and buffering only"
synth-3,synthesis,0.08,0.00,,,,2862545,"71,692 cells at CHANNELS = 24 with the stagger groups rebalanced"
place-3,detailed placement,0.84,0.00,-0.58,260,,3183121,"ideal clocks; shift +3.43 ns, capture +21.06 ns; groups 4125 / 4250 / 4313 / 4147"
cts-1,clock tree,0.26,0.00,0.10,,,3223060,"worst of six scenes (func slow setup, fast hold at the 0.1 ns margin); 3,481 tree buffers, latency 2.14 to 2.27 ns; 2,643 hold buffers, 1.20% of cell area; two PID-map clocks 0.97 ns early"
cts-2,clock tree,0.10,0.00,0.10,,,3257698,"macro leads 0.45 to 0.56 ns; 4,503 tree buffers, latency 2.31 to 2.44 ns; 7,164 hold buffers (ring tree 1.1 ns ahead of the core's)"
route-1,detailed route,,,,,0,,"on cts-1; routed clean, stopped on the router's note of LEF rules without a routing step"
route-2,detailed route,-0.01,-0.01,0.04,0,0,3280262,"extracted by the router; 643 gcell edges over the adjusted capacity, none over the real one; 474 antenna bridges, 9 diodes"
eco-1,ECO,0.12,0.00,0.07,0,0,,"one round for the one setup miss; hold buffers 4.70% of cell area"
route-3,ECO,0.36,0.00,0.08,0,0,3271867,"commit ab829ed, die from synthesis (3109.92 x 2071.44 um); router's extraction; gave the frozen outline"
signoff-1a,sign-off,0.40,0.00,0.10,0,0,3271867,"whole run on route-3: fails mutants (70%), electrical (scan_clk3 unbuffered), record"
route-4,ECO,0.52,0.00,0.07,0,0,3268944,"commit 7cf9797, frozen outline 3201.12 x 2135.70 um; 89,793 cells; hold buffers 3.44% of cell area"
signoff-1b,sign-off,0.51,0.00,0.07,0,0,3268944,"whole run on route-4: the same three fail; IR 0.26%, 54.2 mW"
route-5,ECO,0.45,0.00,0.07,0,0,3267081,"commit 9e9ce9a: scan clock input buffers on the frozen outline; 89,709 cells; hold buffers 3.32% of cell area"
signoff-2,sign-off,0.41,0.00,0.07,0,0,3267081,"whole run on route-5 with --record: SIGNOFF PASS; IR 0.26%, 54.6 mW; mutants 90% and 95%"
cts-balance,final stage,0.35,0.00,0.04,0,0,,"commit 9e9ce9a with the group balance of the tree stage; router extraction; hold buffers 5,421 (2.40% of cell area) against 7,680"
pre-1,sign-off (layout checks),,,,0,0,3250281,"commit 3214441: 9e9ce9a's RTL with the redrawn grid and the group balance; grid, DRC, LVS, IR, slack and routing checks of the sign-off pass"
closure-1,final stage,0.48,0.00,0.01,0,0,,"commit b82f402, PMT sections over several packets; router extraction; hold buffers 2.08%; utilization 54.29%, over 54%"
closure-1-signoff,sign-off (layout checks),0.55,0.00,0.02,0,0,3419000,"layout checks of closure-1: structure fails (constant session_status[7:0]); IR 0.24% at 58.6 mW"
closure-2,final stage,0.19,0.00,0.09,0,0,3383852,"commit 91453d2; router extraction; 94,971 cells, hold buffers 2.23%, utilization 53.74%; own checks pass"
ci-b50d395,CI,,,,,,,"bench step fails: mutants 23 of 30 (bar 85%) on the new RTL; flow, equivalence, early and targets pass"
signoff-3,sign-off,0.18,0.00,0.08,0,1,3383852,"whole run on closure-2 with the bench of aceed89: FAIL on mutants (23 of 30) and routing (one Metal1 spacing marker on a clock net); IR 0.24% at 58.1 mW"
mutants-1,sign-off (bench checks),,,,,,,"commit 09d4381 (tb only changed since aceed89): lock, design, bench, coverage and mutants pass; mutants 27 of 30 (survivors 17, 19, 28) and 19 of 20 (107); 56 min"
eco-2,ECO,0.19,0.00,0.09,0,0,,"closure-2's routes with the marked clock net clknet_6_6__f__000931_ routed again off its 15 nm patch; router extraction; the sign-off's routing check passes (--only routing)"
eco-3,ECO,0.39,0.00,0.10,0,0,,"the committed ECO stage on closure-2's routes: the marked net, egress0_tready's six hold buffers moved to the ready_seen branch, setup repair to 0.45 ns (274 buffers, 235 sized), 424 hold buffers; --only routing,slack pass, func slow setup +0.415 ns"
closure-3,final stage,0.39,0.00,0.10,0,0,3389856,"commit 7e04006 from a fresh clone; the DEF of eco-3 byte for byte; 95,665 cells, hold buffers 2.38%, utilization 53.84%"
signoff-4,sign-off,0.42,0.00,0.09,0,0,3389856,"whole run on closure-3 with --record (make signoff, fresh clone of 7e04006): SIGNOFF PASS, 29 checks, 65 min; IR 0.24% at 58.1 mW; mutants 90% and 95%; own checks pass"
ci-7e04006,CI,,,,,,,"clean checkout of 7e04006, empty HOME, beside signoff-4: bench, flow, equivalence, early and targets pass; 60 min, 56 in the bench step"
release-1.0,sign-off (release),0.42,0.00,0.09,0,0,3389856,"make signoff SIGNOFF_ARGS=--release on a fresh clone of 3716969 (layout inputs of 7e04006), empty build: same DEF as closure-3; SIGNOFF PASS, 30 checks, record equal; own checks pass; 119 min"
route-3-rebuilt,ECO,0.36,0.00,0.24,0,0,3271867,"commit ab829ed built again from synthesis for the area table (runs/area.rst): the freeze figures again, 90,365 cells"
trial-notd,detailed placement,0.84,0.00,,,,3273195,"closure-3's flow with global placement keeping none of its repair: the design repair after it adds the buffers back (10,164 in 3,276 nets); -1,277 um2 of cells"
trial-ties,detailed placement,0.84,0.00,,,,3260917,"macro pins with one constant share ties (2,237 pins on 364 ties, dont_touch): -13,556 um2 of cells; taken"
trial-fence,detailed placement,0.60,0.00,,,,,"the channel array and its select tree fenced south of centre, between the map pairs and there at 50%: PID-map address slack +0.61 to +1.04 ns against +1.06 ns, 6.9k to 12.2k um2 more; not taken"
trial-hold-delay,clock tree,0.09,0.00,0.10,,,3354067,"closure-3's flow, hold repair with the delay cells: 1,340 hold cells against 3,762, -13,241 um2; taken"
trial-leaf-buf2,clock tree,0.56,0.00,0.10,,,3362449,"closure-3's flow, sg13g2_buf_2 tree leaves: -4,859 um2; on closure-4's placement +12.7k um2 (6,604 clock cells), not taken"
trial-hold-margin,clock tree,0.87,0.00,0.05,,,3336821,"closure-4's placement, hold margin 0.05 ns: -6,777 um2 against closure-4's tree stage; gives hold margin away, not taken"
closure-4,final stage,0.41,0.00,0.10,0,0,3360419,"commit 9cde36c (flow of 833371f): shared ties and delay cells for hold; router extraction; 90,112 cells, hold cells 1.29%, utilization 53.37%"
signoff-5,sign-off,0.50,0.00,0.10,0,0,3360419,"whole run on closure-4 with --record (make signoff on the build of 9cde36c): SIGNOFF PASS, 29 checks, 70 min; IR 0.23% at 57.2 mW; mutants 90% and 95%; own checks pass, utilization 53.37% the one listed miss"
ci-b06f868,CI,,,,,,,"clean checkout of b06f868, empty HOME, beside release-1.1: bench, flow, equivalence, early and targets pass; 57 min, 53 in the bench step"
release-1.1,sign-off (release),0.50,0.00,0.10,0,0,3360419,"make signoff SIGNOFF_ARGS=--release on a fresh clone of b06f868 (layout inputs of 9cde36c), empty build: same DEF as closure-4; SIGNOFF PASS, 30 checks, record 17 of 17; own checks pass with utilization the listed miss; 116 min"
closure-5,final stage,0.46,0.00,0.07,0,0,3328480,"commit ab4459a (RTL of fbe8611): one select of the lookup's channel array; router extraction; 88,334 cells, hold cells 1.66%, utilization 52.86%"
signoff-6,sign-off,0.48,0.00,0.10,0,0,3328480,"whole run on closure-5 with --record (make signoff on the build of ab4459a): SIGNOFF PASS, 29 checks, 111 min; IR 0.21% at 56.4 mW; mutants 90% and 95%; own checks pass, utilization 52.86% the one listed miss"
ci-ab4459a,CI,,,,,,,"clean checkout of ab4459a, empty HOME, beside signoff-6: bench, flow, equivalence, early and targets pass; 65 min, 60 in the bench step"
irx-closure-5,supply drop (own),,,,,,3328480,"make ir-crosscheck THREADS=2 on the build of ab4459a: our functional solve at 58.4 mW, VDD 2.37 / VSS 2.11 mV at the peak (0.27% / 0.24% at 1.25 times), within 0.12 mV of signoff-6; 64 min"
release-1.2,sign-off (release),0.48,0.00,0.10,0,0,3328480,"make signoff SIGNOFF_ARGS=--release on a fresh clone of fe21ff2 (layout inputs of ab4459a), empty build: same DEF as closure-5; SIGNOFF PASS, 30 checks, record 17 of 17; own checks pass with utilization the listed miss; 139 min"
sizing-32,routed layout (sdvmux32),0.34,0.00,0.10,0,0,3432253,"make final-sdvmux32 on 312443f at the unfrozen outline (3288.00 x 2192.40 um): 91,389 cells, 51.58%; our session; sized the frozen outline (runs/sizing-32.rst)"
closure-6,routed layout (sdvmux),0.72,0.00,0.08,0,0,3318876,"make final on 0d019f1: the hold repair's port rule and the tree's mux fix; 87,384 cells, 52.71%, hold cells 1.45%; our session (runs/closure-6.rst)"
closure32-1,routed layout (sdvmux32),0.78,0.00,0.07,0,0,3430505,"make final-sdvmux32 on 0d019f1 on the frozen outline: 91,075 cells, 51.63%, hold cells 1.32%; our session (runs/closure32-1.rst)"
signoff32-1,sign-off (sdvmux32),0.82,0.00,0.08,0,0,3430505,"make signoff-sdvmux32 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 on the build of 3e00536: SIGNOFF PASS, 29 checks, 118 min; own checks rerun after two script faults (runs/signoff32-1.rst)"
signoff-7,sign-off (sdvmux),0.83,0.00,0.08,0,0,3318876,"make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 on the build of 3e00536: gatesim fails the switchover run from the all-ones start on both netlists (the RTL too); not signed off (runs/signoff-7.rst)"
hold-target-1,routed layout (sdvmux),,,,,,,"ECO stage of 447a71e on closure-6 with a hold round to +0.13 ns at the fast corner: 4,250 delay cells, 34,062 um2 more cell area, 53.25%, hold cells 3.25%; with +0.105 ns, 2,866 cells; rejected (runs/closure-7.rst)"
closure-7,routed layout (sdvmux),0.72,0.00,0.08,0,0,3318876,"make final on 8e61f7d (ECO stage on closure-6 with sdvmux's two clock entries): core register clock spread 0.381 to 0.321 ns, group 1's latest 2.490 to 2.429 ns; 87,384 cells, 52.71%; DEF sha256 c1d395f1..., the same on a fresh build of 504389f; our session (runs/closure-7.rst)"
ci-504389f,CI,,,,,,,"clean checkout of 504389f, empty HOME, on a new machine, beside signoff-9 and release-2.0: every step of both builds passes; sdvmux32's mutants 90% and 95% (109 caught); 75 min, 72 in the bench step"
irx-closure-7,supply drop (own),,,,,,3318876,"make ir-crosscheck on the build of 504389f: our functional solve at 58.2 mW, VDD 2.32 / VSS 2.10 mV at the peak (0.27% / 0.24% at 1.25 times); 54 min"
signoff-9,sign-off (sdvmux),0.84,0.00,0.08,0,0,3318876,"make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 on a fresh clone of 504389f with an empty build: SIGNOFF PASS, 29 checks, 125 min; every own check passes; skew 0.336 ns, port skew 0.187 ns (runs/signoff-9.rst)"
release-2.0,release (sdvmux32),0.82,0.00,0.08,0,0,3430505,"make signoff-sdvmux32 SIGNOFF_ARGS=--release SIGNOFF_JOBS=6 on a fresh clone of 504389f with an empty build: SIGNOFF PASS, 30 checks (record 17 of 17), every own check passes; figures those of signoff32-1, mutants 90% and 95%; 193 min (runs/release-2.0.rst)"
irx-closure32-1,supply drop (own),,,,,,3430505,"make ir-crosscheck-sdvmux32 on the build of release-2.0 (504389f): our functional solve at 60.7 mW, VDD 2.73 / VSS 2.46 mV at the peak (0.32% / 0.28% at 1.25 times), within 0.09 mV of release-2.0; 54 min"
ci-6629ef0,CI,,,,,,,"clean checkout of 6629ef0, empty HOME, alone on the machine: every step of both builds passes; sdvmux32's mutants survivors 17, 19, 28, 107; 76 min, 71 in the bench step"
eco-closure-8-1,ECO stage (sdvmux),0.64,0.00,,0,0,,"make final on 0aa843b (RTL of release 2.1), whole flow on the frozen outline: stopped in the ECO stage, whose clock entries of closure-7 name a buffer that drives two loads in the new tree (runs/closure-8.rst)"
closure-8,routed layout (sdvmux),0.64,0.00,0.08,0,0,3331751,"ECO and final stages again on 5f46940 without clock entries: 87,330 cells, 52.91%, hold cells 1.71%, core register clock spread 0.309 ns; placed netlist equal to the RTL; DEF sha256 8e5cee7c...; our session (runs/closure-8.rst)"
closure32-2,routed layout (sdvmux32),0.53,0.00,0.07,0,0,3431481,"make final-sdvmux32 on 0aa843b (RTL of release 2.1) on the frozen outline: 91,848 cells, 51.64%, hold cells 1.17%; placed netlist equal to the RTL; DEF sha256 4d88b339...; our session (runs/closure32-2.rst)"
ci-b04d304,CI,,,,,,,"clean checkout of b04d304 (fix23), empty HOME, beside both sign-offs of release 2.1: every step of both builds passes; sdvmux32's mutants survivors 17, 19, 28, 107; 98 min, 89 and 91 in the bench steps"
signoff-10,sign-off (sdvmux),0.84,0.00,0.08,0,0,3331751,"make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 on b04d304 in the build of closure-8: SIGNOFF PASS, 29 checks, 179 min; every own check passes but the scan chain table, which was release 2.0's and was written again (e6ce626); skew 0.336 ns, port skew 0.189 ns (runs/signoff-10.rst)"
signoff32-2,sign-off (sdvmux32),0.66,0.00,0.08,0,0,3431481,"make signoff-sdvmux32 SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 on b04d304 in the build of closure32-2: SIGNOFF PASS, 29 checks, 175 min; every own check passes but the scan chain table, written again (e6ce626); skew 0.292 ns, port skew 0.166 ns (runs/signoff32-2.rst)"
closure-9,routed layout (sdvmux),0.62,0.00,0.10,0,0,3330958,"make final on a25cdd4 (RTL of release 2.2: priority lookups), whole flow on the frozen outline; the ECO stage repaired fast-corner hold with 289 cells: 87,805 cells, 52.90%, core register clock spread 0.383 ns; placed netlist equal to the RTL; DEF sha256 74b458fe...; our session (runs/closure-9.rst)"
closure32-3-1,routed layout (sdvmux32),0.69,0.00,0.06,0,0,3437776,"make final-sdvmux32 on a25cdd4, whole flow on the frozen outline, ECO stage found nothing: 91,983 cells, 51.74%; placed netlist equal to the RTL; its whole sign-off failed port_buffers (four ingress0_tuser ports meet logic without a buffer) (runs/closure32-3.rst)"
ci-dc90ab2,CI,,,,,,,"clean checkout of dc90ab2 (fix27), empty HOME, beside both sign-offs of release 2.2: every step of both builds passes, the short packet load phase included; sdvmux32's mutant survivors 17, 19, 28, 107; 87 min, 82 in the bench steps"
signoff-11,sign-off (sdvmux),0.62,0.00,0.10,0,0,3330958,"make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 on a25cdd4 (clone moved to 663ba60 for the chain tables) in the build of closure-9: SIGNOFF PASS, 29 checks, 171 min; every own check passes; skew 0.431 ns, port skew 0.250 ns (runs/signoff-11.rst)"
signoff32-3-1,sign-off (sdvmux32),0.69,0.00,0.06,0,0,3437776,"make signoff-sdvmux32 SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 on a25cdd4 in the build of closure32-3-1: SIGNOFF FAIL, 28 passed, electrical failed (port_buffers on ingress0_tuser[1], [3], [4], [7]); 163 min (runs/closure32-3.rst)"
closure32-3,routed layout (sdvmux32),0.69,0.00,0.10,0,0,3440481,"ECO and final stages of closure32-3-1 again on 4817e07 (ECO stage buffers input ports that meet logic): four port buffers and 365 hold cells, 92,352 cells, 51.78%, hold cells 1.49%; DEF sha256 03781062... (runs/closure32-3.rst)"
signoff32-3,sign-off (sdvmux32),0.81,0.00,0.09,0,0,3440481,"make signoff-sdvmux32 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 on 4817e07 in the build of closure32-3: SIGNOFF PASS, 29 checks, 141 min; every own check passes; skew 0.374 ns, port skew 0.253 ns; record rows written again from the run's report.json after the clone was lost (runs/signoff32-3.rst)"
mutants24-dc90ab2,mutant check (sdvmux),,,,,,,"signoff run signoff/sdvmux.toml -j 4 --only lock,design,bench,coverage,mutants on a clone of dc90ab2 (bench with the short packet load phase): the five checks pass; survivors 17, 19, 28 and 107 (control), mutant 22 caught; 122 min"
closure-9-eco,ECO stage (sdvmux),0.62,0.00,0.10,0,0,3330958,"ECO stage of closure-9 again on 4817e07 (rule for input ports without a buffer): no port found, 9_eco.def byte-identical to closure-9's final DEF (sha256 74b458fe...)"
ci-4f8e6ef,CI,,,,,,,"clean checkout of 4f8e6ef (main), empty HOME, beside mutants24-c707616: every step of both builds passes with the final bench (packets behind the aligned ones in the latency run); sdvmux32 mutants 27 of 30 and 19 of 20, 22 caught by test=latency, survivors 17, 19, 28, 107; coverage 99.35/98.57% (sdvmux) and 99.50/98.70% (sdvmux32); 96 min, 90 in the bench steps"
mutants24-c707616,mutant check (sdvmux),,,,,,,"signoff run signoff/sdvmux.toml -j 4 --only lock,design,bench,coverage,mutants on a clone of c707616 (the final bench; lock not compared in that clone): design, bench, coverage and mutants pass; 27 of 30 (90%) and 19 of 20 (95%), 22 caught by test=latency, survivors 17, 19, 28, 107; 132 min"

run,rtl,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,record
synth-1,18:06 checkout,synthesis,,,,,,19712.8,151512,first_synthesis.rst
place-1,18:06 checkout,detailed placement,-0.381,-228.2,-0.007,none reported,,21864.5,150649,first_placement.rst
synth-2,371509e,synthesis,,,,,,17867.3,138310,placement_2.rst
place-2,371509e,detailed placement and global route,-0.140,-13.1,-0.004,0 (global route),,19645.8,135570,placement_2.rst
synth-3,working tree of 19:50 after 371509e,synthesis,,,,,,18021.7,139146,placement_3.rst
place-3,working tree of 19:50 after 371509e,detailed placement and global route,-0.065,-17.9,0.001,0,,19737.4,135642,placement_3.rst
synth-4,3fc1be5,synthesis,,,,,,17838.4,138002,placement_4.rst
place-4,3fc1be5,detailed placement and global route,-0.132,-6.0,-0.008,0 (global route),,19551.1,134547,placement_4.rst
cts-1,c4f2936 (RTL of 3fc1be5),clock tree and repair,-0.005,-0.009,0.009,,,,142943,clock_tree_1.rst
synth-5,01e346c,synthesis,,,,,,17779.4,136894,placement_5.rst
place-5,01e346c,detailed placement and global route,-0.045,-3.6,-0.008,0 (global route),,19517.4,133810,placement_5.rst
grt-1,c4f2936 (RTL of 3fc1be5),global route and repair,0.000,0.0,0.010,0 (32% of resources),,,,clock_tree_1.rst
synth-6,01e346c (flow of d63a233),synthesis,,,,,,17779.4,136894,routing_1.rst
place-6,01e346c (flow of d63a233),detailed placement,-0.045,-3.6,-0.008,0 (global route),,19517.4,133810,routing_1.rst
cts-2,01e346c (flow of d63a233),clock tree and repair,-0.012,-0.014,0.008,,,20926.1,144013,routing_1.rst
grt-2,01e346c (flow of d63a233),global route and repair,0.000,0.0,0.010,0 (34% of resources),,21001.1,144866,routing_1.rst
route-1,01e346c (flow of d63a233),detailed route,,,,,108 (router markers),,,routing_1.rst
eco-1,01e346c (ECO stage of c64627a),ECO on the routed database,-0.048 before (flow's extraction),-3.3 before,-0.008 before,,108 (router markers) and 797 nets unrouted by the stage,,144866,routing_1.rst
eco-2,01e346c (ECO stage of d725d67),ECO on the routed database of route-1,-0.030,-0.27,-0.008,,108 (router markers),,144866,routing_1.rst
cts-3,01e346c (flow of 1231a0b),clock tree and repair,,,-0.102 (stopped in hold repair),,,,,routing_2.rst
cts-4,01e346c (flow of e6e9758),clock tree and repair,-0.012,-0.014,0.008,,,,144013,routing_2.rst
grt-3,01e346c (flow of e6e9758),global route and repair,0.022,0.0,0.010,0 (33.5% of resources),,,145246,routing_2.rst
route-2,01e346c (flow of 3305fb4),detailed route,,,,,0 (router markers),,,routing_2.rst
eco-3,01e346c (ECO stage of 4a43bb5 on route-1),ECO on the routed database of route-1,-0.030,-0.27,-0.008,,108 (router markers),,144866,routing_2.rst
eco-4,01e346c (flow of 3305fb4),ECO on the routed database of route-2,-0.019,-0.15,-0.004,,0 (router markers),,145246,routing_2.rst
signoff-2,01e346c (flow of 3305fb4),whole sign-off of eco-4's GDS,-0.019,-0.15,-0.002,,0 judged markers,21037.4,145246,routing_2.rst
signoff-3,01e346c (flow of 3305fb4; pending of c452347),whole sign-off of eco-4's GDS,-0.019,-0.15,-0.002,,0 judged markers,21037.4,145246,routing_2.rst
sdc-1,01e346c,sdc check on eco-4,,,,,,,,constraints_1.rst
sdc-2,01e346c,sdc check on eco-4,,,,,,,,constraints_1.rst
pins-1,01e346c (pins of 998a155 on place-6's synthesis),floorplan with pins from the pin order file,,,,,,,,views_1.rst
views-1,01e346c (views of 2fa2364 on eco-4's database),hand-off views (SDC sessions at SS and FF),-0.019,,-0.002,,,,,views_1.rst
synth-7,2bf0029,synthesis,,,,,,17782.3,136842,xprop_2.rst
place-7,2bf0029,detailed placement,-0.057,-6.5,-0.008,0 (global route),,19565.1,133555,xprop_2.rst
synth-8,41e1c8e,synthesis,,,,,,17842.9,137950,xprop_2.rst
place-8,41e1c8e,detailed placement,-0.083,-34.5,-0.008,0 (global route),,19629.4,134539,xprop_2.rst
synth-9,1cbaac0,synthesis,,,,,,19564.9,150839,throughput_1.rst
synth-10,1996ef4,synthesis,,,,,,18956.3,144120,throughput_1.rst
synth-11,c8b2c99,synthesis,,,,,,18982.4,143997,throughput_1.rst
synth-12,fc5bff8,synthesis,,,,,,19047.6,144687,throughput_1.rst
cts-5,01e346c (flow of 336a07c),clock tree and repair,0.000,0.0,0.010,,,,136739,clock_tree_3.rst
grt-4,01e346c (flow of 336a07c),global route and repair,0.000,0.0,0.010,0 (33.5% of resources),,,137284,clock_tree_3.rst
cts-6,01e346c (flow of d7469dd),clock tree and repair,-0.002,-0.007,0.010,,,,137061,clock_tree_3.rst
grt-5,01e346c (flow of d7469dd),global route and repair,0.000,0.0,0.010,0 (33.6% of resources),,,137640,clock_tree_3.rst
cts-7,01e346c (flow of e2f765a),clock tree and repair,0.000,0.0,-0.096 (stopped in hold repair),,,,,clock_tree_3.rst
cts-8,01e346c (flow of dad714c),clock tree and repair,0.000,0.0,0.010,,,,136739,clock_tree_3.rst
eco-5,01e346c (ECO stage of eco_2.rst; swap sessions as eco-4),ECO on the routed database of route-2 with the routed repair off,-0.019,-0.15,-0.004,,0 (router markers),,145246,eco_2.rst
eco-5a,01e346c (ECO stage of eco_2.rst),routed repair; whole-die detailed route stopped at 29 GB,,,,,,,145345,eco_2.rst
eco-5b,01e346c (ECO stage of eco_2.rst),routed repair; whole-die detailed route stopped at 21 GB,,,,,,,145345,eco_2.rst
eco-5c,01e346c (ECO stage of eco_2.rst),routed repair; 133 touched nets without guides after the incremental global route,,,,,,,145345,eco_2.rst
eco-5d,01e346c (ECO stage of eco_2.rst),routed repair; window copy failed on a dont_touch spare (ODB-0370),,,,,,,145345,eco_2.rst
eco-5e,01e346c (ECO stage of eco_2.rst),routed repair; window detailed route stopped at 19 GB with 1083 markers at 30%,,,,,,,145345,eco_2.rst
eco-5f,01e346c (ECO stage of eco_2.rst; trial window script),routed repair; window copy without far cells stopped at 18.5 GB with 23917 markers,,,,,,,145345,eco_2.rst
eco-b-1,37e3965 with eco/revb.patch,ECO placement (routing not finished),,,,,,,146398,revb_1.rst
synth-13,24a5af7,synthesis,,,,,,18976.8,144433,placement_6.rst
place-9,24a5af7,detailed placement,-0.070,-0.42,0.001,0 (global route),,20974.9,141788,placement_6.rst
synth-14,e157449,synthesis,,,,,,19054.7,145797,placement_6.rst
place-10,e157449,detailed placement,-0.067,-0.61,0.001,0 (global route),,21109.0,143838,placement_6.rst
synth-15,4245d6c,synthesis,,,,,,18941.2,142710,placement_6.rst
place-11,4245d6c,detailed placement,0.011,0,0.001,0 (global route),,20965.2,140653,placement_6.rst
cts-9,e157449 (flow of 8d0c396),clock tree stage,-0.369,-2.76,0.010,,,,,clock_tree_4.rst
grt-6,e157449 (flow of 8d0c396; clock nets on M5 to M7),global route,0.042,0,0.010,0 (36.1%),,,,clock_tree_4.rst
grt-8,e157449 (flow of ad63d80),global route,0.062,0,0.010,0 (35.2%),,,,clock_tree_4.rst
cts-10,4245d6c,clock tree stage,-0.302,-2.67,0.010,,,,,clock_tree_4.rst
grt-7,4245d6c (clock nets on M5 to M7),global route,0.102,0,0.010,0 (34.8%),,,,clock_tree_4.rst
grt-9,4245d6c (flow of 9e6a93a),global route,0.113,0,0.010,0 (33.6%),,,,clock_tree_4.rst
cts-11,4245d6c (flow of 495ed56),clock tree stage,0.004,0,0.010,,,,,clock_tree_4.rst
grt-10,4245d6c (flow of 495ed56),global route,0.001,0,0.010,0 (33.6%),,,,clock_tree_4.rst
bench-r3-a,4245d6c (cases of 47ae640),bench of revision A with case R3: 16 of 16 at 425.17 M tasks/s,,,,,,,,revb_tests_1.rst
bench-r3-b,4245d6c with eco/revb.patch (cases of 47ae640),bench of revision B with case R3: 16 of 16 at 425.17 M tasks/s,,,,,,,,revb_tests_1.rst
bench-r3-ungated,4245d6c with eco/revb.patch less the next-writer-done gate (scratch copy),bench of the bad input: 13 of 16; R3 alone fails,,,,,,,,revb_tests_1.rst
model-3,models of 118afec,make model on 2 threads: 17 of 17 variants as expected in 26 min 24 s,,,,,,,,revb_tests_1.rst
synth-16,4245d6c (clean checkout of 5624689),synthesis,,,,,,18941.2,142710,signoff_4.rst
place-12,4245d6c (clean checkout of 5624689),detailed placement,0.011,0,,,,,140653,signoff_4.rst
cts-12,4245d6c (clean checkout of 5624689),clock tree,,,,,,,,signoff_4.rst
grt-11,4245d6c (clean checkout of 5624689),global route,0.113,0,0.010,0 (33.61%),,,,signoff_4.rst
route-3,4245d6c (clean checkout of 5624689),detailed route,-0.073,-6.365,0.005,,0 router markers,,,signoff_4.rst
eco-6,4245d6c (clean checkout of 5624689),ECO threshold swaps on the routed database,0.000,0,0.005,,,,,signoff_4.rst
final-1,4245d6c (clean checkout of 5624689),fill and GDS,,,,,,21694.2,144439,signoff_4.rst
signoff-4,4245d6c (clean checkout of 5624689),make signoff: SIGNOFF FAIL (rtl config and stale slack row; clocks and electrical open); own clock tree check fails at SS,0.0002,,0.0047,,0,21694.2,144439,signoff_4.rst
signoff-5,4245d6c (signoff-4's build; configuration of 7268b62),signoff run alone: SIGNOFF OPEN (clocks and electrical open; rtl passes with 56 points on random runs),0.0002,,0.0047,,0,21694.2,144439,signoff_4.rst
views-2,4245d6c (signoff-4's build; views of 7268b62),make views of revision A: three checks pass,0.000,,0.005,,,,,views_2.rst
eco-b-2a,5624689 with eco/revb.patch (start 5_1_grt),ECO placement: patch 117 cells (107 added); equiv 1803 registers differ (1761 in u_wake behind 18 unpaired registers),,,,,,,,eco_b_2.rst
eco-b-2b,5624689 with eco/revb.patch (start 5_1_grt),ECO placement: patch 124 cells (112 added); equiv passes,,,,,,,,eco_b_2.rst
eco-b-2c,5624689 with eco/revb.patch (start 5_3_fillcell),ECO detailed route with the guides of every net: stopped at 12.4 GB in the first pass,,,,,,,,eco_b_2.rst
eco-b-2d,5624689 with eco/revb.patch (start 5_3_fillcell),ECO detailed route with -no_pin_access: router aborted in GuideProcessor::coverPins,,,,,,,,eco_b_2.rst
eco-b-2,5624689 with eco/revb.patch (start 6_final),ECO placement (112 added; 0 moved; frozen equiv rtl gatesim and goals pass on it); detailed route stopped at 12.2 GB,,,,,,,,eco_b_2.rst
eco-7,4245d6c (signoff-4's build; flow of eef9416 with TSU_ECO_ROUTE=1),ECO routed repair: 48 slew misses to 4 on estimates with 29 buffers; window detailed route stopped on DRT-1231 at 90% of its first pass (17.4 GB),0.0051,0,0.0053,,,,,signoff_4.rst
signoff-6,4245d6c (clean checkout of 50e8873),make signoff of revision A: lost in global route when the machine was replaced,,,,,,,,signoff_7.rst
eco-8,4245d6c (signoff-4's build in eco-7's state; window retry of 00e8092),ECO window route: attempt 1 stopped on DRT-1231 at net26193 (untouched); retry reached attempt 2's later passes with 6 to 9 violations; lost with the machine,,,,,,,,signoff_7.rst
eco-b-3,4245d6c with eco/revb.patch (start 6_final of signoff-4's build; flow of 00e8092),ECO-B window route: 112 added; 0 moved; attempt 1 stopped on DRT-1231 at net26193 (untouched); attempt 2 lost with the machine,,,,,,,,signoff_7.rst
synth-17,4245d6c (clean checkout of 00e8092),synthesis,,,,,,18941.2,142710,signoff_7.rst
place-13,4245d6c (clean checkout of 00e8092),detailed placement,0.011,0,,,,20965.2,140653,signoff_7.rst
grt-12,4245d6c (clean checkout of 00e8092),global route,,,,0 (33.61%),,,,signoff_7.rst
route-4,4245d6c (clean checkout of 00e8092),detailed route: 0 violations after the last pass; 2 h 13 min 36 s at 12 threads; 28.1 GB; lost with the machine during eco-9,,,,,0,,,signoff_7.rst
eco-9,4245d6c (clean checkout of 00e8092),ECO threshold swaps: setup -0.073 ns at SS before; 337 to 3 failing endpoints in 9 rounds; lost with the machine,-0.073,-6.365,0.005,,,,,signoff_7.rst
synth-18,4245d6c (clean checkout of 669f91d),synthesis (as synth-16),,,,,,18941.2,142710,signoff_8.rst
place-14,4245d6c (clean checkout of ea4fb10),detailed placement (as place-12),0.011,0,0.001,,,20965.2,140653,signoff_8.rst
cts-14,4245d6c (clean checkout of ea4fb10),clock tree: leaf groups bounded in span; 263 gates with 1124 copies; 446 leaf buffers for 7270 ungated registers; 22 macro leaves,,,,,,,,signoff_8.rst
grt-13,4245d6c (clean checkout of ea4fb10),global route: 357 slew buffers; 267 hold buffers; clock skew 62.2 ps and insertion 421.7 ps at SS and 52.9 and 318.5 ps at FF on global route estimates (grt-9: 87.1/446.1 and 75.5/340.8),,,,0 (33.49%),,,,signoff_8.rst
v7-1,4245d6c (bench of 835b7e3),review case V7 added: bench 16 of 16 on both revisions; coverage lines and branches 100%; mutants 29 of 30 (19 survives),,,,,,,,v7_1.rst
route-5,4245d6c (clean checkout of ea4fb10),detailed route: 0 violations after the last pass; 1 h 53 min at 12 threads; 28.4 GB; own clock tree check on it with the ECO stage's extraction: skew 59.2 ps and insertion 370.5 ps at SS and 51.7 and 278.2 ps at FF,,,,,0,,,signoff_8.rst
eco-10,4245d6c (clean checkout of ea4fb10),ECO threshold swaps: setup -0.066 ns at SS before (408 endpoints); 2 endpoints left after 14 rounds; killed by the out-of-memory killer at 32.0 GB beside eco-b-4,-0.066,-10.161,0.002,,,,,signoff_8.rst
eco-11,4245d6c (route-5's database; flow of 7be500a with TSU_ECO_ROUTE=1; swaps left out),ECO routed repair: 22 slew misses at SS to 0 on estimates (32 buffers; 1 resize; 14 setup buffers; 51 resized); 111 touched nets; window attempt 1 stopped on DRT-1231 at net25948; attempt 2 in its first pass when the session ended,-0.066,-10.161,0.002,,,,,signoff_8.rst
eco-b-4,4245d6c with eco/revb.patch (route-5's 5_3_fillcell; flow of 7be500a),ECO-B: 112 added; 0 moved; 267 touched nets; window attempt 1 stopped on DRT-1231 at net25948; attempt 2: 2104 violations after the first pass; 4 after 32 passes; not ended,,,,,4,,,signoff_8.rst
bench-mutants-3-a,4245d6c (cases of 02c0872),bench of revision A with the capacity run's release bursts: 16 of 16 at 425.17 M tasks/s; intake 10 and wake 9 cycles,,,,,,,,mutants_3.rst
bench-mutants-3-b,4245d6c with eco/revb.patch (cases of 02c0872),bench of revision B with the release bursts: 16 of 16 at 425.17 M tasks/s; intake 10 and wake 9 cycles,,,,,,,,mutants_3.rst
coverage-mutants-3,4245d6c (cases of 02c0872),coverage: lines 100% (1670) and branches 100% (532),,,,,,,,mutants_3.rst
mutants-3,4245d6c (cases of 02c0872),mutants: 30 of 30 over all modules and 20 of 20 in control logic; 19 caught by the capacity run,,,,,,,,mutants_3.rst
mutant-19-scratch,4245d6c with tsu.sv:413 stuck at 1 (scratch copy; cases of 02c0872),bench of the bad input: capacity fails (POOL_FREE 755 of 768 at the first read after STATUS.IDLE),,,,,,,,mutants_3.rst
bench-v7-2-a,4245d6c (cases of 22a6d15),bench of revision A with review case V7 and a held predecessor queue: 16 of 16 at 425.17 M tasks/s; intake 10 and wake 9 cycles; review run 8070 tasks and 60 us,,,,,,,,v7_2.rst
bench-v7-2-b,4245d6c with eco/revb.patch (cases of 22a6d15),bench of revision B with the same case: 16 of 16 at 425.17 M tasks/s; intake 10 and wake 9 cycles,,,,,,,,v7_2.rst
coverage-v7-2,4245d6c (cases of 22a6d15),coverage: lines 100% (1670) and branches 100% (532),,,,,,,,v7_2.rst
mutants-v7-2,4245d6c (cases of 22a6d15),mutants: 30 of 30 over all modules and 20 of 20 in control logic,,,,,,,,v7_2.rst
hold-scratch-v7-2,4245d6c with head_blocked tied to 0 and write-backs ahead of a waiting read stage (scratch copy; cases of 22a6d15),bench of the bad input on both revisions: review fails (POOL_FREE 767 after the predecessor's reader completes); the other 11 runs pass,,,,,,,,v7_2.rst
synth-19,4245d6c (clean checkout of 5970bfa),synthesis (as synth-18); revision B's synthesis beside it,,,,,,18941.2,142710,signoff_9.rst
place-15,4245d6c (clean checkout of 56a460a),detailed placement (3_place.odb byte for byte as place-14),0.011,0,0.001,,,20965.2,140653,signoff_9.rst
cts-15,4245d6c (clean checkout of 1821105),clock tree (4_cts.odb byte for byte as cts-14),,,,,,,,signoff_9.rst
grt-14,4245d6c (clean checkout of 1821105),global route (5_1_grt.odb byte for byte as grt-13): 357 slew buffers; 267 hold buffers,,,,0 (33.49%),,,,signoff_9.rst
route-6,4245d6c (clean checkout of 2f42bee),detailed route (5_3_fillcell.odb byte for byte as route-5): 0 violations after the last pass; 2 h 28 min at 12 threads beside experiments; 28.3 GB,,,,,0,,,signoff_9.rst
clock-slew-route-5,4245d6c (route-5's database; check of 56a460a),own check clock_slew on the routed database with 5_4_eco.spef: 19 of 25821 clock tree pins over 60 ps at TT; worst 100.94 ps; worst register 52.61 ps,,,,,,,,clock_tree_5.rst
clock-slew-grt-13,4245d6c (grt-13's database; check of 56a460a),own check clock_slew with global route estimates: 57 of 25821 pins over 60 ps at TT; worst 123.58 ps; worst register 53.31 ps,,,,,,,,clock_tree_5.rst
eco-b-5,4245d6c with eco/revb.patch (route-5's 5_3_fillcell; flow of 5970bfa),ECO-B: 112 added; 0 moved; 267 touched nets; window attempt 1 stopped on DRT-1231 at net25948; attempt 2: 2104 violations after the first pass; 9 from the 8th pass to the 22nd; stopped beside route-6,,,,,9,,,signoff_9.rst
cts-16,4245d6c (place-14's database; flow of 1821105 with TSU_CLOCK_BRANCHES 2 4 4 and clusters within 50 um),clock tree construction E: 1855 leaf drivers; 222 nets above the leaf level,,,,,,,,clock_tree_5.rst
grt-15,4245d6c (cts-16; flow of 1821105 with construction E),global route: 363 slew buffers; 563 hold buffers; clock skew 100.5 ps and insertion 465.8 ps at SS and 87.1 and 359.8 ps at FF; 20 of 25857 clock tree pins over 60 ps at TT (worst 132.70 ps) on global route estimates,,,,,,,,clock_tree_5.rst
eco-12,4245d6c (clean checkout of 5970bfa; signoff-9),ECO threshold swaps on route-6's database: setup at SS -0.066 ns on 408 endpoints to -0.003 ns on 1 after the limit of 16 rounds (one cell a path and round); hold +0.025 ns at SS and +0.002 ns at FF,-0.003,-0.003,0.002,,,,,signoff_9.rst
final-2,4245d6c (clean checkout of 5970bfa; signoff-9),fill and GDS of eco-12's database,,,,,,,,signoff_9.rst
signoff-9,4245d6c (clean checkout of 5970bfa),make signoff TSU_CORES=12 JOBS=8: no verdict; the shell that started it ended at 08:47 during revision A's sign-off run and revision B's ECO stage,,,,,,,,signoff_9.rst
signoff-10,4245d6c (signoff-9's build),signoff run alone: no verdict line; the session ended at 10:23 while the RTL comparison ran; electrical (19/9/9 slew pins at SS/TT/FF) and slack (-0.00332 ns on one clock gating check) open on their pending rows; every other check that printed passed,-0.00332,-0.00332,,,0 judged markers,,,signoff_9.rst
eco-13,4245d6c (route-6's database of signoff-9; flow of f9dc68f with eco_timing.tcl of d220560; TSU_ECO_ROUTE=1; 8 threads),ECO: swaps -0.066 ns on 408 endpoints to +0.000 in 10 rounds (98 swaps); routed repair of 19 slew misses (28 buffers; 1 resize; 1 far-load buffer; 3 hold buffers); window attempt 1 stopped on DRT-1231 at net25948; retry 1311 to 5 violations in 12 passes; splice of 72 nets; after: setup +0.0023 ns at SS; hold +0.0054 ns at FF; no slew miss,0.0023,0.000,0.0054,,5,,,eco_13.rst
signoff-11,4245d6c (eco-13's final database),signoff run --only slack electrical routing: slack and electrical fail only on their stale pending rows (setup +0.002278 ns; hold +0.005426 ns; worst slew 0.3102 ns); routing fails on 5 shorts beside the repair's new cells,0.002278,,0.005426,,5 shorts,,,eco_13.rst
eco-b-6,4245d6c with eco/revb.patch (signoff-9's final database; flow of a0689a9 with 12 window passes),ECO-B: 124 patch cells (112 added; 12 spares); 268 touched nets; window retry 2104 to 9 violations in 12 passes (M2 shorts beside patch cells); splice stopped on the unrouted spare tie net spare_vst_tie_lo,,,,,9,,,eco_13.rst
eco-b-8,4245d6c with eco/revb.patch (signoff-9's final database; eco_b.tcl of the working tree),ECO-B: 504 nets over new cells added to the touched nets; stopped: 504 touched nets without a guide after the incremental global route,,,,,,,,eco_13.rst
eco-b-9,4245d6c with eco/revb.patch (signoff-9's final database; eco_b.tcl of the working tree),ECO-B: 772 touched nets all guided; 760 windows (108109 nets kept); killed by the memory watchdog in the first window pass beside eco-14,,,,,,,,eco_13.rst
eco-14,4245d6c (eco-13's swapped database; flow of 293f6c8 by hand; 8 threads),ECO routed repair with the 357 nets over the 35 changed cells routed again: 424 windows; retry 7831 to 0 violations in 10 passes; splice of 431 nets; after: setup -0.0101 ns on 20 endpoints at SS; hold +0.0054 ns at FF; no slew miss,-0.0101,-0.065,0.0054,,0,,,eco_13.rst
eco-14b,4245d6c (eco-14's spliced database; eco_timing.tcl of 3ff3489 by hand),second round of swaps on the spliced database's extraction: 1 cell; setup +0.001 ns at SS; hold +0.005 ns at FF,0.001,0.000,0.005,,0,,,eco_13.rst
signoff-12,4245d6c (eco-14b's final database; copy of signoff-9's build; pending rows of 355e822),signoff run --record: every check that printed by 17:45 passes (slack 42 of 42; electrical 13 of 13; clocks; sdc; gatesim; lvs; ir; drc; routing; mutants); rtl and the record had not printed when the session ended; the machine was replaced before the next session; so no verdict line; own checks: clock_tree and clock_slew fail as on the pending rows,0.0009,,0.0054,,,,144537,eco_13.rst
signoff-13,4245d6c (clean checkout of 355e822; moved to 327fccc before the ECO stage),make signoff TSU_CORES=12 JOBS=8: started 15:00; in detailed routing at the session's end; the machine was replaced before the next session and its build folder lost; no verdict,,,,,,,,eco_13.rst
synth-20,4245d6c (clean checkout of 35d1f55; signoff-14),synthesis (as synth-19); revision B's synthesis beside it,,,,,,18941.2,142710,signoff_14.rst
place-16,4245d6c (clean checkout of 35d1f55; signoff-14),detailed placement (as place-15),0.011,0,0.001,,,20965.2,140653,signoff_14.rst
cts-17,4245d6c (clean checkout of 35d1f55; signoff-14),clock tree (as cts-15: 1855 leaf drivers; 22 macro leaves),,,,,,,,signoff_14.rst
grt-16,4245d6c (clean checkout of 35d1f55; signoff-14),global route (as grt-14): 357 slew buffers in 155 nets,,,,0 (33.49%),,,,signoff_14.rst
route-7,4245d6c (clean checkout of 35d1f55; signoff-14),detailed route: violations after each pass as route-6; 0 after the last; 1 h 4 min at 12 threads; 28.6 GB,,,,,0,,,signoff_14.rst
eco-15,4245d6c (clean checkout of 35d1f55; signoff-14),ECO stage (as eco-14 and eco-14b): swaps -0.066 ns on 408 endpoints to +0.0001 in 10 rounds; routed repair 19 slew misses to 0; window attempt 1 stopped on DRT-1231 at net25948; retry 7831 to 0 violations; splice of 431 nets; second swap round 1 cell; setup +0.0009 ns at SS; hold +0.0054 ns at FF,0.0009,0.000,0.0054,,0,,144537,signoff_14.rst
final-3,4245d6c (clean checkout of 35d1f55; signoff-14),fill; reports; GDS,,,,,,,,signoff_14.rst
signoff-14,4245d6c (clean checkout of 35d1f55; signoff-14),make signoff TSU_CORES=12 JOBS=8 from 19:03:17 to 23:23:51 (4 h 21 min; exit 1 for revision B): revision A SIGNOFF PASS (28 passed); own checks: clock_tree and clock_slew fail as on their pending rows; the others pass; revision B's ECO stage stopped by the memory watchdog (eco-b-10),0.000879,,0.005378,0 (33.49%),0 judged markers,21719.8,144537,signoff_14.rst
eco-b-10,4245d6c with eco/revb.patch (final-3's database; signoff-14),ECO-B beside revision A's sign-off: 124 patch cells (112 added; 12 spares); 773 touched nets all guided; 761 windows; killed by the memory watchdog at 23:01 in the first window pass (22.4 GB; 2 GB available),,,,,,,,signoff_14.rst
views-3,4245d6c (signoff-14's final database; make views-one at 77af978),hand-off views of revision A: three view checks pass; func at SS setup +0.001 ns and hold +0.025 ns from the netlist with its SPEF and SDC,,,,,,,,views_3.rst
eco-b-11,4245d6c with eco/revb.patch (final-3's database; make signoff-b at 77af978; 12 threads),ECO-B alone: 124 patch cells (112 added; 12 spares); window attempt 1 stopped on DRT-1231 at u_vst._8805_; retry 5534 to 0 violations; splice of 765 of 777 touched nets; extraction: setup -1.598 ns on 939 endpoints at SS (TNS -922.3 ns); hold +0.0052 ns at FF; 136 slew misses on the patch's pins: new cells and spares at the die centre 130 to 200 um from their banks; stopped in the second swap round before its sign-off,-1.598,-922.280,0.0052,,0,,144649,signoff_14.rst
eco-b-12,4245d6c with eco/revb.patch (copy of final-3's database; eco_b.tcl of the next commit alone; 2 threads),ECO-B placement only: new cells at the centre of all pins of their nets: 122 added; 2 spares; 0 start cells moved; half perimeter of the patch nets: largest 92.3 um (eco-b-11: 199.4); mean 8.6 um (30.3); 9 over 50 um (57); not routed,,,,,,,,signoff_14.rst
eco-b-13,4245d6c with eco/revb.patch (final-3's database; make signoff-b at 221b4fe; 12 threads),ECO-B with the new placement: started 00:25:25; window attempt 1 ended with 0 violations; splice of 735 of 747 touched nets; extraction: setup -0.524 ns on 916 endpoints at SS (TNS -338.1 ns); hold +0.0059 ns at FF; 9 slew misses; stopped at 00:58 in the second swap round before its sign-off,-0.524,-338.099,0.0059,,0,,144659,signoff_14.rst
eco-b-14,4245d6c with eco/revb.patch (final-3's database; make signoff-b at 5143e90; 12 threads),ECO-B with SLVT sized patch cells and the hold and done one cell from the new free: 131 patch cells (129 added; 2 spares); window attempt 1 ended with 0 violations; extraction: setup -0.240 ns on 874 endpoints at SS (TNS -117.4 ns); hold +0.0055 ns at FF; 9 slew misses on bank 1's from_pred QN; swaps 874 to 433 endpoints in 17 rounds; stopped at 04:05 for the next change,-0.240,-117.420,0.0055,,0,,,revb_timing_1.rst
eco-b-15,4245d6c with eco/revb.patch (final-3's database; make signoff-b at 0196ed9; 12 threads),ECO-B with revision B's free decision copied in banks 1 and 3: 149 patch cells (147 added; 2 spares); window attempt 1 ended with 0 violations; extraction: setup -0.214 ns on 692 endpoints at SS (TNS -77.1 ns); hold +0.0056 ns at FF; no slew miss; swaps 692 to 189 endpoints in 23 rounds; the swap session was killed by the kernel for memory (49 GB) in round 24,-0.214,-77.136,0.0056,,0,,,revb_timing_1.rst
signoff-15,4245d6c with eco/revb.patch (eco-b-15's final database; signoff run at 52736a2),revision B's sign-off: SIGNOFF FAIL; 27 passed; failed sdc (the 32 scan ports' functional budget entry missing from revision B's configuration); open slack: setup -0.12701 ns at SS on 410 of 49769 endpoints (21.45 ns); hold +0.005554 ns; no slew miss; no judged DRC marker; 0 opens and shorts; IR 1.515/1.6076%; equiv 6/6; rtl 7/7; frozen 6/6; cells_added 147; cells_moved 0,-0.127,-21.45,0.0056,,0,21734.1,144684,revb_timing_1.rst
views-4,4245d6c with eco/revb.patch (eco-b-15's final database; make views-one TSU_VIEWS_REVISION=B at 52736a2),hand-off views of revision B: three view checks pass; func at SS setup -0.127 ns and hold +0.025 ns from the netlist with its SPEF and SDC; LEF and pin order equal to revision A's,,,,,,,,views_4.rst
eco-b-16,4245d6c with eco/revb.patch (final-3's database; make signoff-b at 4999f04; 12 threads),ECO-B with the release port's hold on the free FIFO alone: 150 patch cells (148 added; 2 spares); window attempt 1 ended with 0 violations; extraction: setup -0.0858 ns on 123 endpoints at SS (TNS -2.009 ns); hold +0.0014 ns at FF; no slew miss; swaps to -0.020 ns on 5 endpoints after two sessions; stopped in the third session for the rename free request's shorter form,-0.086,-2.009,0.0014,,0,,,revb_timing_2.rst
eco-b-17,4245d6c with eco/revb.patch (final-3's database; make signoff-b at 8f465a9; 12 threads),ECO-B as eco-b-16 with the rename free request three stages from the status data: 150 patch cells (148 added; 2 spares); window attempt 1 ended with 0 violations; extraction -0.0698 ns on 125 endpoints; after three swap sessions -0.0067 ns on 2 endpoints (TNS -0.013 ns); hold +0.0014 ns at FF; no slew miss,-0.0067,-0.013,0.0014,,0,,,revb_timing_2.rst
signoff-17,4245d6c with eco/revb.patch (eco-b-17's final database; make signoff-b at 8f465a9 with e19c846's tests),revision B's sign-off: SIGNOFF FAIL; 26 passed; failed equiv and rtl (606 registers of banks 1 to 3 behind the release done: the short hold form); open slack: setup -0.006714 ns at SS on 2 of 49769 endpoints; hold +0.001397 ns; cells_added 148; cells_moved 0; bench 16/16 425.17; mutants pass,-0.0067,-0.013,0.0014,,0,21734.3,144685,revb_timing_2.rst
views-5,4245d6c with eco/revb.patch (eco-b-17's final database; make views-one TSU_VIEWS_REVISION=B at 8f465a9),hand-off views of revision B: three view checks pass; LEF equal to revision A's; not usable since the database fails equivalence,,,,,,,,revb_timing_2.rst
func-a-1,e19c846,revision A's lock design bench coverage and mutants with the new capacity case: all pass; bench 16/16 425.17; 50 mutants caught and 1 set aside,,,,,,,,revb_timing_2.rst
bench-throughput-2,4143276,bench of revision A with the written-once pattern in the workload run: 14 of 16; workload 424.91 and stream 421.01 M tasks/s against 425.0; no figure,,,,,,,,throughput_2.rst
func-a-2,11048d7,revision A and B benches and revision A mutants with the core reset cases: bench 16/16 425.17 in both revisions; coverage pass; mutants 29 of 30 and 20 of 20 caught; survivor 16 (u_core_link_sync.first stuck at 0),,,,,,,,reset_ports_1.rst
trial-1,de93bd5 with e332cbf's tree stage (make grt TSU_CORES=8 in a clean clone),trial of the restored checks on the previous RTL: macro checks 55 ps with -cell_check (50 without); start utilization 51.93% on the floorplan's own cells (estimate 51.91%); the utilization check fails at 55.2% on an upsized copy; tree stage 1403 hold buffers and -0.323 ns at scan_out[2]; shift mode scan_en +2.643 ns setup and +0.0206 ns hold at global route,-0.323,,0.0100,,,,,checks_2.rst
func-a-3,9cb527f,revision A and B benches and revision A coverage and mutants with the cases for survivors 16 and 30: bench 16/16 423.77 (B 424.39); coverage 100 % lines and branches; mutants 30 of 30 and 20 of 20 caught,,,,,,,,mutants_4.rst
synth-21,7c2efd5 (signoff-18: make signoff TSU_CORES=12 JOBS=8 in a clean clone of e332cbf),synthesis of the mended RTL: 23744 flops; revision B's synthesis beside it passed,,,,,,19171.0,145665,signoff_18.rst
place-17,7c2efd5 (signoff-18),floorplan and placement: core 198.720 x 317.520 um; die 65346 um2; plan check start 0.520,-0.0406,-0.192,,,,,,signoff_18.rst
cts-18,7c2efd5 (signoff-18),clock tree and repair: 1569 hold buffers; setup misses on the scan chain end nets (scan_out[0]) and 531 endpoints,-0.383,-18.55,0.0074,,,,,signoff_18.rst
grt-17,7c2efd5 (signoff-18),global route and repair: 257 slew buffers in 97 nets; 241 hold buffers; 32.33% usage,0.000676,0.0,0.0100,none,,,148079,signoff_18.rst
route-8,7c2efd5 (signoff-18),detailed route: 0 violations after 9 passes; 1 h 52 min; peak 29.1 GB,,,,,0,,,signoff_18.rst
eco-16,7c2efd5 (signoff-18),ECO stage on the routed database (not finished): extraction setup -0.055 ns at SS (TNS -5.363 ns); hold -0.008 ns at FF; 11 setup swap rounds to 3 endpoints by 06:31 UTC; one cell a round from round 8,-0.055,-5.363,-0.008,,0,,,signoff_18.rst
mutants-5a,9442f66 with a draft workload case on seed 118's draw,mutants with the rate check restored: 30 of 30 and 19 of 20 caught; survivor 93 (mutant in VST bank 0 alone) not caught by the draft,,,,,,,,mutants_5.rst
func-a-4,e32bcf5,revision A and B benches and revision A coverage and mutants with the rate check restored and the stream run on seed 110's draw: bench 16/16 425.17 (B 425.17); coverage 100 % lines and branches; mutants 30 of 30 and 20 of 20 caught (survivor 93 by test=stream at 424.44),,,,,,,,mutants_5.rst
area-1a,b1c7b45 with split row buffer entry writes (not committed),synthesis (make synth TSU_CORES=1),,,,,,19936.0,152571,area_1.rst
area-1,b76f22c,synthesis (make synth TSU_CORES=1): 23748 flops; die 204.768 x 324.000 um by the outline rule,,,,,,19716.1,149914,area_1.rst
synth-22,7c2efd5 (signoff-19: make signoff TSU_CORES=12 JOBS=8 in a clean clone of 30bd83e),synthesis (as synth-21); revision B's synthesis beside it passed,,,,,,19171.0,145665,signoff_19.rst
place-18,7c2efd5 (signoff-19),floorplan and placement (as place-17): core 198.720 x 317.520 um; die 65346 um2,-0.041,-0.192,0.014,,,,,signoff_19.rst
cts-19,7c2efd5 (signoff-19),clock tree and repair (as cts-18): 1569 hold buffers; setup misses on the scan chain end nets (scan_out[0]),-0.383,,,,,,,signoff_19.rst
grt-18,7c2efd5 (signoff-19),global route and repair (as grt-17): 257 slew buffers in 97 nets; 241 hold buffers; 32.33% usage; 19 min,,,,none,,,,signoff_19.rst
route-9,7c2efd5 (signoff-19),detailed route (as route-8): 0 violations after 9 passes; 1 h 15 min at 12 threads; 28.3 GB,,,,,0,,,signoff_19.rst
eco-17,7c2efd5 (signoff-19; eco_timing.tcl of a436747),ECO stage: extraction -0.055 ns at SS; 9 setup swap rounds ended by the single-cell rule and 3 hold rounds to -0.005 ns on 3 endpoints; routed repair (9 slew buffers; 14 setup buffers; 34 resized; 10 hold buffers); window route 4906 to 0 in 7 passes; splice of 299 nets; -0.033 ns on 12 endpoints; 5 swap rounds to +0.0013 ns at SS; hold +0.0057 ns at FF; 1 h 31 min,0.0013,0.000,0.0057,,0,,148112,signoff_19.rst
final-4,7c2efd5 (signoff-19),fill; reports; GDS,,,,,,,,signoff_19.rst
signoff-19,7c2efd5 (signoff-19's final database; signoff run of 30bd83e's configuration),first sign-off run: crossings failed on the six reset crossings in shift mode (unlisted); stopped after it; placement size structure design grid bench equiv coverage passed; own checks: scan shift xprop slvt utilization pass; clock_tree (388.7 ps at SS) and clock_slew (48 pins) fail,,,,,,,,signoff_19.rst
signoff-19b,7c2efd5 (signoff-19's final database; configuration of 4a07644),second sign-off run: crossings 13 of 13; electrical failed on one pin (u_vst._118144_/B 0.3203 ns against 0.32 at SS in both modes); SIGNOFF FAIL (25 passed; failed electrical; goals open on the rate of this RTL),0.001347,,0.00565,,,,,signoff_19.rst
eco-17b,7c2efd5 (signoff-19's build; eco_timing.tcl of c139596),the post-splice swap session again with the slew swaps: 1 driver (BUFx6f_L to SL); slew misses 1 to 0; setup +0.003 ns at SS; then the reports; fill and GDS again,0.003,0.000,0.006,,,,148112,signoff_19.rst
signoff-19c,7c2efd5 (eco-17b's final database; configuration of 4a07644),third sign-off run: SIGNOFF OPEN (26 passed; goals open on the rate of this RTL); electrical 13 of 13; worst slew 0.3108 ns,0.003166,,0.00565,,,,,signoff_19.rst
synth-23,b1c7b45 (probe at 3 threads),synthesis of the first form of the rate mend: die 206.064 x 326.160 um = 67210 um2 by the outline; over the cap,,,,,,20215.5,155571,area_1.rst
place-19,b1c7b45 (probe at 3 threads),floorplan and placement probe,-0.025,-0.366,0.014,,,22075.8,151412,signoff_19.rst
synth-24,f7f5ad2 (probe at 3 threads),synthesis of the current RTL,,,,,,19716.1,149914,signoff_19.rst
place-20,f7f5ad2 (probe at 3 threads),floorplan and placement probe: core 200.448 x 319.680 um; die 66345 um2,0.012,0.000,0.014,,,21716.0,147653,signoff_19.rst
cts-20,f7f5ad2 (probe at 4 threads),clock tree and repair: 1761 hold buffers; setup misses on the scan chain end nets (scan_out[0]) on 15 endpoints,-0.407,,,,,,,signoff_19.rst
grt-19,f7f5ad2 (probe at 4 threads),global route and repair: 252 slew buffers in 96 nets; 289 setup endpoints repaired; 403 hold buffers; 31.60% usage; 30 min,0.000009,0.0,0.0100,none,,,,signoff_19.rst
synth-25,0d88bb0 (signoff-20 first start),synthesis of the RTL with the early walk read,,,,,,19689.6,149928,signoff_20.rst
place-21,0d88bb0 (signoff-20 first start),floorplan and placement: core 200.448 x 319.680 um; die 66345 um2,-0.035,-2.323,0.014,,,21742.8,147799,signoff_20.rst
cts-21,0d88bb0 (signoff-20 first start),clock tree and repair: 1711 hold buffers; 65 setup endpoints left (scan_out[0] worst); 24 min,-0.386,-3.522,0.0099,,,,,signoff_20.rst
grt-20,0d88bb0 (signoff-20 first start),global route and setup repair (472 endpoints) to +0.013 ns; 32.54% usage; stopped in hold repair when fc657ca was made,0.013,,,none,,,,signoff_20.rst
synth-26,fc657ca (signoff-20),synthesis,,,,,,19715.8,149787,signoff_20.rst
place-22,fc657ca (signoff-20),floorplan and placement: core 200.448 x 319.680 um; die 66345 um2,-0.017,-0.272,0.014,,,21784.7,147957,signoff_20.rst
cts-22,fc657ca (signoff-20),clock tree and repair: 1804 hold buffers; setup misses on the scan chain end nets (scan_out[0]) on 15 endpoints,-0.405,-3.282,0.0096,,,,,signoff_20.rst
grt-21,fc657ca (signoff-20),global route and repair: 202 slew buffers in 67 nets; 294 setup endpoints repaired; 247 hold buffers; 31.03% usage; 16 min,0.000581,0.0,0.0100,none,,,,signoff_20.rst
route-10,fc657ca (signoff-20),detailed route: violations 85525 18488 16555 593 14 1 1 0 after each pass; 29.2 GB; 1 h 1 min,,,,,0,,,signoff_20.rst
eco-18,fc657ca (signoff-20),ECO stage first round: 111 threshold swaps; routed repair with 2 far-load buffers; window route of 400 nets (one DRT-1231 retry); after the splice 14 SE pins over the slew limit (up to 0.3608 ns),0.0054,0.0,0.0049,,0,,152151,signoff_20.rst
eco-18b,fc657ca (signoff-20),ECO stage second round on the spliced database: one buffer for the 14 far SE loads of net31307; window route (one DRT-1231 retry); no slew miss,0.0054,0.0,0.0055,,0,,152154,signoff_20.rst
final-5,fc657ca (signoff-20),fill and GDS after eco-18b,,,,,,,,signoff_20.rst
signoff-20,fc657ca (signoff-20),sign-off run of revision A (final-5): ir failed (VSS drop 4.05% at the east end of the last rail below VST bank 3); every other finished check passed; the run ended with the session before its routing check and wrote no record,,,,,,,,signoff_20.rst
final-6,fc657ca (signoff-20; pdn_repair.py of 7c8abfe run by hand on the ECO database),supply rail repair (16 strap joins; 68 stitches; no rail stretch left beyond 8.1 um of a connection); fill; GDS,,,,,,,,signoff_20.rst
signoff-20b,fc657ca (final-6; configuration of 4038c45; lock passed at the project folder),sign-off run of revision A: SIGNOFF PASS (27 passed); VSS drop 1.67% and VDD 2.03%; 148.39 mW,0.005431,,0.005582,,,22574.5,152154,signoff_20.rst
views-6,fc657ca (final-6; make views-one TSU_CORES=2),hand-off views of revision A: three view checks pass; func at SS setup +0.005 ns and hold +0.024 ns from the netlist with its SPEF and SDC,,,,,,,,signoff_20.rst
eco-b-18,fc657ca with eco/revb.patch (final-6; make eco-b of dd85202 with the rail repair of 157c2a5; 12 threads),ECO-B: 152 patch cells (149 added; 3 spares); bank 2 yield and rename_active built from three nets; window route of 967 nets clean in one attempt (7 passes); after the splice -0.0865 ns on 437 endpoints; three swap sessions (21 rounds) to +0.0002 ns; rail repair added nothing; fill; GDS,0.0002,0.0,0.0244,,0,,,revb_2.rst
signoff-21,fc657ca with eco/revb.patch (eco-b-18; configuration of 4038c45),revision B sign-off: stopped after slack failed on the stale pending row tsu_revb:slack (nothing failed under it); every item reached passed,,,,,,,,revb_2.rst
signoff-21b,fc657ca with eco/revb.patch (eco-b-18; pending row removed),revision B sign-off: SIGNOFF PASS (28 passed); 148.58 mW,0.000174,,0.005582,,,22589.8,152303,revb_2.rst
views-7,fc657ca with eco/revb.patch (eco-b-18; make views-one TSU_VIEWS_REVISION=B TSU_CORES=2),hand-off views of revision B: three view checks pass; func at SS setup +0.000 ns and hold +0.024 ns; LEF and pin order the same files as revision A's,,,,,,,,revb_2.rst
grt-22a,fc657ca (place-22 and cts-22; scratch clone of c3cb966 with flow/grt_pre.tcl; 4 threads),global route with the clock nets on M6 and M7 and the trunk rule on 202 nets: the router dropped the rule net by net to clear overflow (two dropped in 30 min); stopped,,,,,,,,clock_tree_6.rst
cts-23b,fc657ca (place-22; scratch clone of c3cb966; branches 2 2 8; 4 threads),clock tree and repair: 1695 hold buffers; setup misses on the scan chain end nets (scan_out[0]),-0.397,-3.329,0.0099,,,,,clock_tree_6.rst
grt-22b,fc657ca (cts-23b; clock nets on M6 and M7; 4 threads),global route: the router dropped the trunk rule net by net to clear overflow; stopped,,,,,,,,clock_tree_6.rst
cts-23c,fc657ca (place-22; scratch clone of c3cb966; trunk rule above the cluster level; 4 threads),clock tree and repair: 1804 hold buffers; 26 nets with the trunk rule,-0.405,-3.282,0.0096,,,,,clock_tree_6.rst
grt-22c,fc657ca (cts-23c; clock nets on M6 and M7; 4 threads),global route and repair: 259 slew buffers in 99 nets; 313 setup endpoints repaired; 104 hold buffers; 31.12% usage; 25 min; SS skew 60.5 ps and insertion 380.2 ps; 39 tree pins over 60 ps at TT (global route estimates),0.000591,0.0,0.0100,none,,,,clock_tree_6.rst
cts-23d,fc657ca (place-22; as cts-23c with clusters of 16; 4 threads),clock tree and repair: 1729 hold buffers; 26 nets with the trunk rule,-0.403,-3.230,0.0098,,,,,clock_tree_6.rst
grt-22d,fc657ca (cts-23d; clock nets on M6 and M7; 4 threads),global route and repair: 226 slew buffers in 82 nets; 311 setup endpoints repaired; 97 hold buffers; 31.04% usage; 24 min; SS skew 59.0 ps and insertion 378.7 ps; 17 tree pins over 60 ps at TT (global route estimates),0.000217,0.0,0.0100,none,,,,clock_tree_6.rst
cts-23e,fc657ca (place-22; as cts-23d with clusters also bounded to 50 um of half perimeter; 4 threads),clock tree and repair: 1595 hold buffers; 154 cluster buffers,-0.410,-3.252,0.0086,,,,,clock_tree_6.rst
grt-22e,fc657ca (cts-23e; clock nets on M6 and M7; 4 threads),global route and repair: 226 slew buffers in 81 nets; 244 setup endpoints repaired; 75 hold buffers; 31.03% usage; 24 min; SS skew 67.9 ps and insertion 386.1 ps; 40 tree pins over 60 ps at TT (global route estimates); the span bound was taken out again,0.000241,0.0,0.0100,none,,,,clock_tree_6.rst
synth-27,dace334 (signoff-22),synthesis,,,,,,19793.9,150560,signoff_23.rst
place-23,dace334 (signoff-22),floorplan and placement: core 200.448 x 319.680 um; die 66345 um2,-0.024,-0.273,0.014,,,21923.0,149159,signoff_23.rst
cts-24,dace334 (signoff-22),clock tree of c3cb966 and repair: 327 clock gates and 1278 copies; 455 leaf buffers; 2082 leaf drivers; 1632 hold buffers; 7 min,,,,,,,,signoff_23.rst
grt-23,dace334 (signoff-22),global route and repair: 233 slew buffers in 85 nets; 252 setup endpoints repaired to none; 336 hold buffers; 32.56% usage; 16 min,,,,none,,,,signoff_23.rst
route-11,dace334 (signoff-22),detailed route: 1 h 4 min; 29.7 GB; no antenna violation; signoff-22 was stopped early in the ECO stage when the clock tree change (884405e) was made,,,,,,,,signoff_23.rst
synth-28,dace334 (signoff-23 at 86ac5bb),synthesis,,,,,,19793.9,150560,signoff_23.rst
place-24,dace334 (signoff-23),floorplan and placement: core 200.448 x 319.680 um; die 66345 um2,-0.024,-0.273,0.014,,,21923.0,149159,signoff_23.rst
cts-25,dace334 (signoff-23),clock tree of 884405e and repair: 327 clock gates and 1278 copies; 455 leaf buffers; 2082 leaf drivers; 26 nets with the trunk rule; 1870 hold buffers; 6 min,,,,,,,,signoff_23.rst
grt-24,dace334 (signoff-23),global route and repair: clock nets above the leaf drivers on M6 and M7; trunk rule dropped on one branch net; 585 slew buffers in 254 nets; 402 setup endpoints repaired to none; 197 hold buffers; 33.02% usage; 26 min,,,,none,,,,signoff_23.rst
route-12,dace334 (signoff-23),detailed route: violations 85350 19485 ... 0; 30.3 GB; 53 min,,,,,0,,,signoff_23.rst
eco-19,dace334 (signoff-23),ECO stage: 124 threshold swaps in 8 setup rounds; routed repair with 6 far-load buffers and 93 slew misses mended; window route of 272 nets clean; one round; 49 min,0.0003,0.0,0.0052,,0,,153831,signoff_23.rst
final-7,dace334 (signoff-23),supply rail repair (13 stretches: 5 strap joins and 93 stitches; none left); fill; GDS,,,,,,,,signoff_23.rst
signoff-23,dace334 (final-7; make signoff of 86ac5bb),sign-off run of revision A: SIGNOFF FAIL (26 passed; clocks failed on three register clock pins at 76.15 ps at TT); VDD drop 2.01% and VSS 1.65%; 148.53 mW,0.000341,,0.005244,,,22811,,signoff_23.rst
synth-29,dace334 (signoff-24 at bc9ff4f),synthesis; 13 min,,,,,,19793.9,150560,signoff_24.rst
place-25,dace334 (signoff-24),floorplan and placement: core 200.448 x 319.680 um; die 66345 um2; 35 min with its report,-0.024,-0.273,0.014,,,21923.0,149159,signoff_24.rst
cts-26,dace334 (signoff-24),clock tree of bc9ff4f (groups split at macros) and repair: 327 clock gates and 1145 copies; 420 leaf buffers; 1914 leaf drivers; 26 nets with the trunk rule; 286 buffers and 1722 hold buffers; 22 min,,,,,,,,signoff_24.rst
cts-26o,dace334 (scratch on place-25),clock tree of the commit before bc9ff4f on the same placement for comparison: 1278 copies; 455 leaf buffers; 2082 leaf drivers; 1870 hold buffers,,,,,,,,clock_tree_7.rst
grt-25,dace334 (signoff-24),global route and repair: trunk rule dropped on one branch net; 616 slew buffers in 265 nets; 577 setup endpoints repaired to none (+0.764 ps); 116 hold buffers; 33.02% usage; 46 min,0.0008,,0.0100,none,,,,signoff_24.rst
route-13,dace334 (signoff-24),detailed route: violations 85209 19351 16712 728 40 11 11 0; no antenna violation; 30.2 GB; 1 h 58 min,,,,,0,,,signoff_24.rst
cts-26b,dace334 (scratch on place-25),clock tree with the last branch level also split at macros (not committed): 48 drivers at that level in place of 16; 2217 hold buffers,,,,,,,,clock_tree_7.rst
grt-25b,dace334 (scratch on cts-26b),global route and repair: 570 slew buffers in 240 nets; 828 hold buffers; 32.99% usage; at global route SS insertion 410.9 ps and skew 98.8 ps; 59 tree pins over 60 ps (worst 208.47 ps); not taken,0.0001,,0.0100,none,,,,clock_tree_7.rst
eco-20,dace334 (signoff-24),ECO stage (not ended at this record): 127 threshold swaps in 8 setup rounds; routed repair on 312 nets (+0.0051 ns at SS; hold +0.0064 ns at FF); window route of 316 nets clean in 28 min and spliced,,,,,0,,,signoff_24.rst

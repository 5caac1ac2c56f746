run,rtl,stage_reached,wns_ns,tns_ns,worst_slack_ns,hold_ns,overflow,drc,cells,area_um2,utilization_pct,record
blockages-wirelength,b72ebc0 working tree,placement,-6.288,-115.819,-6.288,-0.154,not run,not run,21352,458414,37.6,full-rtl-placement.rst
blockages-timing,b72ebc0 working tree,placement,-5.442,-139.803,-5.442,-0.161,not run,not run,22116,462316,37.9,full-rtl-placement.rst
open-channels-timing,b72ebc0 working tree,placement,0.000,0.000,0.504,-0.389,0 (1021 over adjusted),not run,21883,463412,38.0,full-rtl-placement.rst
ci-flow,5623543,placement,0.000,0.000,0.535,-0.374,0 (174 over adjusted),not run,21763,462801,37.9,full-rtl-placement.rst
outline-freeze-placement,6520048 working tree,placement,0.000,0.000,0.457,-0.410,not run,not run,21914,463004,52.4,outline-freeze.rst
cts-trial-first-outline,6520048,clock tree,-2.046,-309.500,-2.046,0.100,not run,not run,not kept,not kept,not kept,clock-tree.rst
cts-distance-100,6520048 working tree,clock tree,-1.703,-482.200,-1.703,0.100,not run,not run,not kept,not kept,not kept,clock-tree.rst
cts-distance-200,6520048 working tree,clock tree,-1.051,-273.400,-1.051,0.100,not run,not run,not kept,not kept,not kept,clock-tree.rst
cts-skew-bounded,6520048 working tree,clock tree,0.000,0.000,0.746,0.097,not run,not run,23375,489639,55.4,clock-tree.rst
regions-400,6520048 working tree,global route (failed),0.000,0.000,0.680,0.100,GRT-0116 (13.3% of the die over capacity),not run,not kept,not kept,not kept,route.rst
regions-150,6520048 working tree,global route (failed),0.000,0.000,0.098,0.100,GRT-0116 (15.2% of the die over capacity),not run,not kept,not kept,not kept,route.rst
routed-first,b7e151f,sign-off (routed),0.000,0.000,0.302,0.041,0 (12420 over adjusted),0,26023,514248,58.2,signoff-2026-12-20.rst
routed-eco,977702f,sign-off (ECO variant),0.000,0.000,0.334,0.041,0 (12420 over adjusted),0,26026,514299,58.2,signoff-2026-12-20.rst
final-flow,26c8ef3,sign-off (ECO variant),0.000,0.000,0.556,0.040,0 (11798 over adjusted),0,25414,505793,57.2,signoff-2026-12-20.rst
num-offsets-3,4b6237e,placement,0.000,0.000,0.393,-0.401,not run,not run,20426,441890,49.6,num-offsets.rst
num-offsets-4,4b6237e,placement,0.000,0.000,0.578,-0.427,not run,not run,21019,452862,50.8,num-offsets.rst
final-testbench,90b0e47,sign-off (ECO variant),0.000,0.000,0.556,0.040,0 (11798 over adjusted),0,25414,505793,57.2,signoff-2026-12-20.rst
bus-corridor-1,73178af working tree,global route (failed),0.000,0.000,not kept,not kept,GRT-0116 (9.2% of the die over 100%),not run,not kept,not kept,not kept,through-bus.rst
bus-corridor-2,73178af working tree,global route (failed),0.000,0.000,not kept,not kept,GRT-0116 (995 nets over 477 tracks),not run,not kept,not kept,not kept,through-bus.rst
bus-corridor-3,73178af working tree,global route,-0.801,-4.373,-0.801,-0.139,0 (11449 over adjusted),not run,25919,512546,not kept,through-bus.rst
bus-corridor-4,73178af working tree,global route (failed),0.000,0.000,not kept,not kept,GRT-0232 (93 edges short of real tracks),not run,not kept,not kept,not kept,through-bus.rst
bus-corridor-5,73178af working tree,routed (ECO variant),0.000,0.000,0.562,0.069,0 (7472 over adjusted),0,not kept,not kept,not kept,through-bus.rst
bus-clock-regions,73178af working tree,global route,0.000,0.000,0.357,0.049,0,not run,25717,507442,not kept,through-bus.rst
signoff-run-5,ef46fd3,sign-off (ECO variant; FAIL equiv rtl record),0.000,0.000,0.348,not kept,0 (7472 over adjusted),0,not kept,539463,not kept,signoff-2026-12-20.rst
signoff-run-6,d258b86,sign-off (stopped),0.000,0.000,not kept,not kept,not kept,not run,not kept,not kept,not kept,signoff-2026-12-20.rst
signoff-run-7,9f22ace,sign-off (stopped in DRC),0.000,0.000,0.212,0.079,0 (5216 over adjusted),not run,28832,not kept,57.8,signoff-2026-12-20.rst
sram-clock-early,b99810d,routed (ECO variant),0.000,0.000,0.775,0.074,0,0,not kept,not kept,not kept,release-1.0.rst
release-1.0,8345d36,sign-off (ECO variant; release run),0.000,0.000,0.749,0.068,0,0,28787,526042,57.8,release-1.0.rst
flow-1.1-run-1,7aeee97 working tree,routed (ECO variant; flow extraction),0.000,0.000,0.740,0.077,0 (620 over adjusted),0,not kept,not kept,not kept,global-route.rst
flow-1.1-run-2,7aeee97 working tree,routed (ECO variant; flow extraction),0.000,0.000,0.929,0.066,0 (273 over adjusted),0,not kept,not kept,not kept,global-route.rst
flow-1.1-run-3,719afe9 working tree,routed (ECO variant; flow extraction),0.000,0.000,0.861,0.083,0 (553 over adjusted),0,not kept,not kept,not kept,global-route.rst
flow-1.1-run-4,2a08810 working tree,routed (ECO variant; flow extraction),0.000,0.000,0.870,0.074,0 (32 over adjusted),0,not kept,not kept,not kept,global-route.rst
flow-1.1-run-5,2a08810,routed (ECO variant; flow extraction),0.000,0.000,0.830,0.047,0 (22 over adjusted),0,not kept,not kept,not kept,stage-clock.rst
release-1.1,66a1e06,sign-off (ECO variant; release run),0.000,0.000,0.771,0.031,0 (22 over adjusted),0,27815,514188,82.3,release-1.1.rst
eco1-release-1.2,f87985e (release RTL and eco/eco1.patch),sign-off (functional ECO 1 on the release 1.1 block; release run),0.000,0.000,0.771,0.031,not rerun (10 nets routed incrementally),0,27813,514116,82.3,eco1.rst
eco1-rerun-release-1.2,87745a8 (release RTL and eco/eco1.patch),sign-off (functional ECO 1 on the release 1.1 block; clean run on a new machine),0.000,0.000,0.771,0.031,not rerun (10 nets routed incrementally),0,27813,514116,82.3,eco1.rst
spares-trial,b1b83bc,sign-off timing power and IR groups (release 1.2 flow with spare cells),0.000,0.000,0.734,0.049,0 (43 over adjusted),not run,28859,528003,82.9,spares.rst
margin-fix-prototype,520a554 with the tree-stage fix (no spares),sign-off timing group (release flow with the fix),0.000,0.000,0.771,0.072,not kept,not run,not kept,not kept,not kept,margin-loss.rst
eco2-trial,f02cb11 with an RTL-only copy of the change,sign-off groups on the ECO 2 trial layout (frozen equiv electrical slack drc lvs),0.000,0.000,0.734,0.049,not rerun (52 nets routed with the rest held),0,28857,not kept,not kept,eco2.rst
release-1.3-first,51519cc (release RTL and both patches),sign-off of three layouts (first clean run; record rows of release 1.2; clock report failed on spare flops),0.000,0.000,0.766,0.036,0 (65 over adjusted),0,30000,540503,83.5,eco2.rst
release-1.3,7775c55 (release RTL and both patches),sign-off of three layouts (release run with --record),0.000,0.000,0.766,0.036,0 (65 over adjusted),0,30000,540503,83.5,eco2.rst
grade135-trial,8293b7b (ECO 2's RTL) at 7.4074 ns,sign-off timing group (release flow; tree stage's class stop off),-0.020,-0.122,-0.020,0.032,0 (186 over adjusted),not run,not kept,not kept,not kept,grade135.rst
grade135-attempt1,8293b7b with SRAM_CLOCK_LEAD_NS=0.45 (nearest tap),sign-off timing group,0.000,0.000,0.126,0.028,not kept,not run,not kept,not kept,not kept,grade135.rst
grade135-attempt2,abf86cd (lead of at least 0.40 ns),sign-off timing group,0.000,0.000,0.241,0.080,not kept,not run,not kept,not kept,not kept,grade135.rst
grade135-attempt3,842eb04 (own SRAM clock buffers; read data unbuffered; spare sinks),sign-off timing group,0.000,0.000,0.429,0.073,0 (231 over adjusted),not run,not kept,not kept,not kept,grade135.rst
release-1.4,824a6ac (release RTL; ECO 2's RTL for the grade),sign-off of four layouts (release run; grade at 7.4074 ns),0.000,0.000,0.429,0.073,0 (231 over adjusted),0,29092,534958,83.3,grade135.rst
lp-1-tree,ECO 2's RTL (working tree after 3c300f3),sign-off power and timing (lp tree settings; spare flops as sinks),0.000,0.000,0.958,0.033,not kept,not run,not kept,not kept,not kept,power-recovery.rst
lp-2-rtl-gates,ECO 2's RTL with eco/lp.patch (18 gates),sign-off power and timing,0.000,0.000,1.015,0.089,not kept,not run,not kept,not kept,not kept,power-recovery.rst
lp-3-scan-gates,as run 2,sign-off power and timing (4323 scan data gates; spares tied),0.000,0.000,0.989,0.082,not kept,not run,not kept,not kept,not kept,power-recovery.rst
lp-4-stage-a-lead,as run 2,sign-off power and timing (stage A 0.49 ns early),0.000,0.000,0.973,0.051,not kept,not run,not kept,not kept,not kept,power-recovery.rst
lp-5-held-data,cc48724 (eco/lp.patch with held data),sign-off power and timing (port skew broken),0.000,0.000,0.832,0.059,not kept,not run,not kept,not kept,not kept,power-recovery.rst
lp-6-lead-window,cc48724,sign-off power timing clocks electrical (51 spare groups),0.000,0.000,1.018,0.089,not kept,not run,not kept,not kept,not kept,power-recovery.rst
lp-7-52-spares,62fc76a,sign-off power timing clocks electrical,0.000,0.000,0.770,0.053,0 (over adjusted not kept),not run,not kept,not kept,not kept,power-recovery.rst
lp-8-margins,62fc76a with placement and tree margins 0.5 and 0.4 ns and slew aim 0.30 ns,sign-off power timing clocks electrical,0.000,0.000,0.980,0.087,not kept,not run,not kept,not kept,not kept,power-recovery.rst
lp-9-bus-repeaters,62fc76a with planned bus repeaters,sign-off power timing clocks electrical,0.000,0.000,0.967,0.090,not kept,not run,not kept,not kept,not kept,power-recovery.rst
lp-bus-spacing,ECO 2's RTL with bus nets at double spacing,global route (stopped: rule dropped on 1158 nets),not run,not run,not run,not run,463 edges over adjusted,not run,not kept,not kept,not kept,power-recovery.rst
lp-bus-scan-gates,as run 2 with scan data gates on the through bus,global route (stopped: 84 edges short of real tracks),not run,not run,not run,not run,1268 edges over adjusted,not run,not kept,not kept,not kept,power-recovery.rst
release-1.5,81f8bfd (release RTL; ECO 2's RTL for the grade; eco/lp.patch for the low-power layout),sign-off of five layouts (release run; low-power layout open on its power goal at 48.781 mW),0.000,0.000,0.770,0.053,0 (over adjusted not kept),0,34512,573367,not kept,power-recovery.rst
lp-slot-1,ECO 2's RTL with eco/lp.patch in the next mask set's outline (1902.24 x 1072.18 um),tree stage (stopped: SRAM input margin -3.683 ns),-4.464,-87.2,not run,not run,not run,not run,28388,525051,59.5 (floorplan),area-recovery.rst
lp-cm-before,ddd4f2f (low-power RTL),sign-off coverage and mutants (branches 94.5%; control mutants 19 of 20),not run,not run,not run,not run,not run,not run,not run,not run,not run,lp-assertions.rst
assertion-faults,d03937e (low-power RTL with one enable term broken a run),RTL simulation of 19 broken enables (each failed on exactly its assertion; 111 s),not run,not run,not run,not run,not run,not run,not run,not run,not run,lp-assertions.rst
lp-cm-after,7b221bc (low-power RTL with the further bench),sign-off coverage and mutants (branches 94.5%; control mutants 20 of 20),not run,not run,not run,not run,not run,not run,not run,not run,not run,lp-assertions.rst
lp-large-frame-mutant,7b221bc (low-power RTL with bit 9 of sad_blocks_done's next value held at 1),RTL simulation of the further bench (480 late results; fails as it must),not run,not run,not run,not run,not run,not run,not run,not run,not run,lp-assertions.rst
lp-faults,cc3cc2e (low-power RTL),sign-off faults (19 of 19 in 36 s),not run,not run,not run,not run,not run,not run,not run,not run,not run,lp-assertions.rst
lp-slot-2,ECO 2's RTL with eco/lp.patch; stage bands; inner strips 0.48 um apart,sign-off (DRC failed: 2530 NW.b1),0.760,0,0.760,0.096,398 edges over adjusted capacity (0 short of free tracks),2530,not recorded,2039544,59.5 (floorplan),area-recovery.rst
lp-slot-3,ECO 2's RTL with eco/lp.patch; stage bands with own branch buffers; inner strips 2.0 um apart (release 1.6),sign-off OPEN (power goal only),0.546,0,0.546,0.075,527 edges over adjusted capacity (0 short of free tracks),0,34651,2039544,59.5 (floorplan),area-recovery.rst
lp-slot-3-clock-pin,as lp-slot-3 with clk_core and rst_core_n at the north-west channel's middle,ECO stage (not judged by sign-off; not taken),0.160 (flow estimate),0,0.160,-0.027 (flow estimate),551 edges over adjusted capacity (0 short of free tracks),0 (detailed route),not recorded,2039544,59.5 (floorplan),area-recovery.rst
release-1.6,8b9d68a (release RTL; ECO 2's RTL for the grade; eco/lp.patch for the low-power layout in the next mask set's outline),sign-off of five layouts (release run; low-power layout open on its power goal at 48.697 mW; 83 min),0.000,0.000,0.546,0.075,0 (527 over adjusted),0,34651,571316,59.5 (floorplan),area-recovery.rst
eco3,2f923c8 (ECO 3's RTL: ECO 2's with eco/eco3.patch; release flow and settings as variant eco3),sign-off PASS (30 checks; build folder run with --record),0.875,0,0.875,0.074,not recorded,0,29828,542887,52.4 (floorplan),eco3.rst
release-1.7,2f923c8 (release RTL; ECO 3's RTL for ECO 3 and the grade; eco/lp.patch on it for the low-power layout),sign-off of four layouts (release run; low-power layout open on its power goal at 48.56 mW; 70 min),0.000,0.000,0.377,0.065,not recorded,0,34363,572465,60.0 (floorplan),eco3.rst
eco4-tree-stop,b3c1793 working tree (ECO 4's RTL through the release flow with the refitted RC table; variant eco4),tree stage (stopped: reset paths 1.138 ns against the class margin of 1.6; SRAM inputs 1.490 against 1.5),0.786 (flow estimate),0,0.786,not run,not run,not run,not recorded,not recorded,52.4 (floorplan),eco4.rst
eco4,af82278 (ECO 4's RTL: ECO 3's with eco/eco4.patch; release flow and settings as variant eco4; class repair at the tree stage),sign-off PASS (30 checks; build folder run),0.779,0,0.779,0.070,not recorded,0,30143,545000,52.4 (floorplan),eco4.rst
lp-eco4-window,af82278 working tree (ECO 4's low-power RTL; stage A lead buffer sg13g2_buf_8 with the window of 0.20 to 0.40 ns),sign-off timing (clocks failed: clk_core port skew 0.50146 ns against 0.5),0.760,0,0.760,0.084,not recorded,not run,not recorded,not recorded,60.0 (floorplan),eco4.rst
release-1.8,af82278 (release RTL; ECO 4's RTL for ECO 4 and the grade; eco/lp.patch on it for the low-power layout),sign-off of four layouts (release run; low-power layout open on its power goal at 48.78 mW; 89 min),0.779,0,0.428,0.070,not recorded,0,34893,579029,60.0 (floorplan),eco4.rst
lp-table-stop,5810fa2 (ECO 4's low-power RTL; RC table with placement C by direction; stage A lead buffer sg13g2_buf_8 alone),tree stage (stopped: no tap up stage A's branch led by 0.10 to 0.30 ns),not recorded,0,not recorded,not run,not run,not run,not recorded,not recorded,60.0 (floorplan),release-1.9.rst
lp-lead-0175,2c7d912 (as lp-table-stop; lead buffer sg13g2_buf_8 or _4; tap at 0.175 ns),sign-off power and timing (48.607 mW; 378 hold cells on fmb_in),1.088,0,1.088,0.072,not recorded,not run,not recorded,not recorded,60.0 (floorplan),release-1.9.rst
grt-capacity-trial,2c7d912 working tree (release layout; global-route reductions 0.40 0.20 0.10 0 derived again from router fill),routed (records 15.3% 86.7% and 11.6% 77.7%; not adopted),not recorded,not recorded,not recorded,not recorded,not recorded,not run,not recorded,not recorded,52.0 (floorplan),release-1.9.rst
lp-bus-spacing,2c7d912 working tree (low-power layout; bus nets at twice and three times the least spacing),global route (stopped: rule dropped on every bus net; 2 gcell edges short of tracks),not recorded,not recorded,not recorded,not recorded,226 tracks on 154 edges,not run,not recorded,not recorded,60.0 (floorplan),release-1.9.rst
lp-slew-40,853215b working tree (low-power layout; tree slew margin 40%),sign-off power and timing (48.018 mW; slack comparison -0.426 against 0.3),0.543,0,0.543,0.063,not recorded,not run,not recorded,not recorded,60.0 (floorplan),release-1.9.rst
lp-bus-scan-gates,853215b working tree (low-power layout; scan data gates on the bus flops as well; 4955 gates),sign-off power and timing (48.250 mW; clock report: state store SRAM offsets 1.04 against 0.9 ns),0.938,0,0.938,0.094,293 edges over the adjusted capacity (none short of tracks),not run,not recorded,not recorded,60.0 (floorplan),release-1.9.rst
release-1.9,853215b (release RTL; ECO 4's RTL for ECO 4 and the grade; eco/lp.patch on it for the low-power layout),sign-off of four layouts (release run; low-power layout open on its power goal at 48.15 mW; 81 min),0.817,0,0.416,0.065,not recorded,0,34652,573341,60.0 (floorplan),release-1.9.rst

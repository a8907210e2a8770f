run,record,depth,stage_reached,mode,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,result
floorplan-1,flow_bringup,12,floorplan,,,,,,,,SRAM pin drivers merged by the floorplan repair
place-1,flow_bringup,12,global placement,,,,,,,,scan_out still tied through a removed buffer
place-2,flow_bringup,12,detailed placement,flow,,,,,,,5183 unconstrained SCE endpoints
place-3,sram_pin_slew,12,detailed placement,func,2.414,0,,,,,SRAM pins 76 to 139 ps
place-4,sram_pin_slew,12,detailed placement,func,2.399,0,,,,,pre-drivers: SRAM pins 43.5 to 46.8 ps
place-5,flow_bringup,8,detailed placement,func,1.529,0,,,,,macro halo 40 um
place-6,placement,8,detailed placement,func,2.000,0,0.062,0,,232216,all checks pass
place-6,placement,8,detailed placement,shift,6.659,0,0.084,0,,232216,all checks pass
place-7,floorplan_size,15,detailed placement,func,2.005,0,,,,,die re-derived for depth 15: 2476.64 x 1651.04 um
route-1,first_pass,15,gds,func,2.959,0,0.127,0,0,275835,first full sign-off: netlist refused (instance and net share a name)
route-1,first_pass,15,gds,shift,6.535,0,0.127,0,0,275835,first full sign-off: netlist refused (instance and net share a name)
cts-2,clock_tree,15,gds,func,3.029,0,0.132,1,0,,SRAM clock pins on register leaves: pins up to 0.31 ns late (flow extraction)
cts-3,clock_tree,15,gds,func,3.061,0,0.137,0,0,,copy of the leaf driver at each SRAM pin: pins -0.25 to +0.27 ns (flow extraction)
grt-4,first_pass,15,global route,flow,2.976,0,0.150,2,,,met2 adjustment 0.30: overflow 2 over the adjusted capacity; taken back
route-5,first_pass,15,gds,func,3.089,0,0.087,0,0,276972,settled RTL; all checks but mutants pass (partial run)
route-5,first_pass,15,gds,shift,6.820,0,0.087,0,0,276972,settled RTL; all checks but mutants pass (partial run)
signoff-1,signoff,15,gds,,,,,,,,make signoff stopped: sign-off output folder held another run's files
signoff-2,signoff,15,gds,func,3.089,0,0.087,0,0,276972,28 passed; mutants and record failed on stale pending and record rows
signoff-3,signoff,15,gds,func,2.934,0,0.115,0,0,277623,SIGNOFF PASS and every own check passes
signoff-3,signoff,15,gds,shift,6.896,0,0.115,0,0,277623,SIGNOFF PASS and every own check passes
signoff-4,signoff,15,gds,func,2.934,0,0.115,0,0,277623,release run in a fresh clone of b7273ff: SIGNOFF PASS and every own check passes
signoff-4,signoff,15,gds,shift,6.896,0,0.115,0,0,277623,release run in a fresh clone of b7273ff: SIGNOFF PASS and every own check passes
place-8,sram_pin_slew,15,detailed placement,func,1.711,0,0.059,,,,"clkinv_16 pin drivers after inv_4 and inv_16: SRAM pins 35.9 to 38.9 ps"
place-8,sram_pin_slew,15,detailed placement,shift,6.145,0,0.076,,,,"clkinv_16 pin drivers after inv_4 and inv_16: SRAM pins 35.9 to 38.9 ps"
route-6,sram_pin_slew,15,gds,func,3.038,0,0.124,7,,,"routed: SRAM pins 35.5 to 38.9 ps, no macro_pin row left; floorplan check failed on a bufbuf_16 in chain 1 (check fixed)"
signoff-5,release_1_0,15,gds,func,3.038,0,0.124,0,0,282153,"make signoff in a fresh clone of 76ac7bb: SIGNOFF PASS (30 checks), every own check passes; lock not judged from that folder"
signoff-5,release_1_0,15,gds,shift,6.702,0,0.124,0,0,282153,"make signoff in a fresh clone of 76ac7bb: SIGNOFF PASS (30 checks), every own check passes; lock not judged from that folder"
signoff-6,release_1_0,15,gds,func,3.038,0,0.124,0,0,282153,"release 1.0: make signoff in a fresh clone of 6fcee13, SIGNOFF PASS (32 checks), every own check passes; --release on the same build passes"
signoff-6,release_1_0,15,gds,shift,6.702,0,0.124,0,0,282153,"release 1.0: make signoff in a fresh clone of 6fcee13, SIGNOFF PASS (32 checks), every own check passes; --release on the same build passes"
trace-1,clock_tree,15,clock tree,func,,,,,,,"b7273ff rebuilt at 4 threads: CTS latency 2.963 to 3.002 ns at ss, 738 tree buffers"
trace-2,clock_tree,15,clock tree,func,,,,,,,"76ac7bb rebuilt at 4 threads: CTS latency 3.278 to 3.316 ns at ss, 877 tree buffers; same mean over 8 placement seeds"
cts-4,clock_tree,15,clock tree,func,,,,,,,"stock builder, slew aim 180 ps, clusters of 30: 3.06 ns at ss, 459 buffers, 10 to 13 levels"
cts-5,clock_tree,15,clock tree,func,,,,,,,"trunk and branches, all trees in one call: columns 1.85 to 2.24 ns, gated registers 2.03 to 2.41 ns"
cts-6,clock_tree,15,clock tree,func,,,,,,,"gated trees built first: 1045 buffers, 2.76 ns; dropped"
cts-7,clock_tree,15,clock tree,func,,,,,,,"latencies on west registers built as skew: west +0.03 ns, centre west +0.6 ns; dropped"
cts-8,clock_tree,15,clock tree,func,,,,,,,"gates sdlclkp_4 at their registers: gated trees 3 levels, gated registers 2.05 to 2.19 ns"
route-7,clock_tree,15,gds,func,3.050,0,0.126,0,,,"first routed designed tree: 2.28 ns at ss, spread 0.24 ns, 458 buffers, 6 to 7 levels (flow figures)"
route-8,clock_tree,15,gds,func,2.912,0,0.117,,,,"nets renamed apart from their drivers: sign-off latency 2.16 ns, skew 0.221 ns, port skew 0.124 ns"
route-9,clock_tree,15,gds,func,1.992,0,0.124,,,,"units on one branch: repair backed out its sizing, scaler chain on fa_1 (flow figures)"
route-10,clock_tree,15,gds,func,3.706,0,0.090,,,,"tree-stage setup margin 3.2 ns: sign-off skew 0.252 ns, spread 0.259 ns"
route-11,clock_tree,15,gds,func,3.524,0,0.085,,,,"balance corrected by a trial global route: 2.144 ns at ss, spread 0.220 ns, skew 0.212 ns, 427 buffers"
seed-2,clock_tree,15,clock tree,func,,,,,,,"40e6e4c at 4 threads, placement seed 2: 2.19 ns at ss, spread 0.37 ns, 471 buffers, 6 to 7 levels"
seed-3,clock_tree,15,clock tree,func,,,,,,,"40e6e4c at 4 threads, placement seed 3: 2.11 ns at ss, spread 0.15 ns, 463 buffers, 6 to 8 levels"
seed-4,clock_tree,15,clock tree,func,,,,,,,"40e6e4c at 4 threads, placement seed 4: 2.11 ns at ss, spread 0.45 ns, 420 buffers, 6 levels"
signoff-7,release_1_1,15,gds,func,3.524,0,0.085,0,0,278460,"make signoff --record in a fresh clone of 00faa2d: SIGNOFF PASS (31 checks), every own check passes; acq_clk 2.14 ns at ss"
signoff-7,release_1_1,15,gds,shift,6.031,0,0.085,0,0,278460,"make signoff --record in a fresh clone of 00faa2d: SIGNOFF PASS (31 checks), every own check passes"
signoff-8,release_1_1,15,gds,func,3.524,0,0.085,0,0,278460,"release 1.1: make signoff in a fresh clone of 51339db, SIGNOFF PASS (32 checks), every own check passes; --release on the same build passes"
signoff-8,release_1_1,15,gds,shift,6.031,0,0.085,0,0,278460,"release 1.1: make signoff in a fresh clone of 51339db, SIGNOFF PASS (32 checks), every own check passes; --release on the same build passes"
release-1.1-at-10,grade_100,15,global placement,func,-1.622,-34.919,0.059,,,,"release 1.1 placement (51339db) timed at 10 ns: scaler part_sum -1.622, arbiter used_slots -0.725, reducer bin_sum -0.438, drain -0.348"
place-p0,grade_100,15,global placement,func,0.181,0,0.064,,,,"release 1.1 RTL synthesized and placed at 10 ns: scaler 0.520, arbiter 0.741, drain 0.181; 16,396 cells"
place-p1,grade_100,15,global placement,func,-0.069,-0.164,,,,,"scaler tree split over stages 2 and 3: scaler 1.409, drain -0.069; 16,610 cells"
place-p2,grade_100,15,global placement,func,0.204,0,,,,,"arbiter count copies: arbiter 3.969; 16,675 cells"
place-p3,grade_100,15,global placement,func,-0.517,-1.813,,,,,"reducer carry select: sums 2.023, drain -0.517; 16,780 cells"
place-p4,grade_100,15,global placement,func,-0.591,-2.131,,,,,"drain_ready next states for both values, merged again by synthesis; not kept"
place-q1,grade_100,15,global placement,func,-0.280,-0.939,,,,,"drain_ready pin at the skip-io mean of its registers"
place-q2,grade_100,15,global placement,func,-0.064,-0.142,,,,,"as q1, drain pins within 300 um"
place-q3,grade_100,15,global placement,func,-0.567,-19.032,,,,,"as q2, pin moved again before detailed placement; repair buffers left at the old pin"
place-q4,grade_100,15,global placement,func,-0.086,-0.125,,,,,"drain_ready pin at the spine top"
place-q5,grade_100,15,global placement,func,0.050,0,,,,,"drain_ready pin at the spine top, drain pins within 300 um (kept)"
flow-1,grade_100,15,gds,func,0.751,0,0.050,19,,289320,"final RTL at 8 threads: placed -0.153; routed 100 MHz setup +0.751 at ss, 75 MHz +4.084; 2.113 ns at ss, spread 0.193 ns, 391 buffers"
signoff-9,release_1_2,15,gds,func,4.084,0,0.050,0,0,289320,"make signoff --record in a fresh clone of 9decc26 (flow-1 layout): FAIL crossings (raw acq_rst_n past the pclk reset synchronizer's mapped bypass), 30 other checks pass"
flow-2,grade_100,15,gds,func,0.704,0,0.066,29,,,"reset bypass as a kit mux: placed -0.019; balance made no move, spread 0.338 ns at ss, mean 2.061 ns"
flow-3,grade_100,15,gds,func,0.681,0,0.070,33,,,"balance toward the latest mean: spread 0.176 ns, mean 2.229 ns"
flow-4,grade_100,15,gds,func,0.756,0,0.029,27,,290038,"balance toward the latest branch at its fastest setting: mean 2.164 ns, spread 0.170 ns, 435 buffers; 75 MHz setup +4.089 ns"
signoff-10,release_1_2,15,gds,func,4.089,0,0.029,0,0,290038,"make signoff --record in a fresh clone of 0028718: acq_decimator SIGNOFF PASS (31 checks), every own check passes; 2.164 ns at ss, spread 0.170 ns"
signoff-10,release_1_2,15,gds,func-100,0.756,0,0.029,0,0,290038,"the same run, acq_decimator-100 SIGNOFF PASS (31 checks); drain_ready into queue_count[1]"
signoff-11,release_1_2,15,gds,func,4.089,0,0.029,0,0,290038,"release 1.2: make signoff in a fresh clone of ad01182, SIGNOFF PASS (32 checks), every own check passes; --release on the same build passes"
signoff-11,release_1_2,15,gds,func-100,0.756,0,0.029,0,0,290038,"release 1.2: acq_decimator-100 SIGNOFF PASS (32 checks) in make signoff and with --release"
flow-13a,spares_1_3,15,gds,func,0.778,0,0.161,22,,,"first spare hook (45 lattice clusters, 49 in all, 735 cells); ECO hold round to 0.15 ns took 1270 hold buffers for 109 endpoints; placed WNS -0.228 at 10 ns"
flow-13b,spares_1_3,15,gds,func,0.778,0,0.152,22,,,"ECO hold round to its own 0.12 ns margin: 490 buffers for 61 endpoints"
flow-13c,spares_1_3,15,cts,,,,,,,,"lattice 10 um inside the reach, covering from the first uncovered register: 60 clusters, 900 cells; stopped at the tree stage"
flow-13d,spares_1_3,15,gds,func,0.765,0,0.145,29,,,"55 clusters, 825 cells; clock mean 2.313 ns, spread 0.375 ns (FIFO gate trees 2.145 to 2.520 ns), clock_skew 0.375, port_skew 0.145 (sign-off timing)"
flow-13e,spares_1_3,15,gds,func,,,,,,,"branch roots at their fastest size, gate roots nearest the latest gate: mean 2.217 ns, spread 0.159 ns"
flow-13f,spares_1_3,15,gds,func,,,,,,,"and the gate cell size: mean 2.213 ns, spread 0.141 ns"
flow-13g,spares_1_3,15,cts,,,,,,,,"gates branch out of the branch target: tree stage mean 2.095 ns, spread 0.220 ns; not routed"
flow-13h,spares_1_3,15,gds,func,0.867,0,0.148,,,,"gates branch sets the target less 50 ps: mean 2.170 ns, spread 0.157 ns, clock_skew 0.125, port_skew 0.073; spare flip-flops resized to dfrtp_1 (spare report FAIL)"
flow-13i,spares_1_3,15,gds,func,0.823,0,0.149,,0,304727,"spare flip-flops dont_touch after the tree: spare report pass; acq_decimator-100 sign-off 31 of 32 (record held release 1.2's figures); mutants 26 of 30 before the ARM-in-IDLE rounds"
signoff-12,release_1_3,15,gds,func,3.959,0,0.149,0,0,304727,"make signoff --record in a fresh clone of b4a050e: acq_decimator SIGNOFF PASS (31 checks), every own check passes, base digest equal; 2.169 ns at ss, spread 0.167 ns"
signoff-12,release_1_3,15,gds,func-100,0.823,0,0.149,0,0,304727,"the same run, acq_decimator-100 SIGNOFF PASS (31 checks); drain_ready into the drain queue"
signoff-13,release_1_3,15,gds,func,3.959,0,0.149,0,0,304727,"release 1.3: make signoff in a fresh clone of 5e392db with no build folder, SIGNOFF PASS (32 checks), every own check passes, base digest equal; --release on the same build passes"
signoff-13,release_1_3,15,gds,func-100,0.823,0,0.149,0,0,304727,"release 1.3: acq_decimator-100 SIGNOFF PASS (32 checks) in make signoff and with --release"
gds-131a,metal_1_3_1,15,gds,func-100,0.823,0,0.149,0,0,304727,"make gds of release 1.3.1: release 1.3 rebuilt from 5e392db equal to the digest with wire hashes; patch with cluster 10's NAND2, AND2 and diode; 0 wiring faults, 0 antenna violations; so-a/so-b on it: structure, antenna, routing, slack, clocks, equiv, rtl pass; frozen li1 item fails on contact pads"
signoff-14,release_1_3_1,15,gds,func,3.959,0,0.149,0,0,304727,"make signoff --record in a fresh clone of cad6055: 30 passed, frozen li1 open (pending, tool:), faults failed: two faults' copies lacked the base floorplan DEF (fixed in e54036e); every own check passes"
signoff-14,release_1_3_1,15,gds,func-100,0.823,0,0.149,0,0,304727,"the same run, acq_decimator-100: 30 passed, the same open item and fault failure"
signoff-15,release_1_3_1,15,gds,func,3.959,0,0.149,0,0,304727,"release 1.3.1: make signoff in a fresh clone of 987c02b with no build folder, SIGNOFF OPEN (32 passed; open: frozen li1), every own check passes, base digest equal; --release fails on the open item alone"
signoff-15,release_1_3_1,15,gds,func-100,0.823,0,0.149,0,0,304727,"release 1.3.1: acq_decimator-100 SIGNOFF OPEN (32 passed; open: frozen li1) in make signoff, SIGNOFF FAIL on that item with --release"
signoff-16,release_1_3_1,15,gds,func,3.959,0,0.149,0,0,304727,"release 1.3.1: make signoff in a fresh clone of ce61862 with no build folder, SIGNOFF PASS (33 passed, pending list empty; frozen holds via3 to met5, check-masks holds li1), every own check passes, base digest equal; --release SIGNOFF PASS"
signoff-16,release_1_3_1,15,gds,func-100,0.823,0,0.149,0,0,304727,"release 1.3.1: acq_decimator-100 SIGNOFF PASS (33 passed) in make signoff and with --release"
r13,hold_repair_2_0,15,gds,func-100,0.808,,0.041,,,,"release 1.3 (5e392db) rebuilt in a fresh clone with a ledger around each hold repair call; equal to release 1.3's base digest; hold cells 161 + 26 + 677 = 864; sign-off --only slack hold 0.14873 ns"
flow-20a,hold_repair_2_0,15,gds,func-100,0.738,0,0.068,14,,298050,"release 2.0 flow, hold below each stage's margin only: 4 hold cells; spares in 56 clusters; make clock-report fails (bank 3 SRAM pins)"
flow-20b,clock_balance_2_0,15,gds,func-100,0.797,0,0.069,19,,,"spare covering by the smallest circle (55 clusters), branch charge with the other branches on target; routed SRAM pins of banks 6 and 7 0.199 ns off, make clock-report fails"
flow-20c,clock_balance_2_0,15,cts,,,,,,,,"per-pin route offsets in the branch search moved whole branches off the target; dropped"
flow-20d,clock_balance_2_0,15,gds,func-100,0.848,0,0.077,,,,"one SRAM pin delay cell chosen on the trial route; bank 3 clk0 0.158 ns off routed, make clock-report fails"
flow-20e,clock_balance_2_0,15,gds,func-100,0.735,0,0.069,,,,"delay cells chosen twice on new trial routes; routed 0.122 ns, tree stage 0.169 ns (make clock-report-cts fails)"
flow-20f,clock_balance_2_0,15,gds,func-100,0.875,0,0.067,,,,"delay cells chosen once on the trial route and the placement estimate; SRAM pins 0.142 ns at the tree stage, 0.124 ns routed; hold cells 4 + 0 + 1"
seed-2-20,clock_balance_2_0,15,cts,func,,,,,,,"release 2.0 flow on placement seed 2 to the tree stage: mean 2.154 ns, spread 0.093 ns, SRAM pins 0.073 ns"
seed-3-20,clock_balance_2_0,15,cts,func,,,,,,,"release 2.0 flow on placement seed 3 to the tree stage: mean 2.109 ns, spread 0.182 ns, SRAM pins 0.097 ns"
signoff-17,release_2_0,15,gds,func,4.019,0,0.044,0,0,296163,"release 2.0: make signoff SIGNOFF_FLAGS=--record in a fresh clone of 0d57ae7 with no build folder, 53 min 24 s: SIGNOFF PASS (31 passed; N/A frozen, levels, record), every own check passes, check-base equal (second fresh build)"
signoff-17,release_2_0,15,gds,func-100,0.886,0,0.044,0,0,296163,"release 2.0: acq_decimator-100 SIGNOFF PASS (31 passed; N/A frozen, levels, record) in make signoff --record"
signoff-18,release_2_0,15,gds,func,4.019,0,0.044,0,0,296163,"release 2.0: make signoff in a fresh clone of 8f5175a with no build folder, 28 min 50 s: SIGNOFF PASS (32 passed; N/A frozen, levels), record 17 of 17 against signoff-17, every own check passes, check-base equal (third fresh build); --release SIGNOFF PASS (32 passed), 19 min 25 s"
signoff-18,release_2_0,15,gds,func-100,0.886,0,0.044,0,0,296163,"release 2.0: acq_decimator-100 SIGNOFF PASS (32 passed) in make signoff and with --release"
ci-20a,release_2_0,15,place,,,,,,,,"CI on cb0a888: 8 passed, 1 failed (model check: the reference model kept REVISION 0x0000_0101)"
ci-20b,release_2_0,15,place,,,,,,,,"CI on 527c201: 9 passed, 0 failed, 403 s"
flow-30r,clock_tree_3_0,15,gds,func,,,,,,,"first release 3.0 build to GDS: mean insertion 2.132 ns, spread 0.195 ns, tree slew 0.361 ns at ss; make clock-report fails, banks 2, 6 and 7 clk1 up to 0.183 ns off their registers"
flow-30w,clock_tree_3_0,15,gds,func-100,0.642,0,0.050,,,,"SRAM feed and late-pin charge: every clock report figure passes (mean 2.145, spread 0.162, SRAM pin 0.127, slew 0.350 ns); 28 hold cells; power 81.775 and 95.372 mW, 100 MHz over the target by 0.194 mW"
flow-30x1,power_3_0,15,gds,func-100,0.724,0,0.053,,,,"sdlclkp_2 SRAM gates and lighter taps: 95.371 mW; sign-off clocks fail (clock_skew 0.553 ns); rejected"
flow-30x2,power_3_0,15,gds,func-100,0.692,0,0.075,,,300150,"release 3.0's hold margins with the 3.2 ns tree setup margin: 95.393 mW, cell area over 298,000 um2; 16 hold cells"
flow-30x3,power_3_0,15,gds,func-100,0.685,0,0.068,,,293426,"tree setup margin 2.0 ns: 94.757 and 81.31 mW; 13 hold cells; views and digest written from this build"
signoff-19,release_3_0,15,gds,func,3.690,0,0.068,0,0,293426,"release 3.0: make signoff --record in a fresh clone of 8b13943, 47 min 33 s: SIGNOFF PASS (31 passed; N/A frozen, levels, record), every own check passes, check-base equal (first fresh build)"
signoff-19,release_3_0,15,gds,func-100,0.685,0,0.068,0,0,293426,"release 3.0: acq_decimator-100 SIGNOFF PASS (31 passed; N/A frozen, levels, record)"
ci-30a,release_3_0,15,place,,,,,,,,"CI on 8b13943: 9 passed, 0 failed, 370 s"
flow-30x4,clock_tree_3_0,15,cts,,,,,,,,"late SRAM pins charged 100 ps in the tap choice: the same taps as the release build (bank 7 clk0 on a split net, 0.078 ns late when hung); stopped"
signoff-20,release_3_0,15,gds,func,3.690,0,0.068,0,0,293426,"release 3.0: make signoff in a fresh clone of 360fb8b with no build folder, 27 min 13 s: SIGNOFF PASS (32 passed; N/A frozen, levels), record 17 of 17 against signoff-19, every own check passes, check-base equal (second fresh build); --release SIGNOFF PASS (32 passed), 18 min 35 s"
signoff-20,release_3_0,15,gds,func-100,0.685,0,0.068,0,0,293426,"release 3.0: acq_decimator-100 SIGNOFF PASS (32 passed) in make signoff and with --release"
ci-30b,release_3_0,15,place,,,,,,,,"CI on 672fd8e: 9 passed, 0 failed, 362 s"
flow-40a,compact_floorplan_4_0,15,gds,,,,,,,,"release 3.0 rebuilt from the parameterized flow (4de2351), 3 min 51 s: check-base equal"
pl-40c1,compact_floorplan_4_0,15,place,func,3.446,0,,5,,,"first placement of the derivative: 60.20% at the floorplan, 61.07% placed; trial route 5 edges over the router's capacity, none short of tracks; 127 acq_clk registers in the south channel"
pl-40c-d65,compact_floorplan_4_0,15,place,,,,,447,,,"placement density 0.65: 137 registers outside the spine, tightest area 106%; dropped"
pl-40c-sb1,compact_floorplan_4_0,15,place,func,2.891,0,,664,,,"soft blockages over both outer channels: registers back in the spine, APB wires crowd the channel between banks 5 and 6 (122%); dropped"
cts-40c2,compact_clock_4_0,15,cts,,,,,,,,"trial route stopped (GRT-0116); with it allowed over capacity, centre branches frozen by 0.365 ns on a branch net reaching the south channel"
cts-40c3,compact_clock_4_0,15,cts,,,,,,,,"south channel registers as a branch on trunk net 1: trunk 1 at 0.45 pF, no branch moved"
cts-40c4,compact_clock_4_0,15,cts,,,,,,,,"south branch on the feed: feed slew 0.457 ns, SRAM pins 0.75 ns off"
cts-40c6,compact_clock_4_0,15,cts,,,,,,,,"south driver at the channel mouth, root buffers on branch nets over the aim: trunk 1 slew 0.357 ns froze the centre branches"
flow-40c7,compact_clock_4_0,15,gds,func,3.670,0,0.085,559,0,288990,"south branch a buffer on trunk net 2: routed mean 2.403 ns, spread 0.504 ns, SRAM clk1 pins up to 0.34 ns off; signoff-40c7 power 81.283 mW (the build was rewritten under its later checks)"
flow-40c10,compact_clock_4_0,15,gds,,,,,90,,,"centre east on trunk net 2, gates on trunk net 1, stronger delay cells: routed mean 2.423 ns, spread 0.389 ns, banks 1 and 5 clk1 0.18 ns off"
flow-40c11,compact_clock_4_0,15,gds,func,3.415,0,0.090,953,0,288320,"centre west on trunk net 2 too: routed mean 2.337 ns, spread 0.298 ns, SRAM pins 0.123 ns, slew 0.394 ns; signoff-40c11 29 passed, electrical failed (3 pins 1.056 to 1.065 ns at ss), power 81.07 mW"
flow-40x1,compact_clock_4_0,15,gds,,,,,568,,288618,"GPL_KEEP_OVERFLOW 0 (no timing-driven buffers kept): 1,951 repair buffers instead, area unchanged; dropped"
flow-40c12,compact_clock_4_0,15,gds,,,,,479,,,"20% slew margin on every repair, sample hold extra 0.085 ns: 0.423 ns at a FIFO gate root, 202 hold cells; dropped"
flow-40c13,compact_clock_4_0,15,gds,,,,,145,,,"slew aim 0.27 ns: west branch 0.5 ns early, SRAM pin 0.36 ns off on the trial route; dropped"
flow-40c14,compact_clock_4_0,15,gds,func,3.428,0,0.065,480,0,288230,"ECO slew limit 0.90 ns, margins of flow-40c11: signoff-40c14 30 passed (rebuilt and record open); global-route hold gap 0.051 ns over its 0.045 ns margin"
flow-40b2,compact_floorplan_4_0,15,gds,,,,,24,,,"release 3.0 rebuilt from the flow of aeec0f9, 5 min 47 s: check-base equal"
flow-40c15,compact_clock_4_0,15,gds,func,3.419,0,0.081,84,,,"margins of two builds (0.085, 0.055, 0.040 ns): 17 hold cells, slew 0.398 ns, SRAM pins 0.111 ns routed and 0.145 ns at the tree stage, mean 2.329 ns, spread 0.295 ns; views of f062140"
signoff-21,release_4_0,15,gds,func,3.690,0,0.068,24,0,293426,"release 4.0: make signoff SIGNOFF_FLAGS=--record in a fresh clone of f062140 with no build folder, 65 min 58 s: acq_decimator SIGNOFF PASS (31 passed; N/A frozen, levels, record), every own check passes on both layouts, check-base equal on both"
signoff-21,release_4_0,15,gds,func-100,0.685,0,0.068,24,0,293426,"release 4.0: acq_decimator-100 SIGNOFF PASS (31 passed)"
signoff-21,release_4_0,15,gds,func-compact,3.428,0,0.078,84,0,288274,"release 4.0: acq_decimator-compact SIGNOFF PASS (31 passed); power 81.098 mW, clock_skew 0.294 ns, port_skew 0.135 ns; second fresh build equal to the committed digest"
signoff-22,release_4_0,15,gds,,,,,,,,"release 4.0: signoff run --release of the three configurations on signoff-21's build after 360db07, side by side at 5 threads, 23 min 38 s: SIGNOFF PASS (32 passed each; N/A frozen, levels), record 17 of 17"
ci-40a,release_4_0,15,place,,,,,,,,"CI on f4fa8aa: 13 passed, 0 failed, 464 s (both layouts through placement, equivalence, early sign-off, self-tests)"
flow-41a,compact_clock_4_1,15,gds,func,,,,84,,,"release 4.0's derivative rebuilt from the floorplan with logging only (3fec9d5's balance): check-base equal; branch table of the run record, trial route 0.13 to 0.33 ns over the routed branches"
flow-41b,compact_clock_4_1,15,gds,,,,,,,,"release 3.0 rebuilt on 3fec9d5's flow: check-base equal, 4 min 17 s"
cts-41c1,compact_clock_4_1,15,cts,,,,,,,,"flow-41a's offsets: spread 0.201 ns at the tree stage, bank 0 clk1 0.162 ns off; five FIFO gates resized after the balance"
cts-41c2,compact_clock_4_1,15,cts,,,,,,,,"second gate choice: stopped, ODB-0368 on a kept root"
cts-41c3,compact_clock_4_1,15,cts,,,,,,,,"second gate choice: the repair took the same gates to sdlclkp_2 again"
cts-41c4,compact_clock_4_1,15,cts,,,,,,,,"gate settings within the slew aim: gate trees 2.294 to 2.390 ns, spread 0.138 ns; bank 0 clk1 0.162 ns off"
cts-41c5,compact_clock_4_1,15,cts,,,,,,,,"gate and tap sizes with the pins' delay cells: calibrated spread 0.189 ns, bank 0 clk1 0.158 ns"
cts-41c6,compact_clock_4_1,15,cts,,,,,,,,"target at the gates branch's fastest: west 2.348 or 2.516 ns against 2.420, calibrated spread 0.204 ns"
cts-41c7,compact_clock_4_1,15,cts,,,,,,,,"plain sizes 12 and 6 for branch drivers: calibrated spread 0.146 ns, mean 2.309 ns, SRAM pins within 0.105 ns"
flow-41c7,compact_clock_4_1,15,gds,func,3.466,0,0.076,938,,,"cts-41c7 routed: mean 2.313 ns, spread 0.203 ns; calibration (second build): south 0.169, centre_east 0.129 ns; hold gaps 0.075, 0.041, 0.038 ns"
flow-41c,compact_clock_4_1,15,gds,,,,,,,,"release 3.0 rebuilt with the new layout settings empty: check-base equal; read-41a on its layout"
flow-41d,compact_clock_4_1,15,gds,,,,,,,,"release 3.0 rebuilt on 83d5a2e's flow at 4 threads: check-base equal"
cts-41c8,compact_clock_4_1,15,cts,,,,,,,,"mean offsets of flow-41a and flow-41c7: calibrated spread 0.136 ns; bank 0 clk1 0.184, bank 4 clk1 0.162 ns off"
cts-41c9,compact_clock_4_1,15,cts,,,,,,,,"paired delay cells, issue cell chosen again: bank 0 clk1 0.048 ns; bank 4 clk1 0.162 ns late"
flow-41e,compact_clock_4_1,15,gds,,,,,,,,"release 3.0 rebuilt with paired delay cells and the second issue pass in the flow: check-base equal"
cts-41c10,compact_clock_4_1,15,cts,,,,,,,,"calibrated balance before the gates hang, midpoint hang: SRAM pins within 0.127 ns; south 0.046 ns late"
cts-41c11,compact_clock_4_1,15,cts,,,,,,,,"plain sizes 16 and 8 as well: branches 2.386 to 2.427 ns, calibrated spread 0.150 ns, SRAM pins within 0.080 ns"
flow-41f,compact_clock_4_1,15,gds,,,,,,,,"release 3.0 rebuilt on aae5225's flow at 4 threads: check-base equal"
flow-41c11,compact_clock_4_1,15,gds,func,3.458,0,0.077,89,0,288774,"cts-41c11 routed: mean 2.293, spread 0.163 ns, clock_skew 0.163, port_skew 0.038 ns (signoff run: 30 passed, rebuilt and record open before views); hold gaps 0.084, 0.042, 0.033 ns"
flow-41c12,compact_clock_4_1,15,gds,func,3.419,0,0.077,476,0,288158,"release build: margins 0.085, 0.045, 0.040 ns, sample extra 0.045; mean 2.288, spread 0.160, clock_skew 0.160, port_skew 0.038 ns; 6 hold cells; signoff run SIGNOFF PASS (32 passed); views of e28752e"
read-41a,compact_clock_4_1,15,gds,,,,,,,,"make read-path-report on release 3.0's layout (flow-41c): worst half-cycle read 3.690 ns at 75 MHz, 2.023 ns at 100 MHz, bank 5"
read-41b,compact_clock_4_1,15,gds,,,,,,,,"make read-path-report on flow-41c12: worst half-cycle read 3.921 ns at 75 MHz, bank 5"
signoff-23,release_4_1,15,gds,func,3.690,0,0.068,24,0,293426,"release 4.1: make signoff SIGNOFF_FLAGS=--record in a fresh clone of e28752e with no build folder, 74 min 0 s: acq_decimator SIGNOFF PASS (31 passed; N/A frozen, levels, record), every own check passes on both layouts, check-base equal on both"
signoff-23,release_4_1,15,gds,func-100,0.685,0,0.068,24,0,293426,"release 4.1: acq_decimator-100 SIGNOFF PASS (31 passed)"
signoff-23,release_4_1,15,gds,func-compact,3.419,0,0.077,476,0,288158,"release 4.1: acq_decimator-compact SIGNOFF PASS (31 passed); clock_skew 0.160 ns, port_skew 0.038 ns, mean 2.288 ns, power 81.093 mW; second fresh build equal to the committed digest"
signoff-24,release_4_1,15,gds,,,,,,,,"release 4.1: signoff run --release of the three configurations on signoff-23's build after f61e1de, side by side at 5 threads, 20 min 49 s: SIGNOFF PASS (32 passed each; N/A frozen, levels), record 17 of 17"
ci-41a,release_4_1,15,place,,,,,,,,"CI on 6ee9276: 13 passed, 0 failed, 494 s (both layouts through placement, equivalence, early sign-off, self-tests)"
review-50a,release_5_0,15,rtl,,,,,,,,"review bench on release 3.0's apb_regs.sv at 13.333 and 10 ns: trigger_reset 15 (16) of 64 releases show the running capture, trigger_pclk_stop 8 of 15 placements, held_read 265 errors; presetn_waits passes"
review-50b,release_5_0,15,rtl,,,,,,,,"review bench on release 5.0's apb_regs.sv at both periods: drop_reset, trigger_reset, trigger_pclk_stop, held_read, presetn_waits pass; locked bench 12 of 12"
flow-50a,release_5_0,15,gds,func-100,0.692,0,,,0,,"release 3.0's layout on the 5.0 RTL with the 4.1 flow: spread 0.398 ns, tree slew 0.475 ns, bank 3 clk0 off its registers (clock report fails)"
flow-50b,release_5_0,15,gds,func,3.451,0,,,0,,"derivative on the 5.0 RTL with the 4.1 flow: spread 0.333 ns, tree slew 0.445 ns (clock report fails)"
cts-50b1,release_5_0,15,cts,,,,,,,,"derivative, tree builder clusters of 24: tree slew 0.652 ns"
cts-50b2,release_5_0,15,cts,,,,,,,,"derivative, tree builder clusters of 20: tree slew 0.458 ns"
cts-50b3,release_5_0,15,cts,,,,,,,,"derivative, 250 um between tree buffers: tree slew 0.425 ns"
flow-50b4,release_5_0,15,gds,,,,,,0,,"derivative, slew repair to convergence: routed spread 0.206 ns, slew 0.355 ns, mean 2.421 ns; clock report passes"
cts-50b5,release_5_0,15,cts,,,,,,,,"derivative, flow-50b4 with the gate fallback over the aim: calibrated spread 0.274 ns (not routed)"
cts-50a1,release_5_0,15,cts,,,,,,,,"release 3.0, slew repair to convergence: spread 0.268 ns, slew 0.339 ns, banks 3, 4 and 7 off their registers"
flow-50a2,release_5_0,15,gds,,,,,,0,,"release 3.0, SRAM taps of any branch: routed spread 0.423 ns, four clk1 pins off; make clock-calibration gives release 3.0's offsets"
flow-50a3,release_5_0,15,gds,,,,,,0,,"release 3.0, calibrated on flow-50a2, stronger delay cells, gate pads: routed spread 0.295 ns, banks 0 and 7 clk1 off"
flow-50a4,release_5_0,15,gds,,,,,,0,,"release 3.0, flow-50a3 with the derivative's balance settings: routed spread 0.254 ns, bank 7 clk1 0.261 ns off"
flow-50a5,release_5_0,15,gds,func-100,0.632,0,0.041,,0,295973,"release 3.0, feeds of any branch: routed spread 0.204 ns, slew 0.392 ns; signoff run acq_decimator-100 fails electrical only (three pins at 1.109 ns on bank 5's clk1 gate enable)"
flow-50b6,release_5_0,15,gds,,,,,,0,,"derivative, gate pads and flow-50b4's offsets: routed spread 0.312 ns"
flow-50b7,release_5_0,15,gds,func,3.412,0,0.070,,0,288118,"derivative, gate pads on 4.1's offsets: routed spread 0.197 ns, slew 0.340 ns; signoff run fails port_buffers only (drain_ready)"
flow-50a6,release_5_0,15,gds,func-100,,,,,0,,"release 3.0, ECO slew repair to 0.90 ns: clock report passes (spread 0.204 ns); views and base digest committed (f151564)"
flow-50b8,release_5_0,15,gds,,,,,,0,,"derivative, every input port buffer dont_touch: drain_ready still unbuffered, 65 hold cells at the tree stage (over 50)"
flow-50b9,release_5_0,15,gds,,,,,,0,,"derivative, drain_ready buffer put back after global placement: spread 0.439 ns, 106 hold cells"
flow-50b10,release_5_0,15,gds,func,3.307,0,0.077,,0,,"derivative, drain_ready buffer put back in the ECO round: equal to flow-50b7 up to the ECO, spread 0.197 ns, 1 hold cell; views committed (2af7e95)"
flow-50a7,release_5_0,15,gds,,,,,,0,,"release 3.0 on dfb98f7: base digest equal to flow-50a6's"
read-50a,release_5_0,15,gds,,,,,,,,"make read-path-report on flow-50a7: worst half-cycle read 3.928 ns at 75 MHz, 2.262 ns at 100 MHz (bank 5)"
read-50b,release_5_0,15,gds,,,,,,,,"make read-path-report on flow-50b10: worst half-cycle read 4.159 ns (bank 1)"
signoff-25,release_5_0,15,gds,func,3.927,0,0.041,,0,295979,"release 5.0: make signoff SIGNOFF_FLAGS=--record in a fresh clone of 2af7e95 with no build folder, 43 min 29 s: acq_decimator SIGNOFF PASS (31 passed; N/A frozen, levels, record), every own check passes on both layouts, check-base equal on both"
signoff-25,release_5_0,15,gds,func-100,0.631,0,0.041,,0,295979,"release 5.0: acq_decimator-100 SIGNOFF PASS (31 passed); clock_skew 0.204 ns, port_skew 0.097 ns, mean 2.441 ns, power 81.798 / 95.390 mW"
signoff-25,release_5_0,15,gds,func-compact,3.340,0,0.070,,0,288133,"release 5.0: acq_decimator-compact SIGNOFF PASS (31 passed); clock_skew 0.197 ns, port_skew 0.083 ns, mean 2.458 ns, power 80.971 mW; second fresh build equal to the committed digest"
signoff-26,release_5_0,15,gds,,,,,,,,"release 5.0: signoff run --release of the three configurations on signoff-25's build after e0f2cf5, side by side at 5 threads, 13 min 19 s: SIGNOFF PASS (32 passed each; N/A frozen, levels), record 17 of 17"
ci-50a,release_5_0,15,place,,,,,,,,"CI on a5730e8: 13 passed, 0 failed, 350 s (function checks, both layouts through placement, equivalence, early sign-off, self-tests)"
check-51a,release_5_1,15,gds,,,,,,,,"make clock-report (new mean bar) on release 5.0's layout of release 3.0 (signoff-25's build): FAIL acq_clk mean insertion 2.441 ns over the bar of 2.200 ns"
check-51b,release_5_1,15,gds,,,,,,,,"make clock-report on release 5.0's derivative (signoff-25's build): FAIL acq_clk mean insertion 2.458 ns over the bar of 2.200 ns"
check-51c,release_5_1,15,gds,,,,,,,,"signoff run signoff/acq_decimator.toml --only clocks,goals on release 5.0's layout with the port_skew_ns goal: fail port_skew_ns 0.096658 (at most 0.084)"
cts-51a1,release_5_1,15,cts,,,,,,,,"release 3.0, size-4 SRAM feeds (4 threads): target after hanging 2.577 -> 2.417 ns (east), SRAM pin 0.249 ns (fail)"
cts-51b1,release_5_1,15,cts,,,,,,,,"derivative, size-4 SRAM feeds (4 threads): target 2.600 ns (centre-east, four clkbuf_16 on its branch net)"
cts-51a2,release_5_1,15,cts,,,,,,,,"release 3.0, no gate on a branch net, first level of the latest gate tree (4 threads): gate target 2.459 -> 2.368 ns, calibrated mean 2.319 ns, bank 7 clk1 0.211 ns (fail)"
cts-51b2,release_5_1,15,cts,,,,,,,,"derivative, the same (4 threads): gate target 2.419 -> 2.293 ns, target 2.575 ns (three clkinv_16 taps on one centre-east net)"
cts-51b3,release_5_1,15,cts,,,,,,,,"derivative, inverter taps of size 4 or 8, trunk and feed-net taps: target 2.486 ns, SRAM pin 0.107 ns; the 3.0 run stopped on a fault of the first twin code"
cts-51a4,release_5_1,15,cts,,,,,,,,"release 3.0, twins for every branch net over the aim: east 2.509 -> 2.223 ns, feed 0.388 ns froze west and gates"
cts-51b4,release_5_1,15,cts,,,,,,,,"derivative, the same: west frozen at 1.96 ns, bank 4 clk1 0.203 ns (fail)"
flow-51a5,release_5_1,15,gds,,,,,,0,,"release 3.0, no twin on the feed net: routed mean 2.194, spread 0.228 ns, bank 7 clk0 0.181 ns, port_skew_ns 0.142 ns (fail)"
cts-51b5,release_5_1,15,cts,,,,,,,,"derivative, the same: a twin net at 0.309 ns froze drain 0.3 ns early, bank 3 clk0 0.162 ns (fail)"
cts-51b6,release_5_1,15,cts,,,,,,,,"derivative, all buffer branches merged into one inverter: second trunk net 0.504 ns (stopped)"
cts-51a7,release_5_1,15,cts,,,,,,,,"release 3.0, only the latest branch loses its root: east 2.509 -> 2.408 ns"
cts-51a8,release_5_1,15,cts,,,,,,,,"release 3.0, latest branch sheds root and copies with twins: east 2.509 -> 2.291 ns, calibrated mean 2.200, spread 0.140 ns (pass)"
cts-51b8,release_5_1,15,cts,,,,,,,,"derivative, the same: centre-east 2.494 -> 2.141, drain 2.454 -> 2.254, centre-west 2.437 -> 2.320 ns; bank 3 clk0 0.162 ns (fail)"
cts-51a9,release_5_1,15,cts,,,,,,,,"release 3.0, a delay buffer beside each twin: bank 7 clk0 0.196 ns (fail)"
cts-51b9,release_5_1,15,cts,,,,,,,,"derivative, the same: bank 3 clk0 0.19 ns (fail)"
cts-51a10,release_5_1,15,cts,,,,,,,,"release 3.0, late pins hang again: pass"
cts-51b10,release_5_1,15,cts,,,,,,,,"derivative, the same: worst pin 0.088 ns, calibrated spread 0.247 ns (drain 0.146 ns within)"
cts-51b11,release_5_1,15,cts,,,,,,,,"derivative, twins as branches of their own: second trunk net over the aim, eight clk1 pins off (fail); withdrawn"
flow-51a12,release_5_1,15,gds,,,,,,0,,"release 3.0, twins and driver trimmed to the branch mean: routed mean 2.205, spread 0.168, port_skew_ns 0.067 ns"
flow-51b12,release_5_1,15,gds,,,,,,0,,"derivative, the same: routed mean 2.323, spread 0.210, port_skew_ns 0.136 ns"
cts-51a13,release_5_1,15,cts,,,,,,,,"both, fastest setting over driver sizes 16, 12, 8: no change; withdrawn"
flow-51a14,release_5_1,15,gds,,,,,,0,,"release 3.0, lead 50 ps, offsets of flow-51a12: routed mean 2.192, spread 0.198, clock_skew_ns 0.199, port_skew_ns 0.073 ns"
flow-51b14,release_5_1,15,gds,,,,,,0,,"derivative, lead 50 ps, offsets of flow-51b12: routed mean 2.200, spread 0.321 ns (drain 0.12 ns early)"
flow-51a15,release_5_1,15,gds,,,,,,0,,"release 3.0, offsets the mean of two builds, twin trims on the buffer's own net: routed mean 2.209 ns (over)"
flow-51b15,release_5_1,15,gds,,,,,,0,,"derivative, the same: routed mean 2.226, spread 0.202 ns, bank 7 clk1 0.163 ns (fail)"
flow-51a16,release_5_1,15,gds,,,,,,0,,"release 3.0, offsets the mean of flow-51a14 and flow-51a15: routed mean 2.191, spread 0.208, clock_skew_ns 0.209, port_skew_ns 0.073 ns (pass)"
cts-51b16,release_5_1,15,cts,,,,,,,,"derivative, all levels of the latest gate tree sized: that tree 0.11 ns later; withdrawn"
flow-51b17,release_5_1,15,gds,,,,,,0,,"derivative, offsets the mean of flow-51b14 and flow-51b15: routed mean 2.320, spread 0.350 ns"
flow-51a18,release_5_1,15,gds,,,,,,,,"both, first hanging without trunk taps: read issue registers 0.34 ns from the bank ports; withdrawn"
flow-51a19,release_5_1,15,gds,,,,,,0,,"release 3.0, late-pin limit 0.10 ns: routed mean 2.189, spread 0.215, clock_skew_ns 0.216 ns (over 0.212)"
flow-51b19,release_5_1,15,gds,,,,,,0,,"derivative, limit 0.10 ns, offsets of flow-51b12 and flow-51b14: routed mean 2.226, spread 0.185, port_skew_ns 0.117 ns (fail)"
flow-51a20,release_5_1,15,gds,,,,,,0,,"release 3.0, lead 40 ps: routed mean 2.202 ns (over)"
flow-51b21,release_5_1,15,gds,,,,,,0,,"derivative, port registers trimmed: routed mean 2.226, clock_skew_ns 0.203, port_skew_ns 0.078 ns (pass)"
cts-51a22,release_5_1,15,cts,,,,,,,,"both, early leaves take a delay cell: no cell fits on release 3.0, overshoot on the derivative; withdrawn"
flow-51a23,release_5_1,15,gds,,,,,,0,,"both, early leaves take a smaller size: release 3.0 routed mean 2.206 ns, derivative port registers 0.109 ns early; withdrawn"
flow-51a24,release_5_1,15,gds,,,,,,0,,"release 3.0, late-pin limit per layout (0.12 ns): equal to flow-51a16"
flow-51a25,release_5_1,15,gds,func,3.932,0,0.097,,0,295418,"release 3.0, release build (9f427d1's flow): mean 2.191, spread 0.208 ns; views, spares and digest committed"
flow-51b25,release_5_1,15,gds,func,3.225,0,0.097,,0,287781,"derivative, release build: mean 2.226 (open), spread 0.203 ns; views, spares and digest committed"
flow-51a26,release_5_1,15,gds,,,,,,0,,"release 3.0 on the refactored flow: DEF equal to flow-51a25"
flow-51b26,release_5_1,15,gds,,,,,,0,,"derivative on the refactored flow: DEF equal to flow-51b25"
ci-51a,release_5_1,15,place,,,,,,,,"CI on 9f427d1: 13 passed, 0 failed, 435 s (function checks, both layouts through placement, equivalence, early sign-off, self-tests)"
signoff-27,release_5_1,15,gds,func,3.932,0,0.097,,0,295418,"release 5.1: make signoff SIGNOFF_FLAGS=--record in a fresh clone of 9f427d1 with no build folder, empty HOME, 57 min 19 s: acq_decimator SIGNOFF PASS (31 passed; N/A frozen, levels, record), every own check passed; mean 2.191 ns, clock_skew 0.209 ns, port_skew 0.073 ns, power 81.607 mW"
signoff-27,release_5_1,15,gds,func-100,0.778,0,0.097,,0,295418,"release 5.1: acq_decimator-100 SIGNOFF PASS (31 passed); power 95.136 mW"
signoff-27,release_5_1,15,gds,func-compact,3.225,0,0.097,,0,287781,"release 5.1: acq_decimator-compact SIGNOFF PASS (31 passed); mean 2.226 ns (open), clock_skew 0.203 ns, port_skew 0.078 ns, power 80.777 mW; second fresh build equal to the committed digests"
signoff-28,release_5_1,15,gds,,,,,,,,"release 5.1: signoff run --release of the three configurations on signoff-27's build after 42d34f4, side by side at 5 threads, 13 min 29 s: SIGNOFF PASS (32 passed each; N/A frozen, levels), record 17 of 17"
ci-51b,release_5_1,15,place,,,,,,,,"CI on e2d9601 (release 5.1's documents): 13 passed, 0 failed, 268 s"

run,commit,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cell_area_um2,utilization_pct,timing
first_floorplan,2002c6a,floorplan,,,,,,,,report not kept; about 1500 barred cells after the floorplan's sizing
cells_to_avoid_late,2cf9b73,floorplan,,,,,,5803,55,rerun with the cells to avoid set after sizing; 0 barred cells
first_placement,97d4d80,place,,,,,,,,report not kept
placement_loops,120a562,place,0.025,0,0.016,,,6058,57,flow; SS; ideal clocks
hold_margin_20,2cf9b73,cts,0.060,0,0.020,,,6689,61,flow; SS; 6486 hold buffers
hold_margin_10,120a562,cts,0.050,0,0.010,,,6375,59,flow; SS; 2527 hold buffers
pins_off_track,2cf9b73,route,0.063,0,0.001,3,444,6499,60,flow; SS; extracted; 444 router markers
full1,e1418c9,finish,0.023,0,0.002,,37,6352,59.3,sign-off; 3 corners; FAIL (drc; ir 3.77%; port_buffers; equiv; rtl)
layout2,120a562,finish,0.074,0,0.007,1,0,6381,59.5,sign-off --only; 3 corners; ir 1.05%; 12 checks pass
whole_signoff,120a562,finish,0.074,0,0.007,1,0,6381,59.5,sign-off; 2 modes x 3 corners; PASS
reset_ready_fixed_pins,5ebbe20,finish,0.024,0,0.008,,0,6387,59.5,sign-off; 2 modes x 3 corners; PASS
four_state_start,3863886,synth,,,,,,6673,,make synth before and after: netlist byte-identical; make bench-random-start 30 of 30 pass (all 30 failed before)
setup_margin_50,e7449a5,finish,0.0745,0,0.0089,,,,,sign-off --only slack; SS and FF; the repair keeps 50 ps of setup slack in hand (5ebbe20 read 0.024)
mutant_survivors,5ac35d5,bench,,,,,,,,sign-off --only mutants; 29 of 30 and 19 of 20 caught; survivors 22 and 97 change no port (design review)
hold_and_loops,e7449a5,finish,0.0745,0,0.0089,,0,6357,59.3,sign-off (whole; record fails until renewed); make paths: loops +177.1 and +162.9 ps at SS; hold by class at FF
closure_signoff,a5788e1,finish,0.0745,0,0.0089,,0,6357,59.3,make signoff from a clean checkout with --record; SIGNOFF PASS 30 passed; CHECKS PASS; 22 min 44 s
release_1_0,a5788e1,finish,0.0745,0,0.0089,,0,6357,59.3,sign-off --release after make signoff in the same clean checkout; SIGNOFF PASS 31 passed; make handoff HANDOFF CHECK PASS
slice_physical_checks,ef32b7f,finish,,,,0,0,,,make -f slice/slice.mk checks and check-cases; pins and route and straps pass; the release 1.0 abstract gives 104 M9 shorts with all 26 straps on the blockage
slice_timing,85ebe44,finish,,,0.0225,0,0,,,make -f slice/slice.mk timing timing-check hold-repair; flat hold at FF 22.5 ps worst over 1014 boundary paths; models at most 1.11 ps optimistic; spine 20.9 ps early at SS; repair adds nothing
release_1_1,85ebe44,finish,0.0745,0,0.0089,,0,6357,59.3,clean checkout: make signoff --record SIGNOFF PASS 30 passed (20 min 3 s); --release SIGNOFF PASS 31 passed; make handoff HANDOFF CHECK PASS 83 items; make slice SLICE TRIAL PASS
g1000_reading,ae30332,finish,-0.1015,-13.05,0.0089,,,6357,59.3,release 1.1 layout under the grade's constraints (signoff --only timing); 279 of 17745 endpoints miss at SS; adder a ripple chain of 16 FAx1
g1000_run1,ae30332,finish,0.0667,0,0.0089,,0,6452,60.0,synthesis at the grade's clock and nothing else; signoff --only slack and clocks; port registers within 10.1 ps of the mean; global route left 2 gcell edges over the adjusted capacity with free tracks
g1000_signoff,82b638b,finish,0.0667,0,0.0089,,0,6452,60.0,make signoff-g1000 --record SIGNOFF PASS 31 passed (26 min 54 s); CHECKS PASS; hand-off check pass; slice-g1000 SLICE TRIAL PASS
g1000_power_vt,040ddcd,finish,,,,,,,,studies: power at SS 59.74 mW (base 53.27); leakage at SS 1.101 mW (base 1.019); IR with scaled SRAM power 1.17%; SLVT 4.39% (base 3.71%)
release_1_2,c14be8c,finish,0.0667,0,0.0089,,0,6452,60.0,clean checkout: make signoff SIGNOFF PASS rcb (figures of 1.1); make signoff-g1000 --record SIGNOFF PASS rcb-g1000 31 passed; --release PASS both (31 and 32 passed); handoff both HANDOFF CHECK PASS; slice-g1000 SLICE TRIAL PASS
spares_first_layout,95da89a,finish,,,,,,,,first layouts with spare cells: post_cts stopped on a spare flop's clock pin with no clock; spare flops on nets into clock gates clocked at 154 ps against 220 ps and skew 117.7 ps; both mended before any sign-off
spares_grade_wrong_netlist,5c226b9,finish,-0.0945,-15.87,,,,,,the grade laid out from the base netlist by a flow call that named only its variant (signoff --only slack); 360 of 17745 endpoints missed; mended in 9c2cfe2 (the variant takes its own netlist)
release_1_3_base,a22fcaf,finish,0.0815,0,0.0045,,0,6484,60.2,clean checkout: make signoff --record SIGNOFF PASS rcb 31 passed (29 min); CHECKS PASS; --release PASS 32; 864 spares in 54 clusters; hand-off and slice PASS
release_1_3_grade,a22fcaf,finish,0.0730,0,0.0082,,0,6573,60.9,clean checkout: make signoff-g1000 --record SIGNOFF PASS rcb-g1000 31 passed (30 min); CHECKS PASS; --release PASS 32; 864 spares; hand-off and slice PASS
eco_trial_base,a22fcaf,eco,0.0815,0,0.0045,,0,6484,60.2,metal-only trial: 14 nets rerouted, no cell added, removed or moved; SIGNOFF PASS rcb-eco-trial 29 passed (with --record)
eco_trial_grade,a22fcaf,eco,0.0725,0,0.0082,,0,6573,60.9,metal-only trial: 13 nets rerouted, no cell added, removed or moved; SIGNOFF PASS rcb-g1000-eco-trial 29 passed (with --record)
a1_base,e5b0263,eco,0.0815,0,0.0045,,0,6484,60.2,metal revision A1 on A0's routed layout: 4 spares of c11, 10 nets rerouted, no cell added, removed or moved; make signoff-a1 --record SIGNOFF PASS rcb-a1 30 passed (18 min); CHECKS PASS; new logic +430.8 ps setup SS, +104.3 ps hold FF
a1_grade,e098928,eco,0.0730,0,0.0085,,0,6573,60.9,metal revision A1 of the grade: 4 spares of c11, 10 nets rerouted; make signoff-g1000-a1 --record: 29 passed, rebuilt failed (A1 spare map not yet committed; --only rebuilt then PASS); CHECKS PASS; new logic +247.9 ps setup SS, +108.6 ps hold FF
release_1_4_base,7f045c2,finish,0.0815,0,0.0045,,0,6484,60.2,clean checkout: make signoff --release part signoff-base SIGNOFF PASS rcb 32 passed (24 min); CHECKS PASS; A0 DEF equal to release 1.3's
release_1_4_base_a1,7f045c2,eco,0.0815,0,0.0045,,0,6484,60.2,clean checkout: part signoff-a1 SIGNOFF PASS rcb-a1 31 passed (23 min); HANDOFF CHECK PASS; GDS LAYERS PASS 10 layers; CHECKS PASS
release_1_4_grade,7f045c2,finish,0.0730,0,0.0082,,0,6573,60.9,clean checkout: part signoff-g1000 SIGNOFF PASS rcb-g1000 32 passed (26 min); CHECKS PASS; A0 DEF equal to release 1.3's
release_1_4_grade_a1,7f045c2,eco,0.0730,0,0.0085,,0,6573,60.9,clean checkout: part signoff-g1000-a1 SIGNOFF PASS rcb-g1000-a1 31 passed (28 min); HANDOFF CHECK PASS; GDS LAYERS PASS 10 layers; CHECKS PASS
l128_pass1,a4210a7,finish,0.0726,0,0.0081,,6,,,derivative rcb-l128 first full pass: SIGNOFF FAIL 27 passed; routing 6 M5 end-of-line markers at the upper data files' pin edges; record had no rows; power 100.44 mW at TT (files 88.70)
l128_pass2,-,finish,0.0722,0,0.0078,,9,,,working tree between a4210a7 and 58e11ff; files' clocks gated (ICGx1): power 59.93 mW; electrical slew 324.6 ps at three gates; routing 9 markers; upper files still off the row grid
l128_pass3,58e11ff,finish,0.0693,0,0.0078,,0,6666,,gates at ICGx3, upper files on a row boundary: SIGNOFF PASS rcb-l128 28 passed (--record); CHECKS PASS; HANDOFF CHECK PASS; RTL frozen; power 59.64 mW
rebuild_compare,58e11ff,finish,,,,,,,,make rebuild-compare: A0 and A1 of both designs from release 1.4 and from 58e11ff: BUILDS SAME 26 files
l128_signoff_target,e2ffc34,finish,0.0693,0,0.0078,,0,6666,,make signoff-l128 on the final tree: layout equal to the third pass's; SIGNOFF PASS rcb-l128 30 passed (rebuilt, record 20 of 20); CHECKS PASS; HANDOFF CHECK PASS; 18 min
l128_tree_rounds,dd2cb02,finish,0.0751,0,0.0070,,0,6586,59.44,"gated files measured and moved in rounds: skew 44.5 ps, insertion 280.8 ps at SS; tag read +145.5, data read +515.0 ps; SIGNOFF FAIL rcb-l128 only at rebuilt (spare map, pin table header); again SIGNOFF PASS 30 with --record at cde99c9"
l128_port_buffers,-,finish,0.0715,0,0.0087,,0,,59.56,"working tree between cde99c9 and 82091dc: input buffers at their pins, rounds as before; two files late (skew 47.1 ps, insertion 283.5 ps); SIGNOFF PASS 30 (--record); slice: l2_credit no longer optimistic"
l128_closing,bcb3a7e,finish,0.0770,0,0.0081,,0,6621,59.65,"gated files on the best of six measured nets: skew 37.2 ps, insertion 278.6 ps at SS; tag read +170.5, data read +510.6 ps; SIGNOFF PASS rcb-l128 30 passed (--record), die area goal 17759.42 um2; CHECKS PASS; HANDOFF CHECK PASS"
rebuild_compare_1_5,1b22d13,finish,,,,,,,,"make rebuild-compare: A0 and A1 of both designs from release 1.4 and from 1b22d13, which holds every flow change of the derivative's closure: BUILDS SAME 26 files"
release_1_5,9426f44,finish,0.0770,0,0.0081,,0,6621,59.65,"clean clone, make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS rcb 32, rcb-a1 31, rcb-g1000 32, rcb-g1000-a1 31, rcb-l128 31, each CHECKS PASS, nothing pending, record 20 of 20; A0 and A1 DEFs equal release 1.4's; rcb-l128's DEF equal the closing run's; 127 min (figures of rcb-l128)"
b0_first,f99bc70,finish,0.0703,0,0.0075,,0,6472,60.1,"stepping B0 of the base, first layout: SIGNOFF PASS rcb-b0 30 passed (--record), power 42.35 mW (goal 45.0); loops +137.7/+127.1 ps, tag read +169.9 ps; 12 gate enables worst +351.4 ps setup, +108.9 ps hold; CHECKS PASS; HANDOFF CHECK PASS, LEF and pin order equal A0's; SLICE TRIAL PASS"
g1000_b0_first,f99bc70,finish,0.0755,0,0.0052,,0,6522,60.6,"stepping B0 of the grade, first layout: SIGNOFF PASS rcb-g1000-b0 30 passed (--record), power 47.16 mW (goal 50.9); loops +149.4/+145.5 ps; 12 gate enables worst +293.7 ps setup, +102.3 ps hold; CHECKS PASS; HANDOFF CHECK PASS, LEF and pin order equal A0's"
rebuild_compare_1_6,c7e45ce,finish,,,,,,,,"make rebuild-compare: A0 and A1 of both designs and the derivative from release 1.5 and from c7e45ce, which holds every flow change of B0: BUILDS SAME 34 files in 14 min"
release_1_6,d2d67ba,finish,0.0703,0,0.0075,,0,6472,60.1,"clean clone, make signoff SIGNOFF_FLAGS=--release in two lanes: SIGNOFF PASS rcb 32, rcb-a1 31, rcb-g1000 32, rcb-g1000-a1 31, rcb-l128 31, rcb-b0 32, rcb-g1000-b0 32, each CHECKS PASS, nothing pending, record 20 of 20; A0, A1 and derivative DEFs equal release 1.5's; B0 DEFs equal f99bc70's; 107 min (figures of rcb-b0)"
views_1_7,a961fe7,handoff,0.0815,0,0.0045,,,,,"views of all seven designs written again from release 1.6's layouts (final DEFs equal): HANDOFF CHECK PASS each, bad views rejected; hand-off SDC and SPEF against sign-off within 0.001 ps in every mode and corner (base SS setup 81.525 where 1.6's views read 77.280, grade 73.023 where they read 66.6); LEFs and pin orders equal 1.6's (figures of rcb)"
slices_1_7,89806cc,slice,,,,0,0,,,"trial slices of all seven designs on the new views: SLICE TRIAL PASS each; models against flat timing on 12,168 checks a design within 3 ps or 2%, worst pessimism 1.68 ps (base) to 7.73 ps (grade B0 l2_req_data[107] setup, within 2%), optimism beyond 1 ps only on ports with buffers away from their pins (base l2_credit +1.15, grade B0 l2_req_data[107] +4.46); flat hold at FF positive on all 1,014 boundary paths a mode, worst +20.5 ps (grade B0)"
rebuild_compare_1_7,e0f46ee,finish,,,,,,,,"make rebuild-compare: A0, A1 and B0 of both designs and the derivative from release 1.6 and from e0f46ee, which holds every flow change of release 1.7: BUILDS SAME 50 files in 21 min 46 s"
ci_1_7,bf55a74,place,,,,,,,,"CI (.ci/run, clean clone, empty HOME) in eight groups at once: CI PASS in 315 s (release 1.6: 23 min 49 s), with the release run going at the same time"
release_1_7,bf55a74,finish,0.0703,0,0.0075,,0,6472,60.1,"clean clone, make signoff SIGNOFF_FLAGS=--release in two lanes: SIGNOFF PASS rcb 32, rcb-a1 31, rcb-g1000 32, rcb-g1000-a1 31, rcb-l128 31, rcb-b0 32, rcb-g1000-b0 32, each CHECKS PASS, nothing pending, record 20 of 20; hand-off SDC and SPEF against each sign-off within 0.001 ps, 42 of 42; every final DEF, LEF and pin order equal release 1.6's, every sign-off figure too; 108 min; then all seven slices SLICE TRIAL PASS (figures of rcb-b0)"
trace_b0_1_7,0dcf41a,slice,,,,,,,,"model against flat timing at release 1.7's B0 slices, stage by stage (make -f slice/slice.mk trace, 16 ports): at every output the flat session had lost the couplings at the block pin's node (0.16 to 1.99 fF; l2_req_data[107] 3.197 against 5.191 fF), and with them grounded every output reads within 0.25 ps; l2_credit (input buffer 43.7 um, 743 ohm) +1.39 ps from the wire lumped on the pin (Ceff 8.160 against 7.873 fF); flat capacitance check fails on 239 and 259 pins with the SPEF as handed off, passes on 1,097 with couplings grounded"
b0_boundary_buffers,2573810,finish,0.0926,0,0.0080,0,0,6495,60.3,"base B0 with input and output buffers more than 15 um off moved to their pins before repair (86 moved, l2_credit 43.7 to 4.1 um): SIGNOFF PASS rcb-b0 31 passed (--record), power 42.53 mW; loops +199.5/+184.6 ps; slice model check at most +0.23 / -0.61 ps with no allowance, SLICE TRIAL PASS"
g1000_b0_boundary_buffers,2573810,finish,0.0787,0,0.0077,0,0,6561,60.8,"grade B0 likewise (90 moved): SIGNOFF PASS rcb-g1000-b0 31 passed (--record), power 47.15 mW; loops +119.8/+98.0 ps, tag read +116.0 ps; slice model check at most +0.16 / -0.58 ps with no allowance, SLICE TRIAL PASS"
rebuild_compare_1_8,ef77734,finish,,,,,,,,"make rebuild-compare: release 1.7 (bf55a74) and ef77734, which holds every flow change of release 1.8, side by side: BUILDS SAME 34 files of A0, A1 and the derivative, B0's two final DEFs changed as intended, 11 min 38 s; B0 of the rebuild against the working build: 16 files the same"
ci_1_8,7e75c48,place,,,,,,,,"CI (.ci/run, clean clone, empty HOME): CI PASS in 290 s, with the release run going at the same time"
release_1_8,7e75c48,finish,0.0926,0,0.0080,,0,6495,60.3,"clean clone, make signoff SIGNOFF_FLAGS=--release in two lanes: SIGNOFF PASS rcb 32, rcb-a1 31, rcb-g1000 32, rcb-g1000-a1 31, rcb-l128 31, rcb-b0 32, rcb-g1000-b0 32, each CHECKS PASS, nothing pending, record 20 of 20; hand-off SDC and SPEF against each sign-off within 0.001 ps, 42 of 42; A0, A1 and derivative final DEFs, LEFs and pin orders equal release 1.7's, B0's equal 2573810's; 103 min; then all seven slices SLICE TRIAL PASS, only A0's and A1's l2_credit allowed (figures of rcb-b0)"
ci_port_behaviour_docs,6d292e0,place,,,,,,,,"CI (.ci/run, clean clone, empty HOME) on the documents change that qualifies the flush lengths for beats in the FIFOs and states seven behaviours at the ports: CI PASS in 322 s; no simulation, layout or sign-off run was needed, the statements were read from the RTL"
ci_fabric_reset_flush_row,908bbbc,place,,,,,,,,"CI (.ci/run, clean clone, empty HOME) on the documents change that bounds the fabric-reset-during-a-flush row to a write or reset at least six clk cycles before the running flush ends: CI FAIL in 400 s, every job passed but the sign-off command's function run (lock, design, bench, coverage PASS; mutants ERROR, its bench did not start: prlimit could not execute the bench's script, Text file busy); no simulation, layout or sign-off run was needed, the bound was derived from the RTL"
ci_fabric_reset_flush_row_again,908bbbc,place,,,,,,,,"CI (.ci/run) again on a second clean clone of 908bbbc, nothing changed: CI PASS in 329 s, mutants passed; the failure of the first clone was the sign-off command's own start of its bench, not the design's"

run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
tile_scan_enable_free,2026-12-23,d5d8492,rne_tile,cts,0.2,0,-5.1,,,29343,5602,"scan_en freed from case analysis so repairs keep SI live, setup-only false path from it; chains intact"
tile_first_route,2026-12-23,347efcd,rne_tile,routed,5.4,0,-0.1,0,0,53964,5511,"63.504 x 126.900 um at 62.00%; placed WNS +27.7 ps; cells include fillers; hold buffers 4.1% of area"
top_first_place,2026-12-23,05c9367,rne_top,placed,34.7,0,-6.7,,,3896,133979,"586.494 x 269.460 um, strip 32.022 um at 56.03%; area counts tiles and SRAMs; SRAM timing typical-only"
floorplan_check_bad_input,2026-12-23,05c9367,rne_tile,check,,,,,,,,"floorplan target check fails on a moved pin, a cut scan link and a flipped tile"
synth_first,2026-12-23,40ba2c8,rne_tile,synth,-88.5,-276265,,,,24482,4357.6,"first synthesis, RTL from the work tree; 8,470 flops; ideal-clock slack, layout estimate +3 ps; SLVT 9.0%"
synth_first,2026-12-23,2dae26a,rne_top,synth,-58.2,-1629,,,,2872,4663.6,"first synthesis, tiles as black boxes with default pin budgets; cells and area count the five SRAMs, not the tiles"
synth_latest,2026-12-23,ba7f000,rne_tile,synth,-78.8,-272849,,,,23869,4284.2,"tile control RTL from the work tree before its commit; 8,383 flops; layout estimate +5 ps; SLVT 8.9%"
synth_latest,2026-12-23,ba7f000,rne_top,synth,-89.8,-1691,,,,2805,4658.6,"tiles as black boxes with the first routed tile's slow view; cells and area count the SRAMs, not the tiles"
synth_top_12_tiles,2026-12-23,ba7f000,rne_top,synth,-65.1,-838,,,,2819,,"sizing trial at N_TILES = 12; 16 tiles come nearer to 494,000 cells"
own_checks_bad_input,2026-12-24,2b8f744,rne_top,flat,393.9,0,49.0,,,,,"flat timing of the assembled array: worst hop setup at SS, hold at FF; every own check passes and was seen to fail on a bad input; an earlier top missed the array skew with derates (117.8 ps)"
tile_first_signoff,2026-12-24,1058eb2,rne_tile,signoff,-5.9,-13.4,5.4,0,0,29662,5539.8,"first full sign-off, with the final stage and GDS stream before their commit: setup at SS on input ports, 15 unbuffered scan outputs, IR drop 0.62% on VDD; flow WNS -7.7 ps; hold buffers 4.4%, SLVT 8.7%"
tile_signoff,2026-12-24,d8470b1,rne_tile,signoff,9.7,0,6.0,0,0,28806,5482.3,"SIGNOFF PASS; 63.666 x 127.170 um; LVT tree and hold buffers, buffered scan outputs, M5 straps at 2.7 um, clock inverters barred from repair; flow WNS +12.5 ps; IR drop 0.31% VDD, 0.36% VSS; hold buffers 4.2%, SLVT 7.1%"
top_clock_route,2026-12-24,6d6ce8e,rne_top,routed,31.9,0,3.9,0,0,4390,158397,"586.656 x 270.000 um; array leaves within 30.3 ps with derates at SS, array skew 62.6 ps; strip tree hung from the chain-end leaf, balance on extracted wires; hold cells 2.1%; IR 1.77% VDD, 1.43% VSS, worst in the strip"
tile_final_signoff,2026-12-24,6d6ce8e,rne_tile,signoff,9.7,0,6.0,0,0,28806,5482.3,"SIGNOFF PASS on the frozen RTL; same layout as tile_signoff; also SIGNOFF PASS from a clean checkout with make signoff at ac00d8f"
top_final_signoff,2026-12-24,6d6ce8e,rne_top,signoff,31.9,0,3.9,0,0,4390,659.9,"SIGNOFF FAIL on levels and record only, DRC passes; bypass cell and strip balance stage; crossings fixed; IR 1.77% VDD, 1.43% VSS; die 586.656 x 270.000 um"
own_checks_final,2026-12-24,6d6ce8e,rne_top,flat,380.5,0,39.7,,,,,"22 of 22 own checks pass: leaf skew 29.5 ps, array skew 82.3 ps at SS; hold buffers 4.18% tile, 2.14% top; SLVT 7.11% and 2.44%"
rne_top_signoff,2026-12-24,6d6ce8e,rne_top,signoff,31.9,0,3.9,0,0,4390,158397,"SIGNOFF PASS after a fresh tile run; 586.656 x 270.000 um; IR 1.77% VDD, 1.43% VSS at the weight SRAM in the strip, array 0.47%; 214.6 mW; DRC on 331 of 1652 windows, 0 markers beyond stock"
flat_timing_classes,2026-12-24,6d6ce8e,rne_top,check,16.5,0,4.9,,,,,"flat timing of every path by class (tile, hop, top, port, SRAM) at SS and FF in both modes; tile loses no hold flat, top 1.4 ps at SS; bad inputs without hold buffers fail"
bench_hold_run,2026-12-24,d44f529,rne_top,bench,,,,,,,,"new hold run catches tile survivors 0 and 8 (tile 28 of 30, top 26 of 30); bench runs 12.3 s in the sign-off check, script 15 s with functional models of the two kit cells; limit 30 s"
drc_coverage,2026-12-24,6d6ce8e,rne_tile,drc,,,,,0,,,"9 more seeds (11 to 19): all 91 tile windows covered, no marker"
drc_coverage_top,2026-12-24,6d6ce8e,rne_top,drc,,,,,0,,,"2 more seeds (11, 12): about 745 of 1652 windows covered in three runs, no marker"
release_1_0,2026-12-24,9460481,rne_top,final,31.9,0,3.9,0,0,4390,158397,"make release from a fresh clone: tile and top SIGNOFF PASS under --release, own checks 66 of 66, views check 10 of 10; same DEFs as 6d6ce8e"
flat_timing_every_path_bad_input,2026-12-24,756030e,rne_top,check,8.6,,,,,,,"top netlist copy with a stray path from the last south tile to a new strip flop: the mode's worst setup path falls in no class and the SS func session fails; passes on the layout's netlist"
eco_memory_test_route,2026-12-24,68c79d2,rne_top_eco,eco_detailed,-44.4,-52.3,7.4,0,0,3111,,"memory test change on the final 1.0 top, run 8 (unit gates beside the registers they drive): functional paths met in the flow's view, scan_in[16] and scan_in[19] to their first new flip-flop miss under the functional scan input budget; 3,111 cells added; not signed off"
eco_memory_test_route_9,2026-12-24,9ad9e15,rne_top_eco,final,31.1,0,6.1,0,0,3132,,"memory test change, run 9 (new bands after each chain's first flip-flop), balanced on extracted wires and filled; sign-off slack, electrical, clocks and constrained pass (setup +31.1 ps, hold +6.1 ps, SRAM paths estimates); whole sign-off not run"
ci_time,2026-12-24,ae57d71,rne_top,ci,,,,,,,,"make ci side by side under make -j 4 on eight cores: 19 min 53 s with the release 1.1 steps (18 min 43 s in an earlier run), from 23 min 32 s for the 1.0 steps one after another"
eco_own_checks,2026-12-24,69c2ffe,rne_top_eco,check,11.8,0,6.5,,,7546,,"own checks on ECO layout run 11 (stage of 1d72e21): 72 pass, 8 miss; clock shift at release 1.0 sinks 13.65 ps SS and 7.56 ps FF against 5 ps; chain 20 broken by the alias edit of two shared repeaters; chains 16 to 19 255 to 258 flops; flat timing of every class passes"
clock_shift_bad_input,2026-12-24,69c2ffe,rne_top,check,,,,,,,,"release 1.0 top against itself 0.00 ps; one strip leaf resized BUFx12 to BUFx8 gives 4.01 ps and passes, to BUFx4 gives 19.14 ps at SS and 8.20 ps at FF and fails"
eco_mutants,2026-12-24,bd8ca32,rne_top_eco,bench,,,,,,,,"memory run reads words that function wrote through the windows, pad bits 0: catches survivor 14 (all 27 of 30, control 19 of 20); survivors 2, 21, 29 and 99 are 1.0's, shown by no port sequence; bench 23.2 s of 30 s, 6.4 symbols a cycle; coverage unchanged"
xprop_memory_test,2026-12-25,e9023d4,rne_top,check,,,,,,,,"four-state run through the memory test mode by the interface procedure with input offered: RTL and synthesized netlists pass (9,259 clk, 2,060 reg_clk and 46,295 SRAM pin edges known, 36 register and 16 window reads known); fails on an RTL copy with test_enable undriven (SRAM ce_in unknown at 4,532 edges in the mode) and on one with refused_q unreset (STATUS bit 9 unknown)"
bench_mutants_2_0,2026-12-25,8510fac,rne_top,bench,,,,,,,,"release 2.0 RTL: mutants 27 of 30 all and 19 of 20 control, survivors 2, 21, 29 and 99 (release 1.0 top survivors, no port sequence shows them), lines 99.32% (727 of 732), branches 98.74% (314 of 318); bench 28.0 s and 22.8 s of 30 s in two runs, 6.4 symbols a cycle bit-exact"
top_2_0_layout,2026-12-25,835b8ec,rne_top,signoff,55.0,0,5.7,0,0,3581,158630,"release 2.0 top from the merged RTL, layout run C: 587.520 x 270.000 um, strip 32.616 um at 56.00%; selects beside SRAM pins where single-load, unit flops in a 3.24 um band; whole sign-off in the working build SIGNOFF PASS 30 checks; 214.8 mW at TT (estimate); own checks 66 of 66"
ci_time_2_0,2026-12-25,1f87f09,rne_top,ci,,,,,,,,"clean clone, empty HOME, beside the top's whole sign-off at eight jobs: 16 min 30 s; unit benches 44 s, 16 s, 14 s, 189 s, 139 s"
xprop_mode_cases,2026-12-25,16cb5f4,rne_top,check,,,,,,,,"four-state run through the memory test mode's special cases (exit before MEM_READY, core reset, weight loads with MEM_READY set and before it, register reset): RTL and synthesized netlists pass (18,882 clk, 4,201 reg_clk and 94,410 SRAM pin edges known, 122 register and 39 window reads, 34 reset edges judged), RTL 3.5 to 4.1 s, netlists 3.0 to 3.3 s; 6 of 8 faulty RTL copies fail it, survivors MEM_READY cleared during a load and the bridge capturing while the acknowledge is seen"
release_2_0,2026-12-25,7e438f5,rne_top,final,55.0,0,5.7,0,0,3581,158630,"make release from a fresh clone in 3544 s: tile and top SIGNOFF PASS under --release, tile final.def equal to 1.0's, top equal to the working build; own checks 66 of 66; views check 9 of 10, reg_rdata[29] hold at SS 26.7 ps from sign-off against 25, no manifest"
ci_time_2_0_b,2026-12-25,3437fb3,rne_top,ci,,,,,,,,"clean clone, empty HOME, beside the release 2.0 run: 15 min 46 s"
release_2_0_b,2026-12-25,c749122,rne_top,final,55.0,0,5.7,0,0,3581,158630,"second make release from a fresh clone in 3605 s: tile and top SIGNOFF PASS under --release, same DEFs as the first; own checks 66 of 66 with the wider four-state run; every view, scan description, power table and manifest written, views check 9 of 10 so make ends with a failure status"
tile_area_breakdown,2026-12-25,c749122,rne_tile,report,,,,,,28806,5482.3,"area by unit and class of the release 2.0 tile: synthesis 4,895.3 um2 with every flop at scan area (8,383 flops, 62.03% of the core), storage 45.6%; kept units: result buffer 36.1%, loop 30.4%, sample buffer 16.0%; layout 5,482.3 um2 (69.47% of the core), +587.0 um2 of which hold buffers 229.4 (122.1 on scan links, 106.0 on chain inputs), clock tree 133.7, larger clock gates 92.4, repair 128.2, logic upsizing 6.0"
top_trial_3_0,2026-12-25,4306109,rne_top,global,-2.3,-2.3,3.1,0,,3680,147860,"trial at the one-sample-buffer tile through global route, no detailed route: die 568.080 x 260.280 um, strip 33.912 um at 55.97%, SRAM gaps 0.216 to 0.528 um, 21 gcell edges over the adjusted capacity all with free tracks beside the middle SRAMs' pins; hops +420.7/+85.3, SRAM in +55.1/+16.2, out +86.3/+144.1 ps"
top_trial_2_0_reference,2026-12-25,c749122,rne_top,global,-62.7,-203.9,5.5,0,,3581,158630,"release 2.0 taken to the same global-route stage for comparison: 5 gcell edges over the adjusted capacity with free tracks; worst path an SRAM read into the register logic, repaired in its routing stage"
schedule_checks,2026-12-25,cfeed28,rne_top,bench,,,,,,,,"schedule checks of the single sample buffer on the RTL of 717a32e: the six top runs pass with them, back-to-back rounds 320 to 320 cycles apart in all 16 tiles and at the scheduler; not in the sign-off bench lists, whose design check rejects a bind (bench/inside); 23 faulty copies each fail them, 7 of which pass every locked-testbench run made on them"
tile_sample_buffer,2026-12-25,34bd4a0,rne_tile,final,9.6,0,4.8,0,0,22445,7470.0,"one sample buffer, start on the 14th beat: 7,517 flops, 4,506.2 um2 at scan area, outline 61.074 x 122.310 um (-7.7%); whole sign-off SIGNOFF PASS 28 checks; hold SS +14.8, IR 0.24%/0.20%, 10.45 mW TT; 26,680 placed cells, 4,995.6 um2 (68.69% of the core); first layout (717a32e) failed port_buffers and FF hold by 3.5 ps on the bare res_in_valid, fixed by buffering every input"
ci_time_tile_area,2026-12-25,fa68a42,rne_top,ci,,,,,,,,"clean clone, empty HOME, alone on the machine, with make bench-schedule: 17 min 59 s; top mutants 27 of 30 and 19 of 20, coverage 99.317% and 98.769%"
top_trial_3_0_routed,2026-12-25,37c5432,rne_top,final,53.4,0,3.2,0,0,,147860,"trial at the smaller tile routed in detail with no violation; sign-off slack, electrical and clocks alone: setup SS +53.4, hold SS +16.3 and FF +3.2 ps; the first routed trial failed port_buffers on reg_rst_n, whose port buffer a repair had removed, fixed by keeping a dont-touch buffer on each reset port"
ci_time_tile_area_b,2026-12-25,3a7bdff,rne_top,ci,,,,,,,,"clean clone, empty HOME, alone on the machine: 18 min 43 s"
port_bench_survivors,2026-12-25,280556b,rne_top,check,,,,,,,,"the four-state run's two survivors on the RTL of 85e99f7 pass the top's sign-off bench (6 runs), the schedule build and the memory march; the new register port unit bench (make unit-port, 6 to 7 s) fails on both and passes on the RTL: MEM_READY cleared during a load, 71 errors from the first loads at clk 898 ps (at 890 ps the access after CTRL.LOAD reaches the core 36 cycles after the load request, after its 34 busy cycles); capture without !ack_seen, 5 errors, the abandoned read's answer after a register reset with the core side's acknowledge held"
beat_count_mutant,2026-12-25,4e8c82b,rne_tile,bench,,,,,,,,"beat_count reset of 2 against the tile at its ports: res_out two cycles early in 12 of 12 random legal plans and in 176 of 176 tile replays of 11 top testbench runs (19,456 own beats, each 2 cycles early), one beat more before 6 resets in the sending window; the locked testbench passes 11 of 11 runs with it in the sign-off tile, so no bench run was added; unchanged copy equal in all 188"
tile_port_bench,2026-12-25,4409afb,rne_tile,bench,,,,,,,,"extra bench rne_tile_port_tb (3 runs, 40 events each) checks every own result beat against the specification's result timing (first 16 free return slots from S + 338, S = f14 + 3); passes on the RTL and fails the beat_count reset mutant at its first beat in seeds 1 to 8; sign-off lock, design and bench pass; the draw catches 28 of 30 and 20 of 20 control (was 19 of 20), mutant 90 by seed 2; coverage 100% of lines and branches; the release bars count the locked testbench alone"
top_routed_hold_repair,2026-12-25,5a69011,rne_top,final,53.6,0,10.1,0,0,5434,147860,"balance stage repairs hold on the extracted wires at 7 ps and reroutes the changed nets (116 delay cells, no router violation); sign-off slack, electrical and clocks: setup SS +53.6, hold SS +28.1 and FF +10.1 ps, against the trial's +53.4, +16.3 and +3.2 (register port class, reference register under the read gate and held registers sized to SDFHx2)"
release_3_0_run_a,2026-12-25,5a69011,rne_top,signoff,53.6,0,10.1,0,0,5434,147860,"make release from a fresh clone, 4,008 s: tile SIGNOFF PASS (28), top SIGNOFF FAIL on record alone (runs/signoff.csv held release 2.0's top figures); own checks 66 of 66; views 10 of 10"
top_record_3_0,2026-12-25,5a69011,rne_top,signoff,53.6,0,10.1,0,0,5434,147860,"whole top sign-off with --record in the first release run's clone: SIGNOFF PASS (30, record not compared), figures written to runs/signoff.csv"
release_3_0_run_b,2026-12-25,be0eb9c,rne_top,signoff,53.6,0,10.1,0,0,5434,147860,"release 3.0: make release from a fresh clone, 3,853 s, exit 0: tile SIGNOFF PASS (28) and top SIGNOFF PASS (31) under the release bars, own checks 66 of 66, views 10 of 10 and the manifest; same layouts and figures as run a; block 432,314 placed cells, 207.4 mW at TT (estimate)"
ci_time_release_3_0,2026-12-25,be0eb9c,rne_top,ci,,,,,,,,"clean clone, empty HOME, beside five DRC seed runs at nice 10: 18 min 54 s; unit benches port 16 s and tileports 50 s added"
drc_seeds_3_0,2026-12-25,5a69011,rne_top,drc,,,,,0,,147860,"nine further seeds (24, 21, 27, 18, 13, 23, 20, 22, 26) of the sign-off drc check on the release layout (final.def equal to be0eb9c release run), 4,891 to 5,234 s each at two jobs: all pass with no judged marker; with the release run default draw they cover all 135 windows of the strip west 40 um and 1,318 of 1,539"
ci_time_release_3_0_docs,2026-12-25,5a4cf40,rne_top,ci,,,,,,,,"clean clone, empty HOME, alone on the machine: 16 min 16 s"
tile_spares_first,2026-12-25,9a7d10e,rne_tile,signoff,20.4,0,2.1,0,0,27153,7469.96,"first tile with 15 spare islands: SIGNOFF PASS (27), hold at FF +2.1 ps on feed_in_valid into u_feed.u_entry_gate's enable, a gating check that the hold repair does not take"
tile_spares_gate_pad,2026-12-25,af1af2f,rne_tile,signoff,19.5,0,5.1,0,0,27154,7469.96,"clock gate enables short of 10 ps padded by a buffer (one): SIGNOFF PASS (27) with --record, final.def b93f8c9a"
top_spares,2026-12-25,af1af2f,rne_top,signoff,74.5,0,9.6,0,0,5618,147860,"top with 294 spares and the revision pairs beside their loads, strip held at 33.912 um: 29 checks pass, levels and power read the tile's run before it ended (started side by side); --only levels and --only power,ir then pass, 208.1 mW; final.def 5deafc76"
release_3_1_run,2026-12-25,9dde6c0,rne_top,signoff,74.5,0,9.6,0,0,5618,147860,"release 3.1: make release from a fresh clone, 3,161 s, exit 0: tile SIGNOFF PASS (28) and top SIGNOFF PASS (31) under the release bars, own checks 78 of 78, views 10 of 10 and the manifest; final.def of both levels equal to the working build's; block 440,082 placed cells, 208.1 mW at TT (estimate)"
ci_time_release_3_1,2026-12-25,9dde6c0,rne_top,ci,,,,,,,,"clean clone, empty HOME, beside four DRC seed runs at nice 10: 17 min 6 s, exit 0"
drc_seeds_3_1,2026-12-25,af1af2f,rne_top,drc,,,,,0,,147860,"further seeds of the sign-off drc check on the release 3.1 layouts (final.def equal to the 9dde6c0 release run): tile 12, 36, 20, 14, 13, 42 cover all 91 windows with the default draw; top 24, 21, 27, 18, 13, 23, 20, 22, 26 (4,143 to 4,426 s each at two jobs) cover all 135 strip-band windows and 1,320 of 1,539; no judged marker"
hold_share_mended,2026-12-26,d53306f,both,own check,,,,,,27154/5618,,"hold buffer share counting every stage that inserts for hold and every delay cell, on the release 3.1 layouts rebuilt from 5d48273 (final.def b93f8c9a and 5deafc76, equal to the release run): tile 3.60% (2,324 hold repair, 1 enable padding), top 4.98% (256 hold repair, 378 delay cells under other names; the earlier check gave 2.25%); fails on a grown padding, added delay cells and an unnamed buffer"

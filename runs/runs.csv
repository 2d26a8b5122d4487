run,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
place-1,detailed placement,0.30,0.00,-0.60,,,2596604,"first full RTL; ideal clocks; 68,243 cells after synthesis"
cts-1,cts,0.251,0.00,0.034,,,2643227,setup repaired in every mode; memory-test mode chased an untimed crossing
cts-2,cts,0.099,0.00,0.020,,,2638613,setup in the functional mode only; hold in every mode
route-1,detailed route,0.176,0.00,-0.242,0,1,2638613,no hold repair on global routes; one supply short
route-2,detailed route,-0.025,-0.04,0.021,0,1,2643748,hold repaired on global routes; same supply short
final-1,final,,,,,,,extraction refused the bond-pad nets
final-2,final,-1.820,-400.53,-0.273,0,1,2643808,bond-pad plates extracted as 1.6 pF on every pad net
final-3,final,-0.247,-1.87,-0.079,0,1,2643808,bond-pad nets left out of the SPEF
route-3,detailed route,0.018,0.00,0.021,0,1,2651038,one repair round on extracted wires
cts-3,cts,0.468,0.00,0.017,,,2639780,scan_en tree rebuilt by place
route-4,global route,-0.368,,,0,,2639780,stopped at the setup gate; all modes loaded at global route
cts-4,cts,0.008,0.00,0.017,,,2640641,functional mode alone until hold repair
route-5,detailed route,0.349,0.00,0.006,0,1,2645119,test modes join late; repair on extracted wires
final-4,drc and lvs,-0.247,-1.87,-0.079,0,21,2643808,GDS of final-3: 21 density windows under 25 %; LVS short of VDD and VSS
final-5,final,0.349,0.00,0.006,0,1,2645119,route-5 with own metal fill; 3 Metal2 density windows at 23.7 to 24.5 %
final-6,final,0.463,0.00,0.092,0,0,2643407,current RTL; straps cut at the notch edge; one terminal per port; bist bounded
route-6,global route,-1.715,-11.69,-0.12,0,,2642766,new RTL (TDO reset synchronizer); stopped by the route stage's gate: logic in the channels between macro columns
route-7,detailed route,0.378,0.00,0.094,0,298,2646874,soft blockages over the channels; 298 supply via violations on the new pad connections
final-7,final,0.378,0.00,0.094,0,0,2646874,pad connections kept 3 um from other supply wires; fill on the 5 nm grid; sign-off full3
final-8,final,0.371,0.00,0.094,0,0,2646879,final-7 with 15% capacitance and slew margin in the repair on extracted wires; fill in tiles in parallel; sign-off full4 OPEN (jtag_tdo and the tool row only)
final-9,final,0.026,0.00,0.096,0,0,2648097,repair on extracted wires moved to the ECO stage at sign-off's 1.12/0.88 capacitance; setup repair sized 475 cells down and slowed the multiplier paths
final-10,final,0.448,0.00,0.096,0,0,2646761,ECO setup repair sizes up only; 22 cells up and 79 hold buffers; bist +0.048 slow
release-1.0,final,0.448,0.00,0.096,0,0,2646761,"clean clone of fc34385: the DEF of final-10 rebuilt; make signoff SIGNOFF PASS (whole run, --record) and signoff run --release SIGNOFF PASS; every own check passed"
eco1-trial,final,0.443,0.00,0.096,0,0,2658377,"release 1.1 ECO on the release 1.0 database, in the working build: 227 patch cells in, 258 out, 51 spare groups, repair held to the patch (5 buffers, 24 hold buffers); sign-off full run all checks passed but record (no rows yet); found the host-run bench race from random start 3"
release-1.1,final,0.443,0.00,0.096,0,0,2658377,"clean clone of f592b5b: release 1.0 rebuilt equal to its manifest, ECO DEF equal to eco1-trial; make signoff SIGNOFF PASS (whole run, --record) and signoff run --release SIGNOFF PASS; every own check passed"
eco2-trial,final,0.373,0.00,0.096,0,0,2658377,"release 1.2 metal-only ECO on the release 1.1 database, in the working build: three spares rewired, 13 nets routed with every other net held (plain incremental routing had rerouted 15); stage timing now extracted from the spliced DEF, which reads the release 1.1 DEF the same; sign-off layout, logic and timing groups passed but equiv (72 multiplier registers undecided)"
release-1.2,final,0.373,0.00,0.096,0,0,2658377,"clean clone of a301460: releases 1.0 and 1.1 rebuilt equal to their manifests, 1.2 DEF equal to eco2-trial; make signoff SIGNOFF OPEN (29 passed, equiv open as tool:), every own check passed; signoff run --release SIGNOFF FAIL on equiv alone"
reference-try-1.2,final,0.373,0.00,0.096,0,0,2658377,"working build of the release 1.2 layout: reference built like the release 1.1 synthesis (221 of 225 operators followed) and three trials (choices carried: 225 of 225; release 1.0 choices: 206 of 225; transform kept in place: 80 of 226); signoff --only equiv on each: the same 72 registers of FFT lanes 0 and 1 undecided (647 to 670 s); gatesim on the reference passed; cone check failed on all"
release-1.2-ref,final,0.373,0.00,0.096,0,0,2658377,"clean clone of 47ec38f: releases 1.0 and 1.1 rebuilt equal to their manifests, 1.2 DEF and database equal to release-1.2, GDS equal by shapes; release 1.1 synthesis re-run equal byte for byte; make signoff SIGNOFF OPEN (29 passed, equiv: the same 72 registers undecided), every own check passed, cone check failed on the reference as on the fresh synthesis; signoff run --release SIGNOFF FAIL on equiv alone (30 passed)"
release-rebuild,final,,,,,,,"clean clone of 94f3a61 (release sources moved to releases/1.0, before rtl/ changed): make release-rebuild PASS in 16 min 41 s; 1.0 synthesis equal to the one before the move (735307c6), 1.0 and 1.1 DEF and database equal to their manifests, 1.1 re-run equal byte for byte, 1.2 DEF and database equal to runs/handoff-1.2.rst, GDS equal by shapes; make release-inputs passed, and failed on a changed constraints/func.sdc"
function-b,,,,,,,,"main line (release 1.2 function in rtl/), signoff/pamlico_tx_b.toml: lock, design, bench, coverage (98.2% lines, 97.3% branches) and mutants (30 of 30, control 19 of 20) passed in 6 min 15 s; the bench given release 1.1's identity fails at the IDCODE and VERSION reads alone"
revision-b-trials,synthesis,,,,,,3388958,"trial syntheses of the main line: transform with three products (sums in the table +11,257 um2, sums by adders -8,913 um2 in u_fft), mapper bit count as a tree (-13,573 um2), out_copy port A per source (-2,674 um2); symbol_cycles 4,199 in each; transform built apart and held keeps all three lanes' cones through a change of VERSION, 104 border registers still differ"
release-1.2-main,final,0.373,0.00,0.096,0,0,2658377,"clean clone of a98ee26 (main line in rtl/, releases from releases/1.0): make signoff rebuilt 1.0 and 1.1 equal to their manifests and 1.2 DEF and database equal to runs/handoff-1.2.rst; SIGNOFF OPEN (30 passed, record 18 of 18, equiv: the same 72 registers undecided); every own check passed with the figures of release-1.2-ref; cone check failed as recorded; 107 min 15 s"
b-place-1,global route,0.120,0.00,-0.584,8257,,3282349,"revision B at commit 51c9593 (every area and power change, 150 clock gates, transform built apart and held): synthesis 55,990 cells and 820,546 um2 of standard cells; die 3048.96 x 2392.74 um (437 rows); setup at placement func +0.120 ns, bist -0.328 ns (37 ends, port B into out_reader); global route 8,257 tracks over capacity around u_fft_ram2, u_fft_ram3 and u_ob_ram1; scan and four-state simulations pass on the placed netlist; equivalence proved in two jobs"
b-mapping-trial-1,synthesis,,,,,,3282349,"revision B rules, VERSION 0x0200 changed to 0x0201 outside the transform: transform netlist equal byte for byte, cone compare PASS on all 2,447 transform registers (108 had differed through the shared reset tree before the transform got its own reset synchronizer)"
function-b-2,,,,,,,,"revision B RTL (commit 51c9593): lock, design, bench pass (symbol_cycles 4,201, bist_cycles 10,271); coverage 98.6% lines, 97.6% branches; mutants 83.3% (25 of 30) against 85%, control 95% (19 of 20): listed open"
b-place-2,global route,0.432,0.00,-0.612,3,,3282349,"revision B (RTL of 51c9593) on the floorplan of commit baf6468: lower transform macros on the core's bottom edge, u_ob_ram1 80 um free at its east end; die 3048.96 x 2400.30 um (439 rows); bist -0.354 ns at placement (20 ends, port B into out_reader's read registers, met after the tree stage); global route 3 tracks over the adjusted capacity, none short of free tracks (8,257 in b-place-1); scan and four-state simulations pass; equivalence proved in two jobs"
b-trial-1,detailed route,0.117,0.00,0.000,1,0,3282349,"freeze trial of b-place-2 through clock trees and routing, extracted as sign-off extracts: func +0.262, bist +0.117, scan +0.369 ns (slow), worst hold 0.000 ns at u_ob_ram2 port A (fast); 0 router and 0 antenna violations; skew within 0.6 ns in every mode (clk_core 0.322, clk_tck 0.512, clk_sample 0.236, clk_mac 0.087); sign-off power 55.09 mW (release 1.2 81.74)"
b-handoff-trial,,,,,,,,"make b-handoff on the routed database of b-trial-1 at commit 649a40a (final not built yet): 21 views with manifest; netlist without scan ties 7,217 scan flops and 150 clock gates, each enable traced to scan_en; 67 of 67 pads in order; 4 min 19 s with the trial GDS sealed and filled, 63 s without it, on 3 cores; second run byte-equal"
function-candidate,,,,,,,,"candidate top testbench alone (tb/candidate/, commit 0531b85) on the frozen RTL: lock, design, bench pass (12 runs, 79 s together); coverage 98.6% lines, 97.6% branches; mutants 86.7% (26 of 30), control 95% (19 of 20)"
gatesim-candidate-route-1,,,,,,,,"candidate top testbench (commit 0531b85) on the frozen synthesis netlist and the closure stages' routed netlist (-D stage=route): all 12 runs pass from seeds 1 to 3 and from all ones on both; 1,578 s at 3 jobs"
gatesim-candidate-final,,,,,,,,"candidate top testbench (commit 0531b85) on the frozen synthesis netlist and the final netlist (build/b/final DEF, SHA-256 97c5d1ca): all 12 runs pass from seeds 1 to 3 and from all ones on both; 1,203 s at 4 jobs"
b-closure-1,GDS,0.118,0.00,0.109,,89,1036931,"revision B closure stages at 0bae250 on the frozen synthesis: 44 spare groups (748 cells), ECO stage, fill, seal ring, GDS; whole sign-off --record: SIGNOFF FAIL, 27 passed, crossings (dac_data[0] timed on clk_core behind chain 0's clk_sample tail) and drc (89 NW.b1 markers beside three macro sides) failed; power 54.81 mW; own skew clk_tck 0.586 ns"
b-closure-2,GDS,-0.171,-0.17,0.108,,,,"halos of 2.40 um on the three sides that broke NW.b1 (not committed): the placement was redrawn and the memory test's port-B read into n_word[17] missed by 0.171 ns after the ECO stage; three ECO trials with more repair effort left it at -0.24 ns estimated; not signed"
b-closure-3,GDS,0.101,0.00,0.109,,1,1040749,"444a86f: frozen halos, rows trimmed after global placement (118), TDO clock ahead of the TCK tree, revision B's scan pin constraints; two builds equal stage by stage; whole sign-off --record: SIGNOFF FAIL, 28 passed, drc one NW.b1 marker at u_ob_ram0's south-west corner; power 55.14 mW, IR 0.27%"
b-closure-4,GDS,0.116,0.00,0.109,,0,1046123,"171c4c5, the closed layout: rows also trimmed at macro corners (120); whole sign-off --record (run b-signoff, 5,411 s): SIGNOFF PASS, 29 passed; power 55.39 mW, IR 0.33%, DRC/LVS clean, 12 antenna diodes; own checks 10 of 10 pass (skew clk_core 0.576 ns, clk_tck 0.036 ns; BIST drop 0.582%); utilization 59.7% by class"
b-mends-1,GDS,0.104,0.00,0.109,,,1044762,"first build with the RTL mends of ad05302 and the scan-capture crossing hold (95b7e02), from synthesis: whole sign-off --record stopped after crossings failed on dac_data[2] (chain 2 now ends on clk_core flops, timed against clk_sample); the passed checks up to then (lock to parasitics) seen"
b-mends,GDS,0.104,0.00,0.109,,0,1044762,"bf7776d, dac_data[2] on clk_core in scan: placement, CTS and final DEFs byte-equal to b-mends-1; whole sign-off --record (run b-mends-signoff, 6,903 s): SIGNOFF PASS, 29 passed; power 55.54 mW, IR 0.30%, DRC/LVS clean, 11 antenna diodes; scan-capture crossing hold +0.240 ns (closure-4 -0.500 ns); own checks 10 of 10 (skew clk_core 0.443 ns, BIST drop 0.530%); utilization 59.7% by class"
b-hold-1,GDS,,,,,,,"first build with the frame-hold mend of b8b5e7c, from synthesis: sign-off crossings failed on dac_data[2] (chain 2 ends on out_reader n_first_2, clk_sample, timed against clk_core); whole sign-off stopped"
b-hold-2,GDS,0.123,0.00,0.109,,,,"b3ed35c, dac_data[2] on clk_sample in scan: rebuilt in a clone, every DEF byte-equal to b-hold-1; crossings 25 of 25; own skew check failed, clk_tck 0.769 ns (TDO flop fed from the pad, 0.77 ns before a later TCK tree); whole sign-off stopped"
b-hold,GDS,0.123,0.00,0.109,,0,1043614,"bf274bd, ECO stage taps the TDO flop's inverter on its branch by timing (clknet_4_0_0): clk_tck skew 0.106 ns; ECO and final rebuilt in a clone, DEFs and netlist byte-equal, GDS equal by shapes; whole sign-off --record (run b-hold-signoff, 6,426 s): SIGNOFF PASS, 29 passed; power 55.04 mW, IR 0.27%, DRC/LVS clean; own checks 10 of 10 (clk_core skew 0.573 ns, BIST drop 0.525%); utilization 59.6% by class"
b-pads,GDS,0.123,0.00,0.109,,0,1043614,"d54e12b, floorplan takes out the 4 TopVia2 arrays on the vdd bus of the north and south core-supply pads (TV2.a, TV2.b beside the pads' own cuts); rebuilt from the floorplan, DEF components and nets byte-equal to b-hold; whole sign-off --record (run b-pads-signoff, 4,494 s): SIGNOFF PASS, 29 passed, figures equal to b-hold-signoff; own checks 10 of 10 (BIST drop 0.524%); pad-ring check PASS (0 counted, 818 Pad.fR and 91 Pad.d1R of the kit's bond pads not counted, 17 min)"

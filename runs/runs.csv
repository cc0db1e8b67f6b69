run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
place-td,four engines,place (stopped),,,,,,,,timing-driven global placement took 14 of 17 minutes; repair stopped at RSZ-0025 with a macro-inclusive utilization limit
place-rows,four engines,place (stopped),,,,,,,,DPL-0033: taps and endcaps stood inside the pin-edge blockages
place-channels,four engines,place (stopped),,,,,,,,DPL-0036: 27 statistics cells in 2 um of rows left in the 5 um pair channels
place-four,four engines,place,-188.8,-2446.1,,,,9346,55.2,legal after rows cut on pin edges only and 6 um pair channels
place-two,two engines,place,-194.7,-2071.1,,,,6842,38.9,16 violating endpoints; 15 in tfm_stats (mean_old to write_data) and 1 of -0.2 ps in engine 0
place-split,two engines (statistics compares in the read stage),place,-104.8,-2767.5,,,,,,worst path u_stats.read_channel[0] to u_stats.hold_new[5] through the bank multiplexer
cts-stock,two engines (statistics compares in the read stage),cts,-184.4,-8655.3,6.3,,,,,stock tree with SRAM clock pins on leaves: core_clk insertion 527.7 ps and skew 240.7 ps by scripts/clock_report.tcl; 8788 hold buffers for 3408 endpoints
grt-stock,two engines (statistics compares in the read stage),global route,-270.6,-16825.4,-45.5,0,,,,"global route of cts-stock with no overflow (M2 44% and M3 37% of tracks used, 577533 um); not routed in detail since setup misses"
place-select,two engines (bank selects one register a bank),place,-34.3,-344.8,,,,,,worst path from the statistics bank 7 macro to u_stats.mean_difference[14]; placed target of -47 ps met
route-stock,two engines (bank selects one register a bank),detailed route (stopped),-108.6,-7840.8,-32.2,0,15964,,,stock tree rebuilt on place-select (core_clk insertion 529.7 ps and skew 320.9 ps); stopped in the second detailed-route pass for the designed trunk
cts-trunk,two engines (bank selects one register a bank),cts,2.9,0.0,6.8,,,,,designed trunk and delay-matched taps; 4465 hold buffers; clock report 440.5 ps insertion and 86.0 ps skew
route-first,two engines (bank selects one register a bank),sign-off (no ECO),-13.8,-23.9,-10.6,0,0,7342.8,42.7,"designed trunk routed in 33 min; sign-off fails slack, electrical slew and port buffers, one clock-pin slew, 8 rail shorts at the statistics banks and VSS drop 4.31%"
eco-first,two engines (bank selects one register a bank),eco (stopped),-13.8,-23.9,-5.0,,1613156,,,"ECO repair of 16 scan-out buffers, 7 slew nets, 2 resizes and 13 hold buffers; stopped in its detailed route at 1.6 million violations"
grid-estimate,two engines (bank selects one register a bank),static drop estimate,,,,,,,,grid choices on the route-first database: M8/M9 pitch 6 um and a grid on the small macros took VSS from 4.31% to 2.13% and VDD from 2.99% to 2.01%
cts-second,two engines (bank selects one register a bank),cts,,,,,,,,clock-tree fixes on the route-first placement: SRAM pins on their own leaves and slow-corner matching took insertion from 440.5 to 363.7 ps and skew from 86.0 to 52.3 ps (placement estimate)
route-second,two engines (bank selects one register a bank),detailed route,3.1,0.0,-8.6,0,0,,,routed in 36 min with 0 router violations; rows short of macro edges and the new grid; insertion 381.1 ps at CTS
route-second-eco,two engines (bank selects one register a bank),eco and sign-off,18.8,0.0,6.8,0,0,7169.8,41.7,ECO rerouted the block in 36 min; sign-off passes every check but the slew of one test-mode net (433 ps); static drop 2.12% on the worse rail; insertion 375.0 ps
clean-signoff,two engines (bank selects one register a bank),make signoff from a clean checkout,9.8,0.0,6.9,0,0,7190.8,41.8,SIGNOFF PASS with 28 checks; own checks fail on clock insertion (382.1 ps) and on the SLVT self-test (dont_touch port buffers); 99 min
frozen-outline,two engines (readout maps on their own gate),place and cts,-4.2,-11.8,3.2,,,,,frozen outline 231.336 x 146.340 um; padded legalization read -231.1 ps; timing-driven placement and unpadded legalization; chains by clock group took scan-input hold buffers at the tree from 1751 to 625; insertion 379.7 ps and 370.6 ps with clusters of 32
predict-first,prediction revision (eco patches),eco and final,28.5,0.0,7.5,0,0,7586,51.5,floorplan equal to the base in every item; placed +29.8 ps; clock tree 399.8 ps insertion and 169.2 ps skew (fails); stopped in detailed route for memory
frozen-signoff,two engines (readout maps on their own gate),make signoff from a clean checkout,26.3,0.0,-2.4,0,0,6897,46.8,"SIGNOFF FAIL with 25 checks passed: stale feed points (fixed since), hold -2.4 ps on one scan input, 2 clock pins at 72.4 ps at TT; insertion 365.3 ps; 2892 hold buffers; 100 min"
frozen-signoff-eco2,two engines (readout maps on their own gate),eco and sign-off (second pass),,,-3.1,,,,,far clock pin buffered and hold margin +4 ps in the ECO: drop passes with the new feed points but 10 clock pins over 60 ps; hold -3.1 ps; slew on a 65-load net; one M4 spacing error; withdrawn
final-signoff,two engines (readout maps on their own gate),make signoff from a clean checkout (resumed after the first ECO),8.4,0.0,4.8,0,0,6761,46.9,SIGNOFF OPEN with 27 checks passed: only clock-pin slew at TT is open (60.4 ps on 6 pins of one leaf net); the first ECO lost the wires' patches to extraction and failed routing drc and lvs; insertion 384.3 ps and skew 78.7 ps; 3165 hold buffers
final-signoff-predict,prediction revision (eco patches),make signoff from a clean checkout (resumed after the first ECO),20.9,0.0,7.5,0,0,7446,51.6,SIGNOFF PASS with 29 checks (frozen included); own checks miss clock skew (171.2 ps from one register on a cloned map clock gate; 73.5 ps without it) insertion (394.6 ps) and utilization; 0 pin differences
closure-signoff-pass1,two engines (readout maps on their own gate),make signoff from a clean checkout (base; stopped at the prediction floorplan),23.5,0.0,3.0,0,0,6739,46.8,SIGNOFF OPEN: clock-pin slew 65.8 ps at TT on 6 pins of a 30-pin readout-map leaf routed 77 um on M2 and M3; insertion 385.7 ps and skew 80.8 ps miss; prediction clock-gate clone removed at the tree
route-resistance,two engines (readout maps on their own gate),route (experiment on the first pass's clock-tree database),24.0,0.0,9.3,0,0,,,global routing that weighs layer resistance: routed insertion 364.4 ps and skew 66.3 ps against 382.1 ps and 77.8 ps on the same tree; figures after the repair at global route; 0 router violations
closure-signoff,two engines (readout maps on their own gate),make signoff from a clean checkout (resumed at route),33.6,0.0,6.2,0,0,6729,46.7,SIGNOFF PASS with 28 checks once the stale clock-slew pending row was removed (first verdict SIGNOFF FAIL on that row alone); max clock-pin slew 41.3 ps at TT; insertion 361.0 ps misses and skew 62.9 ps meets; utilization 46.7% misses; 2645 hold buffers
closure-signoff-predict,prediction revision (eco patches),make signoff from a clean checkout (resumed at route),19.3,0.0,5.8,0,0,7436,51.5,SIGNOFF PASS with 29 checks (frozen included); gate clone removed at the tree: skew 66.9 ps meets; insertion 388.7 ps and utilization 51.5% miss; the ECO needed its second round (15 slew misses and -6.8 ps hold after the full reroute); 0 pin differences
wide-clock-signoff-route1,two engines (readout maps on their own gate),route (stopped in the 12th detailed-routing iteration),24.0,0.0,4.4,0,48,,,"wide clock rule (three times the width and twice the spacing on M5 to M7, 165 nets): 48 rect-only violations on M5 after the 10th and 11th iterations; the kit's LEF width table allows 0.12 um on M5 and 0.16 um on M6 and M7, not 0.072 or 0.096; the rule was taken out; figures after the repair at global route"
wide-clock-signoff,two engines (readout maps on their own gate),make signoff from a clean checkout (route run again without the wide rule),26.6,0.0,5.7,0,0,6722,46.7,"SIGNOFF PASS with 28 checks; SLVT clock gates, delay matching against a reference read each round, leaf trims capped at the ceiling: insertion 332.2 ps and skew 51.2 ps meet (tree 339.7 ps and 36.5 ps); utilization 46.7% misses; 2634 hold buffers; clock-pin slew 48.0 ps at TT"
wide-clock-signoff-predict,prediction revision (eco patches),make signoff from a clean checkout (route run again without the wide rule),5.5,0.0,3.4,0,0,7454,51.6,"SIGNOFF PASS with 29 checks (frozen included); the routed database needed no ECO; insertion 362.6 ps misses (388.7 ps in run closure-signoff) and skew 64.5 ps meets; utilization 51.6% misses; setup fell 20 ps from global route to the extracted database; 0 pin differences"
clock-eco-signoff,two engines (readout maps on their own gate),make signoff in a clean checkout on a copy of wide-clock-signoff's build (ECO onward),26.6,0.0,5.7,0,0,6722,46.7,"SIGNOFF PASS with 28 checks; the clock ECO changed nothing and the final DEF and netlist equal wide-clock-signoff's; utilization 46.7% misses"
clock-eco-signoff-predict,prediction revision (eco patches),make signoff in a clean checkout on a copy of wide-clock-signoff's build (ECO onward),23.1,0.0,7.0,0,0,7461,51.7,"SIGNOFF PASS with 29 checks (frozen included); the clock ECO took one delay stage out of tap north0: insertion 346.1 ps and skew 48.8 ps meet on the final database (362.6 ps before); tree estimate 384.5 ps and utilization 51.7% miss; one slew buffer in ECO round 2; 3892 hold buffers; 0 pin differences"
split-clock-chain,prediction revision (eco patches),clock tree (trial on clock-eco-signoff's placed database),10.3,0.0,7.2,,,,,"delay chains start beside their trunk buffer: tree insertion 357.0 ps and skew 50.8 ps at the placement estimate (384.5 ps and 50.8 ps before); 2548 hold buffers at the tree"
split-clock-gates,prediction revision (eco patches),clock tree (trial on clock-eco-signoff's placed database),10.7,0.0,8.0,,,,,"classifier and readout-map gates split at the band boundary: tree insertion 377.1 ps and skew 45.5 ps; 1910 hold buffers at the tree"
split-clock-both,prediction revision (eco patches),clock tree (trials on clock-eco-signoff's placed database),10.2,0.0,7.7,,,,,"both changes: 348.5 ps and 57.1 ps, then 349.0 ps with eight matching rounds; engine 0's south readout-map tap swung between 269 and 322 ps as a single BUFx4 stage at the trunk drove 75 um; stages from a third of the way: 348.1 ps"
split-clock-final,prediction revision (eco patches),clock tree (trial on clock-eco-signoff's placed database),10.4,0.0,7.4,,,,,"both changes, a BUFx12f first chain stage and no stage added again to a tap that lost one (eco/50-clock.patch): tree insertion 325.4 ps and skew 33.7 ps; 1718 hold buffers at the tree; a builder clone sent to its own gate's leaf alone read 339.6 ps"
split-clock-signoff,two engines (readout maps on their own gate),make signoff in a clean checkout on a copy of clock-eco-signoff's build (no base stage run),26.6,0.0,5.7,0,0,6722,46.7,"SIGNOFF PASS with 28 checks; every base figure unchanged; utilization 46.7% misses"
split-clock-signoff-predict,prediction revision (eco patches),make signoff in a clean checkout on a copy of clock-eco-signoff's build (clock tree onward),25.3,0.0,7.7,0,0,7366,51.0,"SIGNOFF PASS with 29 checks (frozen included); patched clock-tree stage (gates split at the band boundary, delay chains from the trunk): insertion 325.4 ps and skew 33.7 ps at the tree, 314.9 ps and 44.9 ps final; hold -5.4 ps routed, one ECO round with a full reroute; 2620 hold buffers (3892 before); utilization 51.0% misses; 0 pin differences"
split-clock-base-trial,two engines (readout maps on their own gate),clock tree (trial of eco/50-clock.patch on split-clock-signoff's base placed database; not adopted),10.4,,5.7,,,,,"the revision's tree rules on the base: both readout-map gates and the classifier gate split (214 and 480 south-band registers); insertion 332.1 ps and skew 42.3 ps at the tree against 339.7 ps and 36.5 ps; 2161 hold buffers at the tree against 1943; the base meets with its own tree and keeps it"
rebuild-signoff,two engines (readout maps on their own gate),make signoff in a clean checkout from an empty build folder (every stage),26.6,0.0,5.7,0,0,6722,46.7,"SIGNOFF PASS with 28 checks; every figure and runs/signoff.csv row equal to split-clock-signoff; netlists, DEF, Liberty and LEF identical, SPEF apart from its date, GDS equal by KLayout's layout comparison; utilization 46.7% misses"
rebuild-signoff-predict,prediction revision (eco patches),make signoff in a clean checkout from an empty build folder (every stage),25.3,0.0,7.7,0,0,7366,51.0,"SIGNOFF PASS with 29 checks (frozen included); every figure equal to split-clock-signoff (insertion 325.4 ps tree and 314.9 ps final; hold -5.4 ps routed, one ECO round); the same files identical; 0 pin differences; utilization 51.0% misses"
views-signoff,two engines (readout maps on their own gate),make signoff on a copy of rebuild-signoff's build (final and views stages and sign-off),26.6,0.0,5.7,0,0,6722,46.7,"SIGNOFF PASS with 28 checks; abstract LEF with pins opened (8-pitch windows of real shapes), Liberty with die area and supply pins, views a stage of their own; reset sweep of 100 offsets passes; figures equal to rebuild-signoff; utilization 46.7% misses"
views-signoff-predict,prediction revision (eco patches),make signoff on a copy of rebuild-signoff's build (final and views stages and sign-off),25.3,0.0,7.7,0,0,7366,51.0,"SIGNOFF PASS with 29 checks (frozen included); the same views changes; 0 pin differences; the abstract routes 257 of 257 pins with 0 violations in the trial top (checked after the run with the corrected check); utilization 51.0% misses"
flow-hygiene,two engines (readout maps on their own gate),make signoff-base in a clean clone from an empty build folder (every base stage; ECO restarted after an out-of-memory kill),26.6,0.0,5.7,0,0,6722,46.7,"flow comments, unused settings and loud failures; SIGNOFF PASS with 28 checks; synth.v, every database through ECO, final.def, final.v, Liberty and LEF byte-identical to rebuild-signoff and views-signoff; runs/signoff.csv unchanged; utilization 46.7% misses"
flow-hygiene-predict,prediction revision (eco patches),make predict to routing in the same clone,,,,,,,,"synth.v and the floorplan, placed, clock-tree, global-route and routed databases byte-identical to rebuild-signoff; ECO, final, views and sign-off not run"
outline-trial,two engines (readout maps on their own gate),"base to detailed routing, prediction revision to the clock tree (commit d33a912, empty build folder)",8.6,0.0,0.6,0,0,,,"new outline 221.724 x 141.480 um core; placed +4.2 ps; tree insertion 357.4 ps (miss: three delay stages past the ceiling at engine 0's gate); global route no overflow; 0 router violations in 26 minutes; six test pins beside history bank 1's keep-out; stopped at the ECO stage"
outline-trial-predict,prediction revision (eco patches),to the clock tree in the same build,,,,,,,,"placed +5.3 ps; classifier region 56.2% placed; tree insertion 339.9 ps, skew 48.1 ps"
eco-reroute,two engines (readout maps on their own gate),ECO round on copies of routed base databases (scratch scripts),,,,,,,,"guides of kept nets cleared: 38 nets routed, 103 spacing violations left beside new cells (stopped); nets within 0.3 um of changed cells rerouted too: DRT-1231 at a scan-enable pin; the first round keeps its full reroute"
outline-signoff,two engines (readout maps on their own gate),"make of every stage from an empty build folder (commit 965aec7), sign-off at 12a08cb",27.9,0.0,6.4,0,0,6894,49.7,"SIGNOFF PASS with 28 checks and every project check; outline 226.044 x 145.800 um derived again at 50%; tree 345.8 ps, final 332.2 ps and 55.2 ps; 2,942 hold buffers; ECO round 1 rerouted the block; pending empty"
outline-signoff-predict,prediction revision (eco patches),the same build,9.3,0.0,5.9,0,0,7576,54.6,"SIGNOFF PASS with 29 checks (frozen included) and every project check; tree 347.4 ps, final 332.2 ps and 55.3 ps; classifier region 57.9%; 3,055 hold buffers; ECO round 1 left -36.7 ps, round 2 mended it by Vt swaps; 0 pin differences"
release-signoff,two engines (readout maps on their own gate),"make of every stage from an empty build folder (commit 63e7e22), signoff run --release",27.9,0.0,6.4,0,0,6894,49.7,"SIGNOFF PASS with 29 checks at the release bars (record check: 20 of 20 figures as recorded) and every project check; every figure equal to run outline-signoff's"
release-signoff-predict,prediction revision (eco patches),the same build,9.3,0.0,5.9,0,0,7576,54.6,"SIGNOFF PASS with 30 checks at the release bars (record check: 20 of 20) and every project check; every figure equal to run outline-signoff's; 0 pin differences"
eco-reroute-3,two engines (readout maps on their own gate),ECO round 1 on a copy of the routed base database (scratch script),,,,,,,,"changed nets only, all guides kept: DRT-1231 at a scan-enable pin at 70% of the first pass; that net's wires removed and the router restarted: past the pin, 331 violations after its first pass; stopped for lack of time, convergence unknown"
last-cell-tree,two engines (engine's last-cell feature read mended),clock tree stage of the base with its own tree script (commit 22376c4),,,,,,,,"351.3 ps of insertion at the placement estimate (limit 350), skew 49.5 ps; the latest pins behind the classifier's gate (1,197 registers over the core's height); stopped at routing, and the tree rules of the prediction revision moved into the base's script"
last-cell-signoff,two engines (engine's last-cell feature read mended),"make of every stage from an empty build folder, tree rules shared by both revisions, sign-off at 6a9ba0c",30.3,0.0,6.4,0,0,6861,49.5,"SIGNOFF PASS with 28 checks and every project check; bench 11 runs with last_cell; tree 318.4 ps and 32.5 ps, final 306.3 ps and 45.5 ps; 2,556 hold buffers; 0 pin differences with release 2.0's floorplan"
last-cell-signoff-predict,prediction revision (eco patches),the same build,9.9,0.0,6.2,0,0,7559,54.5,"SIGNOFF PASS with 29 checks (frozen included) and every project check; bench 12 runs with last_cell and predict_phases; tree 325.7 ps, final 313.8 ps and 61.2 ps; classifier region 58.5%; ECO round 1 enough; 0 pin differences"

run,commit,window_depth,stage,wns_ps,tns_ps,hold_wns_ps,overflow_tracks,drc,cell_area_um2,cells,note
synth-d40,pre-0aaeea5,40,synthesis,,,,,,4378.7,30144,flow synthesis at depth 40; standard cells only in the area
synth-d48,0c8e674,48,synthesis,-11.4,-11.4,,,,5523.1,38219,depth chosen
place-d40-a,pre-0aaeea5,40,global placement,-445.0,-374488.4,,,,4826.8,34366,reset bypass merged into one cell; worst of all groups -3380.7 at the APB outputs
place-d48-a,0c8e674,48,global placement,-210.7,-104252.7,,1115,,6328.0,44397,no timing repair; credit and pending counts in the pick loop
place-d48-c,f7e4631,48,global placement,-27.8,-152.0,,,,6328.0,48313,deferred column clear; timing repair at placement
place-d48-d,f7e4631*,48,global placement,-45.0,-4130.4,,,,6180.5,45030,as place-d48-c with the column clear of 0c8e674 (comparison run)
route-b14,7ed20bd*,48,GDS,55.9,0,6.6,0,0,7379.6,52714,trial build; SDC copy with scan-in and unused APB input delays; sign-off slack +63.5 / +6.1
route-main-1,e8f3107,48,GDS,52.3,0,7.7,0,0,7326.9,51963,make route gds in the main build; committed SDC; hold buffers 1.92%; SLVT 19.4%
route-main-2,81b2cad,48,GDS,54.4,0,7.5,0,0,7310.0,51876,port buffers keep the port net name; wide macro stacks; sign-off ir 5.1%
route-main-3,4773dda,48,GDS,55.6,0,6.2,0,0,7389.9,52770,M9 straps at 2.56 um; sign-off ir 2.32%; hold buffers 2.02%; SLVT 18.7%
eco-measure-base,95268fe,48,timing at final figures,55.6,0,1.2,,,7389.9,52770,base layout against 10 ps hold uncertainty and 220 ps transition; 14 scan-enable nets over 220 ps (worst 268.4); no hold miss
eco-1,56f8aa6*,48,ECO edits (stopped),55.6,0,5.1,,,,53343,stock slew and hold repairs: 573 cells added and 116 resized for 7 hold ends and 47 slews; 5 untouched cells moved; not routed
eco-2,56f8aa6,48,GDS,55.6,0,4.5,0,0,7391.2,52777,own upsizing of 48 drivers and 7 delay cells; 55 instances touched; sign-off +65.3 / +4.0 at 10 ps; worst transition 195.8 ps
release-1.0-base,5e197d8,48,GDS,55.6,0,6.2,0,0,7389.9,52770,clean-checkout make signoff and signoff --release; SIGNOFF PASS both times; sign-off +65.2 / +6.0 ps
release-1.0-eco,5e197d8,48,GDS,55.6,0,4.5,0,0,7391.2,52777,same run; ECO SIGNOFF PASS in make signoff and with --release; sign-off +65.3 / +4.0 ps at 10 ps; worst transition 195.8 ps
capture-base,5e197d8,48,GDS capture mode,302.9,0,6.2,0,0,7389.9,52770,capture mode timed on the release 1.0 base; flow extraction figures; sign-off capture +289.8 / +6.0 ps; nothing misses
capture-eco,5e197d8,48,GDS capture mode,302.8,0,4.5,0,0,7391.2,52777,capture mode timed on the release 1.0 ECO at 10 ps; flow extraction figures; sign-off capture +290.1 / +4.0 ps; nothing misses
release-1.1-base,62034a6,48,GDS,55.6,0,6.2,0,0,7389.9,52770,clean-checkout make signoff (125 min) and signoff --release in three modes; SIGNOFF PASS both times; faults 3/3; capture +289.8 / +6.0 ps
release-1.1-eco,62034a6,48,GDS,55.6,0,4.5,0,0,7391.2,52777,same run; ECO SIGNOFF PASS in make signoff and with --release; faults 3/3; capture +290.1 / +4.0 ps at 10 ps
eco2-single-issue,48d836a,48,GDS single-issue ECO,42.7,0,4.5,0,0,7393.0,52787,single-issue ECO on the release 1.1 ECO database; 10 cells added and none moved; flow extraction figures; sign-off +56.0 / +4.0 ps; SIGNOFF PASS 30 passed with faults 4/4; recorded in runs/signoff.csv
release-1.2-base,20081b2,48,GDS,55.6,0,6.2,0,0,7389.9,52770,clean checkout rebuilt bit for bit; signoff --release in its build: SIGNOFF PASS 30 passed; faults 3/3; record 18/18
release-1.2-eco,20081b2,48,GDS,55.6,0,4.5,0,0,7391.2,52777,clean checkout rebuilt bit for bit; signoff --release in its build: SIGNOFF PASS 31 passed; faults 3/3; record 19/19
release-1.2-eco2,20081b2,48,GDS single-issue ECO,42.7,0,4.5,0,0,7393.0,52787,clean checkout rebuilt bit for bit; signoff --release in the working build: SIGNOFF PASS 31 passed; faults 4/4; record 20/20
synth-g900,pre-0a60fdb,48,synthesis,-150.1,-14472.8,,,,5853.9,41629,grade's first synthesis of the patched RTL at 1.111 ns; 6419.3 um2 after scan (46.6% of the core against the 50% ceiling)
place-g900-a,pre-0a60fdb,48,global placement,-142.8,-19092.4,,,,,51488,one repair before legalization; +1.1 ps before legalization and -142.8 after; every loop cell already SLVT
place-g900-e2,pre-0a60fdb*,48,global placement,-264.7,-16504.9,,,,,51786,matrix region at 55% and width to height 2.0; one repair (lever run)
place-g900-b,0a60fdb,48,global placement,-22.3,-125.2,,,,,51278,second setup repair on the legal placement; 18.8% SLVT
place-g900-e1,0a60fdb*,48,global placement,-11.2,-20.6,,,,,51947,as place-g900-b with synthesis at effort max and wire loads 1.5 times the estimate; not taken for run time
route-g900-1,11ab216,48,GDS,-2.8,-2.8,6.2,0,0,7687.7,55731,release 1.2 grid; partial sign-off setup +5.2 / hold +5.8 ps; static drop 2.60% (fails 2.5%)
route-g900-2,f25535a,48,GDS,-2.1,-2.1,4.6,0,0,7659.6,55753,multi-cut macro stacks and 15 ps repair margin; sign-off setup +8.5 / hold +5.4 ps; drop 1.44%; first sign-off failed only the crowded-region fault; second SIGNOFF PASS 29 passed; faults 3/3 (after f339d99)
place-g900-s1,749d3c9*,48,global placement,-35.0,-193.2,,,,,51450,seed probe at 4 threads: seed 1 as built; -134.8 ps before the second repair
place-g900-s2,749d3c9*,48,global placement,-40.1,-356.6,,,,,51331,seed probe at 4 threads: place_seed 2; -92.6 ps before the second repair
place-g900-s3,749d3c9*,48,global placement,-11.6,-28.1,,,,,51479,seed probe at 4 threads: place_seed 3; -62.6 ps before the second repair; not routed
release-1.3-try1,642f974,48,make signoff --release (stopped),55.6,0,6.2,0,0,7389.9,52770,clone in a folder without the locked limits beside it: base SIGNOFF PASS with lock not applicable; stopped and cloned beside them
release-1.3-try2,749d3c9,48,make signoff --release (failed),42.7,0,4.5,0,0,7393.0,52787,base/ECO/single-issue SIGNOFF PASS 30/31/31; failed in eco2-checks: held-bit proof hashed its netlist before writing it; fixed in b90c29d
release-1.3-base,b90c29d,48,GDS,55.6,0,6.2,0,0,7389.9,52770,clean-checkout make signoff --release (1 h 50 min; exit 0); rebuilt bit for bit; SIGNOFF PASS 30 passed; faults 3/3; record 18/18
release-1.3-eco,b90c29d,48,GDS,55.6,0,4.5,0,0,7391.2,52777,same run; rebuilt bit for bit; SIGNOFF PASS 31 passed; faults 3/3; record 19/19
release-1.3-eco2,b90c29d,48,GDS single-issue ECO,42.7,0,4.5,0,0,7393.0,52787,same run; rebuilt bit for bit; SIGNOFF PASS 31 passed; faults 4/4; record 20/20
release-1.3-g900,b90c29d,48,GDS,-2.1,-2.1,4.6,0,0,7659.6,55753,same run; 900 MHz grade SIGNOFF PASS 30 passed; faults 3/3; record 19/19; sign-off +8.5 / +5.4 ps; same files at 4 threads
mutants-72ea499,72ea499,48,mutants at five draws,,,,,,,,release 1.3 bench: base 29/25/26/30/28 of 30 at default and seeds 1-4 (seed 2 a miss); single-issue 29/26/26/30/28; 13 survivors a port can show
mutants-8f2faca,8f2faca,48,mutants at five draws,,,,,,,,new checks in the bench: base 29/29/30/30/30 of 30 and 20/20 at every draw; single-issue 29/29/29/30/30; survivors 17 (two instances) and 9 change no output
xprop-netlist,f154c32,48,four-state netlists,,,,,,,,five reset scenarios on the four routed netlists against their RTL: 0 unknown where required and 0 differences on each; 52 to 68 s each
release-1.4-try1,8f2faca,48,make signoff --release (failed),,,,,,,,clean checkout: base/ECO/single-issue SIGNOFF PASS 30/31/31 with faults 4/4/5 and records 18/19/20; fourteen files bit for bit; grade bench failed the reset sweep's span check at 1.111 ns; fixed in aa1516d
release-1.4-g900,aa1516d,48,GDS,-2.1,-2.1,4.6,0,0,7659.6,55753,same build: grade SIGNOFF PASS --release 30 passed; faults 4/4; record 19/19; sign-off +8.5 / +5.4 ps; g900-checks and views of all four exit 0
spare-1,b931748,48,spare cells,+55.9,0,+3.7,0,0,7465.0,53419,32 groups of 16 spares on a staggered 25 um grid; first complete layout failed the reach (3244 matrix cells up to 31.8 um) until region groups joined the matrix region; reach 22.11 um; SIGNOFF PASS with record
metal-1,c1f8a04,48,metal-only DRAIN,+55.9,0,+3.7,0,0,7465.0,53419,"17 spares reconnected, 29 nets rerouted (547.4 um) with every other net held as special wiring; 0 cells added/removed/moved/resized; held proof fails at apb_prdata[5] with only the stages held"
release-1.5,f6bdeb0,48,make signoff --release,+55.9,0,+3.7,0,0,7465.0,53419,clean checkout: all six configurations SIGNOFF PASS --release (30/31/31/30/31/32 passed; faults 4/4/5/4/5/4); every own check and view check passed; 3 h 20 min; fourteen release 1.4 files bit for bit
ci-1.5,f6bdeb0,48,.ci/run,,,,,,,,empty HOME; passed in 940 s beside the release run
lp-1,pre-149b103,48,power revision routed,+28.9,0,+5.3,0,0,7825.5,56756,flow figures; base repair settings; worst paths from the cleared registers through two or three hold buffers on their trunks; legalization took the tree's setup repair from +48.7 to +7.6 ps
lp-2,149b103,48,power revision routed,+35.8,0,+3.6,0,0,7914.9,57538,legal_repair and setup margins 15/20/20 ps; trial sign-off of the routed DEF +50.5 ps / +2.2 ps; with spares SIGNOFF PASS at +42.7 ps / +1.6 ps and 66.43 mW; first spare database failed the reach by 0.11 um until the anchor limit took 10 um
lp-3,pre-ab270c8,48,power revision routed,+61.4,0,+1.4,0,0,7953.9,58009,routing margin 40 ps; hold at FF fell to +1.4 ps and 471 more cells; not taken further
lp-4,ab270c8,48,power revision with spares,+51.9,0,+3.3,0,0,7972.4,57975,routing margin 30 ps; flow +48.7 ps routed; 513 spares in 32 groups; sign-off at 0f67b46 SIGNOFF PASS (29 passed; faults 5 of 5) with 66.46 mW against 78.63 mW
ci-lp,8dc4d60,48,.ci/run,,,,,,,,empty HOME; passed in 1521 s beside a four-thread simulation build; an earlier run on 0f67b46 beside the revision's sign-off and spare checks passed in 2014 s
base-m1,pre-4938818,48,GDS,58.2,0,5.7,0,0,7462.3,53674,core-reset synchronizer; outline grown to 17144 um2 by the 46% rule and scan_in[6] without port buffer; sign-off FAIL (goals die_area_um2; electrical port_buffers) at +64.4 / +5.5 ps
base-m2,386b01b,48,GDS,41.3,0,4.5,0,0,7570.7,55351,release outline and port buffers kept (flow/base/settings.tcl); sign-off +47.9 / +1.9 ps; 24 passed; faults 5/5 in a run of its own after the scan-shift object folder fix
eco-m2,386b01b,48,ECO to final figures,41.6,0,4.1,0,0,7571.8,55360,eco.tcl on base-m2: 29 upsized and 9 delay cells; 38 instances touched; own checks pass; not signed off
eco2-m1,0775b32,48,single-issue new layout (stopped),,,,,,,,route stopped: scan-in pin behind a CKINVDC repeater taken for an unconstrained endpoint; check fixed in flow/common.tcl
eco2-m2,0775b32,48,single-issue new layout,45.6,0,2.4,0,0,7750.4,57894,power revision repair settings; sign-off stopped after slack failed hold by 1.2 ps at FF on one scan-in pin
eco2-m3,939f01a,48,single-issue new layout,45.0,0,0.8,0,0,,,hold repaired with 8 ps in hand
metal-m1,0775b32,48,DRAIN new layout with spares,76.4,0,5.6,0,0,7812.7,57079,twice-patched RTL laid out afresh then spare stage; sign-off OPEN (bench coverage mutants gatesim open) at +71.1 / +2.2 ps and 79.1 mW
lp-m1,0775b32,48,power revision with spares,64.5,0,6.1,0,0,7912.1,57342,released settings rebuilt; sign-off FAIL clocks (4 spare-flop clock pins 65.1 ps at TT) at +64.9 / +1.3 ps and 66.5 mW
lp-m2,a6b2ee2,48,power revision with spares,64.5,0,6.1,0,0,,,spare flops on the ungated leaf whose buffer is nearest; partial sign-off clocks still FAIL 63.55 ps at 6 pins; reverted in aeb125c
g900-m1,pre-0775b32,48,900 MHz grade global route,-68.7,-3908.6,7.5,,,,,stopped before detailed routing (limit -30 ps); worst path cleared[30] to memory_issued across leaves 46 ps apart
g900-m2,pre-0775b32,48,900 MHz grade global route,-68.7,-3908.6,7.5,,,,,clock_max_skew 15: tree skew unchanged (46 ps); setting taken back
ci-reset-sync,a1b2fd0,48,.ci/run,,,,,,,,"empty HOME; passed in 2864 s beside sign-off runs; tree equal to 559c5c5; the run before on a6b2ee2 failed at bench-moved's gate-level check, which needs netlists that CI does not build"
eco2-h1,abfcb2f,48,single-issue hold stage on the routed layout,45.0,0,6.44,0,0,,58349,two delay cells at hold ends under 4 ps in the flow's extraction (one read -1.4 ps by sign-off); sign-off OPEN (bench coverage mutants gatesim open) at +54.8 / +6.1 ps
lp-m3,977197a,48,power revision with spares,57.4,0,4.05,0,0,,,far spare groups g20 g21 g26 on clock buffers of their own (leaf reach 50 um); sign-off clocks 46.5 ps worst at TT
g900-m3a,pre-ad0c805,48,900 MHz grade global route,-68.7,-3908.6,4.6,,,,,price of speed given as an environment variable: every figure as g900-m1; the router does not read it
g900-m3,34d68db,48,900 MHz grade global route,-38.7,-264.2,5.3,0,,,53390,price of speed 20% of area per 1% of period in the grade's RC script: -25.5 ps at placement and -37.0 ps after the tree; not routed (limit -30 ps)
ci-s13,c957a46,48,.ci/run,,,,,,,,empty HOME; passed in 2076 s beside sign-off runs
g900-m4,pre-fc7d53e,48,900 MHz grade routed,3.3,0,1.5,0,0,8060.1,59522,pick loop's 169 registers on a clock branch of their own (root BUFx6f on clknet_leaf_16_clk): tree stage -37.0 to -5.4 ps and global routes -38.7 to -5.1 ps; sign-off's netlist reader stopped on a net and an instance both named loop_clock_root
g900-m5,fc7d53e,48,900 MHz grade routed,3.3,0,1.5,0,0,8060.1,59522,"branch net renamed loop_clock; same figures at every stage; trial sign-off +6.1 / +3.6 ps with 29 passed and faults 4 of 4, failing only record (release 1.3 figures); g900-checks pass"
ci-s14,a2f0680,48,.ci/run,,,,,,,,system paths only and empty HOME; passed in 1777 s beside make signoff; the run before on fc7d53e stopped at pip (PEP 668)
ci-s15,5e0b14f,48,.ci/run,,,,,,,,system paths only and empty HOME on a replaced machine; passed in 1035 s beside the grade's sign-off
signoff-s15,5e0b14f,48,every database from an empty build folder and its sign-off,,,,,,,,layout figures as recorded (base-m2 eco-m2 eco2-h1 g900-m5 and the spare stages); make signoff's parts in turn; SIGNOFF PASS for all seven with own checks and views passing
layouts-s17,59bf9a1,48,every layout from an empty build folder,,,,,,,,base finish +68.8 / +19.8 ps (FF +7.1) with 53985 cells; ECO +64.8 / +4.46 ps and 55 touched; single-issue +52.6 / +8.45 ps; spares 634 635 651 cells; 900 MHz grade +10.4 / +2.7 ps
eco2-h2,810eece,48,single-issue hold and transition stage on the routed layout,52.6,0,8.49,0,0,,56445,scan_en released: load_slew33922 upsized to BUFx3 (240.6 to 189.2 ps in the flow; sign-off had read 229.9 ps against 220); no delay cell
ci-s17,bbd2342,48,.ci/run,,,,,,,,system paths only and empty HOME; passed in 973 s at low priority beside the base and ECO sign-offs
signoff-s17,15ce831,48,every database from an empty build folder and its sign-off,,,,,,,,base and ECO in a make signoff at 8c1ff6b; single-issue after its transition stage (eco2-h2) and rewritten planted fault; then spare metal power revision and grade part by part; SIGNOFF PASS for all seven; the power revision's power script had not ended

run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
lanes-synth-1,a9703bb,lrp_lanes,synth,-0.237,-1.246,,,,269622,13301,3512 registers; slack by the synthesis wire estimate before any repair
lanes-floorplan-1,da6780b,lrp_lanes,floorplan,,,,,,,,power grid failed: Metal5 straps over the rails cut off their via stacks (PDN-0179)
lanes-place-1,a9703bb,lrp_lanes,place,1.046,0.000,0.089,,,336225,15618,ideal clocks; slow for setup and fast for hold; 63.4% utilization before repair
lanes-cts-1,da6780b,lrp_lanes,cts,1.09,0.000,0.05,,,357861,,tree of 14 levels and 1.99 to 2.10 ns insertion against the 1.3 ns budget
lanes-cts-2,a9703bb,lrp_lanes,cts,1.32,0.000,0.06,,,352102,16048,tree of 6 to 7 levels and 1.10 to 1.18 ns insertion
lanes-route-1,a9703bb,lrp_lanes,route,1.41,0.000,0.06,0,0,352972,16048,extracted with the nominal rules; 218 antenna diodes and 16058 fill cells not counted
lanes-early-1,a9703bb,lrp_lanes,place,,,,,,,,early sign-off: sdc fails on port drivers and loads and on scan port budgets that the configuration does not list
lanes-signoff-1,bfbabcc,lrp_lanes,final,1.540,0.000,0.036,0,0,351640,16048,sign-off --only timing layout logic decks: all pass but sdc (port entries) and power and ir (no bench)
chip-floorplan-1,dc0a130,lrp_chip,floorplan,,,,,,,,power grid failed: Metal5 straps over rails of the other net cut their via stacks (PDN-0179); throwaway netlist and scripts before their first commit
chip-place-1,90af040,lrp_chip,place,-2.269,-107.51,-0.44,0.099,,354481,20300,ideal clocks; slow for setup and fast for hold; Metal5 on own rails with Metal1 to Metal5 via arrays
chip-early-1,90af040,lrp_chip,place,,,,,,,,early sign-off: sdc fails on the analog pads' 5% derate (typical view only)
chip-place-2,fb92f05,lrp_chip,place,-1.892,-89.87,-0.50,0.100,,355084,20307,ideal clocks; Metal5 midway between rails; worst paths are the SPI_CS_N recovery and SPI_MOSI setup
chip-early-2,fb92f05,lrp_chip,place,,,,,,,,early sign-off on 3_place.def: lock sdc constrained exceptions pass (SIGNOFF PARTIAL)
chip-check-1,fb92f05,lrp_chip,place,,,,,,,,floorplan check passes on 3_place.def and fails on a copy with a score bank turned R90
chip-place-3,500ef53,lrp_chip,place,-2.008,-95.30,-0.48,0.099,,356548,20333,ideal clocks; 20-lane RTL against the estimated partition abstract (no partition timing); 5 lockup latches in the chains
chip-place-4,142ba8d,lrp_chip,place,-1.996,-95.00,-0.41,0.099,,356490,20282,ideal clocks; 20-lane RTL and the partition's 800 um abstract and Liberty; die 2340 um area-limited; 6 lockup latches; early sign-off and floorplan check pass
lanes-synth-2,3586e6f,lrp_lanes,synth,-0.331,-6.871,,,,329588,16262,LANES = 20; 4257 registers; slack by the synthesis wire estimate
lanes-floorplan-2,9c2592d,lrp_lanes,floorplan,,,,,,,,the frozen 720 um outline refused the 20-lane netlist: derived side 800 um
lanes-place-2,3586e6f,lrp_lanes,place,1.026,0.000,0.09,,,406837,18554,800 um square; 62.6% utilization before repair
lanes-cts-3,3586e6f,lrp_lanes,cts,0.82,0.000,0.05,,,426821,19282,7 levels; 1.14 to 1.20 ns insertion
lanes-route-2,3586e6f,lrp_lanes,route,0.88,0.000,0.06,0,0,428019,19282,220 antenna diodes and 20965 fill cells not counted
lanes-signoff-2,3586e6f,lrp_lanes,final,1.037,0.000,0.057,0,0,428020,19282,timing layout logic decks pass but sdc (port entries) and power and ir (no bench); clock latency 1.194 ns
lanes-synth-3,0e25f43,lrp_lanes,synth,-0.117,-4.678,,,,324756,16007,lrp_lane kept whole and built once; 4257 registers
lanes-place-3,0e25f43,lrp_lanes,place,0.923,0.000,0.09,,,404199,18509,800 um square
lanes-cts-4,0e25f43,lrp_lanes,cts,1.03,0.000,0.07,,,422178,19021,6 levels; 1.07 to 1.13 ns insertion
lanes-route-3,0e25f43,lrp_lanes,route,1.22,0.000,0.07,0,0,423356,19023,220 antenna diodes and 20777 fill cells not counted
lanes-signoff-3,0e25f43,lrp_lanes,final,1.203,0.000,0.060,0,0,423356,19023,timing layout logic decks pass but sdc (port entries) and power and ir (no bench); clock latency 1.095 ns
chip-synth-1,4a7bc6c,lrp_chip,synth,-3.317,-221.17,,,,,17494,make synth-chip from committed files; synthesis estimate with ideal clocks; 3262 registers
chip-place-5,3f338ba,lrp_chip,place,-1.890,-89.76,-0.54,,,355006,20335,ideal clocks; each scan chain headed by its TS_D capture flop; 11 lockup latches
chip-cts-1,3afd9fc,lrp_chip,cts,-0.840,-38.68,0.10,,,,,one tree from the CLK pad took every register behind the muxes and divider: depth 20 and 1.86 ns skew
chip-cts-2,388bcd2,lrp_chip,cts,0.540,0.000,0.10,,,374064,21170,a tree for each clock root; RES_CLK_DIV by hand; SCLK root delay; test-mode hold repair (130 cells)
chip-route-1,388bcd2,lrp_chip,route,0.230,0.000,0.08,0,0,376991,21626,flow extraction; 277 antenna diodes at the partition; fill cells without decaps
chip-timing-1,3afd9fc,lrp_chip,final,0.397,,-2.649,,,,,sign-off timing: test-mode removal of RST_N and hold of SPI_MOSI and TS_D fail
chip-timing-2,3afd9fc,lrp_chip,final,-0.018,,0.055,,,,,sign-off timing: SPI_MOSI setup at slow after test-mode hold cells
chip-timing-3,388bcd2,lrp_chip,final,0.240,0.000,0.050,,,376991,21626,sign-off timing passes in func shift capture at every corner
lanes-synth-20,b429375,lrp_lanes,synth,,,,,,329588,16262,trial synthesis at LANES = 20 against 13235 cells at 16; 16262 is nearest the specification's 17000 among even lane counts
bench-1,33cc277,lrp_chip,bench,,,,,,,,sign-off bench: 12 runs pass; FIGURE pixel_cycles 14336 (bound 14536 at 20 lanes; goal 17608) and short_pixel_cycles 1035 at 16 words
ci-1,a6aac97,both,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME: passes in 8 min 22 s on 4 threads
lanes-signoff-4,6854f40,lrp_lanes,final,1.203,0.000,0.060,0,0,423356,19243,SIGNOFF PASS with --record: mutants 27/30 and 18/20 after the bench's fine-lane and short runs; power 11.9 mW; IR 0.061%
chip-crossings-1,1890e25,lrp_chip,final,,,,,,,,crossings pass with 11 entries; RST_N to the domain clears and SPI_CS_N to the shift state listed as other with their reasons
chip-signoff-1,3f338ba,lrp_chip,final,0.198,0.000,0.068,0,,377960,,whole sign-off: net names equal to cell names and two TopMetal2 pins on every port stop netlist and routing checks; LVS passes
chip-signoff-2,f760e77,lrp_chip,final,0.240,0.000,0.050,0,,,,whole sign-off: 25 pass; bond pads only in the GDS bring Pad.kR and Pad.fR markers; partition scan_in differs from RTL
chip-signoff-4,55a3bcf,lrp_chip,final,0.279,0.000,0.051,0,31,374870,21626,whole sign-off: 28 pass; drc fails on density alone (Activ 31.4% and GatPoly 11.3% global; metal windows); crossings not configured
chip-signoff-5,4bf7e1e,lrp_chip,final,0.279,0.000,0.051,0,31,374870,21626,SIGNOFF OPEN with --record on the committed configuration: 29 pass; drc open on density alone (signoff/pending)
chip-antenna-1,9992b87,lrp_chip,final,,,,,0,,,stricter copy of the kit's antenna deck (own diode only) on the routed chip's GDS: 0 markers in 16 min 35 s; not run on a faulty GDS
chip-crossings-2,8c51adc,lrp_chip,final,0.365,0.000,0.029,,,,,crossings pass with 11 entries: RST_N under the reset scheme into the synchronizers (8) and spi_lock as a synchroniser; other only for SCLK registers (RST_N 72, SPI_CS_N 47); rtl and equiv pass; SPI_CS_N recovery 0.758 ns at slow
chip-exceptions-1,b20ad68,lrp_chip,final,,,,,,,,exceptions of chip-signoff-5 counted by endpoint: 6279 under 16 (3092 distinct); RST_N bound narrowed after the reset bypass change; clock trees measured per clock
chip-mutants-1,4b682c9,both,bench,,,,,,,,survivors read one by one; new resets (clocks stopped), basic (lane window ends) and registers (table race) checks and a partition port bench; chip 26/30 and 17/20, partition 29/30 and 19/20 with the port bench
chip-fill-1,7c73c09,both,final,0.279,0.000,0.051,,0,,,fill stage at both levels: Activ 36.18%, GatPoly 16.02%, metals 41.5 to 53.3% global, lowest windows 26.8% Activ and 31.7% metal; drc, lvs, routing and slack pass; extraction does not read fill
chip-signoff-6,c993000,lrp_chip,final,0.228,0.000,0.080,0,0,378177,,SIGNOFF PASS with --record on the filled chip: 30 pass; setup +0.367 ns slow, +0.228 ns worst; hold +0.080 ns; mutants 26/30 and 17/20; 242 endpoints under 15 exceptions
release-1,9cd7989,both,final,0.224,0.000,0.082,0,0,378409,21842,release 1.0: make signoff on a clean checkout at 4 threads in 34 min 46 s; SIGNOFF PASS lrp_lanes (28) and lrp_chip (31); all 9 project checks and 15 tests of them pass; setup +0.355 ns slow +0.224 ns fast; RES skew 0.94/0.34 ns
release-1-views,c6dd0ac,both,handoff,,,,,,,,make handoff and test-handoff from the release-1 checkout; board timing sheet, clock trees and exception counts from its sign-off runs
chip-spares-1,3ebd6af,both,final,0.202,0.000,0.075,,,,,spare islands at both levels: chip 70 islands 700 cells 3.15% worst 118.6 um; partition 36 islands 360 cells 1.83% worst 92.1 um; setup +0.285 ns slow +0.202 ns fast; partition setup +1.153 ns
fill-extraction-2,9cd7989,both,parasitics,,,,,,,,signoff 1.6d's extraction on the release-1 DEFs: SPEFs with and without fill equal at every corner and both levels; the tool row fill-parasitics stays
chip-signoff-7,550f031,both,final,0.237,0.000,0.085,,,,17267,first sign-off with spares and the revision register: partition constant outputs metal_revision allowed; chip static crossing added and record re-recorded; partition mutants 27/30 18/20
release-2,616209c,both,final,0.217,0.000,0.063,0,0,389022,17267,release 1.1 candidate: make signoff on a clean checkout at 8 threads in 27 min 48 s; SIGNOFF PASS lrp_lanes (28) and lrp_chip (31); test-checks stopped on the timing page script (mended in e94d10d and 533c1f6) and passed on rerun
eco-metal-revision-1,a0d2cf6,lrp_chip,eco,0.217,0.000,0.063,,0,389129,,metal revision 0 to 1 by the ECO stage: 2 nets rerouted with Metal1 allowed; 0 cells added removed or moved; base layers equal; both netlists proved; SIGNOFF PASS (31) with --record
eco-trial-1,a0d2cf6,lrp_chip,eco,0.217,0.000,0.063,,0,,,trial not released: IRQ_DISABLE on spare_013 flop mux nor inverter; 10 nets rerouted; base layers equal; both netlists proved; bench shows the change; sign-off in part (bench gatesim equiv frozen slack routing drc lvs)
release-3,2a3f279,both,final,0.217,0.000,0.063,0,0,389129,17267,release 1.1: make signoff on a clean checkout at 8 threads in 31 min 45 s; SIGNOFF PASS lrp_lanes (27) and lrp_chip (30) with lock N/A in the clone and passed apart; 10 project checks and 27 failure tests pass incl. the ECO stage's six; figures equal release-2's
release-3-views,2a3f279,both,handoff,,,,,,,,make handoff test-handoff and make timing-groups in the release-3 checkout; manifest of a clean checkout; 8 hand-off failure tests pass
power-1,f9e10e5,both,power,,,,,,,,workload power of the release-3 layouts by level unit and component: chip own 35.26 mW and partition 11.95 mW (47.22); SRAMs 3.23 mW; RES_CLK pad 7.42 mW; chip flops 0 of 3332 gated; partition 3132 of 4293 gated; classes equal the power checks' figures
fill-extraction-3,2a3f279,lrp_lanes,parasitics,,,,,,,,signoff 1.6d on the release 1.1 partition with and without its fill: SPEFs equal at every corner (150.600 pF at typical both); the tool row fill-parasitics stays
antenna-strict-1,2a3f279,both,final,,,,,0,,,make antenna-strict on the release 1.1 GDS: 0 markers in the partition (3 min 34 s) and the chip (19 min 34 s); worst ratios 192.6 and 198.6 against 200 from a run at a limit of 50; its failure test fails on a 400 um Metal2 wire that the kit deck passes
lanes-power-1,644b1f7,lrp_lanes,power,1.16,0.00,0.06,,,,,partition with power measures M2 and M3 routed: 7.03 mW at the workload against 11.95 (clock 1.94 sequential 2.77); mutants 27 of 30 and control 16 of 20; slack from the route stage's report
m4-trial,f6914e9,lrp_chip,power,,,,,,,,SRAM A_REN following A_MEN: chip own 32.59 mW against 35.26 with the SRAMs at 0.62 mW against 3.23; the power check takes pin states as independent so the figure is not physical; measure M4 not taken
power-2,ffa1656,both,power,0.19,0.00,0.04,,,,,measures M1 to M3 routed in three steps: 47.22 to 42.29 to 31.37 to 24.01 mW (chip own 16.99 and partition 7.03); slack from the route stage's estimate
equiv-1p1,ffa1656,both,equivalence,,,,,,,,release 1.1 netlists against the 1.2 RTL with base revision 1 from reset: EQUIVALENT at the chip (synthesized netlist) and the partition (final netlist)
eco-rebase-1p2,1364f92,lrp_chip,eco,,,,,0,,,metal revision 0 to 1 on the 1.2 base: 2 nets rerouted; 0 cells added removed or moved; base layers equal on 257 layers; both netlists EQUIVALENT to the patched RTL; not released and not signed off
chip-signoff-8,ffa1656,lrp_chip,signoff,0.221,0.00,0.101,,0,368530,12231,first whole sign-off with every gate: FAIL on CLK port skew in the test modes (1.27 ns against 1.2 at slow; the tree that balances the gated branches ended later) and on mutants (25 of 30); the partition's GDS was stale until the fill stage's DEF got an empty recipe
chip-m5-1,12a62e2,lrp_chip,cts,0.215,0.00,0.041,,,,,gates moved to their flops and 68 copies: CLK latest arrival 2.62 to 2.29 ns and RES_CLK_DIV 3.32 to 2.94 ns at slow; CLK test-mode port skew 0.99 ns; 17.33 mW chip own (clocks slack electrical rtl equiv structure crossings placement power only)
lanes-signoff-5,12a62e2,lrp_lanes,signoff,1.236,0.00,0.053,,0,435278,16148,SIGNOFF PASS with measures M2 and M3 (27 checks); 7.03 mW; figures recorded
chip-signoff-9,6b4a6ad,lrp_chip,signoff,0.251,0.00,0.076,,0,376470,12231,SIGNOFF OPEN on mutants alone (25 of 30 against 26; listed in signoff/pending); outline back to 2,340 um; 24.45 mW with the partition; figures recorded
release-4,5cbea10,both,signoff,0.251,0.00,0.076,,0,376470,12231,release 1.2 from a clean checkout with the locked files beside it: make signoff THREADS=8 in 57 min 5 s; lrp_lanes SIGNOFF PASS (28) and lrp_chip OPEN on mutants alone (25 of 30); 14 project checks and 43 failure tests pass; 24.45 mW at the workload
chip-mutants-2,4d038c2,lrp_chip,mutants,,,,,,,,patience 30 in a copy of the configuration (--only mutants): 25 of 30 as before; the proofs keep a 20 s CPU limit
chip-mutants-3,8a55060,lrp_chip,mutants,,,,,,,,IRQ checks and the capture-mode reset test in the bench (--only design bench coverage mutants): bench 48 s; 25 of 30; survivor 24 passes in sign-off's simulator
release-5,1888f11,both,signoff,0.251,0.00,0.076,,0,376470,12231,release 1.2.1 from a clean checkout with the locked files beside it: make signoff THREADS=8 in 63 min 55 s; lrp_lanes SIGNOFF PASS (28) and lrp_chip OPEN on mutants alone (25 of 30); every figure equal to release-4's; 14 project checks pass and 44 failure tests fail as they must
fill-extraction-4,1888f11,lrp_lanes,parasitics,,,,,,,,the tool row tried again on release 1.2.1 with signoff 1.6d: SPEFs with and without the fill equal line for line at all three corners
mutant-proofs-1-02,0bc8276,lrp_chip,equivalence,,,,,,,,survivor 2 (bit 4 of the coarse job base) against the chip from reset with the partition built in: INCONCLUSIVE (exit 2) in 1362 s at 4 threads and a 1800 s budget
mutant-proofs-1-04,0bc8276,lrp_chip,equivalence,,,,,,,,survivor 4 (host always wins the weight SRAM) by make test-mutant-proofs: NOT-EQUIVALENT (exit 1) in 103 s at the weight SRAM address pins after 55 frames; no chip output differs in a replay of the trace
mutant-proofs-1-14,0bc8276,lrp_chip,equivalence,,,,,,,,survivor 14 (drain pass registers load in a clear cycle): INCONCLUSIVE (exit 2) in 1357 s at a 1800 s budget
mutant-proofs-1-24,0bc8276,lrp_chip,equivalence,,,,,,,,survivor 24 (write pointer synchronizer stage 2 without reset): INCONCLUSIVE (exit 2) in 1336 s at a 1800 s budget
mutant-proofs-1-28,0bc8276,lrp_chip,equivalence,,,,,,,,survivor 28 (lane 4 always enabled): NOT-EQUIVALENT (exit 1) in 166 s at the data pins of an idle score bank after 1856 frames; no chip output differs in a replay of the trace
mutant-proofs-1-95,0bc8276,lrp_chip,equivalence,,,,,,,,survivor 95 (waited without reset): INCONCLUSIVE (exit 2) in 1341 s at a 1800 s budget
mutant-proofs-1-02-retry,0bc8276,lrp_chip,equivalence,,,,,,,,survivor 2 at a 3600 s budget: INCONCLUSIVE (exit 2) in 2508 s
mutant-proofs-1-14-retry,0bc8276,lrp_chip,equivalence,,,,,,,,survivor 14 at a 3600 s budget: INCONCLUSIVE (exit 2) in 2477 s
mutant-proofs-1-24-retry,0bc8276,lrp_chip,equivalence,,,,,,,,survivor 24 at a 3600 s budget: INCONCLUSIVE (exit 2) in 2474 s
mutant-proofs-1-95-retry,0bc8276,lrp_chip,equivalence,,,,,,,,survivor 95 at a 3600 s budget: INCONCLUSIVE (exit 2) in 2473 s
mutant-proofs-2,328aa2c,lrp_chip,equivalence,,,,,,,,survivors at their units: 14 at lrp_drain and 95 at lrp_weight_arbiter EQUIVALENT in under 1 s; 24 at lrp_ts_fifo NOT-EQUIVALENT (failure test); 2 at lrp_engine INCONCLUSIVE after 1085 s
fill-extraction-5,4f3f613,lrp_lanes,parasitics,,,,,,,,the filled DEF extracted by sign-off 1.6d gives SPEFs equal to those without fill at all three corners; the tool row stays
chip-mutants-4,4f3f613,lrp_chip,mutants,,,,,,,,release 1.3 RTL (BASE_REVISION 3) with --only mutants: release-5's draw and verdicts; 25 of 30 OPEN; control 20 of 20 with 95 set aside by rule
chip-mutants-5,acd0949,lrp_chip,mutants,,,,,,,,capture-mode reset bench as an extra bench of the chip (the branch before its rebase onto 8f94e78): 26 of 30 PASS; survivor 24 caught by clock_stop=low; 83.3% by the chip's own bench
chip-mutants-6,a425d0f,lrp_chip,mutants,,,,,,,,as chip-mutants-5 after the rebase: 26 of 30 and 20 of 20 PASS; survivors 2 4 14 28
chip-mutants-7,a425d0f,lrp_chip,mutants,,,,,,,,150 MHz configuration (CLK 6.667 ns in the benches): 26 of 30 and 20 of 20 PASS; the same verdicts as chip-mutants-6
chip-coverage-5,a425d0f,lrp_chip,coverage,,,,,,,,--only coverage with the capture-mode reset bench as an extra bench: PASS; lines 1438 of 1438 and branches 553 of 554 (the same by the chip's own bench)
grades-1-lanes,a311a91,lrp_lanes,signoff,1.332,,0.059,,0,439810,16129,120 MHz grade of the 6.667 ns layout: SIGNOFF PASS (27 checks); 7.12 mW
grades-1-lanes-150mhz,f358b96,lrp_lanes,signoff,0.627,,0.059,,0,439810,16129,150 MHz grade with the cases spaced for it: SIGNOFF PASS (27 checks); 8.81 mW
grades-1-chip,a311a91,lrp_chip,signoff,0.055,,0.069,,0,379224,12707,120 MHz grade: OPEN on mutants alone (25 of 30 before the capture-mode reset bench); 24.45 mW; setup is the SPI_MOSI path
grades-1-chip-150mhz,f358b96,lrp_chip,signoff,0.055,,0.069,,0,379224,12707,150 MHz grade: every check but mutants passes (25 of 30 before the capture-mode reset bench); 30.19 mW; CLK groups +0.189 ns and more at slow
release-6,a2dafc4,lrp_chip,release,0.055,,0.069,,0,379224,12707,release 1.3: SIGNOFF PASS for lrp_lanes and lrp_chip at 120 and 150 MHz (26 of 30 chip mutants with the capture-mode reset bench); every project check passes at both grades but check-spares (3.87% and 119.4 um at the chip); 50 min 7 s at 8 threads
chip-margins-1,35c060c,lrp_chip,final,0.343,,0.107,,,,,clock tree to fill stages again from release-6's placement with the SPI test clock off its delay cell and 0.05 ns more test-mode hold margin on TS_D and TS_VLD: SPI_MOSI setup +0.343 ns at slow (from +0.055) with two hold cells; 150 MHz setup +0.227 ns (SRAM read); fill-check test-mode hold +0.072 ns (from +0.016); sign-off timing groups only
chip-spares-2,c4d4540,lrp_chip,final,0.196,,0.099,,,,,spares planned from the placed logic: 82 islands (79 of six cells; 3 of ten); 504 cells; 2.76% of placed cells; worst reach 98.1 um to each of five kinds (release-6: 3.87% and 119.4 um); sign-off timing groups of lrp_chip-150mhz only
chip-mutants-8,437d051,lrp_chip,signoff,0.055,,0.069,,0,379224,12707,120 MHz grade with --release on release-6's layout: SIGNOFF PASS (31 checks); mutants 26 of 30 and 20 of 20 by the chip's own bench alone with survivor 24 caught by the new capture_reset run; 24.45 mW; bench 54.2 s of simulation
chip-mutants-8-150mhz,437d051,lrp_chip,signoff,0.055,,0.069,,0,379224,12707,150 MHz grade with --release: SIGNOFF PASS (31 checks); mutants 26 of 30 and 20 of 20 by the chip's own bench alone; 30.19 mW; bench 67.4 s of simulation beside the 120 MHz run
fill-extraction-6,7a0344c,lrp_lanes,parasitics,,,,,,,,signoff 1.6d: the SPEF of the filled partition DEF equals the one without fill at every corner; the fill-parasitics row stays
release-7,e5cc997,lrp_chip,release,0.196,,0.099,,0,369934,12535,release 1.4: SIGNOFF PASS under --release for lrp_lanes and lrp_chip at 120 and 150 MHz (chip 26 of 30 and 19 of 20 mutants by its own bench); every project check and 78 failure tests pass; spares 2.76% and 98.1 um; metal revision 1 SIGNOFF PASS under --release; 61 min 33 s at 8 threads
fill-extraction-7,5fe2db6,lrp_lanes,parasitics,,,,,,,,sign-off's extraction tried again on the filled partition DEF: SPEFs equal to those without fill at slow typical and fast; the tool row stays
eco-metal-revision-2,4185503,lrp_chip,eco,0.196,0.000,0.099,,0,369934,,metal revision 2 (CTRL bit 1 clears the counters) on release 1.4: 17 spares on islands 009 013 004 006 018; 50 nets rerouted; 0 cells added removed or moved; base layers equal; both netlists EQUIVALENT; SIGNOFF PASS (31) at 120 and 150 MHz with --record; changed nets timed in every mode (worst recovery +2.378 removal +0.480 ns)
eco-clear-bench-1,81dddb4,lrp_chip,bench,,,,,,,,metal revision 2's bench patch: the twelve runs pass on the patched RTL at 120 and 150 MHz and fail on release 1.4's RTL; mutants 26 of 30 and 19 of 20 at both grades by the chip's own bench alone; 44.6 and 48.5 s of simulation from 43.8 and 47.6 s by instruction counts
release-8,80a8e1a,lrp_chip,release,0.196,,0.099,,0,369934,12535,release 1.5: SIGNOFF PASS under --release for lrp_lanes and lrp_chip at 120 and 150 MHz and for metal revision 1 and metal revision 2 at both grades (26 of 30 and 19 of 20 mutants by the chip's own bench with and without the patch); every project check with metal revision 2's layout checks and 88 failure tests pass; both hand-off sets; 103 min 22 s at 8 threads
released-identity-1,260e5c7,lrp_chip,gds,,,,,,,,release 1.5 rebuilt from the parameterized RTL with its defaults: final DEFs of both levels (6e2d4f78 510264b9) and of metal revisions 1 and 2 (73980786 59c075a4) and all four synthesized netlists equal to release-8 byte for byte; 5 min 17 s at 8 threads
bench-1k-1,1cc35de,lrp_chip_1k,bench,,,,,,,,bench at +words=1024 for the derivative: 12 runs pass in about 65 s; pixel_cycles 14336 and pixel_cycles_1024 57344; mutants 26/30 and 19/20; released chip bench passes with mutants 26/30 and 20/20; 17 failure tests
derivative-pass-1,6664313,lrp_lanes_1k,signoff,1.133,0.000,0.060,,0,438390,16233,first full pass of the derivative's partition at 8.333 ns: SIGNOFF FAIL on bench-driven checks and record only (bench not yet written for the derivative); every layout and timing check passed; 800 um outline kept
derivative-pass-1,6664313,lrp_chip_1k,signoff,0.189,0.000,0.099,,0,373470,12447,first full pass of the derivative's chip: derived die 2400 um (1401013 um2 of cells and macros after the scan swap); SIGNOFF FAIL on bench-driven checks levels goals and record only; every layout and timing check passed; RTL frozen after it
released-identity-2,2c6db9d,lrp_chip,gds,,,,,,,,release 1.5 rebuilt again after the derivative fixes: final DEFs of both levels and both metal revisions and all four netlists equal to release-8; 4 min 58 s at 8 threads
derivative-res-skew-1,1247b6a,lrp_chip_1k,cts,,,,,,,,RES pad registers and their pad-path cells moved beside their pads with their other loads behind a buffer: worst RES skew from 1.206 to 0.234 ns at slow on the flow's extraction
derivative-signoff-1,2c6db9d,lrp_lanes_1k,signoff,1.133,0.000,0.060,,0,438390,16233,SIGNOFF PASS (28) with its record at 8.333 ns in every mode; mutants 26 of 30 and 16 of 20
derivative-signoff-1,2c6db9d,lrp_chip_1k,signoff,0.189,0.000,0.038,,0,370520,12447,SIGNOFF PASS (31) with its record at 8.333 ns in every mode; 2400 um die; mutants 26 of 30 and 19 of 20; pixel cycles 14336 and 57344; RES skew 0.240 ns; RES_CLK_DIV insertion 3.475 ns
derivative-signoff-1,413aa2c,lrp_chip,release,0.196,,0.099,,0,369934,12535,released design from the parameterized RTL: make signoff RELEASE=1 on a clean clone; all seven runs SIGNOFF PASS under the release bars; 30 project checks and the failure tests pass; DEFs equal release-8; 115 min 45 s beside other runs
ci-1247b6a,1247b6a,lrp_chip,ci,,,,,,,,.ci/run with empty HOME on a clean clone: released and derivative parts side by side; exit 0 in 16 min 47 s while a sign-off run shared the machine
ci-69329d0,69329d0,lrp_chip,ci,,,,,,,,.ci/run with empty HOME on a clean clone: released and derivative parts side by side; exit 0 in 16 min 14 s
eco-metal-revision-3,aa893c0,lrp_chip,eco,0.196,0.000,0.099,,,,,metal revision 3 (weight SRAM clocked reset and the counter clear) on release 1.4: 31 spares and island 009's tie-high; 110 nets rerouted (31 new; +6328 um); 0 cells added removed or moved; base layers equal; synthesized netlist EQUIVALENT to the RTL and routed netlist EQUIVALENT to it (routed against RTL INCONCLUSIVE at 817 s); reset crossing PASS (0 of 38); sign-off --only lock design frozen crossings slack electrical constrained pass at 120 and 150 MHz; eco-timing fails on _00599_ hold only
derivative-signoff-2,9f512c7,lrp_chip_1k,signoff,0.127,0.000,0.109,,0,382561,12441,new layout with the clocked weight reset; first run at d267233 failed port skew (1.391 ns) and an unconstrained first flop; after the fixes SIGNOFF OPEN (29 passed) with mutants open as a sign-off tool fault; checks 16 of 18 (RES_CLK_DIV insertion 3.593 ns and spares 3.10% miss); 82 failure tests as intended
weight-reset-1,d267233,lrp_chip,check,,,,,,,,reset crossing check: release 1.4 base and metal revision 2 fail (38 of 38 registers at the weight SRAM cleared asynchronously); lrp_chip_1k and metal revision 3 pass (0 of 38); old test-mode constraints fail sign-off's sdc on the corrected limits
fill-extraction-8,5e9007b,lrp_lanes,signoff,,,,,,,,tool row tried again with signoff 1.6d: the filled partition's SPEFs equal the unfilled ones at every corner
release-9,5e9007b,lrp_chip,release,0.196,,0.099,,0,369934,12535,release 1.6 (metal revision 3 on release 1.4) not signed off: lrp_lanes PASS at both grades; lrp_chip 25 of 30 mutants (miss) at both grades; metal revision 3 every check but mutants (sign-off tool fault) at both grades; 29 of 30 checks, the ECO layout check and 113 failure tests passing at 7a5e4bc after two fixes; DEFs equal release 1.4
ci-21bbec9,21bbec9,lrp_chip,ci,,,,,,,,.ci/run with empty HOME on a clean clone: released and derivative parts side by side; exit 0 in 20 min 37 s while release-9's checks shared the machine
chip-mutants-9,8c965e4,lrp_chip,mutants,,,,,,,,"function group as in CI, twice: 25 of 30 beside a layout run (survivor 16 undecided), 26 of 30 alone (16 proved equivalent); rows lrp_chip:mutants and lrp_chip-150mhz:mutants removed; two new cases did not catch survivors 2 and 8 and were not kept"
fill-extraction-9,8c965e4,lrp_lanes,signoff,,,,,,,,tool row tried again with signoff 1.6d: the filled partition's SPEFs equal the unfilled ones at every corner
reset-arcs-1,7736055,lrp_chip,eco,,,,,,,,"metal revision 3's clocked clear through the clear-to-output arcs to the weight SRAM: first mapping -1.054 ns at 150 MHz slow (+0.612 at 120 MHz); five registers moved onto the multiplexer's net: +0.270 ns at 150 MHz, +1.936 at 120 MHz, hold +0.690 at fast; both grades SIGNOFF OPEN (mutants tool row) with 30 passed; eco timing, reset crossing and the ECO layout checks pass"
derivative-signoff-3,8a8f2e3,lrp_chip_1k,signoff,0.203,,0.120,,0,382170,,"divider clocked from the CLK tree's first level and the SCLK root's last delay cell larger: SIGNOFF OPEN (30 passed, mutants tool row); RES_CLK_DIV insertion 1.421 ns (was 3.593); 17 of 18 checks, spares 3.14% still over; 25.2 mW"
ci-373f43d,373f43d,lrp_chip,ci,,,,,,,,".ci/run with HOME unset on a clean clone, nothing else running: exit 0 in 17 min 53 s; the chip mutants 26 of 30 with no pending row"
chip-mutants-10,411cfbd,lrp_chip,mutants,,,,,,,,"weight tie case in the registers run catches survivor 5 at both grades: chip 27 of 30 (16 proved equivalent), 20 of 20; lanes 26 of 30 as before; lrp_chip_1k and metal revision 3 mutants tool row tried again, same fault"
ci-411cfbd,411cfbd,lrp_chip,ci,,,,,,,,".ci/run with HOME unset on a clean clone, beside layout and sign-off runs: exit 0 in 1,076 s; the chip mutants 26 of 30 (survivor 16 undecided, 5 caught)"
derivative-spares-1,d4e940a,lrp_chip_1k,cts,,,,,,,,"scratch tries against the 3.14% spare share: RES registers moved before planning (94 islands), with planning points at the pads (94), tree-added buffers and delay cells moved into reach (87 to 90); the best routed to 2.99% but failed sign-off clock slew at the RES_CLK_DIV divider by 0.69 ps; none kept, row stays"
release-10,d4e940a,lrp_chip,release,0.196,,0.099,,0,,,"release 1.6 from a clean clone: lrp_lanes and lrp_chip SIGNOFF PASS under the release bars at both grades (chip mutants 27 of 30, 20 of 20); metal revision 3 SIGNOFF FAIL on the mutants tool row alone; 36 checks pass, 123 failure-test results as intended, check-reset-race +2.763/+1.011 ns; hand-off made; final DEFs 6e2d4f78, 510264b9, metal revision 3 ecba2137"
ci-a53ce01,a53ce01,lrp_chip,ci,,,,,,,,".ci/run with HOME unset on a clean clone: exit 0 in 997 s; the chip mutants 27 of 30 (90.0%)"
tool-rows-1,375e6f1,lrp_chip,signoff,,,,,,,,"the three tool rows tried again with signoff 1.6d: filled partition SPEFs equal the unfilled ones at every corner; metal revision 3 and lrp_chip_1k mutants stop on the run with no mutant on, as before; all rows stay"
ci-375e6f1,375e6f1,lrp_chip,ci,,,,,,,,".ci/run with HOME unset on a clean clone, beside three sign-off runs: exit 0 in 18 min 52 s; the chip mutants 27 of 30 (90.0%), 20 of 20"

run,configuration,stage reached,lanes,wns_ps,tns_ps,hold,overflow,drc,cell_area_um2,note
001-first-placement,xent_shard,place,5,-34.7,-123.8,,,,25713,SS with scan and 5% OCV; 165 flops left without scan by the floorplan's Vt swap
002-first-tree,xent_shard,cts,5,-0.4,,8264 hold buffers; not met within 15 ps margin,,,,memory clock pins at 388 ps over long leaf wires
003-memory-clock-buffers,xent_shard,cts,5,-112.4,-1224,16935 violations after 11380 hold buffers,,,26102,gated branches 120 ps early against free registers
004-power-grid,xent_shard,floorplan,5,,,,,,,grid with M8 and M9; static drop 1.20% VDD and 1.88% VSS at 56 mW estimated
005-balanced-tree,xent_shard,cts,5,11.3,0,+5.6 ps at FF; 4257 hold buffers,,,26212,synthesis margin of 5%; gated branches measured balanced; hold margin 15 to 5 ps
006-global-route,xent_shard,route,5,16.8,0,,163,1,26721,statistics bank channel 4 um; clock pin off track
007-statistics-channels,xent_shard,route,5,24.1,0,,84,0,26682,statistics channels 8 um
008-mirrored-bank,xent_shard,route,5,13.1,0,,117,1,,second statistics bank mirrored; dropped
009-channel-density,xent_shard,final,5,24.9,0,+3.3 ps at FF; 0 violations,77,0,26682,channels at 40% density in global placement; sign-off shift mode and three scan ports fail
010-sign-off-timing,xent_shard,final,5,33.6,0,+2.6 ps at FF (sign-off); 0 violations,70,0,26791,sign-off slack and electrical pass; scan ports buffered; chain 19 timed on the ring clock in shift mode
011-newer-rtl,xent_shard,final,5,32.5,0,+3.4 ps at FF (sign-off); 0 violations,89,0,26708,same flow on the newer RTL; sign-off slack and electrical pass; skew 58.4 ps at SS
012-first-whole-sign-off,xent_shard,signoff,5,32.5,0,+3.4 ps at FF (sign-off); 0 violations,89,0,26708,whole sign-off: all timing and logic checks pass; static drop 2.76% VDD and 4.07% VSS fails
013-review-fixes-layout,xent_shard,final,5,36.2,0,0 violations (flow); 140 input paths padded to 12 ps,104,0,26827,second review's RTL; memory straps; slice registers FIRM from the tree stage; skew 59.8 ps at SS
014-second-whole-sign-off,xent_shard,signoff,5,42.4,0,+2.6 ps at FF (sign-off); 0 violations,104,0,26827,whole sign-off: every check passes; drop 1.44% VDD and 1.45% VSS; power 57.5 mW
015-memory-clock-and-hold-eco,xent_shard,signoff,5,31.7,0,+6.9 ps at FF (sign-off); 0 violations,103,0,26684,memory clock buffers BUFx12; 12 ps hold margin on memory inputs at the tree stage and by ECO after routing; skew 36.9 ps at SS; whole sign-off passes
016-placement-density,xent_shard,signoff,5,35.3,0,+5.5 ps at FF (sign-off); 0 violations,35,0,26788,placement target density 56%; ECO rounds repeat until no port or memory path is under 12 ps; skew 35.3 ps at SS; drop 1.80% VSS; whole sign-off passes
017-die-aspect-and-closure,xent_shard,signoff,5,34.8,0,+7.7 ps at FF (sign-off); 0 violations,27,0,26760,die 1.5:1 (246.74 x 164.49 um); accumulator slice columns folded from the east; VSS bars across memory halos; 8 ps routed hold margin on every path; drop 1.45% VDD and 0.78% VSS; whole sign-off passes
018-release-1.0,xent_shard,signoff,5,34.8,0,+7.7 ps at FF (sign-off); 0 violations,27,0,26760,fresh clone of 6d583e2: make signoff 8 of 8 steps; record equal to full9; make handoff 13 checks; signoff --release passes
019-release-1.0-power,xent_shard,none,5,34.8,0,+7.7 ps at FF (sign-off); 0 violations,27,0,26760,no build: full9's power split by group and unit (57.9 mW; registers 23.5 and clock tree 9.8); idle logic power 18.33 mW by make idle-power
020-clock-gating,xent_shard,signoff,5,25.1,0,+7.4 ps at FF (sign-off); 0 violations,28,0,26759,52 clock gates (46 new) from 4bcfc26; 44.06 mW on the workload (goal 49.2) and 1.13 mW idle; skew 55.8 ps at SS; 5920 + 2562 hold buffers; full10 and full11 (--record) pass
021-release-1.1,xent_shard,signoff,5,25.1,0,+7.4 ps at FF (sign-off); 0 violations,28,0,26759,fresh clone of 0a943bd: make signoff 10 of 10 steps; record equal to full11; make handoff 13 checks; signoff --release passes
022-clock-tree-measure,xent_shard,none,5,25.1,0,+7.4 ps at FF (sign-off); 0 violations,28,0,26759,no build: release 1.1's clock on sign-off's SPEF 335.8 ps insertion and 62.9 ps skew at SS (the clock tree report had read no wire parasitics); hold buffers 41% scan links and 38% memory inputs; flow against sign-off differs only by cut resistance
023-balanced-tree,xent_shard,signoff,5,49.1,0,+7.4 ps at FF (sign-off); 0 violations,51,0,26542,58de5cc: forecast from extraction rules; tree balanced on global routes (251 delay buffers); chains by clock leaf; skew 34.2/32.9/31.5 ps SS/TT/FF; 2568 + 830 hold buffers; 43.85 mW; full12 --record passes
024-sign-off-extraction,xent_shard,signoff,5,49.1,0,+7.6 ps at FF (sign-off); 0 violations,51,0,26543,8f19fff and 9cc6b1c: route ECO and hand-off SPEF extracted as sign-off extracts (equal SPEF); 27 ECO pads (13 before); memory input hold at FF 7.4 -> 12.05 ps; hand-off readback equals sign-off; full13 --record passes
025-release-1.2,xent_shard,signoff,5,49.1,0,+7.6 ps at FF (sign-off); 0 violations,51,0,26543,fresh clone of 7955e72: make signoff 10 of 10 steps; record equal to full13 and final DEF identical to run 024; make handoff 13 checks; signoff --release passes (29)
026-padding-eco,xent_shard-eco,signoff,5,49.1,0,+7.6 ps at FF (sign-off); 0 violations,51,0,26546,7df7955 and 043dbff: padding tokens as an ECO on release 1.2's routing; 27 cells added 0 moved 0 removed; 66 nets rerouted; equivalence checker: equal to the patched RTL; 43.854 mW; full14 and full15 --record pass
027-release-1.3,xent_shard and xent_shard-eco,signoff,5,49.1,0,+7.6 ps at FF (sign-off); 0 violations,51,0,26546,fresh clone of e9a6a18: make signoff 18 of 18 steps (release 1.2 and the ECO); both records equal to full14 and full15 and both final DEFs identical to run 026; make handoff 13 checks on the ECO; signoff --release passes for both (29 and 30)
029-lanes8-bench,xent_shard-lanes8,bench,8,,,,,,,"12 runs pass in 13.5 s; 4.00 MACs a cycle, merge latency 37; coverage 99.2% and 98.6%; mutants 30 of 30 and 20 of 20"
030-lanes8-floorplan,xent_shard-lanes8,global route,8,-51.2,,,357,,,"four floorplan trials; placed WNS of trial D at SS; 378 tracks with the 5-lane pins, 4440 and 1679 with a merge unit region, 357 with the link pins east of the lane band"
031-lanes8-first-pass,xent_shard-lanes8,signoff,8,55.1,0,+6.9 ps at FF (sign-off); 0 violations,357,0,17220,"897b17a inputs, 7 threads; 28 checks passed, record open; 61.48 mW; IR 1.196% and 0.555%; clock 355.7 ps and 36.5 ps at SS; chains of 1086 flops over the 1000 target"
032-lanes8-closing-run,xent_shard and xent_shard-eco and xent_shard-lanes8,signoff,5 and 8,55.1,0,+6.9 ps at FF (sign-off); 0 violations,357,0,17220,"make signoff on a fresh clone of a7f5857: 26 of 27 steps pass (lanes8-floorplan fails on chains); both 5-lane final DEFs equal run 026 and the derivative's equals run 031; SIGNOFF PASS, PASS, OPEN"
033-lanes8-logit-strip,xent_shard-lanes8,global route,8,2.3,,,248,,,"logit buffer's cells held in a 9.9 um strip along the macro's pin edge; placed WNS at SS; 7 threads"
034-lanes8-read-bus-rows,xent_shard-lanes8,final,8,-48.1,,,139,0,,"run 033 and the rows of the macro's read pins held to 45% from lane 4 to the strip; placed WNS at SS; clock 355.2 ps and 36.7 ps at SS; the same rows ending 0.12 um lower gave 172 tracks"
035-lanes8-record,xent_shard-lanes8,signoff,8,49.0,0,+6.8 ps at FF (sign-off); 0 violations,139,0,17366,"whole sign-off with --record on run 034's layout: 28 checks passed, record written; 61.19 mW; IR 0.975% and 0.839%; clock 355.2 ps and 36.7 ps at SS; idle power 1.231 mW against 1.23"
036-release-1.4,xent_shard and xent_shard-eco and xent_shard-lanes8,signoff,5 and 8,49.0,0,+6.8 ps at FF (sign-off); 0 violations,139,0,17366,"make signoff SIGNOFF_FLAGS=--release on a fresh clone of d29be10 in 167 minutes: SIGNOFF PASS on all three with the release bars; 29 of 30 steps pass, the derivative's idle power fails as listed; all three final DEFs equal their recorded runs"
037-lanes8-slot-swap,xent_shard-lanes8,global route,8,-71.5,-679.4,,114,,,"run 034 with the accumulator prefetch register trading bit-slice slots with the round register in every lane; lane overflow 55 to 25; not kept: 114 tracks against the bar of 109, and 124 with the read bus rows 0.12 um lower; placed WNS at SS; 7 threads"
038-lanes8-leakage-recovery,xent_shard-lanes8,signoff,8,35.7,0,+6.8 ps at FF (sign-off); 0 violations,139,0,17366,"run 034 layout with the leakage recovery stage: 6039 of 9673 SLVT cells swapped to LVT, none moved; whole sign-off with --record passes, 61.03 mW; idle power 1.190 mW against 1.229; clock 355.2 ps and 36.7 ps at SS as before"
039-release-1.5,xent_shard and xent_shard-eco and xent_shard-lanes8,signoff,5 and 8,35.7,0,+6.8 ps at FF (sign-off); 0 violations,139,0,17366,"make signoff SIGNOFF_FLAGS=--release on a fresh clone of 31afcb4 in 157 minutes: SIGNOFF PASS on all three with the release bars and records equal; all 30 steps pass; all three final DEFs equal their recorded runs"
040-port-mends,xent_shard and xent_shard-eco and xent_shard-lanes8,signoff,5 and 8,60.3,0,+7.8 ps at FF (5-lane); +6.3 ps at FF (derivative); 0 violations,127 and 275,0,13875,"new layouts of the mended RTL (commit 1845565) at 8 and 7 threads; make signoff SIGNOFF_FLAGS=--record on the build, inputs of 926e40d: SIGNOFF PASS on all three, 30 of 31 steps, the derivative's idle power 1.232 mW against 1.229 fails; derivative setup +35.5 ps, 61.70 mW, clock 377.0 ps at SS after trimming 7 buffers to SLVT"
041-lanes8-gate-delays,xent_shard-lanes8,signoff,8,35.4,0,+7.0 ps at FF (sign-off); 0 violations,2533,0,17401,"derivative rebuilt at 7 threads with the balance delays of the 15 first-level gates behind them (22 delay buffers on the free clock against 37); the derivative's 11 steps of make signoff with --record on inputs of b144a86: SIGNOFF PASS and every own check passes; idle power 1.212 mW against 1.229; 61.62 mW; clock 377.9 ps at SS after trimming 7 buffers; 5-lane final DEFs unchanged"

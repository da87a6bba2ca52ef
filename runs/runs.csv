run,commit,stage,period_ns,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,note
r01,1d1cf1c,synthesis,7.407,0.04,0,,,,1184826,LANES=3 synthesis estimate; 69453 cells
r01,1d1cf1c,synthesis LANES=4,7.407,0.003,0,,,,1576764,92828 cells; not kept
r02,1d1cf1c,global placement,7.407,0.844,0,,1,,1185317,ideal clocks; 5% derates; scan stitched
r02,1d1cf1c,global placement,7.142,0.579,0,,1,,1185317,same database timed at the ECO period
r03,80fcac3,clock tree,7.407,1.009,0,0.100,,,,fast-corner hold; skew 0.357 ns estimated
r03,80fcac3,detailed route,7.142,0.888,0,0.083,0,0,,router figures on its own extraction
r03,80fcac3,sign-off,7.407,1.150,0,0.059,0,0,1500601,signoff timing/layout/decks/logic; structure failed on unread inputs
r04,354f0f0,ECO round 1,7.142,0.790,0,0.055,0,0,1500601,0 of 83020 instances touched
r04,354f0f0,ECO sign-off,7.142,0.885,0,0.059,0,0,1500601,signoff timing/layout/decks/logic at 7.142 ns
r05,073a0c5,clock tree,7.407,1.328,0,0.100,,,,root gates open in reset; skew 0.372 ns estimated
r05,073a0c5,detailed route,7.407,1.403,0,0.055,0,0,,router figures on its own extraction
r05,073a0c5,detailed route,7.142,1.138,0,0.055,0,0,,same database at the ECO period
r05,073a0c5,ECO round 1,7.142,1.054,0,0.029,0,0,,0 of 83369 instances touched
r05,073a0c5,sign-off,7.407,1.383,0,0.042,0,0,1503100,whole run: 28 passed; mutants and record failed
r06,34c4bf9,bench coverage mutants,7.407,,,,,,,lines 99.7% branches 98.7%; mutants 26 of 30 and 17 of 20
r07,50cd9c5,sign-off,7.407,1.383,0,0.042,0,0,1503110,whole run: SIGNOFF PASS (29 passed); figures recorded
r07,91ab69a,ECO sign-off,7.142,1.118,0,0.042,0,0,1503110,whole run: power and ir failed on the workload period; record had no row
r08,88c8901,ECO sign-off,7.142,1.118,0,0.042,0,0,1503110,whole run: SIGNOFF OPEN (29 passed; frozen is a tool row); figures recorded
r08,8f17e0c,sign-off,7.407,1.383,0,0.042,0,0,1503110,whole run: SIGNOFF PASS (30 passed; record held)
r09,dc1f79f,detailed route,7.407,,,,0,0,1503107,clean clone: whole flow rebuilt; base DEF and netlist byte-identical to r05
r09,dc1f79f,ECO round 1,7.142,1.054,0,0.029,0,0,1503107,0 of 83369 instances touched; clock report / scan shift / idle power 4.4% passed at 7.142 ns
r09,dc1f79f,sign-off,7.407,1.383,0,0.042,0,0,1503107,clean clone whole run with --record: SIGNOFF PASS (28 passed; lock n/a outside the work tree)
r10,3237499,detailed route,7.407,,,,0,0,1503107,clean clone: make signoff rebuilt every stage in about two minutes; base DEF and netlist byte-identical to r05
r10,3237499,ECO round 1,7.142,1.054,0,0.029,0,0,1503107,0 of 83369 instances touched; ECO DEF byte-identical to the base DEF
r10,3237499,sign-off,7.407,1.383,0,0.042,0,0,1503107,make signoff with --record: SIGNOFF PASS (29 passed; record figures unchanged); own scripts pass
r10,3237499,sign-off ECO,7.142,1.118,0,0.042,0,0,1503107,make signoff with --record: SIGNOFF OPEN (29 passed; open: frozen only); own scripts pass
r10,3237499,release,7.407,1.383,0,0.042,0,0,1503107,signoff run --release on the r10 build: SIGNOFF PASS (30 passed; record 21 of 21)
r10,3237499,release ECO,7.142,1.118,0,0.042,0,0,1503107,signoff run --release on the r10 build: SIGNOFF FAIL on frozen alone (30 passed; the tool row)
r11,fd4758b,start of the 170 MHz rounds,5.882,-0.206,-19.987,0.029,0,0,1503107,routed 135 MHz layout timed at 5.882 ns on its extracted wires: 369 endpoints fail
r11,f6f1c03,ECO round 1 trial,5.882,-0.177,-17.268,0.029,0,0,,repair on the read SPEF files sized 24 cells and added no buffer; repair path fault
r11,f6f1c03,ECO round 1,5.882,-0.094,-3.576,0.031,0,0,1513970,1984 of 83369 instances touched (2.38%); only SRAM read registers fail; netlist proved equal to the RTL
r12,5a16755,sign-off 170 MHz,5.882,-0.111,-4.951,0.043,0,0,1513970,signoff --record: SIGNOFF OPEN (29 passed; open: slack at the SRAM read paths); frozen passes
r12,5a16755,slack at the best period,5.993,0.000,0,0.043,0,0,1513970,signoff -D period=5.993 --only slack: every timing item passes
r13,fd4758b,whole DRC deck 135 MHz,7.407,,,,,0,1503107,main and extra rules (862) on one core in 10242 s: 0 markers
r13,f6f1c03,whole DRC deck 170 MHz,5.882,,,,,0,1513970,main and extra rules (862) on one core in 10131 s: 0 markers
r14,c078f7e,sign-off,7.407,1.383,0,0.042,0,0,1503107,clean clone make signoff with --record: SIGNOFF PASS (29 passed; record figures unchanged); own scripts pass
r14,c078f7e,sign-off 140 MHz,7.142,1.118,0,0.042,0,0,1503107,SIGNOFF OPEN (29 passed; open: frozen only; the tool row); own scripts pass
r14,c078f7e,sign-off 170 MHz,5.882,-0.111,-4.947,0.043,0,0,1513970,SIGNOFF OPEN (29 passed; open: slack at the SRAM read paths); round log and DEF as in r11; own scripts pass (idle 4.2%)
r14,c078f7e,release 170 MHz,5.882,-0.111,-4.947,0.043,0,0,1513970,signoff run --release: SIGNOFF FAIL on slack alone (30 passed; record 21 of 21)
r15,b44549a,model,7.407,,,,,,,old and new model on every case: only decision words of -32 differ and each is now -31 (workload 6362 of 14464)
r16,ca67348,functional round,7.407,1.319,0,0.029,,0,,flow figures; release 1.1 DEF rebuilt byte for byte; 9 cells added; proof against release 1.1 RTL fails at 6 points; sign-off then failed electrical (fanout 9 on state[1])
r16,075c94c,functional round,7.407,1.319,0,0.029,,0,,flow figures; 10 cells added (a buffer takes one load of state[1]); electrical passes; proof against release 1.1 RTL fails at the same 6 points
r16,075c94c,timing round 140 MHz,7.142,1.054,0,0.029,,0,,flow figures; nothing to repair; 10 touched against release 1.1
r16,075c94c,timing round 170 MHz,5.882,-0.094,-3.564,0.031,,0,,flow figures; 1990 touched in the round; 2000 (2.40%) against release 1.1
r18,075c94c,full DRC deck,7.407,,,,,0,,kit's whole deck (862 rules) on the release 1.2 base GDS: 0 markers; extra rules 0 errors; 8655 s on one core
r17,075c94c,sign-off,7.407,1.383,0,0.042,0,0,1503220,clean clone make signoff with --record: SIGNOFF PASS (30 passed); own scripts pass
r17,075c94c,sign-off 140 MHz,7.142,1.118,0,0.042,0,0,1503220,SIGNOFF PASS (30 passed; frozen 6 of 6); own scripts pass
r17,075c94c,sign-off 170 MHz,5.882,-0.111,-4.938,0.043,0,0,1514110,SIGNOFF FAIL: open slack at the SRAM read paths as in r12; faults failed on a full disk and passed when run alone; own scripts pass (idle 4.2%)
r17,075c94c,release,7.407,1.383,0,0.042,0,0,1503220,signoff run --release: SIGNOFF PASS (31 passed; record 21 of 21)
r19,work tree,spare round trial,7.407,1.305,0,0.031,,0,,flow figures; 59 clusters by k-means alone against a reach of 231 um: stopped with a logic cell 378.4 um from its nearest cluster (the check seen to fail)
r19,work tree,spare round trials,7.407,1.319,0,0.029,,0,,flow figures; largest distance 329.9 to 259.5 um with 59 clusters and other centre steps; 281.1 um with 52 clusters; 263.6 um with 56
r19,f518a1a,spare round,7.407,1.319,0,0.029,,0,,flow figures; release 1.2 base rebuilt byte for byte; 896 spares in 56 clusters; 1520 fill cells out; 224 tie nets routed clean; 906 against release 1.1; reach 263.6 um of 277
r19,f518a1a,timing round 140 MHz,7.142,1.054,0,0.029,,0,,flow figures; nothing to repair; 906 against release 1.1
r19,f518a1a,timing round 170 MHz,5.882,-0.094,-3.570,0.031,,0,,flow figures; 1992 touched in the round; 2898 (3.48%) against release 1.1
r20,f518a1a,sign-off,7.407,1.383,0,0.041,0,0,1515000,clean clone make signoff with --record: SIGNOFF PASS (30 passed); unit tests pass; scan shift script failed on the spare flip-flops (fixed in r21)
r20,f518a1a,sign-off 140 MHz,7.142,1.118,0,0.041,0,0,1515000,SIGNOFF PASS (30 passed; frozen 7 of 7 with the spare exception); scan shift script failed as above
r20,f518a1a,sign-off 170 MHz,5.882,-0.111,-4.947,0.043,0,0,1525890,second clean clone: SIGNOFF OPEN (29 passed; open: slack at 213 SRAM read registers against 214 in r17); scan shift script failed as above
r21,ab60e46,scan shift,,,,,,,,clean clone make scan-shift scan-shift-eco scan-shift-eco170: SCAN PASS on all three; 56 tied spares out of the chains
r20,f518a1a,release,7.407,1.383,0,0.041,0,0,1515000,signoff run --release in clone 1 after the record run: SIGNOFF PASS (31 passed; record 21 of 21)
r22,f518a1a,full DRC deck,7.407,,,,,0,,kit's whole deck (862 rules) on the release 1.3 base GDS: 0 markers; extra rules 0 errors; 8256 s on one core
r22,f518a1a,full DRC deck 140 MHz,7.142,,,,,0,,the same on the 140 MHz GDS: 0 markers; extra rules 0 errors; 8636 s (a first start was killed by the out-of-memory handler)
r22,f518a1a,full DRC deck 170 MHz,5.882,,,,,0,,the same on the 170 MHz GDS: 0 markers; extra rules 0 errors; 8600 s (a first start was stopped for memory)
r20,f518a1a,release 140 MHz,7.142,1.118,0,0.041,0,0,1515000,signoff run --release in clone 1 after the record run: SIGNOFF PASS (31 passed; record 21 of 21)
r20,f518a1a,release 170 MHz,5.882,-0.111,-4.947,0.043,0,0,1525890,signoff run --release in clone 2 after the record run: SIGNOFF FAIL (30 passed; failed: slack alone, the pending setup item; record 21 of 21)
r23,work tree,og2deq_170 synthesis,5.882,,,,,,1190686,synthesis at the level's period: 69935 cells (66350 without buffers and ties); latest path an SRAM read by the estimate
r23,work tree,og2deq_170 clock-tree trial 1,5.882,-0.012,-0.054,0.076,0,0,,flow figures after routing; buf_2 read leaves and earlier taps to 0.5 ns before the latest flip-flop; routed skew 0.617 ns over the limit (clock report FAIL)
r23,work tree,og2deq_170 clock-tree trial 2,5.882,-0.202,-7.709,0.100,,,,flow figures at the tree stage; taps bound to 0.42 ns: no earlier net fitted; not routed
r23,work tree,og2deq_170 clock-tree trial 3,5.882,-0.016,-0.093,0.058,0,0,,flow figures after routing; tap cells buf_16 to buf_2 on earlier nets within 0.47 ns; lane 2's read ports and the reorder buffer short at the tree stage
r23,5acf331,og2deq_170 clock-tree trial 4,5.882,0.020,0,0.077,0,0,,flow figures after routing; buf_1 and dlygate4sd1_1 tap cells and the gate output without a cell; routed skew 0.531 ns; signoff --only slack electrical: setup +0.025 ns hold +0.065 ns
r24,238bb7c,sign-off 170 MHz grade,5.882,0.025,0,0.065,0,0,1527300,second clean clone make signoff with --record: SIGNOFF PASS og2deq_170 (29 passed); equivalence EQUIVALENT; spare count PASS; clock report PASS 2.010/0.531 ns; scan shift PASS; idle 4.0%
r24,238bb7c,sign-off,7.407,1.383,0,0.041,0,0,1515000,first clean clone make signoff with --record: SIGNOFF PASS (30 passed); DEF byte for byte that of r20; unit tests pass
r25,238bb7c,full DRC deck 170 MHz grade,5.882,,,,,0,,kit's whole deck (862 rules) on the og2deq_170 GDS of r24's second clone: 0 markers; extra rules 0 errors; 8075 s on one core
r26,f77c83e,CI before,,,,,,,,clean clone .ci/run on 8 shared cores: 12 of 12 steps passed in 1867 s (bench step 1742 s)
r26,5064f56,CI after,,,,,,,,the same with the bench beside the other steps at 12 jobs and the unit tests added: 13 of 13 passed in 745 s (bench step 742 s)
r26,8135bdf,CI at release 1.4,,,,,,,,clean clone .ci/run on all 15 cores beside three sign-off runs: 13 of 13 passed in 675 s
r24,238bb7c,release 170 MHz grade,5.882,0.025,0,0.065,0,0,1527300,signoff run --release in the second clone after its record run: SIGNOFF PASS (30 passed; record 21 of 21)
r26,6703b4a,CI at release 1.4,,,,,,,,clean clone .ci/run on all 15 cores beside one sign-off run: 13 of 13 passed in 708 s
r24,238bb7c,sign-off 140 MHz,7.142,1.118,0,0.041,0,0,1515000,first clean clone make signoff with --record: SIGNOFF PASS (30 passed; frozen 7 of 7 with the spare exception); DEF byte for byte that of r20; own scripts pass
r24,238bb7c,release,7.407,1.383,0,0.041,0,0,1515000,signoff run --release in the first clone after its record run: SIGNOFF PASS (31 passed; record 21 of 21)
r24,238bb7c,release 140 MHz,7.142,1.118,0,0.041,0,0,1515000,signoff run --release in the first clone after its record run: SIGNOFF PASS (31 passed; record 21 of 21)
r27,6e05801,170 MHz grade from the release 1.5 RTL (trial),5.882,0.014,0,-0.025,0,0,,whole flow from the mended RTL; flow extraction before the spare round; hold miss at lane 2 fma B_ADDR[4]; not kept
r27,18ad31f,drain round base,7.407,1.276,0,0.029,0,0,,flow extraction; 5 cells added on the release 1.3 base; 911 touched since release 1.1
r27,18ad31f,140 MHz round on the release 1.5 base,7.142,1.011,0,0.029,0,0,,flow extraction; nothing to repair
r27,18ad31f,drain round 170 MHz grade,5.882,0.028,0,0.061,0,0,,flow extraction; 5 cells added on release 1.4's layout rebuilt byte for byte
r28,18ad31f,release,7.407,1.329,0,0.041,0,0,,clean clone make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS (31 passed; record 21 of 21); reports lost in a machine shutdown
r28,18ad31f,release 140 MHz,7.142,,,,,,,no verdict: the sign-off command's run was ended by the out-of-memory killer with two DRC decks beside it; own scripts passed
r28,18ad31f,release 170 MHz grade,5.882,,,,,,,no verdict: the machine was shut down during the sign-off command's run; equivalence and spare count passed
r29,9cfef82,release,7.407,1.329,0,0.041,0,0,1515058,clean clone make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS (31 passed; frozen 7 of 7; record 21 of 21); own scripts pass
r29,9cfef82,release 140 MHz,7.142,1.064,0,0.041,0,0,1515058,clean clone make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS (31 passed; frozen 7 of 7; record 21 of 21); own scripts pass
r29,9cfef82,release 170 MHz grade,5.882,0.025,0,0.065,0,0,1527335,clean clone make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS (30 passed; record 21 of 21); own scripts pass
r29,9cfef82,full deck base,7.407,,,,,0,,make full-deck in the work tree on the release 1.5 base GDS: 862 rules and the extra rules with no marker (9223 s)
r29,943fae5,CI at release 1.5,,,,,,,,clean clone .ci/run with an empty HOME beside the whole DRC deck on og2deq_170: 13 of 13 passed in 930 s (bench step 927 s)
r29,9cfef82,full deck 170 MHz grade,5.882,,,,,0,,make full-deck-170 in the work tree on release 1.5's og2deq_170 GDS: 862 rules and the extra rules with no marker (9457 s)
r30,8534f13,empty drain round,7.407,1.276,0,0.029,0,0,,make drain-empty in the work tree: 18 cells; a first version that rebuilt the stop gave +0.325 ns and was not kept
r30,8534f13,empty drain round 170 MHz grade,5.882,0.028,0,0.061,0,0,,make og2deq-170 in the work tree: 18 cells
r30,1e6a2b8,release,7.407,,,,,,,clean clone make signoff SIGNOFF_FLAGS=--release: SIGNOFF FAIL (21 passed): the netlist held cells and nets of one name; eco140 and 170 stopped
r31,2c3035b,release,7.407,1.329,0,0.041,0,0,1515236,clean clone make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS (31 passed; frozen 7 of 7; record 21 of 21); own scripts pass
r31,2c3035b,release 140 MHz,7.142,1.064,0,0.041,0,0,1515236,clean clone make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS (31 passed; frozen 7 of 7; record 21 of 21); own scripts pass
r31,2c3035b,release 170 MHz grade,5.882,0.025,0,0.065,0,0,1527513,second clean clone make signoff SIGNOFF_REVISIONS=170 SIGNOFF_FLAGS=--release: SIGNOFF PASS (30 passed; record 21 of 21)
r31,2c3035b,full deck base,7.407,,,,,0,,make full-deck in the work tree on the release 1.6 base GDS: 862 rules and the extra rules with no marker (10638 s)
r31,5f135e6,CI at release 1.6,,,,,,,,clean clone .ci/run with an empty HOME beside the 140 MHz sign-off: 13 of 13 passed in 1165 s (bench step 1161 s)
r32,df2161e,macro edges release 1.6,7.407,,,,,4152,,scripts/macro_edge_drc.py on the release 1.6 base GDS: 4136 M2.b and 16 NW.b where SRAM rows 2-3 and 4-5 touch; the sign-off command passed them
r32,1437cf7,routed release 1.1 (flow),7.407,1.293,0,0.014,0,0,,floorplan with 2 um between the SRAM back edges; 83553 instances; flow extraction
r32,1437cf7,release,7.407,1.379,0,0.018,0,0,1518969,clean clone make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS (31 passed; frozen 7 of 7; record 21 of 21); own scripts pass; macro edges 0 markers
r32,1437cf7,release 140 MHz,7.142,1.114,0,0.018,0,0,1518969,clean clone make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS (31 passed; frozen 7 of 7; record 21 of 21); own scripts pass; macro edges 0 markers
r32,1437cf7,release 170 MHz grade,5.882,0.005,0,0.058,0,0,1525718,clean clone make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS (30 passed; record 21 of 21); own scripts pass; macro edges 0 markers
r32,1437cf7,full deck base,7.407,,,,,0,,make full-deck command in the work tree on the release 1.7 base GDS: 862 rules and the extra rules with no marker (7417 s)
r32,1437cf7,CI at release 1.7,,,,,,,,clean clone .ci/run with an empty HOME: 13 of 13 passed in 708 s
r32,1437cf7,full deck 170 MHz grade,5.882,,,,,0,,make full-deck-170 command in the work tree on the release 1.7 og2deq_170 GDS: 862 rules and the extra rules with no marker (8230 s)

run,date,commit or state,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cells,area um2,note
sizing-first-synthesis,2026-12-20,8c12132,synthesis at 8 16 and 24 entries,-0.632,,,,,51382,18724,51382 cells at 16 entries (41668 at 8 and 62024 at 24): 16 kept; slack is the synthesis estimate
001-flow-first-placement,2026-12-20,8c12132 with the flow uncommitted,detailed placement,-0.517,-565.6,0.026,0.099,,63197,20815,barred cells set before the floorplan's repair; no setup repair after placement; hold at SS with ideal clocks
002-placement-repair,2026-12-20,8c12132 with the flow uncommitted,detailed placement and setup repair,-0.255,-226.8,0.025,0.098,,63599,20851,RTL logic depth of 40 levels in u_login counts; hold at SS with ideal clocks
003-equivalence-reset,2026-12-20,8c12132 with the flow uncommitted,equivalence of the placed netlist,,,,,,,,resets named and golden_x dont_care: inconclusive after 17 min before; equivalent in 35 s after
004-early-signoff,2026-12-20,8c12132 with the flow uncommitted,early sign-off of the placed DEF,,,,,,63599,20851,fails without [[mode]] entries for func and shift; partial with all five early checks passing once they are listed
005-route-congestion,2026-12-20,8c12132 with the flow uncommitted,detailed route (stopped),-0.220,-175.1,0.001,524,1999,,21459,north-east region of 5447 flops overflowed global route by 122139 tracks; 578 flops left in it; east regfile pins on M5 tracks shorted in detailed route
006-first-signoff,2026-12-20,42d8706 with the flow uncommitted,sign-off,0.037,0.0,-0.007,706,207,70372,21988,first whole sign-off: hold and clock slew from SRAM pins on flop leaves; grid stack M6 width and V7 enclosure; 20 reserved request bits unread
007-grid-drop-and-ports,2026-12-20,9e04d05 with the flow uncommitted,sign-off,0.0335,0.0,-0.0003,744,0,69790,21712,M1 failed only the drop (3.27%) after the grid stacks were cut to six rows; M8 and M9 at 10.8 um gave 1.85%; M2 then lost one port buffer and missed hold by 0.3 ps at FF; port buffers kept and hold margin 15 ps
ci-dry-run-744166b,2026-12-20,744166b on a clean clone,detailed placement and setup repair,0.0275,0.0,0.0209,,,64876,21407,the CI test command: bench with coverage and mutants; placement; floorplan check; equivalence; early sign-off; flow checks; 6 of 6 passed in 15.5 min; hold at SS with ideal clocks
008-signoff-9e04d05,2026-12-20,9e04d05 RTL with the flow of 744166b,sign-off,0.0738,0.0,0.0024,0,0,70082,21777,whole sign-off: all checks pass but slew at SS (4 pins 0.3221 against 0.32 ns) and the run record (no --record); drop 1.85%
009-slew-margin-signoff,2026-12-20,9e04d05 RTL with the flow of 744166b and SLEW_MARGIN 10,sign-off with --record,0.0337,0.0,0.0086,1122,0,72315,21945,SLEW_MARGIN 10 cleared the 4 slew pins; every check passes; the run fails only on signoff/pending rows for the slew items and the record that nothing fails under any more; drop 1.86%
ci-dry-run-slew-margin,2026-12-20,the flow of run 009 on a clean clone,detailed placement and setup repair,0.0291,0.0,0.0208,,,64690,,the CI test command with SLEW_MARGIN 10: 6 of 6 passed in 12.8 min; hold at SS with ideal clocks
010-global-route-overflow,2026-12-21,1ea0e03 (RTL 9e04d05),global and detailed route (flow figures),0.0615,0.0,,10,0,70072,21898,north_east region as two 16 um bands; regfile columns with 3.5 um gaps; rows 3 um beside macros; M6 keeps a fifth at global route; overflow 1122 -> 10 tracks; a try without M6 straps over the macros (2 tracks) failed the static drop (178%) and was dropped; setup is the flow final report
011-eco-rounds,2026-12-21,ECO stage on the bases of runs 009 and 010 and of 1ea0e03,ECO routed database (slack by sign-off --only slack),0.0584,0.0,0.0131,1,0,70146,,three rounds; round 3: 74 cells added 331 moved 79 resized; flow setup 3.5 ps under sign-off
012-signoff-both,2026-12-21,7aa8731 on a fresh clone (layouts of 1ea0e03),whole sign-off of both revisions with --record,0.0715,0.0,0.0080,10,0,70072,,SIGNOFF PASS xcc and SIGNOFF PASS xcc_eco (ECO: setup 0.0584 hold 0.0131 70146 cells 0.58% added or moved); drop 1.75%; release runs not made
013-handoff-views,2026-12-21,1ea0e03 layouts,hand-off views of both revisions and their read-back,,,,,,,,LEF pins 1238 of 1238 in both; Liberty arcs within 0.6 ps of flat timing at SS TT FF; pin files differ in the 331 dma_ ports only
014-global-route-no-overflow,2026-12-21,e97d500 (RTL 9e04d05),global and detailed route (flow figures),0.0750,0.0,,0,0,70226,21926,global route keeps no share of M6 (was a fifth); overflow 10 -> 0 tracks after every repair of the stage; setup is the flow final report; sign-off --only slack electrical passed on base and ECO
015-signoff-both,2026-12-21,3b9ad35 on a fresh clone (built from the RTL by make),whole sign-off of both revisions with --record side by side,0.0772,0.0,0.0039,0,0,70226,,SIGNOFF PASS xcc and SIGNOFF PASS xcc_eco (ECO: setup 0.0666 hold 0.0125 70307 cells 0.59% added or moved); drop 1.75%; own checks of both passed; 65.7 min
016-release,2026-12-21,3b9ad35 in the clone of run 015,release runs of both revisions side by side,0.0772,0.0,0.0039,0,0,70226,,SIGNOFF PASS xcc (29 passed) and SIGNOFF PASS xcc_eco (30 passed) with --release; record check 17 of 17 and 18 of 18; 56.7 min
017-handoff-views,2026-12-21,layouts of 3b9ad35 (runs 015 and 016),hand-off views of both revisions and their read-back,,,,,,,,LEF pins 1238 of 1238 in both; Liberty arcs within 0.7 ps of flat timing at SS TT FF; pin files differ in the 331 dma_ ports only; each read-back fails on its planted fault; 17.4 min
018-register-activity,2026-12-21,RTL 9e04d05 and its synthesis at 174d387,workload on the RTL and on the synthesized netlist with VCD,,,,,,,,12909 of 13893 flops change on under 10% of the hit phase; 7254 of them see every clock edge in the RTL
019-power-release-1.0,2026-12-21,0ece2ce rebuilt (DEF as run 015),sign-off power of release 1.0,,,,,,70226,,power 110.14 mW of which 18.55 mW standard cells (flops 10.10 clock tree 5.21 repair cells 1.63 logic 1.33); base skew 35.1 ps at SS 25.4 at TT
020-inferred-clock-gates,2026-12-21,174d387 with 63802f4,final GDS; sign-off power slack electrical,0.0447,0.0,0.0079,2,0,68133,,1123 clock gates; standard cells 14.16 mW; hold buffers 5588 of which 4058 on scan inputs
021-gate-clones-scan-order,2026-12-21,e05460a with ce65853,final GDS; sign-off power slack electrical,0.0242,0.0,0.0127,0,0,65413,,170 gate clones added 0.60 mW to the free-running tree; chains by gate cut hold buffers to 2416; standard cells 14.78 mW
022-chains-without-clones,2026-12-21,533e01f,final GDS; sign-off power slack electrical,0.0524,0.0,0.0113,1,0,65262,,standard cells 14.48 mW; tree leaves aim at 37.5 ps and drive 4 to 6 pins
023-single-bit-gates,2026-12-21,533e01f with gates to single bits (023a) and leaf slew 50 ps (023b),final GDS; sign-off power slack electrical,,,,3,0,64875,,023a 14.24 mW with 2 tracks over; 023b 13.83 mW with 3 tracks over in the east column gaps; figures of 023b
024-column-gaps,2026-12-21,023b with 4 um column gaps,global route and final GDS,,,,1,0,,,one track over in the east column's second gap; not taken further
025-chosen-layout,2026-12-21,f01ddf7 (4.5 um column gaps) in a work tree,final GDS and ECO; sign-off power slack electrical (ECO also frozen),,,,0,0,64831,,standard cells 13.97 mW base and 13.98 mW ECO; flow's own estimate 15.11 to 11.74 mW at SS from release 1.0; ECO 58 added 333 moved
026-signoff-both,2026-12-21,505cccd on a fresh clone (built from the RTL by make),whole sign-off of both revisions with --record side by side,0.0323,0.0,0.0095,0,0,64831,,SIGNOFF PASS xcc and SIGNOFF PASS xcc_eco (ECO: setup 0.0328 hold 0.0107 64889 cells 0.60% added or moved); standard cells 13.97 and 13.98 mW; drop 1.80%; own checks of both passed; 70 min
027-release,2026-12-21,505cccd in the clone of run 026,release runs of both revisions side by side,0.0323,0.0,0.0095,0,0,64831,,SIGNOFF PASS xcc (29 passed) and SIGNOFF PASS xcc_eco (30 passed) with --release; record check 18 of 18 and 19 of 19; 60 min
028-handoff-views,2026-12-21,505cccd in the clone of runs 026 and 027,hand-off views of both revisions and their read-back,,,,,,,,LEF pins 1238 of 1238 in both; Liberty arcs within 0.4 ps of flat timing at SS TT FF; pin files differ in the 331 dma_ ports only; each read-back fails on its planted fault; 16 min
029-spare-cells,2026-12-21,b89213b (spares and 5/5/4/4 um column gaps) in the main checkout,final GDS and ECO; whole sign-off of the base,0.0475,0.0,0.0123,0,0,65680,,SIGNOFF PASS xcc (29 passed); 640 spares in 40 clusters within 25.6 um of every row; standard cells 13.95 mW (spares 0.07 uW); first global route 1 track over on 1 edge and none after repair; ECO 63 added 332 moved
030-metal-revision,2026-12-21,f474bd1 to 3658a55 in the main checkout,metal revision: patch reroute and sign-off with --only,,,,0,0,65743,,four layouts: setup -250 and -87 ps at SS then met; slew 430 ps at the FREEZE copies' D pins then at most 183 ps; equiv and rtl pass; frozen passes with M8 M9 V7 V8 V9 Pad held; masks M2-M7 V1-V6 changed; 28 spares 61 nets
031-signoff-three,2026-12-21,3658a55 on a fresh clone (built from the RTL by make),whole sign-off of the three revisions with --record side by side,0.0475,0.0,0.0123,0,0,65680,,SIGNOFF PASS xcc (28) xcc_eco (29) xcc_metal (29; its first run was stopped by the out-of-memory killer and rerun alone by make signoff-xcc_metal); standard cells 13.95 13.95 13.96 mW; setup +47.5 +37.6 +18.5 ps; own checks of the three passed; masks M2-M7 V1-V6
033-handoff-views,2026-12-21,df764e2 in the clone of run 031,hand-off views of the three revisions and their read-back,,,,,,,,LEF pins 1238 of 1238 in each; Liberty arcs within 0.2 ps of flat timing at SS TT FF; pin files: base against ECO differ in the 331 dma_ ports only and ECO against metal not at all; 4 of 4 planted faults caught
032-release,2026-12-21,3658a55 in the clone of run 031,release runs of the three revisions,0.0376,0.0,0.0123,0,0,65743,,SIGNOFF PASS xcc_eco (30 passed) and SIGNOFF PASS xcc_metal (30 passed) with --release; record 19 of 19 each; the base release run was stopped by the out-of-memory killer with 13 checks passed and not rerun
034-release-base,2026-12-22,07514ed in the clone of run 031 (no build step ran again since 3658a55),release run of the base alone,0.0475,0.0,0.0123,,0,,10419,SIGNOFF PASS xcc (29 passed) with --release; record 18 of 18 within 2% of run 031; 60 min with nothing else running; closes the base's release bar left open by run 032
035-metal-wiring,2026-12-22,880fc4a and 5154453 on the build of 3658a55 in the main checkout,wiring report of the metal revision and a trial route of its patch,,,,,,,,release route: 61 changed nets and 97 other nets rerouted on M2-M7 V1-V6; trial keeping wires with 57 nets held to M2-M4: 3 other nets moved but the same 12 masks because the busy and miss nets and a VIA45 of the hit net change above M4
038-slvt-share,2026-12-22,505cccd and 8f4b442 rebuilt in clones; trial from the clock-tree database of 8f4b442 in a scratch work tree,final GDS and ECO of both releases; trial routed and finished; sign-off --only slack of release 1.2 and trial,0.0452,0.0,0.0103,,0,65680,,SLVT 1793 (2.77%) in 1.1 and 3693 (5.62%) in 1.2 set by the whole-design setup repairs after the clock tree (4673 against 5529) and after global route (takes back 3063 against 2264); the ECO stage adds 21 and 13 SLVT; added cells on u_miss and u_login paths with 37 ps or more at SS; standard-cell leakage at TT 40.9 against 61.8 uW; trial recover_power with 10 ps margin after global route: 2770 (4.22%) 49.9 uW but setup +45.2 (release +47.5) and hold +10.3 (+12.3) ps so not proposed as is
036-route-overflow,2026-12-22,c0c4cd6 and fdc428b on the clock-tree database of 8f4b442 in the main checkout,global route and detailed route of the base,,,,0,0,,,the routes handed to detailed routing have no overflow on any layer (printed by an empty incremental session); the repairs' own routes had left 119 tracks; first route 1 track on 1 edge as in run 029; routed DEF and guides byte for byte unchanged
037-metal-wiring-kept,2026-12-22,558fe55 to 7f67279 on the ECO database of 8f4b442 in the main checkout,metal revision wired onto kept routes and signed off without --record,0.0190,0.0,0.0123,0,0,65743,,SIGNOFF PASS xcc_metal (30 passed); masks M2-M4 V1-V3 (6; 12 before); 58 cuts leaving 38 stubs (M2 10.6 M3 1.3 M4 1.0 um); 3 joins at cut landings; 4 other nets moved on M2-M4; five tries recorded
039-freeze-cut,2026-12-22,75ef9ba to 6a6227a (bench branch) and a5349ea in the main checkout,bench runs of both revisions and FREEZE mutants,,,,,,,,freeze_cut fails at revision 2: DONE and BUSY counted one cycle before the interface's rule (HITS 8071-8072 MISSES 8071 ABORTS 8071 BUSIES 8072-8073 window 8071-8073); kept as a listed miss with pending rows; revision 1 passes 12 of 12; 20 of 20 FREEZE mutants caught
040-signoff-memory,2026-12-22,a5349ea in a fresh clone,make signoff: three revisions built; three sign-off runs side by side,,,,,,,,final DEFs byte for byte the main checkout's; three sign-off runs at five cores each reached 46.7 of 47 GB and the kernel stopped the base's run after crossings; the machine was shut down before the other two ended and their logs were lost; led to two runs at a time (8646265)
041-signoff-three,2026-12-22,8646265 in a fresh clone,make signoff: three revisions built and signed off two at a time with their own checks,0.0190,0.0,0.0123,0,0,65743,10423.8,SIGNOFF PASS xcc (28 passed) and SIGNOFF PASS xcc_eco (29 passed); SIGNOFF OPEN xcc_metal (25 passed; bench coverage mutants gatesim open on freeze_cut); every own check passed; metal masks M2-M4 V1-V3; DEFs as run 040; two runs at a time peaked at 42.0 GB; figures are the metal revision's (base setup 0.0475)
042-release,2026-12-22,8646265 in the clone of run 041 (no build step ran again),release runs of the three revisions,0.0190,0.0,0.0123,,0,65743,10423.8,SIGNOFF PASS xcc (29 passed; record 18 of 18) and SIGNOFF PASS xcc_eco (30 passed; record 19 of 19); SIGNOFF FAIL xcc_metal (26 passed; record 19 of 19; bench coverage mutants gatesim failed on freeze_cut's pending rows); figures are the metal revision's
043-handoff-views,2026-12-22,22f851b (design of 8646265) in a fresh clone,hand-off views of the three revisions rebuilt and read back,,,,,,,,LEF pins 1238 of 1238 in each; Liberty arcs within 0.2 ps of flat timing at SS TT FF; pin files: base against ECO differ in the 331 dma_ ports only and ECO against metal not at all; 4 of 4 planted faults caught; DEFs as runs 040 and 041; 26 min
044-freeze-rule,2026-12-22,6438d1f (RTL) and 3a3f395 to d9155b4 (bench) in the main checkout,RTL of revision 2 corrected; bench runs and FREEZE mutants; metal netlist faults,,,,,,,,revision 2 counts DONE and BUSY through a second register; revision 1 netlist byte for byte unchanged (f83d9575); every run passes at both revisions; freeze_cut common cut 8071 and 23840; the freeze run reads the counters 32 times while frozen (snapshot of 47825); 25 of 25 FREEZE mutants caught and the control survives; late and write-less FREEZE copies in the routed metal netlist caught by freeze_cut and freeze which pass on the true netlist
045-metal-patch,2026-12-22,d44ef97 on the ECO database rebuilt in the main checkout,metal revision patched and wired onto kept routes; sign-off without --record,0.0222,0.0,0.0123,0,0,65743,10423.8,26 spares (28 before): three FREEZE copies (BUSIES shares the HITS copy) and two later event flops; 101 pin changes; 62 nets; masks M2-M4 V1-V3; 20 stubs M2 6.40 M3 0.42 M4 1.04 um; every sign-off check passed but the record (excepted endpoints 420 against 424); a first try with four copies missed setup by 22 ps
046-signoff-three,2026-12-22,d9155b4 in a fresh clone,make signoff: three revisions built and signed off two at a time with their own checks,0.0222,0.0,0.0123,0,0,65743,10423.8,SIGNOFF PASS xcc (28 passed) xcc_eco (29 passed) xcc_metal (29 passed); every own check passed; base and ECO DEFs as run 041 and metal DEF as run 045; a first attempt at 3a3f395 failed the design check (13 bench runs against at most 12); figures are the metal revision's (base setup 0.0475)
047-release,2026-12-22,d9155b4 in the clone of run 046 (no build step ran again),release runs of the three revisions,0.0222,0.0,0.0123,,0,65743,10423.8,SIGNOFF PASS xcc (29 passed; record 18 of 18) xcc_eco (30 passed; record 19 of 19) xcc_metal (30 passed; record 19 of 19); ECO and metal runs together peaked at 35.8 GB
048-handoff-views,2026-12-22,d9155b4 in the clone of run 046,hand-off views of the three revisions rebuilt and read back,,,,,,,,LEF pins 1238 of 1238 in each; Liberty arcs within 0.2 ps of flat timing at SS TT FF; pin files: base against ECO differ in the 331 dma_ ports only and ECO against metal not at all; 4 of 4 planted faults caught; base and ECO LEF netlist Liberty pins as run 043; 13 min
049-sweep-time,2026-12-23,2b4a29f with a phase monitor in a copy of the bench,flush run at 16 entries and revision 1,,,,,,,,first sweep on an idle block: bump scan 64 drain 9 second marking 64 tag sweep 1664 settle 9 (1810) and directory sweep 12288; total 14098 cycles
050-four-faults,2026-12-23,76fde2f and 2b4a29f RTL with the bench of 1bea351,four fault tests at 8 16 24 entries and both revisions,,,,,,,,on 76fde2f every test fails at every size and revision except reset_command at revision 1; on 2b4a29f all 24 runs pass; M7 survived the FREEZE mutants until c4679f0 let the fetches go a cycle earlier
051-layout-three,2026-12-23,87205fd 8254f6e and 10856f6 in the main checkout,base ECO and metal layouts of the mended RTL,0.0161,0.0,0.0098,0,0,66938,,base from synthesis; ECO 62 added 337 moved 70 resized; metal 31 spares 112 pin changes 74 nets on M2-M4 after a first form that moved M5-M7 wires and a slew miss of 339.7 ps at one FREEZE copy; metal figures from signoff --only frozen electrical slack lvs drc
052-signoff-three,2026-12-23,10856f6 in a fresh clone,make signoff: three revisions built and signed off two at a time with their own checks,0.0161,0.0,0.0098,0,0,67000,10595.7,SIGNOFF PASS xcc (28 passed) xcc_eco (29 passed) xcc_metal (29 passed); every own check passed; a first clone of c4679f0 failed the metal revision's slew check; the first make signoff in this clone was stopped for memory and run again without rebuilding; figures are the metal revision's (base setup 0.0598)
053-release,2026-12-23,10856f6 in the clone of run 052 (no build step ran again),release runs of the three revisions,0.0161,0.0,0.0098,,0,67000,10595.7,SIGNOFF PASS xcc (29 passed; record 18 of 18) xcc_eco (30 passed; record 19 of 19) xcc_metal (30 passed; record 19 of 19)
054-handoff-views,2026-12-23,10856f6 in the clone of run 052,hand-off views of the three revisions rebuilt and read back,,,,,,,,LEF pins 1238 of 1238 in each; Liberty within 0.2 ps of flat timing at SS TT FF; ECO and metal pin files identical; 4 of 4 planted faults caught
055-logout-loop,2026-12-23,10856f6 and 4e5a122 RTL with the bench of 5bc5ba9,five fault tests at 8 16 24 entries and both revisions,,,,,,,,logout_loop fails on 10856f6 in all six builds (11 of 24 variants hang at 8 entries; 1 at 16 and 24) and passes on 4e5a122 in all six; the other four tests pass on both
056-model-keys,2026-12-23,8f00700,make model and make model-faults on four threads,,,,,,,,xcc_msg 1439190 states 48 s; xcc_pipe 858180 states 66 s with the keys part; 9 of 9 faults caught; fault 5 (release 1.5 keying) caught by the hop assertion at 203137 states
057-layout-three,2026-12-23,ef21e83 in the main checkout,base ECO and metal layouts of the mended RTL,,,,0,0,68972,,base from synthesis (54064 cells); ECO 75 added 333 moved 82 resized and 115 nets beside a 2-track M2 overflow routed again; metal 28 spares 102 pin changes 65 nets 2 joins on M2-M4 after forms that changed V4 to M7 or left a short; figures from run 058
058-signoff-first-clone,2026-12-23,a4d7e42 in a fresh clone,make signoff of the three revisions,-0.0542,,0.0117,0,0,68972,,SIGNOFF PASS xcc (28 passed; setup 0.0516 hold 0.0071); xcc_eco stopped by the kernel for memory beside the CI script; SIGNOFF FAIL xcc_metal (25 passed; gatesim equiv rtl slack: BUSIES gating on a scan buffer and a shared FREEZE copy); figures are the metal revision's
059-signoff-second-clone,2026-12-23,760e16a in a fresh clone,make signoff of the three revisions,0.0495,0.0,0.0071,0,0,68972,,SIGNOFF PASS xcc (28 passed) xcc_eco (29 passed); SIGNOFF FAIL xcc_metal (28 passed; parasitics: one net joined at a non-cut point left open); figures are the ECO revision's setup and the base's hold
060-signoff-three,2026-12-23,24e2e21 in a fresh clone,make signoff: three revisions built and signed off two at a time with their own checks,0.0231,0.0,0.0112,0,0,69047,10731,SIGNOFF PASS xcc (28 passed; setup 0.0516 hold 0.0071) xcc_eco (29 passed; setup 0.0495 hold 0.0118) xcc_metal (29 passed); every own check passed; figures are the metal revision's; CI passed in a clean clone of 24e2e21 (680 s)
061-release,2026-12-23,24e2e21 in the clone of run 060 (no build step ran again),release runs of the three revisions,0.0231,0.0,0.0112,,0,69047,10731,SIGNOFF PASS xcc (29 passed; record 18 of 18) xcc_eco (30 passed; record 19 of 19) xcc_metal (30 passed; record 19 of 19)
062-handoff-views,2026-12-23,24e2e21 in the clone of run 060,hand-off views of the three revisions rebuilt and read back,,,,,,,,LEF pins 1238 of 1238 in each; Liberty within 0.7 ps of flat timing at SS TT FF; base and ECO pin tables differ in dma_ only and ECO and metal are identical; 4 of 4 planted faults caught
063-model-pins,2026-12-24,c947069 with the pin model of the working tree,make model and make model-faults on four threads,,,,,,,,xcc_msg 1439190 states 43 s; xcc_pipe 858180 states 54 s; xcc_pin 7117 states; xcc_pin_w2 493149 states 13 s; 13 of 13 faults caught; fault 1 (pin held until the entry retires) by the invariant no waiting entry holds a pin and by the stuck-state check without it; xcc_pin_w4 not finished in 300 s
064-reinstall,2026-12-24,24e2e21 and c947069 RTL with the bench of 95dd4d0,six fault tests at 8 16 24 entries and both revisions,,,,,,,,reinstall fails on 24e2e21 in all six builds (the OPENs unanswered) and passes on c947069 in all six; the other five tests pass on both
065-layout-three,2026-12-24,380e6f0 (flow of 648920d 4cdf27b 992be04) in the main checkout,base ECO and metal layouts of the pin mend,0.0416,0.0,0.0094,0,0,68720,,base overflow 2 tracks with the flow unchanged; north band moved and one site of global-placement padding judged over two placer draws (0 and 0); ECO 40 added 332 moved 83 resized (0.54%); metal 34 spares 121 pin changes 75 nets after a low copy of the address decode and a scan buffer for a far successor; figures from partial sign-offs
066-signoff-first-clone,2026-12-24,380e6f0 in a fresh clone,make signoff of the three revisions,0.0055,0.0,0.0094,0,0,68720,,SIGNOFF PASS xcc (28 passed) xcc_eco (29 passed) xcc_metal (29 passed); own checks of base and ECO passed; the metal scan shift simulation failed on chain 5 (53 of 260 bits: the FREEZE OR2 ahead of an inverter that also fed a scan branch); mended in f654bc1
067-signoff-three,2026-12-24,f654bc1 in a fresh clone,make signoff: three revisions built and signed off two at a time with their own checks,0.0036,0.0,0.0094,0,0,68760,10695,SIGNOFF PASS xcc (28 passed; setup 0.0574 hold 0.0094) xcc_eco (29 passed; setup 0.0416 hold 0.0097) xcc_metal (29 passed; setup 0.0036 hold 0.0101); every own check passed; runs/signoff.csv from it
068-release,2026-12-24,f654bc1 in the clone of run 067 (no build step ran again),release runs of the three revisions,0.0036,0.0,0.0094,,0,68760,10695,SIGNOFF PASS xcc (29 passed; record 18 of 18) xcc_eco (30 passed; record 19 of 19) xcc_metal (30 passed; record 19 of 19); CI passed in a clean clone of 52f7fd8 (766 s)
069-handoff-views,2026-12-24,f654bc1 in the clone of run 067,hand-off views of the three revisions rebuilt and read back,,,,,,,,LEF pins 1238 of 1238 in each; Liberty within 0.5 ps of flat timing at SS TT FF; base and ECO pin tables differ in dma_ only and ECO and metal are identical; 4 of 4 planted faults caught
070-victim-refetch,2026-12-24,RTL of f654bc1 with the bench of fcca339 and the fault patch of 080ac44,victim_refetch and misses at 8 16 24 entries and both revisions with and without the fault; fault tests; CI,,,,,,,,victim_refetch passes on the RTL in all six builds (margin 48 to 55 cycles at 16 and 24 entries and 37 to 44 at 8) and fails in all six with the victim key kept (16 of 16 rounds); misses passes at 16 and 24 entries (87484 cycles at 16); fault tests 42 of 42 on the RTL; CI passed on de4f4cb (792 s of steps)
071-signoff-three,2026-12-24,52d22d8 built in a fresh clone then brought to de4f4cb (bench of victim_refetch),make signoff: three revisions signed off two at a time with their own checks,0.0036,0.0,0.0094,0,0,68760,10695,SIGNOFF PASS xcc (28 passed) xcc_eco (29 passed) xcc_metal (29 passed); every own check passed; final DEFs and runs/signoff.csv identical to run 067; mutants 28/30 and 20/20 at each revision

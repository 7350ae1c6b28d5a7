run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,commit,notes
asb_slice-01,asb_slice,cts,1.2,0,6.7,,,4186.1,aec4fde-dirty,macros on the register tree through 1 to 3 buffers from a gate's clock input; hold margin 10 ps; estimated wires
asb_slice-02,asb_slice,cts,2.8,0,3.8,,,4017.8,aec4fde-dirty,hold margin 5 ps and HB hold buffers; 2955 hold buffers against 4538; estimated wires
asb_slice-03,asb_slice,route,15.4,0,,0,0,,aec4fde-dirty,SRAMs on M4 pin tracks and 0.24 um apart; DRT-0073 then 2 M4 spacing violations before; wns at global route
asb_slice-04,asb_slice,signoff,33.3,0,5.4,0,0,4101.1,aec4fde-dirty,first whole sign-off: FAIL on bench build (no fakeram7_64x256 model) and 14 unread inputs; utilization 54.5%
asb_slice-05,asb_slice,final,32.9,0,6.5,0,0,3956.6,839e421-dirty,scan chains by clock leaf; 1790 hold buffers against 4219; utilization 53.5%; hold margin 10 ps then gave setup 19.6 and hold 9.4; flow report
asb_slice-06,asb_slice,signoff,40.1,0,6.4,0,0,3956.6,839e421-dirty,whole sign-off: FAIL on bench instance name (dut.u_slice0) and on the top's voq assertion in gatesim; power and ir unrun; layout and timing pass
asb_slice-07,asb_slice,signoff,27.6,0,8.8,0,0,3973.8,cb6ba3d-dirty,whole sign-off at hold margin 10 ps: FAIL on bench instance name and the top's voq assertion in gatesim; power and ir unrun; layout and timing pass; utilization 53.6%
asb_top-01,asb_top,place,-160.9,-14932,-15.7,,,,cb6ba3d-dirty,scan flops in; migration unit fenced into the north spine for global placement; test_mode at 0 in the flow; before it -1257.7 with registers pushed across the slices and -159.8 without scan flops
asb_top-02,asb_top,place,-62.7,-220,-15.8,0,,,cb6ba3d-dirty,energy total in a five-cycle multicycle path; spine crossings registered at both ends; crossbar lanes formed after the lane registers; forced migration outputs from the reset pin at -62.7 and +51.4 on a trial global route
asb_top-03,asb_top,place,17.3,0,-11.5,0,,5651.6,709f88b-dirty,migration unit fenced in two halves with a reset stage for the east one; leave register; port synchronizers by their pins; forced fall bounded at one period to the pin; 27960 cells and 2850 taps; spines 32.5% and 11.9% used; trial global route -60.2 at u_mig.in_level
asb_slice-00,asb_slice,place,46.5,0,-5.9,0,,3770,aec4fde,first placement at 941 ps; outline 74.304 x 179.82 um for 52.1%; ideal clock; hold before the tree
asb_top-04,asb_top,place,-33.6,-70.4,-11.5,,,5664.8,ea0f515,slices named u_slice0 to u_slice3 and placed against the routed slice's views; worst path u_mig.in_level[0] to u_mig.in_level[3]
asb_slice-08,asb_slice,signoff,27.6,0,8.8,0,0,3973.8,c1d8f6d-dirty,layout of record 07 judged again: gatesim and power pass; IR drop 0.654% at the register files over the 0.5% limit; not recorded
asb_slice-09,asb_slice,signoff,22.3,0,9.4,0,0,3955.2,80d73a4-dirty,frozen outline 74.304 x 185.49 um (51.8%) and M5 straps of the macros' own grid; IR drop 0.476%; every check passes but stale pending rows; not recorded
asb_slice-10,asb_slice,signoff,22.3,0,9.4,0,0,3955.2,9e8b153,SIGNOFF PASS with the final bench and --record; coverage 100% lines and branches; mutants 29/30 and 16/20
asb_top-05,asb_top,signoff,-3.0,,10.1,9114,0,,c1d8f6d-dirty,first route against the trial slice: DRT-0073 on every slice pin until the abstract opened them; GRT overflow over adjusted capacity with free tracks; routed repair from -63.6 ps; sign-off stopped in DRC: unread inputs, crossings, 4 unbuffered ports, EOL markers at slice pins
asb_top-07,asb_top,signoff,5.9,0,10.2,12657,0,,442e9a9-dirty,top on the frozen slice; every sign-off check passed but crossings (raw reset into the migration unit through a folded bypass mux); Vt check failed on 20 RVT reset flops
asb_top-08,asb_top,signoff,30.2,0,9.8,7787,0,6344.8,ff057ae,SIGNOFF PASS recorded (sign-off at 3bf6224); reset bypass cells and LVT flops; IR 1.04% from the assumed bumps; flat skew 82.8 ps; flat timing met
asb_slice-11,asb_slice,signoff,22.2,0,9.4,,0,,41e3b4d,make signoff from a clean checkout: SIGNOFF PASS; within a few cells of record 10
asb_top-09,asb_top,signoff,40.9,0,2.1,,0,6428,41e3b4d,make signoff from a clean checkout: every design check passed; record failed (clone predates the recorded row); flat timing missed hold by 1.1 ps (SS) and 2.1 ps (FF) at mig_in_data ports
asb_top-10a,asb_top,global-route,,,,1139,,,e37e88b-trial,trial A: no crosstalk buffering; a quarter of M2 and a tenth above held back; middle of the south spine thinned; 989 and 644 hold cells after the tree and global routing
asb_top-10b,asb_top,global-route,,,,2183,,,e37e88b-trial,trial B: A with input port buffers kept at their pins and a buffer before each slice clock pin; 1421 and 2966 hold cells
asb_top-10c,asb_top,global-route,,,,1898,,,38fbbca-trial,trial C: A with kept input buffers and input hold 20.4 ps ahead of the top's mean; tree 35 ps later than A's; routed clean
asb_top-10d,asb_top,global-route,,,,2163,,,38fbbca-trial,trial D: C at the fast corner's lead of 9.8 ps; 1471 and 2690 hold cells
asb_top-10e,asb_top,final,,,,1230,0,,5971475-trial,trial E: A with input hold 4.2 ps ahead of the top's mean; 36778 placed cells with taps; flat timing met (hold +15.6 SS and +9.4 ps FF)
asb_slice-12,asb_slice,signoff,22.2,0,9.4,0,0,3955.3,f86d96e,make signoff 02 from a clean checkout: SIGNOFF PASS recorded; same layout as asb_slice-11
asb_top-11,asb_top,signoff,73.6,0,13.3,1230,0,6030.9,f86d96e,make signoff 02 from a clean checkout: SIGNOFF PASS recorded; IR 1.04%; flat timing met (hold +15.6 SS and +9.4 ps FF); flat skew 56.8 ps
asb_top_revb-01a,asb_top_revb,eco global route,-112.4,,8.2,,,,8b0295d-trial,trial 1: output stage from a trial netlist; input register not moved (name match missed)
asb_top_revb-01b,asb_top_revb,eco global route,-153.8,,,,,,8b0295d-trial,trial 2: input register and three masks moved; hold cells on mig_out_ready; stage cells scattered
asb_top_revb-01c,asb_top_revb,eco global route,-61.8,,1.4,,,,8b0295d-trial,trial 3: input chains removed; stage laid by bit; Rev A write chain of the input register left in place
asb_top_revb-01d,asb_top_revb,eco global route,15.6,,10.1,,,,8b0295d-trial,trial 4: write chain removed; 4434 added and 517 moved cells (4.00%); 1937 hold cells
asb_top_revb-01e,asb_top_revb,eco global route,-48.8,,4.5,,,,8b0295d-trial,trial 5: input register stays east; 3505 added and 2 moved cells (2.83%); misses in the stage's select tree
asb_top_revb-01f,asb_top_revb,eco detailed route,-4.2,,10.7,,55707,,b97aef8-trial,trial 6: stage beside the leaves; input register east; 3259 added and 2 moved (2.63%); detailed routing stalled over the staging macros; stopped
asb_top_revb-01g,asb_top_revb,eco global route,-22.5,,2.8,,,,e8e0430,trial 7: input register moved to the input staging's write pins; 2943 added and 509 moved (2.79%); 1195 hold cells
asb_top_revb-01h,asb_top_revb,eco final,,,,,,,e8e0430,trial 7 signed off as asb_top_revb_trial: slack routing equiv pass; clocks (port skew 80 ps and slew of the moved input register and the stage) and electrical fail; 3003 added and 509 moved (2.84%)
asb_top_revb-01i,asb_top_revb,eco final,,,,,,,42f07aa,trial 8: scan enables and port buffers fixed; frozen slack routing pass; moved register clock slew 361 ps; 4378 added and 509 moved (3.95%)
asb_top_revb-01j,asb_top_revb,eco final,,,,,0,,0911cc2,trial 9: stage around its leaves; stage clock slew under 60 ps at TT; moved register over; 4017 added and 509 moved (3.65%)
asb_top_revb-02,asb_top_revb,signoff,7.2,0,13.3,,0,6459.8,837d1a9,trial 9 layout in build: sign-off fails clocks (port skew 74-86 ps and clock slew 248 ps of the moved input register) and record; 29 checks pass; 4017 added and 509 moved (3.65%); flat timing met; flat skew 109.8 ps SS
asb_top_revb-03a,asb_top_revb,eco global route,-11.5,,13.6,,,,7370bd5-dirty,trial 10: input register rebuilt on the ungated leaves at the staging's west face; 3890 added and 2 moved (3.14%); 1056 hold cells behind the register's multiplexers
asb_top_revb-03b,asb_top_revb,eco global route,-17.0,,3.8,,,,7370bd5-dirty,trial 11: a delay cell on each register input and write pin; repairs on global routes keep to the ECO's nets; 3062 added (2.47%); stage control flops on far leaves 66 ps late
asb_top_revb-03c,asb_top_revb,eco global route,-17.0,,3.8,,,,7370bd5-dirty,trial 12: control flops take the nearest leaves first; chains leaf by leaf; BUFx8 leaves take 66; 3046 added (2.46%)
asb_top_revb-03d,asb_top_revb,eco global route,-31.8,,5.2,,,,7370bd5-dirty,trial 13: budgets read again after the wire estimate (mean was 230 ps at SS instead of 398); 108 hold cells; 2899 added (2.34%); mig_in_ready -46 ps in a fresh session
asb_top_revb-03e,asb_top_revb,eco final,-30.8,-47.6,10.2,,0,,7370bd5-dirty,trial 18: port reset synchronizer and masks moved; 2924 added and 10 moved (2.37%); partial sign-off: clocks (port skew 25 ps; slew 57.1 ps) electrical routing pass; slack misses on frc2_data[17]; frozen counts 14 idle clock cells
asb_top_revb-03f,asb_top_revb,eco final,,,,,0,,7370bd5-dirty,trial 19: synchronizer stays; masks move; SLVT swaps after routing (10 cells); partial sign-off: slack (45 of 45) frozen routing pass; electrical fails on 2 unbuffered migration outputs; 2914 added and 2 moved (2.35%)
asb_top_revb-03g,asb_top_revb,eco final,1.7,0,10.2,,0,,36d47bc,trial 21 (committed ECO): pin buffers on the migration controls; register loads on transfers only; partial sign-off: slack electrical frozen routing equiv pass; clocks pass (port skew 24.5 ps; slew 58.3 ps) but for the stale pending rows; 3083 added and 3 moved (2.49%)
asb_top_revb-04,asb_top_revb,signoff,1.7,0,10.2,,0,6333.2,36d47bc,trial 21 (the committed ECO; 2c5acf8 rebuilds the same layout): SIGNOFF PASS with 30 checks; recorded; port skew 24.5 ps; clock slew 58.3 ps at TT; 3083 added and 3 moved (2.49%); DRC and LVS clean
asb_slice-13,asb_slice,signoff,22.2,0,9.4,,0,3955.3,2c5acf8,make signoff 03 (release 1.0): fresh clone; --release; SIGNOFF PASS with 28 checks; same layout as asb_slice-12
asb_top-12,asb_top,signoff,73.6,0,13.3,,0,6030.9,2c5acf8,make signoff 03 (release 1.0): fresh clone; --release; SIGNOFF PASS with 29 checks; same figures as asb_top-11
asb_top_revb-05,asb_top_revb,signoff,1.7,0,10.2,,0,6333.2,2c5acf8,make signoff 03 (release 1.0): fresh clone; --release; SIGNOFF PASS with 30 checks; coverage 99.59/99.01; mutants 28 of 30 and 15 of 20 (new draw); 3083 added and 3 moved (2.49%)
asb_top_revb-06,asb_top_revb,signoff partial,3.3,0,13.3,,0,6386.2,4bf59ed,ECO with the timer on the extraction and global-route estimates and the old gate's enable tied low; lock slack clocks electrical frozen power routing pass; port skew 25.4 ps; clock slew 57.6 ps at TT; 3468 added and 10 moved (2.81%); ECO's last report within 1.1 ps of a fresh session
asb_top_revb-07,asb_top_revb,signoff,3.3,0,13.3,,0,6386.2,63cd16a,the layout of asb_top_revb-06 with the bench of mutants-02: SIGNOFF PASS with 30 checks; recorded; mutants 30 of 30 and 16 of 20; coverage 100/99.75
asb_slice-14,asb_slice,signoff,22.2,0,9.4,,0,3955.3,7a07253,make signoff 04 (release 1.0.1): clone beside the checkout; --release; SIGNOFF PASS with 29 checks; lock passed; same layout as asb_slice-12
asb_top-13,asb_top,signoff,73.6,0,13.3,,0,6030.9,7a07253,make signoff 04 (release 1.0.1): --release; SIGNOFF PASS with 30 checks; lock passed; same figures as asb_top-11
asb_top_revb-08,asb_top_revb,signoff,3.3,0,13.3,,0,6386.2,7a07253,make signoff 04 (release 1.0.1): --release; SIGNOFF PASS with 31 checks; lock passed; same layout as asb_top_revb-07; own bench 99.59/99.01 and 30 of 30 / 16 of 20
asb_slice-15,asb_slice,signoff,22.2,0,9.4,,0,3955.3,7a07253,make signoff 05 (release 1.0.1, whole run): new clone beside the checkout; --release; SIGNOFF PASS with 29 checks; lock passed; every figure as asb_slice-14 but the bench's simulation time
asb_top-14,asb_top,signoff,73.6,0,13.3,,0,6030.9,7a07253,make signoff 05 (release 1.0.1, whole run): --release; SIGNOFF PASS with 30 checks; lock passed; every figure as asb_top-13 but the bench's simulation time
asb_top_revb-09,asb_top_revb,signoff,3.3,0,13.3,,0,6386.2,7a07253,make signoff 05 (release 1.0.1, whole run): --release; SIGNOFF PASS with 31 checks; lock passed; every figure as asb_top_revb-08 but the bench's simulation time; every project check passed; views built
asb_slice_1125-01,asb_slice_1125,place,26.1,0,,,,,491fe69-dirty,grade at 888 ps; first placement with the released slice flow; ideal clocks; 40 endpoints under 52 ps; utilization 50.7%; own slack list (record grade_1125-01)
asb_top_1125-01,asb_top_1125,place,-681.9,-150833.6,,,,,491fe69-dirty,grade at 888 ps; first placement; the migration pins went east because the grade's settings named their own scripts after the released ones were read; floorplan check failed (1036 pins off their side)
asb_top_1125-02,asb_top_1125,place,-167.2,-7170.9,,,,,491fe69-dirty,pins from Rev B's table on the north edge; migration unit split by them; 757 endpoints under 52 ps; floorplan check passed
asb_top_1125-03,asb_top_1125,grt,-82.0,-110.9,,0,,,491fe69-dirty,after the tree and its repair; only the energy totals' five-cycle path misses; no gcell edge short of tracks (1409 tracks over the adjusted capacity on 1300 edges)
asb_slice_1125-02,asb_slice_1125,signoff,13.8,0,5.4,,0,4041.1,491fe69-dirty,routed with the released slice flow; SIGNOFF FAIL only for record (no row yet); IR 0.475%; 29 of 30 and 19 of 20 mutants (8 and 105 survive as released)
asb_slice_1125-03,asb_slice_1125,signoff,13.8,0,5.4,,0,4041.1,491fe69-dirty,the layout of asb_slice_1125-02 with --record: SIGNOFF PASS with 28 checks; lock passed; recorded
asb_top_1125-04,asb_top_1125,signoff,6.7,0,13.0,,0,6446.1,491fe69-dirty,routed with the released top flow and the grade settings; --record after asb_slice_1125-03: SIGNOFF PASS with 29 checks; lock and levels passed; port skew 31.7 ps (limit 44.4); IR 1.10%; 30 of 30 and 16 of 20 mutants (93 94 103 108 survive as in Rev B)
asb_slice_1125-04,asb_slice_1125,signoff,13.8,0,5.4,,0,4041.1,fd9b24f,clean clone beside the checkout; make signoff-1125 with --release; SIGNOFF PASS with 29 checks; lock and record passed; netlists and DEF as asb_slice_1125-03; main bench 98.89/98.58 and 28 of 30 / 18 of 20
asb_top_1125-05,asb_top_1125,signoff,6.7,0,13.0,,0,6446.1,fd9b24f,clean clone; --release; SIGNOFF PASS with 30 checks; lock levels and record passed; netlists and DEF as asb_top_1125-04; main bench 99.59/99.01 and 30 of 30 / 15 of 20
asb_top_revb-10,asb_top_revb,signoff,-4.1,-4.1,6.4,,,,47315ae-dirty,ECO on the mended Rev A with the routed repair at -few_cells and an aim of 8 ps; --only slack: frc2_valid to port 2's entry gate misses by 4.05 ps (router read -0.06); record asb_top-15
asb_top_revb-11,asb_top_revb,signoff,11.3,0,6.4,,,,47315ae,buffer input561 behind the pin's new buffer removed on the near miss; --only slack passed; a whole run then failed clocks: 67.2 ps of slew at TT on the 35 registers of clknet_leaf_83 (record asb_top-15)
asb_slice-16,asb_slice,signoff,22.2,0,9.4,,0,3955.3,49e4336,same layout as asb_slice-12 rebuilt from synthesis; bench with the AHB-Lite wait bound and the full export queue; --record: SIGNOFF PASS with 28 checks; lock passed; 29 of 30 and 19 of 20 mutants (record asb_top-15)
asb_slice_1125-05,asb_slice_1125,signoff,13.8,0,5.4,,0,4041.1,49e4336,same layout as asb_slice_1125-03; --record: SIGNOFF PASS with 28 checks; lock passed; 29 of 30 and 19 of 20 mutants (record asb_top-15)
asb_top-15,asb_top,signoff,35.7,0,10.0,,0,6184.3,49e4336,mended RTL laid out again with the tree capped at 8 registers a leaf; --record: SIGNOFF PASS with 29 checks; lock and levels passed; 30 of 30 and 16 of 20 mutants (93 104 108 109 survive) (record asb_top-15)
asb_top_revb-12,asb_top_revb,signoff,11.6,0,10.0,,0,6488.7,49e4336,ECO on asb_top-15 with leaf 83 capped at 24 registers; --record: SIGNOFF PASS with 30 checks; lock frozen and levels passed; clock slew 57.9 ps; disturbance 3303 (2.63%) (record asb_top-15)
asb_top_1125-06,asb_top_1125,signoff,14.4,0,12.5,,0,6549.9,49e4336,grade's top laid out again from the mended RTL; --record: SIGNOFF PASS with 29 checks; lock and levels passed; 30 of 30 and 16 of 20 mutants (record asb_top-15)
asb_top-16,asb_top,signoff,56.9,0,9.0,,0,6273.8,4b036e1,crossing mended (0f5b347) and laid out again with the tree capped at 8 registers a leaf; router read +42.0; --record: SIGNOFF PASS with 29 checks; lock and levels passed; 30 of 30 and 17 of 20 mutants (93 104 108 survive); replaced by asb_top-17 for Rev B's sake (record asb_top-16)
asb_top_revb-13,asb_top_revb,signoff,2.2,0,9.9,,,,0f5b347,ECO on asb_top-16's layout; --only slack passed: frc0_valid to port 0's entry gate has +2.2 ps (router read -0.48) (record asb_top-16)
asb_slice-17,asb_slice,signoff,22.2,0,9.4,,0,3955.3,4b036e1,same layout as asb_slice-16; bench with the crossing tests; --record: SIGNOFF PASS with 28 checks; lock passed; 29 of 30 and 19 of 20 mutants (record asb_top-16)
asb_slice_1125-06,asb_slice_1125,signoff,13.8,0,5.4,,0,4041.1,4b036e1,same layout as asb_slice_1125-05; --record: SIGNOFF PASS with 28 checks; lock passed; 29 of 30 and 19 of 20 mutants (record asb_top-16)
asb_top_revb-14,asb_top_revb,signoff,2.2,0,9.9,,,,4b036e1,whole run of the asb_top_revb-13 layout; failed clocks: 60.3 ps of slew at TT on the 35 registers of clknet_leaf_100 (limit 60); stopped after mutants had passed, before drc and levels; with that leaf capped at 30 the ECO read -3.42 ps in the router (record asb_top-16)
asb_top_1125-07,asb_top_1125,signoff,21.1,0,10.5,,0,6487.7,4b036e1,grade's top laid out again from the mended RTL; router read +22.0; --record: SIGNOFF PASS with 29 checks; lock and levels passed; 30 of 30 and 17 of 20 mutants (record asb_top-16)
asb_top-17,asb_top,signoff,20.5,0,8.2,,0,6286.3,fe8b456,Rev A repaired to Rev B's force and export budgets from the tree on; router read +4.26 at Rev B's budgets; --record: SIGNOFF PASS with 29 checks; lock and levels passed; 30 of 30 and 17 of 20 mutants (93 104 108 survive) (record asb_top-16)
asb_top_revb-15,asb_top_revb,signoff,18.2,0,9.3,,0,6591.2,fe8b456,ECO on asb_top-17 with leaf 100 capped at 30; router read +10.16; --record: SIGNOFF FAIL, 29 passed and clocks failed: 60.3 ps of slew at TT on the 35 registers of clknet_leaf_103 (4 pins over; leaf 106 read 58.2 ps in our own timing of its parasitics) (record asb_top-16)
asb_top_revb-16,asb_top_revb,signoff,12.6,0,9.3,,0,6595.0,b9d006e,ECO on asb_top-17 with leaves 100 and 103 capped at 30 and 106 at 32; router read +8.12; --record: SIGNOFF PASS with 30 checks; lock frozen and levels passed; clock slew 58.6 ps; 30 of 30 and 17 of 20 mutants (record asb_top-16)
asb_slice-18,asb_slice,signoff,22.2,0,9.4,,0,3955.3,132be41,slice laid out again on a new machine with the same figures as asb_slice-17; bench with reset_core_short; --record: SIGNOFF PASS with 28 checks; lock passed; 29 of 30 and 19 of 20 mutants (record asb_top-18)
asb_slice_1125-07,asb_slice_1125,signoff,13.8,0,5.4,,0,4041.1,132be41,grade's slice laid out again with the same figures as asb_slice_1125-06; --record: SIGNOFF PASS with 28 checks; lock passed; 29 of 30 and 19 of 20 mutants (record asb_top-18)
asb_top-18,asb_top,route,,,,,,,132be41,Rev A from the mended register crossing with the tree at 8 registers a leaf; router figures not kept; Rev B's ECO stopped: 26 north-spine leaves with room for 714 of 771 flops (record asb_top-18)
asb_top-19,asb_top,signoff,58.8,0,13.4,,0,6404.8,60e6370,Rev A with the tree at 6 registers a leaf; router read +26.67; --record: SIGNOFF PASS with 29 checks; lock and levels passed; 30 of 30 and 17 of 20 mutants (93 104 108 survive) (record asb_top-18)
asb_top_revb-17,asb_top_revb,route,7.77,,-1.14,,1616,,60e6370,ECO on asb_top-19 with leaves capped by place; router left 1616 violations west of the staging macro's north corner (record asb_top-18)
asb_top_revb-18,asb_top_revb,route,0.17,,-0.13,,1740,,60e6370,as asb_top_revb-17 with the face's BUFx8 leaf capped at 35; 1740 violations left (record asb_top-18)
asb_top_revb-19,asb_top_revb,route,8.18,,-1.19,,1185,,60e6370,as asb_top_revb-18 with the input register on leaves west of the face; at least 1185 violations left; 175 write-pin delay cells piled at the face (record asb_top-18)
asb_top_revb-20,asb_top_revb,signoff,18.4,0,13.4,,0,6702.7,60e6370,ECO with each write pin's delay cell beside its flop; router read +10.23 and hold +13.56 with 0 violations; 3494 added and 7 moved (2.71%); --record: SIGNOFF PASS with 30 checks; lock frozen and levels passed; clock slew 59.1 ps; 30 of 30 and 17 of 20 mutants (record asb_top-18)
asb_top_1125-08,asb_top_1125,signoff,,,,,,,132be41,grade's top from the mended RTL; router figures not kept; stopped after electrical failed: 370 ps of slew at SS on 10 pins of the test_mode net (limit 320) (record asb_top-18)
asb_top_1125-09,asb_top_1125,signoff,17.6,0,6.3,,0,6638.6,c05a342,grade's top with the test_mode net repaired for slew after the tree; router read +0.46; --record: SIGNOFF PASS with 29 checks; lock and levels passed; 30 of 30 and 17 of 20 mutants (record asb_top-18)

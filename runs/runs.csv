run,record,num_cores,stage_reached,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,note
1,01_place_ties.rst,64,placement,-1374.5,-664.4,14.6,,,,47279,one tie cell per constant; repair_design before any parasitics
2,01_place_ties.rst,64,placement,-393.4,-366.6,33.1,,,,48908,ties split; no setup repair; 1960 failing endpoints
3,02_place_setup_repair.rst,64,placement,6.3,0.0,33.1,,,,48923,setup repair with Vt swap before detailed placement
4,03_place_48_cores.rst,48,placement,3.8,0.0,34.7,,,,46271,NUM_CORES=48 passed to synthesis
5,03_place_48_cores.rst,48,placement,-4.7,-0.005,34.8,,,6224.6,45519,RTL with clock gates on the lookup way words and the release buffer
6,04_clock_tree.rst,48,clock tree (stopped before saving),4.1,0.0,5.1,,,,54173,macro clock pins on shared leaf nets; 4708 hold buffers
7,04_clock_tree.rst,48,clock tree,-0.1,-0.0001,7.8,,,6955.4,51597,own clock buffer per macro; 2835 hold buffers
8,05_global_route.rst,48,global route,-9.9,-0.32,8.0,0,,6976.0,51807,global-route parasitics; incremental repair
9,06_detail_route.rst,48,detailed route,-56.5,-14.2,6.0,0,0,,51807,extracted parasitics; router markers 25636 to 0 in five passes
10,07_first_signoff.rst,48,ECO fill GDS sign-off,-18.6,-1.89,-126.6,0,0,6978,51826,sign-off FAIL: 26 rail shorts to macros; 16 scan ports unbuffered; shift removal and hold at reset synchronizers; IR 2.93%
11,08_fixed_flow.rst,48,global route (run continues),29.7,0.0,9.9,0,,,52525,clean rebuild by flow-signoff with the sign-off fixes; global-route estimate
12,09_signoff_32_cores.rst,32,ECO fill GDS sign-off,0.5,0.0,3.8,0,0,6809.4,49447,sign-off FAIL: rtl (register names), ir 3.52%, slew 2 pins 3 ps over, structure dsp_core[5] (allowed since); slack passed
13,10_clean_make_signoff.rst,32,make signoff from a clean clone,-1.6,-0.004,-8.2,0,0,6878.5,49702,sign-off FAIL: setup 4 endpoints (free map); shift hold at scan_in[3]; 1 clock pin 76.5 ps at TT; 1 slew pin; rtl and ir pass (VDD 1.88%)
14,11_eco_cells_held.rst,32,ECO rerun on run 10's routed database,-15.3,-0.33,-1.8,0,0,6874.4,49663,cells held during ECO legalization; round 2 on slew margin only cost setup
15,12_eco_slew_trigger.rst,32,ECO rerun with 1% slew trigger and shift round,7.0,0.0,-1.8,0,0,6874.5,49663,sign-off FAIL: two hold endpoints (0.3 and 1.8 ps); one clock pin 74.7 ps at TT; setup met
16,13_closing_run.rst,32,global route (stopped),-106.3,-13.685,4.2,0,,,,first start with a 20 ps hold margin at global route; its hold repair stalled and the run was stopped
17,13_closing_run.rst,32,ECO fill GDS sign-off,28.7,0.0,6.0,0,0,6884.9,49658,make signoff from a clean clone at 4e732f8; every check passed but stale pending rows and the record; SIGNOFF PASS after the rows were removed and the figures recorded
18,14_spare_cells.rst,32,global route,19.8,0.0,12.5,0,,,,spare stage (36 groups of 19 cells) on the placed database; clock tree -15.4 ps and global route +19.8 ps against -13.9 and +35.1 ps in release 1.0; no overflow
19,16_release_1_1.rst,32,make signoff from a clean clone,20.7,0.0,10.0,0,0,6956.7,50320,release 1.1 at 562c54e: 684 spare cells; ECO times the ports as sign-off does; SIGNOFF PASS (29 passed) and every own script passed
20,17_spill_off_change.rst,32,ECO held-net route (stopped),,,,0,41,,,release 1.2 change with every other net held as special wiring: 41 router violations left from the fourth iteration on
21,17_spill_off_change.rst,32,ECO route and final,-100.7,-0.546,12.6,0,0,6956.7,50320,neighbours released in rounds and the route clean; the enable on seven weak gates in groups 50 um apart missed setup
22,17_spill_off_change.rst,32,ECO route final sign-off,20.7,0.0,10.0,0,40,6956.7,50320,enable beside the threshold registers with a BUFx4; frozen passed with M5 and above unchanged; SIGNOFF FAIL on 40 corner-spacing misses against held wires
23,18_corner_spacing.rst,32,router checker on record 17's database,,,,,40,,,context experiment: 40 corner-spacing markers with every net regular and 0 with the held nets as special wiring; the scratch router judges no spacing against held wiring
24,18_corner_spacing.rst,32,ECO route final sign-off,20.7,0.0,10.0,0,0,6956.7,50320,corner repair after the splice (38 patches on 24 changed nets) judged by the router's checker with every net regular; SIGNOFF PASS (29 passed) in the development build
25,19_release_run_1_2.rst,32,make signoff from a clean clone,20.7,0.0,10.0,0,0,6956.7,50320,first release 1.2 run at b03accc: SIGNOFF PASS for both configurations and every own script passed; exit 2 because make handoff of release 1.1 stopped on a race of the two halves over a content stamp (fixed in bc4d4c2)
26,20_release_1_2.rst,32,make signoff from a clean clone,20.7,0.0,10.0,0,0,6956.7,50320,release 1.2 run at f4abf09: exit 0 in 7324 s; SIGNOFF PASS for both configurations with their record checks; every own script passed; both final DEFs equal to records 18 and 19
27,22_release_1_3_development.rst,32,flow to GDS and sign-off with --record,20.2,0.0,10.5,0,0,6681.2,47887,release 1.3 in the development build at e6a00a4: spill-off in the RTL; macro clocks gated by their enables; chains by leaf in the tree stage; SIGNOFF PASS (28 passed); workload power 68.7 mW (114.8 in release 1.1); scan-link hold buffers 470 (2977)
28,23_release_1_3.rst,32,make signoff from a clean clone,20.2,0.0,10.5,0,0,6681.2,47887,release 1.3 run at 9023216: exit 0 in 6270 s; SIGNOFF PASS (29 passed) with the record check 18 of 18 against record 22's rows; every own script passed; final DEF and every netlist byte-equal to record 22's
29,24_rtl_repairs_development.rst,32,4_2_shift_hold,-27.8,-0.153,-210.2,,,,,RTL repairs at 2325a82 in the development build: the shift hold repair stopped on RSZ-3009 at the scan_en input buffer; a spare flop's SE pin on that net is dont_touch
30,24_rtl_repairs_development.rst,32,flow to GDS and sign-off,18.9,0.0,10.3,0,0,6781.9,48634,development build at 699cea9 (spares released for the shift hold repair): 27 passed and the record item failed on wire length +4.7%; rows renewed with --record; the four-state simulation could not compile the RTL (fixed in 57c680a)
31,25_rtl_repairs_signoff.rst,32,make signoff from a clean clone,3.4,0.0,11.8,0,0,6697.8,48023,run at 57c680a (RTL repairs): SIGNOFF FAIL on clocks (slew 77.1 ps and port-register skew 69.7 ps against 60) and on record (wire length -4.3% against record 24's rows); every other check and the own scripts passed; not a release; rows renewed with --record
32,26_crossing_and_port_registers_development.rst,32,5_2_detail_route,-2.8,-0.003,4.2,0,0,,,development layout of 0b7798a (F1 mended; descriptor input registers beside the west pins; clock nets split beyond 30 um): stopped after detailed routing for the F2 mend; routed readings: port registers within 16 ps of their mean and 21.4 ps of clock-pin slew at a flop
33,26_crossing_and_port_registers_development.rst,32,flow to GDS and sign-off clocks slack routing,18.9,0.0,9.7,0,2,,,development layout of 1ebd367 (F1 and F2 mended) with the ECO retry of f4d7f8b: every ECO round stopped with DRT-1231 on a scan pin and ended only by a full route (about 50 min each); sign-off clocks met (port skew 16.7 ps; clock-pin slew 21.6 ps) and slack passed; routing failed on 2 M1 spacing markers held since detailed routing; the other checks not run
34,26_crossing_and_port_registers_development.rst,32,5_3_recover,,,,,,,,make signoff at 8853a11 stopped in its recovery stage: its database is that of run 33
35,27_routing_mends_development.rst,32,5_3_eco_1 (scratch session),,,,,6,,,ECO round of 0f05d25's stage on record 26's recovered database without the new padding: 27 nets with a wire end on a pin strap at a gcell line routed again; routed without DRT-1231; the two M1 markers of that placement stayed
36,27_routing_mends_development.rst,32,flow to GDS and sign-off,20.4,0.0,10.2,0,0,6697.0,48156,development build of 0f05d25 (NAND5xp2 padding; pin-strap wire ends routed again in each ECO round): 0 router violations; three ECO rounds in 1517 s without DRT-1231; signoff --record SIGNOFF PASS (27 passed; lock not applicable); rows renewed; every own script passed
37,28_release_1_4.rst,32,make signoff from a clean clone,20.1,0.0,10.1,0,0,6699.7,48183,release 1.4 at 45c310f: SIGNOFF PASS (29 passed; record 18 of 18 against record 27's rows); every own script passed; three ECO rounds without DRT-1231; 5488 s

run,level,stage,commit,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
P1a,mmf_pipe,placement,a4d7d2c,-123.6,-254000,,,,4296,scan_en timed at 550 ps in the flow SDC
P1b,mmf_pipe,placement,a4d7d2c,-32.0,-84.2,,,,4287,full_rate; reduced_rate +5.7; scan_shift +733.4
P2,mmf_pipe,placement,6f6acf1,-3.3,-11.8,,,,4285,full_rate; reduced_rate +11.9; scan_shift +826.1
T1,mmf_top,placement,a4d7d2c,-189.6,-325174,,487,,,full_rate and reduced_rate; scan_shift +87.4
B1,mmf_top,bench,179a0ea,,,,,,,signoff bench 30 of 30 items; pipe_word_pct 99
M1,mmf_top,mutants,179a0ea,,,,,,,25 of 30 caught over all modules (bar 26); 15 of 20 in control logic
M2,mmf_top,mutants,6f6acf1,,,,,,,29 of 30 caught over all modules; 18 of 20 in control logic
T2,mmf_top,placement,45d90a2,-239.1,-2700,,1728,,,fenced adapters; partitions' scan_out ends and bus_ready left; scan_shift -29.2
C1,mmf_pipe,clock tree,2a82ea1,-0.5,,3.7,,,,pipe tree 199-221 ps skew 22.0 ps; bus registers 205-213 ps
R1,mmf_pipe,route,2a82ea1,-1.7,-4.3,2.5,0,0,,extracted; reduced_rate +21.0; scan_shift setup +650 hold +2.0; signoff slack 53 of 54
T3,mmf_top,placement,70fc20d,-244.2,-3639,,1825,,,chain ends under their column; scan_shift -29.2
T4,mmf_top,placement,825587f,-29.2,-237.2,,794,,,reduced_rate -4.1; scan_shift -29.2; worst is bus_ready against the partition's early view
R2,mmf_pipe,route,26615ff,0.2,0,4.9,0,0,,extracted; reduced_rate +21.1/+4.9; scan_shift +637.5/+6.7; scan-shift hold margin 15 ps
R3,mmf_pipe,signoff,a36c590,12.1,0,4.9,0,0,5072,SIGNOFF PASS in every mode; power 13.3 mW; IR drop 0.22%; rebuilt from empty with R2's figures
T5,mmf_top,clock tree,e3e9006,-315.4,-184587,-204.2,,,84296,partitions fed by own chains; no repair; top register mean 536 ps; partition registers 526 to 635 ps
F1,mmf_top,signoff function,e3e9006,,,,,,,bench 30 of 30; coverage 100% lines and branches; mutants 29 of 30 and 17 of 20; size 68091 cells against 57000
T6,mmf_top,route,255521f,-478.8,-803037,-327.8,24,21755,,setup extracted and hold at global route; two detailed rounds; no repair; GDS written
T7,mmf_top,route,c658c61,-283.8,-126242,-54.3,25,0,,hub tree; repair after the tree; detailed route 0 violations in 14 rounds; extracted without the ECO; signoff lvs and grid pass
R4,mmf_pipe,route,b4cd8af,-0.9,-0.9,2.9,0,0,5019,bus_ready timed from the pin; the view asks 386.1 ps setup at SS and -32.0 ps hold at FF; with the ECO stage (85058e4) -12.4 ps on bus outputs whose reference register moved
T8,mmf_top,global route,7e37cef,-512.8,-505797,-229.5,494,,84692,crossbar fenced in a 28 um strip; +5.8 ps setup and +8.8 ps hold after the tree's repair; detailed route stopped
T9,mmf_top,clock tree,81bb8ab,-86.7,-252,-145.4,,,85745,crossbar fence over the lower spine; tree groups 511.8 to 644.4 ps; not routed
T10,mmf_top,placement,40b1e54,-146.8,-4672,,,,,crossbar strip with a leg at each side; crossbar +10.8 ps; worst on register file to adapter idle counters; not taken further
T7e,mmf_top,ECO repairs,85058e4,-0.001,-3497,-17.4,,,,T7 route with R4 views; extracted -283.8/-37.6; repairs with estimated wires on new nets; incremental route not finished
R5,mmf_pipe,route,40b1e54,-23.4,-23.4,4.3,0,0,,fixed stitcher; pin-timed outer edge; ECO with slew repair; flow report misses on bus_valid from the pipe reset synchronizer; signoff not run
T11,mmf_top,placement,313044b,-137.3,-1360,,,,,T8 strip with the adapters registering the under-run setting; reduced rate -25.0 ps on an adapter clock-gate enable; the full-rate worst path was not read; not taken further
T12,mmf_top,global route,bbf35d7,-530.4,-437217,-203.9,2964,,,session SRAM 16 um from the west channel; fences at 55%; slew repair after the tree; 2083 overflows in the crossbar fence below the SRAM; detailed route stopped
R6,mmf_pipe,route,8df4243,15.1,0,4.7,0,0,4996,pipe reset synchronizer anchored at its pin; signoff slack 54 of 54 and electrical pass; clocks 6 pins at 60.6 ps (TT) on one leaf; crossings named R5 chain ends
T13,mmf_top,global route,d41b1fa,-1267.4,-220443,-49.3,2982,,,session SRAM in the south-east with an L-shaped session fence over it; crossbar at 50% routes almost clean; 2800 overflows above the SRAM; detailed route stopped
T14,mmf_top,global route,92a7b1c,-343.7,-82621,-47.5,44,,,session unit beside its SRAM's pin edge in the south-east; crossbar at 50%; 411 hold buffers after the tree with chains ordered again; detailed route not finished
R7,mmf_pipe,route,36d52e3,21.9,0,6.4,0,135,,scan chains ordered again after the tree; leaves of 40 sinks; 1936 hold buffers and 67% utilization; ECO full reroute after DRT-1231 left 135 violations; signoff slack 53 of 54 and crossings fail
R6e,mmf_pipe,ECO,f3e081c,-6.3,-25.0,-22.0,0,0,,leaf clock split in the ECO; signoff slack 47 of 54 (hold at FF -22.0 ps on 69 endpoints); split taken out
R8,mmf_pipe,ECO,679da20,21.3,0,5.4,0,31,4660,chain ends kept and chain heads timed; route clean; ECO route after DRT-1231 (net475 taken off) left 31 violations on the slew repair's one new net
T15,mmf_top,global route,7a5f6a5,-338.8,-523410,-42.0,61,,,built on the placed partition's early views; 6947 hold buffers after the tree; repair on global routes ran 47 min without finishing and was taken out; no detailed route
R9,mmf_pipe,ECO,80929a5,22.0,0,5.9,0,0,4666,slew repaired with a 30% margin in the tree stage; route clean; ECO changed nothing; SIGNOFF PASS (second full run)
T16,mmf_top,detailed route,b0a1b29,-392.9,-104291,-41.5,44,67372,,routed views of R8; 6408 hold buffers after the tree; detailed route 114229 violations initially and 67372 after its first round (36 min a round); stopped in the second round; violations in the crossbar and at the adapters' SRAM rows on M2 and M3
T17,mmf_top,global route,053192e,-441.8,-459086,-226.7,2890,,,T16 tree routed globally with adjustments 0.50 M2 0.45 M3 0.25 M4-M5; overflow in the crossbar box on every layer; setting not kept
T18,mmf_top,placement,053192e,,,,,,,pass-through fence across the spine (taken out again); timing-driven global placement stopped with RSZ-2008 in its buffering; T16 placement's congestion check for reference: 6151 overflows
T19,mmf_top,GDS,b656cc2,-508.3,-345231,-45.1,44,67372,,T16 global route; detailed route ended after one round; final and GDS without ECO; first top of the current RTL with a GDS; signoff ran short of seven checks (stopped)
T20,mmf_top,placement,e3046a4,,,,,,,uncommitted floorplan on e3046a4: pass-through fence across the spine and crossbar beside the allocator; timing-driven placement stopped with RSZ-2008 (also with keep_resize_below_overflow 0)
T20b,mmf_top,placement,e3046a4,-181.6,-83046,,16242,,,T20 floorplan placed without timing; crossbar cells crowd the allocator's fence; congestion check 16242
T20d,mmf_top,detailed route,00a54a5,-374.2,-225356,-76.1,26,,,pass-through halves beside the allocator; crossbar 35%; SRAM clocks 50 ps early; 3510 hold buffers; congestion check 4735; initial detailed route 114584; stopped in round 1
T20e,mmf_top,placement,00a54a5,-115.9,,,4282,,,T20d with -routability_driven added to global placement (not committed); the placer saw no congestion and inflated nothing
T21,mmf_top,placement,00a54a5,-116.0,,,66589,,,uncommitted: crossbar in nine fences (one per pipe and a shared middle column of 5182 cells); congestion check 66589 against T20d's 4735; taken out
T22b,mmf_top,placement,c05d893,-116.0,,,1060,,,probe in a scratch folder: crossbar fence placed again at 0.42; congestion check 1060 against T20d's 4735; the rest in the lower adapters' necks at y 180 to 240 um
T22,mmf_top,detailed route,c05d893,-60.5,,-14.0,1,0,,crossbar at 0.42 and lower adapters at 0.50 placed again over their fences; tm_in pins on M5 and M7; congestion check 135; initial detailed route 67707; 0 violations; machine replaced during the ECO and databases lost
R10,mmf_pipe,ECO,c05d893,22.0,0,5.9,0,0,4666,R9 rebuilt from a clean build on a new machine; same figures; SIGNOFF PASS (28 checks) in 23.5 min at -j 4
T23,mmf_top,ECO,76553e3,-170.7,-49099,-15.7,0,0,,T22 rebuilt from a clean build; detailed route 70362 to 0 in 21 rounds (46 min); ECO repairs done but its incremental route stopped (DRT-0206)
T23a,mmf_top,GDS,76553e3,-170.7,-49099,-15.7,0,0,,T23's clean route without the ECO; final and GDS in a scratch folder; signoff without drc bench coverage mutants: routing sdc constrained exceptions levels pass; lvs clean; clocks slew 62.5 ps; ir 2.402%
R11,mmf_pipe,ECO,ab75511,21.6,0,2.5,0,65,4683,core sized for 57% of the final cells at 89 by 95.5 (88.45 x 95.04 um); ECO split the 91-load FIFO net and its route stopped at 65 violations; signoff stopped early: crossings (chain end moved; mux enables) and hold -0.25 ps on scan_in[0]
R12,mmf_pipe,ECO,f3ebe10,10.7,0,6.5,0,0,4732,nets over 32 loads split in the tree stage and 10 ps hold margin; 57.6% utilization; route clean and ECO changed nothing; SIGNOFF PASS (26 checks; --record from a clean checkout); IR 0.23% against 0.5%
R12b,mmf_pipe,ECO,adfd6af,10.7,0,6.5,0,0,4732,R12 signed off again with the new tests: SIGNOFF PASS (26 checks; --record from a clean checkout); bench figures src0_accept 95 and src0_accept_long 76
T24,mmf_top,detailed route,174da3a,-101.7,,-5.9,5,44,,new outline 323.8 x 433.4 um with the middle row at mid-height; trunk of 100 um stages; clock balanced on global routes in two incremental rounds (510.7 to 596.8 ps); repair on global routes stopped (EST-0104); detailed route 67923 to 42-63 from round 20, not finished at the session's end (setup and hold are global-route figures)
T25,mmf_top,global route,5f5f532,-124.3,-11063,-23.8,1,,,trunk rule at double width on M6 and M7 only; balance towards 575 ps could only add pads and added none (partitions 597.7 to 638.6 ps); register file 80 ps after the allocator; detailed route stopped after 15 min; flow as 5f5f532 without the pad removal
T26,mmf_top,detailed route,5f5f532,-123.0,,-26.3,1,8,,balance takes 852 pads off late groups: 522.7 to 601.1 ps; no rectangle-only violations; detailed route at 11 from round 32 and 8 after round 51 (50 min); stopped in round 52 without a routed database (setup and hold are global-route figures)
T27,mmf_top,placement,2ee1a4a,,,,,,,register file cells that drive other units (682) left out of its fence; global placement stopped with RSZ-2008 (wire step options empty) in its first timing-driven round; change not kept
T28,mmf_top,placement,2ee1a4a,,,,,,,grant_stop and sess_commit registers with their inverters (30 cells) left out of the register file's fence; global placement stopped with RSZ-2008 as T27; change not kept
T29a,mmf_top,placement,b563f72,,,,,,,allocator's stop and commit flags from copies beside it; the copies sat outside every fence at the allocator's south-west corner and its paths from them missed by 60.9 ps with ideal clocks; scratch run on three threads
T29,mmf_top,global route,89dd9c3,-140.4,,-27.7,0,,,copies in the allocator's fence; placement with ideal clocks fails only the eight bus_ready inputs (TNS -1004 ps against -10719 on T26); before balance -86.9 ps and TNS -4919 ps; after balance the worst paths run from the shared reset synchronizer to adapter 3; scratch run on three threads; not detail-routed
R13,mmf_pipe,GDS,1deebca,10.7,0,6.5,,,,R12 rebuilt from a clean build on a new machine; flow report setup +10.7 ps and hold +6.5 ps in every mode as on R12; signoff not run again
T30,mmf_top,placement,1deebca,,,,,,,per-adapter reset synchronizers; timing-driven global placement stopped with RSZ-2008 (wire6962 on three threads; wire6960 on eight threads on the partition's early views); change taken out (1f14ed3)
T30b,mmf_top,placement,1deebca,,,,,,,T30 with set_opt_config -disable_buffer_pruning before global placement (not committed); global placement passed; placement repair stopped with a segmentation fault in repair_timing
T31,mmf_top,global route,7942014,-131.6,,-55.4,1,,,fenced units on one tap each; placement as T29 (-125.5 ps with ideal clocks); before balance -136.4 ps TNS -8174 ps hold -27.3 ps; balance left groups at 511.8 to 671.4 ps; after it -131.6 ps (grants to adapter 3's clock gates) and hold -55.4 ps (route report); fresh global route -135.4 ps TNS -18394 ps; detailed route stopped in its first minute
T31a,mmf_top,GDS,7942014,-198.4,-45833,-67.8,1,5,,T31's global route; detailed route 53058 to 5 violations in 40 rounds (2 h 32 min on 12 threads; 2 M4 spacing and 3 M6 shorts at one SRAM edge); final and GDS without ECO; signoff without drc: size ir equiv gatesim rtl crossings grid power pass; lvs fails on the 3 shorts; clock table fabric 478.6 to 649.0 ps skew 170.3 ps
R14,mmf_pipe,GDS,b524ddb,11.1,0,0.2,0,0,4810,RTL mends (link close on ctl_pipe_reset; ctl_drained registered; error beat; mux reset) and scan shift timed behind the clock gates (1043 shift hold buffers against 393); SIGNOFF PASS (26 checks; --record from a clean checkout of f21cd79); IR 0.20% VDD 0.18% VSS; final cells 58.6% of the core against 58% (block-stats fail)
T32,mmf_top,detailed route,24cb2ec,-173.9,-17363,-8.9,0,1,,RTL of b524ddb on R14 views; placement only with the full buffer list and setup repair without threshold-voltage swap moves (two resizer faults); placement -123.3 ps with ideal clocks; global routes after balance -161.1 ps hold -5.7 ps; detailed route 40 rounds in 4986 s to 1 M4 short; extracted before ECO -173.9 ps (TNS -17363) and hold -8.9 ps at FF (scratch final); ECO stage running at landing
R15,mmf_pipe,GDS,053812a,14.5,0,1.3,0,0,4781,trial: chains ordered for the 15 ps shift hold margin (scan_reorder::run 15; uncommitted); 726 shift hold buffers against 1043; final cells 58.2% of R14 core; signoff not run
R16,mmf_pipe,GDS,053812a,6.5,0,-6.5,0,0,4746,trial: R15 with a core for 57.8% of cells grown 18.1% (uncommitted); 57.3%; scan shift hold -6.5 ps at FF from scan_in[3] to a pipe-tree chain head after the route (the ECO repairs functional hold only); signoff not run
R17,mmf_pipe,GDS,c3eb96d,-9.3,-9.3,5.2,0,0,4731,R14's placement; chains ordered for 15 ps of shift hold; tree-stage shift repair at 5 ps (16 buffers against 1043); shift hold ECO on extracted wires in the fast corner alone (22 buffers); 57.6% of the core; signoff on the working tree 25 pass and slack fails by 9.3 ps on scan_in[4] to a pipe-tree chain head (crossing bound)
R18,mmf_pipe,GDS,cd88949,14.4,0,3.2,0,0,4731,R17 with scan_in bounded at two periods to the pipe clocks (c3eb96d); SIGNOFF PASS (27 checks; --record from a clean checkout of cd88949); 33 shift hold buffers; block-stats 20 of 20 with T32e's top (57.6%); IR 0.20% VDD 0.18% VSS
T32e,mmf_top,GDS,d169e68,-123.9,-22317,-10.4,0,4,,T32's route with the scan_in constraint; ECO repairs to -43.3 ps on estimated new nets; incremental route stuck at 42816 violations and stopped; full route of the repaired netlist 12 rounds to 0 violations (4983 s on 8 threads); signoff from cd88949: 21 pass; slack -123.9 ps (788 endpoints; reset synchronizer to adapters); 12 slew pins at SS; drc 4 M6.W.3 markers; rtl and levels fail on the newer allocator RTL of the checkout; clock table 478.2 to 598.4 ps skew 120.3 ps (SRAM lead)
T33,mmf_top,GDS,cd88949,-146.7,-43313,-6.1,0,0,,retimed allocator (e01d397) and R18 views; placement -117.5 ps (bus_ready); global routes -77.7 ps before balance and arrivals 516.4 to 599.9 ps after; route stage 0 violations; ECO repair -34.5 ps; ECO's full route of every net; final -146.7 ps (reset synchronizer to the adapters) hold -6.1 ps; the report's 335.6 ps register arrival was a partition pin (see T34); signoff not run
T33b,mmf_top,GDS,5734445,-141.0,-42006,-2.6,0,8,,T33's route with the ECO keeping every clock net's wires (76d2325); ECO repair -34.5 ps; full route 0 violations; final -141.0 ps on the reset synchronizer to the adapters; signoff from 5734445: lvs 8 clock leaf nets open at resized or moved registers; drc 8 M6.W.3 markers on the trunk; IR 3.21% VSS 2.61% VDD; 5 slew pins at SS; hold -2.6 ps at FF
T34,mmf_top,GDS,021161c,-58.4,-521.9,0.4,1,0,,one reset release flop per unit (c452325); trunk at default width; ECO reroutes the clock nets of changed cells; placement -117.5 ps; global routes -89.6 ps (allocator take_q) with 1 overflow on M2 before the balance; route 0 violations in 31 rounds; ECO repair -14.1 ps; final -58.4 ps (ctl_rate_now to the allocator's pg_blocked) hold +0.4 ps; top registers 519.6 to 568.5 ps; signoff lvs passes; full signoff not run
T34b,mmf_top,ECO,021161c,-48.5,,,,1879,,second setup ECO on T34's ECO database (script outside the repository); repair -5.8 ps on estimated nets (75 resized; 2 clones; 38 hold buffers); incremental route of 244 nets stuck at 1879 violations for 60 rounds; discarded
T34c,mmf_top,final,021161c,-50.3,-309.9,,,0,,as T34b with every data net routed again on the kept guides; 0 violations in 5744 s; final -50.3 ps on the session template to the crossbar lines; signoff not run
T35,mmf_top,ECO route,f22d860,-131.4,-4599.3,-12.4,0,0,,ctl_rate_now registered in the register file (75ca5ba); SRAM grid halo 0.5 um and SRAM clock lead 35 ps (f22d860); placement -117.5 ps; tree stage -50.0 ps with 4354 hold buffers; global routes -114.1 ps (allocator take_q) with 0 overflow; route 0 violations; figures of the extracted route before the ECO; ECO repair -7.6 ps on estimated nets and full route 0 violations; ECO database lost when make deleted it after its script was edited mid-run; ECO running again
T36,mmf_top,GDS,43a7b20,-51.5,-1311.8,4.3,0,0,,a new cell joins the fence whose box holds it (43a7b20); placement -117.5 ps; tree stage -4.3 ps with 4245 hold buffers; global routes -51.6 ps with 0 overflow; route 0 violations; extracted route -108.8 ps hold -14.8 ps before the ECO; ECO repair -4.0 ps and full route 0 violations; signoff setup -51.5 ps over 74 endpoints (session template to the crossbar lines); 6 slew pins at SS; signoff clocks pass in every mode (slew 40.4 ps at TT; port registers within 24.6 ps of the mean; run from a4d2424)

run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
dcu_part_1,dcu_part,place,-129.9,-321.5,-10.3,not run,not run,1994,worst mode is capture at SS with ideal clocks and the default ABC script
dcu_part_2,dcu_part,place,23.1,0.0,-13.5,0,not run,2042,ABC delay script with 400 ps spine ports and rst_n held in capture
dcu_part_3,dcu_part,place,21.1,0.0,-11.7,0,not run,2040,core sized by the SRAM stack at 48.7% utilization
dcu_part_4,dcu_part,cts,24.1,0.0,0.4,0,not run,2310,trial tree repaired at SS and FF with 201 ps of setup skew
dcu_top_1,dcu_top,place,-57.5,-1046.3,not run,not run,not run,5065,func only on estimated partition views with 500 ps scan ports
dcu_top_2,dcu_top,place,-213.9,not recorded,5.4,not recorded,not run,5298,worst is shift and capture with the resets live through the test bypass
dcu_top_3,dcu_top,place,-80.8,-2838.7,4.9,0,not run,5295,resets held in test modes and capture fails only at the AXI4-Lite ports
dcu_top_4,dcu_top,place,-89.9,-3448.5,4.9,0,not run,5345,first run on the partition abstract with floating edge rails
dcu_top_5,dcu_top,place,-82.2,-3438.5,5.2,0,not run,5326,grid checked in one piece and 39 bumps with 368 slew misses on scan_en
dcu_top_6,dcu_top,place,-86.0,-3257.8,5.1,0,not run,5323,scan_en buffered and 42 slew misses left on tied SE pins
dcu_top_7,dcu_top,place,-76.2,-3254.9,5.3,0,not run,5328,one tie cell per tied pin and 2 slew misses under 10 ps
dcu_top_8,dcu_top,place,-76.2,-3347.7,5.3,0,not run,5328,partition views rebuilt during the run so u_part3 cfg_addr misses by 63.5 ps
dcu_top_9,dcu_top,place,-75.2,-3265.8,5.3,0,not run,5327,outline on the 0.432 um column grid with 11.88 um channels
dcu_top_10,dcu_top,place,-75.2,-3265.8,5.3,0,not run,5328,no electrical misses and capture fails only at the AXI4-Lite ports
dcu_part_5,dcu_part,route,6.2,0.0,10.9,0,0,2141,slack from the trial tree with SRAM pins on M4 tracks and a router-clean trial route
dcu_top_11,dcu_top,place,79.5,0.0,5.3,not run,not run,5328,run 10 placement retimed and capture meets with axi_clk at 2 ns
dcu_part_6,dcu_part,place,18.4,0.0,-10.4,0,not run,2837,OT_DEPTH 96: 20260 cells and 4359 flops at 52.7% utilization
dcu_top_12,dcu_top,place,61.4,0.0,5.2,0,not run,6844,96-entry partition abstract: die 401.4 x 257.9 um and 520 nets past the keep-out
dcu_part_7,dcu_part,place,5.6,0.0,-3.5,0,not run,3224,4359 scan flops stitched into 16 chains of 272 to 273 at 58.1% utilization
dcu_top_13,dcu_top,place,38.7,0.0,not run,not run,not run,6253,10038 top scan flops need 37 chains and 26 give 358 to 449
dcu_part_8,dcu_part,cts,-2.7,-2.7,14.6,not run,not run,3662,BUFx12 tree on M5 RC with SRAMs rehung: 42.2 ps skew at SS and 3524 hold buffers (7.0% of area) on the scan placement
dcu_part_9,dcu_part,cts,4.3,0.0,13.1,not run,not run,3676,scan_en timed over 8 cycles: 3804 hold buffers at 7.54% of cell area and +4.3 ps
dcu_part_10,dcu_part,route,14.9,0.0,3.2,0,0,3083,pre-scan run 6 placement routed clean with the run 8 tree: sign-off timing passes slack and fails slew on 112 pins and 51 unbuffered ports
dcu_part_11,dcu_part,route,21.2,0.0,10.0,0,0,3693,port buffers and 20% slew margin: routed clean; sign-off fails rtl on 27 entry_block flops and gatesim from all ones
dcu_part_12,dcu_part,signoff,19.2,0.0,9.8,0,0,3680,frozen RTL (packed entry_block) routed clean: SIGNOFF OPEN with the errors run from all ones in tb/pending
dcu_top_14,dcu_top,cts,10.9,0.0,14.5,not run,not run,7493,partition branches and sibling delay chains: top register skew 102.6 ps at SS and 155.0 ps at FF; hold at FF alone needs 8423 buffers (11.47%)
dcu_top_15,dcu_top,signoff,-244.7,-20710,-10.1,0,0,7527,frozen RTL routed clean: SIGNOFF FAIL on setup at the channel completion ports (hold buffers placed at FF alone) and hold -10.1 ps at FF
dcu_top_16,dcu_top,detail route stopped,15.1,0.0,-8.8,not checked,2342 (stopped),not measured,timing ECO on the dcu_top_15 database: own timing -239.6 to +15.1 ps setup (hold figure from the ECO's pessimistic view); route stopped twice with DRT-1231 on an untouched flop pin
dcu_top_17,dcu_top,signoff,-1.6,-1.6,-42.7,0,0,6776,common-root tree with matched partition branches and restitched chains routed clean: top registers spread 85 ps at SS and 51 at FF (from 103 and 155) and hold buffers 3.5% (from 11.5%); SIGNOFF FAIL on rtl/equiv/gatesim from a restitch fault that moved two shared repair buffers (fixed in the script)
dcu_top_18,dcu_top,signoff,-14.2,-104.3,-45.3,0,0,6776,run 17's flow with the restitch fixed: rtl equiv gatesim power and ir pass (traffic IR VDD 1.64% VSS 1.50% against 1.9%); SIGNOFF OPEN 27 passed with one chain link's hold 16 setup endpoints on a clock-gate enable one port register one clock pin and 9 slew pins listed
dcu_top_19,dcu_top,signoff,2.5,0.0,1.5,0,0,7042,late and far registers re-clocked axi registers back in the FF hold pass and 100 um wire repeats: setup hold and data slew met and flat skew 83.0 ps; SIGNOFF FAIL on two clock pins at 126.9 ps (registers clocked from the root point) and the pending rows of met items
dcu_top_21,dcu_top,signoff,-15.0,-37.3,4.6,0,0,7051,run 19 with far root-clocked registers buffered and early leaves delayed: clocks pass; SIGNOFF FAIL on one 99-load net from the placement repair (27 slew pins at 0.334 ns and 4 setup endpoints at -15.0 ps)
dcu_part_13,dcu_part,signoff,19.2,0.0,9.8,0,0,3680,release 1.0 build at commit 21085b6: run 12 repeated on 8 threads with the same tree and slack; SIGNOFF PASS 30 passed and signoff run --release PASS
dcu_top_22,dcu_top,signoff,-5.4,-6.1,-0.5,0,0,7078,release 1.0 build at commit 21085b6 from synthesis with the tabled partition views and the fanout bar of 64: data slew met; SIGNOFF FAIL on setup at one partition pin (2 endpoints) a 0.5 ps hold miss one port register 54.6 ps from the mean and one clock pin at 87.5 ps
dcu_top_23,dcu_top,hold (not routed),9.2,not measured,-3.3,not run,not run,7055,tree and hold stages from the placement of run 22: balance on legalized chains worse (skew 127.6 ps on estimates; dropped); reach pass on placed chains rebuffers mbist_start[6] and ctrl_seen[6]; ports pass with up to three cells leaves 0 pins short (from 659)
dcu_top_24,dcu_top,global route (not routed),5.1,0.0,11.9,0,not run,7166,derated partition views with the reach and hold fixes from synthesis: setup +5.1 ps at SS after global route on estimates (partition pins +21.1 ps) and no hold pin short; tree skew 93.9 ps on estimates
dcu_top_25,dcu_top,signoff,10.1,0.0,-4.2,0,0,7067,tree judged by nine tenths of each load (skew 68.9 ps on estimates) and the ECO on the path to the final layout; first ECO try: SIGNOFF FAIL on 17 open ECO nets and shift hold -4.2 ps at FF; port registers 31.7 ps and clock slew 35.2 ps pass
dcu_part_14,dcu_part,signoff,19.2,0.0,9.8,0,0,3680,make signoff from a clean clone at commit 494f72f on a new machine: run 13 repeated with the same slack; SIGNOFF PASS 30 passed
dcu_top_26,dcu_top,signoff,-1.9,-1.9,-12.0,0,0,7066,make signoff from a clean clone at commit 494f72f: the tree and route repeat run 25 and the ECO's third try routed with 0 violations; SIGNOFF FAIL on slack only (setup -1.9 ps at SS on 1 endpoint; hold -3.7 ps at FF func; shift hold -12.0 ps at FF on 97 endpoints); port registers and clock slew pass; flat core_clk skew 92.7/73.0/68.1 ps passes
dcu_part_15,dcu_part,signoff,19.2,0.0,9.8,0,0,3680,rebuilt on a new machine from commit 39da492: repeats runs 13 and 14; SIGNOFF PASS 30 passed; shift power run 6.44 mW with drop 0.117% VDD
dcu_top_27,dcu_top,detailed route,not measured,not measured,not measured,not measured,0,not measured,rebuilt on a new machine from commit 39da492; the detailed route ended with 0 violations after 2 h 28 min; the ECO with the timing of commit e17edd8 started but its route and sign-off were not reached in the session
dcu_top_28,dcu_top,signoff,-11.5,-11.5,-5.3,0,not measured,7075,ECO of commit e17edd8 routed on run dcu_top_27 with 0 violations (2 h 58 min) and 61 threshold swaps (commit d676ef7); SIGNOFF FAIL on slack (setup -11.5 ps at SS func and capture on drain_block[12] to u_part7; hold -5.3 ps at FF in shift on 37 scan flop D pins which the swap stage did not time); clocks pass; flat core_clk skew 100.2/79.1/67.8 ps fails at SS by 0.2 ps
dcu_top_29,dcu_top,signoff,6.3,0.0,3.2,0,0,7075,clock flavour trims (commit 2fddfc2) on run dcu_top_28 after the threshold swaps with scan_en freed: 4 swaps of clock cells and no wire changed; SIGNOFF PASS 30 passed with hold met in every mode; flat core_clk skew 93.1/74.1/64.7 ps passes; flat timing fails on 1 hold path at FF (-1.1 ps) that the partition view reads at +13.2 ps
dcu_top_30,dcu_top,signoff,5.8,0.0,3.1,0,0,7075,run dcu_top_29's routed ECO timed with the partition views of commit 48a9f0c (latest and earliest clock-to-output arcs): threshold swaps as before; then the clock flavour stage with its new hold pass at FF (13 capture clock swaps and no wire changed); SIGNOFF PASS 30 passed; flat timing passes (hold +3.2 ps at FF and +1.5 ps in shift); flat skew 93.1/74.1/64.7 ps; the stages up to the ECO route were built on the old views
dcu_part_16,dcu_part,signoff,19.2,0.0,9.8,0,0,3680,rebuilt on a new machine from commit bb37d05 (make dcu_part-views dcu_part-scan-shift PART_THREADS=8; about 50 min to the views and the scan shift run): repeats runs 13 to 15 with the same figures; SIGNOFF PASS 30 passed
dcu_top_31,dcu_top,signoff,6.1,0.0,5.1,0,0,7139,"top from synthesis on the views of commit 48a9f0c (commits bb37d05 to 919a0c7): ECO route with the full global route, 1 spacing marker at the keep-out; threshold swaps 7 and clock flavour trims 0; repair stage renames scan_out[132] leftover net (scan shift had X on chain 4) and moves the marked M5 run; SIGNOFF FAIL 30 passed, electrical fails on slew 0.4625 ns at SS at wire10659/A (net10623 detoured 114 to 376 um by the ECO global route, in tb/pending); flat skew 71.6/54.3/48.0 ps, SLVT 5.55%, hold buffers 4.35%"
dcu_part_17,dcu_part,signoff,12.1,0.0,10.8,0,0,3694,"first build of the mended RTL (BIST drain, TAP update edge, axi_clk divider) at commits 4784101 to 772248b: SIGNOFF FAIL 27 passed, failed goals (die 8377.7 um2 against 8371: core grew three sites), record (mbist start edges 1 against 4) and gatesim (capture from seed 3)"
dcu_top_32,dcu_top,hold (not routed),not measured,not measured,not measured,not run,not run,7126,"top on dcu_part_17's views: hold stage stopped on EST-0104 in its setup guard (commit 21fe7b6 mends it); a copy ran to global route (setup +0.5 ps at SS on estimates) and was stopped in its detailed route"
dcu_part_18,dcu_part,signoff,20.2,0.0,7.0,0,0,3619,"outline held at 91.368 x 91.530 um (commit b8c119a): first sign-off failed gatesim from seed 3 (the bench expected a change at an empty channel output stage); with the entry fix of commit 69efcb9 SIGNOFF PASS 30 passed at commit 4bc214d"
dcu_top_33,dcu_top,global route (not routed),-255.4,not measured,18.9,0,not run,7024,"top on dcu_part_18's views from commit 338adc1: setup -255.4 ps at SS after the tree stage (fm_irq from held_q, the core_clk reset ANDed into the AXI outputs); commit 370861f mends the RTL and the top was started again and not finished in the session"
dcu_top_34,dcu_top,route (ECO not routed),-13.6,not measured,-8.2,0,0,7190,"top of the mended RTL on dcu_part_18's views at commit 1996999 (scan_en held at 1 in the shift constraints again, unset in the shift repair passes): detailed route 3 h 32 min, 0 violations; sign-off of the route's layout before the ECO: SIGNOFF FAIL, setup -13.6 ps at SS (4 endpoints), shift setup -9.6 ps, hold -8.2 ps at FF (9 endpoints), shift hold met, clock slew 96.0 ps at TT on the falling-edge TAP registers, slew row of run dcu_top_31 no longer matched, 27 checks passed; ECO edits made (71 delay cells); its route of the changed nets among the kept wires left 3,186 and 2,451 violations after two passes and stopped on DRT-1231 (commit 6ded57a), and its route from the kept guides with every wire destroyed (commit a8abaed) read 18,270 after its first pass and was stopped in the second"
dcu_part_18,dcu_part,release,20.2,0.0,7.0,0,0,3619,"signoff run --release on run dcu_part_18's layout at commit 64677bd: SIGNOFF PASS 30 passed"
dcu_part_18,dcu_part,release,20.2,0.0,7.0,0,0,3619,"signoff run --release on run dcu_part_18's layout at commit f5d133b, with the bench's checks of review rows V1, V3 and V4: SIGNOFF PASS 30 passed"
dcu_part_18,dcu_part,release,20.2,0.0,7.0,0,0,3619,"signoff run --release on run dcu_part_18's layout at commit 932463e, with the capture rounds of commit 8b7260c: SIGNOFF PASS 30 passed (gatesim 22 of 22, mutants 29 of 30 and 20 of 20)"
dcu_top_34,dcu_top,final,15.2,0.0,6.7,0,0,7195,"top of the mended RTL: ECO route from the kept guides (commit a8abaed) at commit 932463e, 3 h 27 min on 15 threads, 0 violations; threshold stage 1 swap, clock flavour stage none; sign-off at commit e395125: 30 passed, record failed only on run dcu_top_31's recorded figures (254 excepted endpoints against 250), rewritten at commit f82ba76; signoff run --release at commit f82ba76: SIGNOFF PASS 31 passed"

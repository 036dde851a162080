run,commit,level,stage,core_wns_ns,core_tns_ns,lane_wns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
place-1,f2e40f8,fmc_group,placement,1.371,0.000,5.580,,,,396831,28172,52.0,ORDER 4; first synthesis 24634 cells
place-2,219a95d,fmc_group,placement,1.396,0.000,5.655,,,,344616,23599,52.0,ORDER 2; 18488 synthesized cells without ABC buffers
place-1,219a95d,fmc_top,placement,-0.477,-1.320,4.928,,,,322056,21415,21.1,partition abstract from the placed partition
place-3,a9e8399,fmc_group,placement with scan,0.744,0.000,5.468,,,,400903,24353,51.9,scan flops and three chains
place-2,a9e8399,fmc_top,placement with scan,-0.751,-3.059,,,,,375933,22147,23.2,reset and fire nets from the west-end sequencer to u_group3
place-3,a9e8399,fmc_top,global placement (failed),,,,,,,,,,centre region for the sequencer and reset flops; GPL-0305 divergence; not kept
signoff-1,6266e4a,fmc_group,full sign-off run,0.735,0.000,,-0.877,0,43,422782,25506,80.9,func mode meets setup and hold at every corner; shift hold misses; lane clock mux cut off from the rails
route-1,a831b6d,fmc_group,global route (failed),,,,,540,,,,,five band-to-band nets over the SRAM column; no scan
route-2,219a95d,fmc_group,global route (failed),,,,,4,,,,,48 band-to-band nets bridged at the logic column; east end of band A full
route-3,8047ed4,fmc_group,global route (failed),,,,,503,,,,,plus a Metal3 region adjustment of 0.3 over the bands; it reduces further
route-4,ce3f6fd,fmc_group,global route (failed),,,,,1838,,,,,66 band gates moved to the logic column instead of bridges
route-5,ce3f6fd,fmc_group,global route,,,,,0,,,,,bridges; Metal3 0.3 with the logic column taken back to about 0.5
signoff-2,dda9008,fmc_group,full sign-off run,0.262,0.000,,-0.885,0,0,427620,25754,81.2,func meets setup and hold at every corner; shift hold misses on the write pointer synchronizer; stale pending rows fail
signoff-3,bad4ea2,fmc_group,full sign-off run,0.262,0.000,,0.033,0,0,427620,25754,81.2,shift hold exceptions into the synchronizers and storage reads backed by the scan enable probes; SIGNOFF PASS
place-4,f334474,fmc_top,placement with scan,0.147,0.000,4.557,,,,372349,22045,23.0,routed partition views; strip 330 um
route-1,f334474,fmc_top,global route (failed),,,,,40446,,,,,band under the FIFO SRAMs too narrow; overflow spills into the middle partitions (two-iteration probe)
place-5,9fe8e1c,fmc_top,placement with scan,0.012,0.000,,,,,371304,21879,17.2,strip 450 um; probe overflow 33 after two iterations
cts-1,9fe8e1c,fmc_top,clock tree,0.017,0.000,,0.051,,,,,,top flops 3.80 to 4.41 ns; partition pins 1.90 ns (slow estimate)
route-2,9fe8e1c,fmc_top,global route (failed),-0.307,-0.551,,0.101,0,,,,,long-wire buffers legalized far from the channel wires of two chain outputs
route-3,9fe8e1c,fmc_top,detailed route,0.133,0.000,,0.085,0,0,399908,23585,,channel wires driven from one end; figures at global route; 0 router and antenna violations
signoff-t1,9fe8e1c,fmc_top,full sign-off run (stopped in DRC),-0.317,-0.430,,-0.189,0,,,,,shift hold on the top chain inputs; 41 loads over; unread inputs and crossings unlisted; gatesim fails
eco-1,851bcf1,fmc_top,ECO on extracted wires,0.299,0.000,,0.055,0,0,,,,nominal extraction; FIFO SRAM inputs up to 0.92 ns of slew after rerouting
signoff-t2,851bcf1,fmc_top,full sign-off run (stopped in DRC),-0.030,-0.030,,,0,,,,,"8,384 Min_Area markers: extraction before write_db dropped the router patches"
eco-2,851bcf1,fmc_top,ECO on extracted wires,0.296,0.000,,0.067,0,0,,,,buffers at the FIFO SRAM inputs; database written before extraction
signoff-t3,851bcf1,fmc_top,full sign-off run,-0.297,-0.332,,0.033,0,,,,,routing clean; setup on the stream-buffer read pointer and 9 loads over; gatesim fails; flat shift hold -0.780 ns
signoff-6,5917186,fmc_group,full sign-off run (recorded),0.699,0.000,,0.023,0,0,425740,25630,,SIGNOFF PASS after the lane buffer and compressor clock-gate changes; mutants 27 of 30 and 17 of 20
route-4,c8f33c0,fmc_top,detailed route,0.363,0.000,,0.096,0,0,399656,23629,,partition views with scan_clk arcs; scan H-tree balanced in shift mode; repairs legalized before hold repair
eco-4,c8f33c0,fmc_top,ECO on sign-off RC in four rounds,0.106,0.000,,0.064,0,0,,,,2 FIFO SRAM output pins 3 to 4 fF over their load; reports equal sign-off's to 0 ps
signoff-t4,c8f33c0,fmc_top,sign-off run without drc,0.106,0.000,,0.020,0,,402170,23811,82.3,slack and gatesim pass; electrical 2 pins; constrained (scan_clk in func); mutants 25 of 30; flat shift hold -0.043 ns fast; core_clk skew 0.721 ns
signoff-7,5c60ea5,fmc_group,full sign-off run (recorded),0.699,0.000,,0.023,0,0,425740,25630,,SIGNOFF PASS; same figures as signoff-6 on the same partition layout
route-5,5c60ea5,fmc_top,detailed route,0.114,0.000,,0.035,0,0,398355,23509,,scan_clk held low in func; scan feed chain and H-tree from the port; top flops aimed 0.08 ns early
eco-5,8da5e9d,fmc_top,ECO on sign-off RC in four rounds,0.051,0.000,,0.075,0,0,,,,FIFO SRAM outputs buffered; register port delays; shift hold repaired to 0.08 ns; no load or slew miss
release-1,8f7da74,fmc_group,sign-off run with the release bars,0.699,0.000,,0.023,0,0,425740,25630,,SIGNOFF PASS; 30 checks passed
signoff-t5,8f7da74,fmc_top,full sign-off run (recorded),0.051,0.000,,0.051,0,0,402780,,,SIGNOFF OPEN; 29 checks pass; mutants 25 of 30 open; flat timing and clock tree pass
clean-1,fa66c8f,fmc_group,make signoff from a clean checkout (recorded),0.699,0.000,,0.023,0,0,425740,25630,,SIGNOFF PASS; 29 checks passed; layout byte-identical to signoff-7's build
clean-1,fa66c8f,fmc_top,make signoff from a clean checkout (recorded),0.051,0.000,,0.051,0,0,402780,,,SIGNOFF OPEN; 29 checks pass; mutants 25 of 30 open; every project step passes; layout identical to signoff-t5's
release-2,fa66c8f,fmc_group,sign-off run with the release bars on clean-1,0.699,0.000,,0.023,0,0,425740,25630,,SIGNOFF PASS; 30 checks passed
release-3,fa66c8f,fmc_top,sign-off run with the release bars on signoff-t5's build,0.051,0.000,,0.051,0,0,402780,,,SIGNOFF FAIL; 30 checks passed; mutants 25 of 30 failed
release-fill-1,b11a1f0,fmc_top,release-fill probe (make probe-release-fill and its fault run),,,,,,,,,,probe: 368 releases; fill at release at most 13; 0 gap words at a released head; fault run with high-water 16: 104
top-mut-3,f0cf529,fmc_top,"signoff run --only lock,design,coverage,mutants with the bound checks as an extra bench (configuration withdrawn)",,,,,,,,,,"mutants 27 of 30 (survivors 5, 10 and 12); the bench may not reach inside dut, so the extra bench was removed"
port-trace-1,03a19e9,fmc_top,port-trace probe (make probe-port-trace),,,,,,,,,,"survivors 5, 10, 12, 20, 22 and 108 planted in the RTL: block outputs unchanged in every cycle of all 12 runs; 5 took effect 20651 times, 12 13 times, 108 never; the broken variant changes all 12"
clean-3,11ef79e,fmc_group,make signoff from a clean checkout (recorded),0.699,0.000,,0.023,0,0,425740,25630,,SIGNOFF PASS; 29 checks passed; layout byte-identical to clean-1's
clean-3,11ef79e,fmc_top,make signoff from a clean checkout (recorded),0.051,0.000,,0.051,0,0,402780,,,SIGNOFF OPEN; 29 checks pass; mutants 25 of 30 open; every project step passes; layout byte-identical to clean-1's
eco1-1,before d14f23c,fmc_top_eco1,ECO edit and repair (make eco1),,,,,,,,,,"49 gates added; -2.35 ns before repair; repair stopped on DRT-1010 after extraction in the routing session"
eco1-2,before d14f23c,fmc_top_eco1,ECO through finish (make eco1),0.103,0.000,,0.095,,,403090,,,"sign-off subset: two new flops on a leaf of 10 sinks, ctl_keep[13] and [14] not equal, 8 start cells moved"
eco1-3,before d14f23c,fmc_top_eco1,ECO through finish (make eco1),0.086,0.000,,0.093,,0,403071,23822,,"52 gates and 2 flops added, 45 cells removed, 0 moved; 17 min 28 s"
eco1-s1,d14f23c,fmc_top_eco1,signoff run (not recorded),0.086,0.000,,0.051,0,0,403071,23822,,"SIGNOFF FAIL: 30 checks pass; record has no row yet; mutants 25 of 30 open"
eco1-s2,d14f23c,fmc_top_eco1,signoff run --record,0.086,0.000,,0.051,0,0,403071,23822,,"SIGNOFF OPEN: 30 checks pass; mutants 25 of 30 open; every project check passes on the ECO'd block"
eco1-4,81caeeb,fmc_top_eco1,ECO edit through finish again (make eco1),,,,,,,,,,"DEF and netlist byte-identical to eco1-3's; 15 min 44 s"
clean-4,2fa9118,fmc_group,make signoff from a clean checkout (recorded),0.699,0.000,,0.023,0,0,425740,25630,,SIGNOFF PASS; 29 checks passed; layout byte-identical to the working build's
clean-4,2fa9118,fmc_top,make signoff from a clean checkout (recorded),0.051,0.000,,0.051,0,0,402780,,,SIGNOFF OPEN; 29 checks pass; mutants 25 of 30 open; every project step passes; layout byte-identical to the working build's
clean-4,2fa9118,fmc_top_eco1,make signoff from a clean checkout (recorded),0.086,0.000,,0.051,0,0,403071,23822,,"SIGNOFF OPEN; 30 checks pass; mutants 25 of 30 open; every ECO check passes; ECO byte-identical to eco1-3's; whole run 3 h 50 min"
release-4,2fa9118,fmc_group,sign-off run with the release bars on the working build,0.699,0.000,,0.023,0,0,425740,25630,,SIGNOFF PASS; 30 checks passed
release-5,2fa9118,fmc_top,sign-off run with the release bars on the working build,0.051,0.000,,0.051,0,0,402780,,,SIGNOFF FAIL; 30 checks passed; mutants 25 of 30 failed
release-6,2fa9118,fmc_top_eco1,sign-off run with the release bars on the working build,0.086,0.000,,0.051,0,0,403071,23822,,SIGNOFF FAIL; 31 checks passed; mutants 25 of 30 failed
mutants-19a,345920f,fmc_top,"signoff run --only lock,design,bench,coverage,mutants on the working build",,,,,,,,,,"mutants 26 of 30 (survivor 12 caught by the phases run's lane 0 reset sweep), 19 of 20 in control; failed only on the pending row fmc_top:mutants, which was then removed"
mutants-19b,345920f,fmc_top_eco1,"signoff run --only lock,design,bench,coverage,mutants on the working build",,,,,,,,,,"mutants 26 of 30 (survivor 12 caught), 19 of 20 in control; failed only on the pending row fmc_top_eco1:mutants, which was then removed"
proofs-1,ae5ada6,fmc_top,make mutant-proofs and make mutant-proofs-fault on the working tree,,,,,,,,,,"52 jobs in 10 min 46 s: survivors 5, 10, 20, 22 and 108 proved equivalent, 12 refuted by a counterexample (caught by the bench); the fault run on mutant 0 fails with its counterexample"
release-7,ae5ada6,fmc_group,sign-off run with the release bars on the working build,0.699,0.000,,0.023,0,0,425740,25630,,SIGNOFF PASS; 30 checks passed
release-8,ae5ada6,fmc_top,sign-off run with the release bars on the working build,0.051,0.000,,0.051,0,0,402780,,,SIGNOFF PASS; 31 checks passed; mutants 26 of 30 and 19 of 20 in control
release-9,ae5ada6,fmc_top_eco1,sign-off run with the release bars on the working build,0.086,0.000,,0.051,0,0,403071,23822,,SIGNOFF PASS; 32 checks passed; mutants 26 of 30 and 19 of 20 in control
clean-5,9df542d,fmc_group,make signoff from a clean checkout (recorded),0.699,0.000,,0.023,0,0,425740,25630,,SIGNOFF PASS; 29 checks pass; layouts byte-identical to clean-4's
clean-5,9df542d,fmc_top,make signoff from a clean checkout (recorded),0.051,0.000,,0.051,0,0,402780,,,"SIGNOFF PASS; 30 checks pass; mutants 26 of 30, 19 of 20 in control; every project script passes"
clean-5,9df542d,fmc_top_eco1,make signoff from a clean checkout (recorded),0.086,0.000,,0.051,0,0,403071,23822,,"SIGNOFF PASS; 31 checks pass; mutants 26 of 30, 19 of 20 in control; every ECO check passes; whole run 3 h 41 min"
bench-25a,582dd0a,fmc_top,"signoff run --only lock,design,bench on a scratch copy with the previous fmc_half_control and fmc_tx_sequencer",,,,,,,,,,"bench 19 of 20: the resets run fails at its first fire after a core reset (TX_COUNT 0 where 1 is expected; STATUS 0x001, DROP_COUNT 1, no frame), as it must"
bench-25b,582dd0a,fmc_top,"signoff run --only lock,design,bench,coverage,mutants on the working tree, and make bench-eco1",,,,,,,,,,"bench 20 of 20 in both configurations; mutants 26 of 30 and 19 of 20 in control, survivors 5, 10, 20, 22 and 108 as before"
proofs-2,7e87cf4,fmc_top,make mutant-proofs on the working tree,,,,,,,,,,"52 jobs in 7 min 2 s at 3 solver processes: survivors 5, 10, 20, 22 and 108 proved equivalent on the mended RTL, 12 refuted by a counterexample"
clean-6,7e87cf4,fmc_group,"make signoff SIGNOFF_ARGS=--record from a clean checkout, stopped",0.777,0.000,,-0.030,0,0,427390,,,"SIGNOFF FAIL; 27 checks pass; shift-mode hold -0.030 ns at the fast corner on five core control inputs, a trace SRAM read data pin at 69.1 fF against 64 fF and a fanout of 9 against 8; stopped during fmc_top's drc, with fmc_top's slack, electrical and clocks passing on the partition's views"
eco-g1,4f54d10,fmc_group,"group-eco on the mended partition, then the sign-off run on the working build",0.621,0.000,,0.058,0,0,427810,,,"SIGNOFF FAIL only on record (the figures differ from the recorded ones); 29 checks pass; shift hold +0.058 ns and the load and fanout misses cleared; excepted endpoints 449 (1,249 with the exception that ended at every data pin)"
clean-7,4f54d10,fmc_group,"make signoff SIGNOFF_ARGS=--record from a clean checkout",0.621,0.000,,0.058,0,0,427806,25821,,SIGNOFF PASS; 29 checks pass; every partition script passes; the final netlist equals eco-g1's
clean-7,4f54d10,fmc_top,"make signoff SIGNOFF_ARGS=--record from a clean checkout",0.180,0.000,,0.096,0,0,401133,23716,,"SIGNOFF PASS; 30 checks pass; mutants 26 of 30, 19 of 20 in control; every script of the base block passes, flat timing on its second run (27927e1) after its shift sessions had stopped on a script error"
clean-7,44208ed,fmc_top_eco1,"make eco1 and the recorded sign-off run with the ECO checks, run again in clean-7's checkout",0.179,0.000,,0.096,0,0,401474,23744,,"SIGNOFF PASS; 31 checks pass; mutants 26 of 30, 19 of 20 in control; frozen and goals pass; the first make eco1 had stopped at the chain report"
release-10,4f54d10,fmc_group,sign-off run with the release bars on clean-7's build,0.621,0.000,,0.058,0,0,427806,25821,,SIGNOFF PASS; 30 checks passed
release-11,63cb2bc,fmc_top,sign-off run with the release bars on clean-7's build,0.180,0.000,,0.096,0,0,401133,23716,,SIGNOFF PASS; 31 checks passed; mutants 26 of 30 and 19 of 20 in control
release-12,44208ed,fmc_top_eco1,sign-off run with the release bars on clean-7's build,0.179,0.000,,0.096,0,0,401474,23744,,SIGNOFF PASS; 32 checks passed; mutants 26 of 30 and 19 of 20 in control
repro-1,59576b9,fmc_group,"make group-finish from a clean checkout of release 1.2, resumed after routing",,,,,,,,,,"rebuilds release 1.2's partition for the strict antenna reading; nets as in release 1.2 (A_ADDR[9] of g_channel[1]'s SRAM on net8580)"
antenna-r1,a9c8bd0,fmc_group,strict antenna reading of repro-1's GDS (make antenna-check),,,,,,,,,,"FAIL: 2 gates inside g_channel[1]'s SRAM under A_ADDR[9] and A_ADDR[6], 245.7 summed up to Metal4 against 200"
antenna-g1,a9c8bd0,fmc_group,strict antenna reading of clean-8's partition GDS before its sign-off run,,,,,,,,,,PASS: 0 gates over the limit
clean-8,a9c8bd0,fmc_group,"make signoff SIGNOFF_ARGS=--record from a clean checkout",0.712,0.000,,0.058,0,0,429679,26185,,"SIGNOFF PASS; 29 checks pass; every partition script passes, the strict antenna reading with 0 gates over the limit"
clean-8,1453a53,fmc_top,"make signoff again in clean-8's checkout after the margin stage, the partition's steps left out; scripts after the sign-off run by hand",0.053,0.000,,0.039,0,0,405116,24360,,"SIGNOFF PASS; 30 checks pass; mutants 26 of 30, 19 of 20 in control; every script passes but the strict antenna reading: 2 nets over, 447.1 and 262.3 summed up to Metal4"
clean-8,f3ed228,fmc_top_eco1,"make eco1, the recorded sign-off run and the keep-all scripts by hand in clean-8's checkout",0.143,0.000,,0.039,0,0,405468,24389,,"SIGNOFF FAIL on goals alone: 69 cells added against 68, 267 nets rerouted against 238; 30 checks pass; scan check failed on its chain expectation at f3ed228 and passed at 5cfdcd4 (chain 13 at 1,663 flops); every other script passes but the strict antenna reading: the same 2 nets as the base block"
release-13,f3ed228,fmc_group,sign-off run with the release bars on clean-8's build,0.712,0.000,,0.058,0,0,429679,26185,,SIGNOFF PASS; 30 checks passed
release-14,f3ed228,fmc_top,sign-off run with the release bars on clean-8's build,0.053,0.000,,0.039,0,0,405116,24360,,SIGNOFF FAIL on record alone: runs/signoff.csv had been set back to release 1.2's figures during the run
release-15,f3ed228,fmc_top,sign-off run with the release bars on clean-8's build,0.053,0.000,,0.039,0,0,405116,24360,,"SIGNOFF PASS; 31 checks passed; mutants 26 of 30 and 19 of 20 in control; started at f3ed228, the checkout moved to 2e83e14 (records and the report scripts only) while it ran"
tool-retry-1,59576b9,fmc_group,"signoff run --only antenna (signoff 1.6d) on repro-1's build",,,,,,,,,,"PASS, 1 of 1 items: the command's antenna check still passes the GDS that antenna-r1 fails"
clean-9,e51078a,fmc_group,"make signoff SIGNOFF_ARGS=--record in clean-8's checkout and build (second start): the partition from its route stage to its views",,,,,,,,,,"route, ECO, finish and views ran again since flow/scripts/diodes.tcl changed; the four views came out byte for byte as clean-8's; the top's route stage then stopped on ODB-0373 (a diode refused on a channel wire)"
antenna-t1,7cee1f1,fmc_top,strict antenna reading of the third start's top GDS (make antenna-check into its own folder),,,,,,,,,,PASS: 0 gates over the limit
eco1-t1,a8c0fb1,fmc_top_eco1,"make eco1-repair into a scratch copy of clean-9's keep-all build",,,,,,,,,,"the moved cell _27436_ went back to its place at its old size; the round ended with no limit missed"
clean-9,0fb28bd,fmc_group,"make signoff SIGNOFF_ARGS=--record (fourth start; the flow stages of both levels kept by their stamps)",0.712,0.000,,0.058,0,0,429679,26185,,"SIGNOFF PASS; 29 checks pass; every partition script passes, the strict antenna reading with 0 gates over the limit"
clean-9,0fb28bd,fmc_top,"make signoff SIGNOFF_ARGS=--record (fourth start)",0.087,0.000,,0.030,0,0,408265,24850,,"SIGNOFF PASS; 30 checks pass; mutants 26 of 30, 19 of 20 in control; every script passes but the clock-tree check, which failed on the antenna diode beside each lane_clk partition pin and passed at b93c561 on the same build; strict antenna reading 0 gates over the limit"
clean-9,0fb28bd,fmc_top_eco1,"make signoff SIGNOFF_ARGS=--record (fourth start): make eco1 from its repair stage, the recorded sign-off run and the keep-all scripts",0.089,0.000,,0.031,0,0,408821,24898,,"SIGNOFF OPEN on goals alone: 81 cells added against 68, 317 nets rerouted against 238; 30 checks pass, frozen among them; every script passes but the clock-tree check, which passed at b93c561 on the same build; strict antenna reading 0 gates over the limit"
release-16,0fb28bd,fmc_group,sign-off run with the release bars on clean-9's build,0.712,0.000,,0.058,0,0,429679,26185,,SIGNOFF PASS; 30 checks passed
release-17,0fb28bd,fmc_top,sign-off run with the release bars on clean-9's build,0.087,0.000,,0.030,0,0,408265,24850,,"SIGNOFF PASS; 31 checks passed; mutants 26 of 30 and 19 of 20 in control"

run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,root,c6ac3a7+,synth,,,,,,1948.0,9855,QUEUE_DEPTH 8; 600 buffers and 692 inverters
001,root,c6ac3a7+,place,-331.0,-144246.5,-11.7,,,2339.5,10266,scan_en timed at 1 ns through 17 slew buffers; pins moved by the stock pin placer
002,root,3121bee+,synth,,,,,,2683.3,13266,QUEUE_DEPTH 12; 832 buffers and 705 inverters
002,root,3121bee+,place,267.1,0.0,-11.7,,,3201.0,13679,first core 109.84 x 47.79 um gives 72.2% utilization
003,slice,3121bee+,synth,,,,,,3007.6,23977,2311 buffers and 3426 inverters; SLVT 31.0%
003,slice,3121bee+,place,-28.7,-718.0,-7.3,,,3322.8,23666,first core 68.47 x 247.59 um at 53.2%; pins moved by the stock pin placer
004,slice,3121bee+,place,2.2,0.0,-9.4,0.18% tiles,,3325.7,23665,core 67.93 x 245.70 um at 54.0%; SLVT 25.3%; floorplan check pass
005,root,3121bee+,place,258.8,0.0,-12.3,0.49% tiles,,3201.7,13691,core 126.79 x 55.35 um at 54.1%; SLVT 16.3%; floorplan check pass
006,slice,3121bee+,place,2.2,0.0,-9.4,0.18% tiles,,3325.7,23665,IR estimate with M5 straps at 5.4 um: VDD 0.40% and VSS 0.34%
006,root,3121bee+,place,258.8,0.0,-12.3,0.49% tiles,,3201.7,13691,IR estimate with M5 straps at 5.4 um: VDD 0.50% and VSS 0.54%
007,root,3121bee+,place,273.7,0.0,-11.2,,,3202.6,13698,M5 straps at 2.7 um but memory grid halo 2 um: VDD 0.85% on the rail below the register files
008,slice,3121bee+,place,2.2,0.0,-9.4,0.23% tiles,,3325.7,23665,final grid: IR estimate 0.16% and 0.15%; SLVT 25.3%; floorplan and CI checks pass
008,root,3121bee+,place,279.4,0.0,-11.6,0.90% tiles,,3203.6,13697,final grid: IR estimate 0.21% and 0.21%; SLVT 16.3%; floorplan check pass
009,top,bb3106b+,place,85.1,0.0,,,,,,first grid (M7 2 pairs in 30 um; M8 and M9 1.6 um at 8 um): IR estimate VDD 2.34% VSS 3.52% VDDA 4.79% VSSA 3.19%; partition views from placed databases
010,top,0baffc4+,synth,,,,,,1902.1,13040,own cells with partitions and sensor as macros; 1231 buffers and 1940 inverters; LVT and RVT only
010,top,0baffc4+,place,87.8,0.0,-193.0,,,1953.3,13889,final grid: IR estimate VDD 1.32% VSS 1.67% VDDA 1.45% VSSA 1.57%; SLVT 0%; early sign-off PARTIAL with no failure
011,slice,21da7da,place,70.2,0.0,-9.3,,,3329.5,23644,CI clone run after the fill-path change of 97fd511; worst path now rst_n into u_entries/plru; SLVT 25.6%; floorplan check pass
012,slice,97fd511+,cts,33.9,0.0,10.0,,,,25601,memories on the register tree; register latency 277.8 to 301.3 ps at SS; SLVT 23.9%
012,root,3121bee,cts,158.0,0.0,10.0,,,,16870,clock gates split by 40 um region; register latency 230.9 to 279.9 ps at SS; SLVT 14.2%
020,top,7776a52+,place,86.5,0.0,,,,,,grid rebuilt (M7 pairs beside the mesh bands; M8 and M9 1.8 um at 5.6 um; three analog rows a net): IR estimate VDD 1.24% VSS 1.35% VDDA 1.33% VSSA 1.02%; partition views from the partitions' clock-tree databases
020,top,7776a52+,cts,0.7,0.0,9.7,,,2127.1,15288,partition clock branches balanced to the registers' mean; 62 delay cells on the sensor's cfg inputs; 887 hold buffers; clk latency 469.0 to 494.9 ps at SS
020,top,7776a52+,grt,0.6,0.0,10.2,0,,2189.0,15548,M4 to M7 derated 10%: 11 extra iterations; partitions 30 to 48 ps early on global-route parasitics; clock slew 96.2 ps at SS on one split-off register
013,slice,9fc9529,grt,1.4,0.0,10.0,0,,3604.8,25745,memories' clock buffers sized to the mean; arrays two rows apart; 8 threads from the router on
013,slice,9fc9529,route,-9.9,-9.9,-3.8,0,0,3604.8,25745,detailed routing converged in five passes and 75 minutes
013,slice,dd16e3c,eco,25.7,0.0,9.7,0,0,3607.1,25767,ECO on the routed database: 10 cells resized and 5 hold buffers; 102 nets rerouted
013,slice,dd16e3c,signoff,25.7,0.0,4.9,0,0,3607.1,25767,SIGNOFF FAIL: gatesim (bench read responses in reset); structure (reserved bits unlisted); electrical (36 slew pins); record
014,root,9fc9529,route,,,,0,,3609.6,16806,density 0.53; first pass of detailed routing 94 minutes with 9446 violations; stopped in the second pass
014,root,0b06f52,grt,136.2,0.0,10.0,0,,3609.6,16806,trees without non-default rules; 1220 hold buffers
014,root,0b06f52,route,145.1,0.0,3.2,0,0,3607.3,16787,detailed routing in seven passes and 20 minutes on 6 threads; SLVT 14.1%
016,root,a63946c,signoff,144.2,0.0,4.4,0,0,3607.3,16787,SIGNOFF PASS; IR 0.34%; skew 64.8 ps; previous run failed structure only on an allowance that matched nothing
015,slice,e68a71e,signoff,-7.7,-12.1,2.8,0,0,3607.98,25774,first ECO round with slew repair: 4 slew pins and 2 setup endpoints missed; gate simulation and structure now pass
015,slice,621da25,signoff,21.5,0.0,2.7,0,0,3608.4,25778,second ECO round: SIGNOFF FAIL on electrical only (4 pins at 332 ps against 320 ps at SS); IR 0.24%
021,top,9769513,route,11.3,0.0,-11.7,0,0,,15548,on the partitions' clock-tree views; 86 minutes in seven passes on 4 threads; hold misses from unannotated branch nets; M7 reserve 32.0%
022,top,1cd90a5+,signoff,9.1,0.0,7.5,0,,,,first pass on final views without drc: 19 passed; gatesim and equiv (open scan pins), structure, crossings, power, ir, slack (shift), electrical (10 slew pins at 387 ps), levels, record failed
023,slice,cdddc15,eco,21.0,0.0,,0,0,3610.1,25794,third ECO round: slew margin 25%; 14 slew buffers and 2 hold buffers; 82 nets rerouted in 38 minutes on 8 threads
023,slice,cdddc15,signoff,21.0,0.0,5.0,0,0,3610.1,25794,SIGNOFF PASS; worst slew 319.5 ps at SS; IR 0.24%; port skew 25.8 ps
025,slice,1f60d81,signoff,10.0,0.0,4.8,0,0,,25792,clean rebuild; ECO rounds with the dont-use list; SIGNOFF PASS
025,root,1f60d81,signoff,144.2,0.0,4.4,0,0,3607.3,16787,clean rebuild; same database as run 014; SIGNOFF PASS
025,top,8a85ee9,eco,7.9,0.0,10.1,0,,,,clean rebuild on 8 threads; clk inputs hold-repaired 20 ps past budget; 29 slew and 11 hold buffers in the ECO round; not signed off yet
026,slice,22df1aa,signoff,10.0,0.0,4.8,0,0,,25792,make signoff from an empty build folder; same database as run 025; SIGNOFF PASS
026,root,22df1aa,signoff,144.2,0.0,4.4,0,0,3607.3,16787,make signoff from an empty build folder; same database as run 025; SIGNOFF PASS
026,top,22df1aa,signoff,5.6,0.0,10.1,0,0,2191.3,16044,make signoff from an empty build folder; SIGNOFF PASS 29 checks; flat timing and IR split pass; the step check-targets-cases failed on a case script
027,slice,4b873e3,signoff,10.0,0.0,4.8,0,0,,25792,make signoff from a fresh clone; SIGNOFF PASS
027,root,4b873e3,signoff,144.2,0.0,4.4,0,0,3607.3,16787,make signoff from a fresh clone; SIGNOFF PASS; mutants 29 of 30 and 19 of 20
027,top,4b873e3,signoff,5.6,0.0,10.1,0,0,2191.3,16044,make signoff from a fresh clone; SIGNOFF PASS; all 19 steps pass
028,slice,509f99a,signoff,10.0,0.0,4.8,0,0,,25792,make signoff --release from a fresh clone; SIGNOFF PASS with lock and record
028,root,509f99a,signoff,144.2,0.0,4.4,0,0,3607.3,16787,make signoff --release from a fresh clone; SIGNOFF PASS with lock and record
028,top,509f99a,signoff,5.6,0.0,10.1,0,0,2191.3,16044,make signoff --release from a fresh clone; SIGNOFF PASS; all 19 steps pass; later steps run by hand on f54be42
029,top,7714d4a,eco,34.3,0.0,10.0,0,,,15317,station skid data enables off the valid inputs; top rebuilt on run 028's partitions; 53 slew and 88 hold buffers in the ECO round
029,top,a284ec6,signoff,29.6,0.0,10.4,0,0,2223.6,15317,SIGNOFF FAIL on levels alone (partitions' runs side by side); 28 passed; goals met; figures recorded; flat +10.0 / +5.1 ps
030,slice,20ee9b9,signoff,10.0,0.0,4.8,0,0,,25792,make signoff --release from a fresh clone; SIGNOFF PASS with lock and record
030,root,20ee9b9,signoff,144.2,0.0,4.4,0,0,3607.3,16787,make signoff --release from a fresh clone; SIGNOFF PASS with lock and record
030,top,20ee9b9,signoff,29.6,0.0,10.4,0,0,2223.6,15317,make signoff --release from a fresh clone; SIGNOFF FAIL on the power record alone (9.14 mW recorded in run 029); 27 of 28 steps pass; handoff 44 views
031,top,20ee9b9,signoff,29.6,0.0,10.4,0,0,2223.6,15317,top sign-off on run 030's build with --record; SIGNOFF PASS 29 checks; power record 277.44 mW; goals met
032,slice,11724bb,signoff,10.0,0.0,4.8,0,0,,25792,release 1.0: make signoff --release from a fresh clone; 28 of 28 steps; SIGNOFF PASS
032,root,11724bb,signoff,144.2,0.0,4.4,0,0,3607.3,16787,release 1.0: make signoff --release from a fresh clone; SIGNOFF PASS
032,top,11724bb,signoff,29.6,0.0,10.4,0,0,2223.6,15317,release 1.0: make signoff --release from a fresh clone; SIGNOFF PASS 30 checks; goals met; flat +10.0 / +5.1 ps; handoff 44 views
033,root,bd4e858,signoff,195.0,0.0,7.1,0,0,3590.2,,wide low root (192.02 x 36.45 um core) second floorplan; SIGNOFF PASS with --record
033,top,bd4e858+,grt,-12.2,-103.2,,0,,,,top on the second wide root; M7 vertical congestion over the root cleared in extra iterations; 24 port registers beyond 30 ps
034,slice,f0c6fdb,signoff,10.0,0.0,4.8,0,0,3609.5,25792,rebuilt on a new machine; all seven views equal release 1.0; SIGNOFF PASS
034,root,f0c6fdb,signoff,195.0,0.0,7.1,0,0,3590.2,,rebuilt on a new machine; SIGNOFF PASS with the recorded figures
034,top,f0c6fdb,grt,2.6,0.0,-14.9,0,,,17203,register clock delay chain beside the tree root under the root partition; clk mean 616.2 ps against 468.2 at the tree; 1326 hold endpoints
034,top,f0c6fdb,eco,-708.1,-52617.7,-376.5,0,0,,,ECO round's slew buffer u_fill_station/wire7140 drove 98.7 fF after rerouting; build dropped
034,top,3dedaec,grt,4.3,0.0,9.6,0,,,,delay chain along the strip and west corridor; partitions within 31 ps of the registers' mean
034,top,3dedaec,eco,0.1,0.0,10.0,0,0,,,sign-off probe fails setup -6.4 ps (haddr[4]) and IR VDD 1.91% at the sensor's digital rails
034,top,6728e3d,signoff,14.3,0.0,6.2,0,0,2224.4,15219,release 1.1 top; SIGNOFF PASS with --record; die 110180 um2 aspect 1.114 (goal 110500); flat hold -4.3 ps at FF; handoff pin table differs in the command link by 0.048 um
035,top,44e1338,signoff,-50.6,,1.2,0,0,2295.7,,release run of 44e1338: 5 of 28 steps fail; slice and root SIGNOFF PASS; handoff PASS (slice views and pin table as release 1.0); top fails slack (cmd_data[35]) electrical (slew 0.637 ns) and record; flat hold +0.7 ps at FF; flat setup -186.5 ps; check-targets-root on the release 1.0 status pin rule
036,top,54d3c1a,route,23.3,,-1.5,0,,,,min delay through every root output; 1380 hold buffers at the tree and 158 in the ECO round; sign-off stopped after slack (-28.3 ps cmd_done_ready to u_done_station) and electrical (slew 0.69 ns behind cmd_ready) failed
036,top,d6bb1d8,eco,7.0,0.0,8.6,0,2032,2247.8,,min delay through the tree outputs alone; SIGNOFF PASS on sampled DRC but the ECO route's retry after DRT-1231 left 2032 router violations; flat timing passes (hold +1.3 ps at FF); model compare fails lookup0 TT input hold by 3.3 ps; not recorded
037,top,d6bb1d8+,eco,7.05,0.0,8.57,0,0,2247.8,,ECO route in sessions of its own: the second session after DRT-1231 routes clean (0 violations); SIGNOFF PASS with --record; guard bands refit on run 036 (fill and lookup0 input hold +5 ps)
038,slice,aac39f0,signoff,10.0,0.0,4.8,0,0,3609.5,25792,release 1.1: make signoff --release from a fresh clone; 29 of 29 steps; SIGNOFF PASS; views as release 1.0
038,root,aac39f0,signoff,195.0,0.0,7.1,0,0,3590.2,16648,release 1.1: make signoff --release from a fresh clone; SIGNOFF PASS
038,top,aac39f0,signoff,7.05,0.0,8.57,0,0,2247.8,15531,release 1.1: make signoff --release from a fresh clone; SIGNOFF PASS 30 checks; goals 7 of 7 (die 110180 um2 1.114); flat +10.0 / +1.3 ps; handoff 44 views; pin table as release 1.0
039,root,2ec465d+,signoff,189.9,0.0,1.1,0,0,3654.2,17210,spares (23 clusters) with leaf buffers moved to their registers and the router-marker repair stage; SIGNOFF PASS with --record; power 18.646 mW against 18.227
039,slice,2ec465d+,signoff,15.4,0.0,10.0,0,0,3700.4,26470,spares (39 clusters); three ECO rounds routed in sessions of their own; SIGNOFF PASS with --record; power 63.241 mW against 62.452
039,top,d7b44c2,eco,-258.8,-29341.9,6.3,0,0,,,spares (46 clusters, none with a clock gate); port register leaves balanced (29.9 ps at SS); two ECO rounds; reroutes drew fill station nets long (709.5 ps of wire); not signed off
040,slice,4521d9e,signoff,15.4,0.0,10.0,0,0,3700.4,,metal-only drill: inverter pair of spare_x031y211 on u_arbiter/_11_; frozen 0 changes; equiv proved; SIGNOFF PASS with --record; not released
041,slice,0bf8a68,signoff,6.5,0.0,10.2,0,0,3662.9,26611,port repairs; outputs held 30 ps past the mean; no spares; three ECO rounds; SIGNOFF PASS with --record
041,root,0bf8a68,signoff,196.0,0.0,7.3,0,0,3592.9,16681,outputs held 30 ps past the mean; no spares; router-marker repair; SIGNOFF PASS with --record
041,top,0bf8a68+,signoff,6.7,0.0,10.4,0,0,2198.8,,build A: repaired completion stage; no spares; two ECO rounds; SIGNOFF PASS; flat hold -2.7 ps at FF
041,top,927296d,signoff,4.7,0.0,10.1,0,0,2206.2,15003,build B: hold repair on every root output but cmd_ready; SIGNOFF PASS with --record; flat setup +6.5 ps and hold +4.8 ps; station offset check fails
042,slice,56729d5,signoff,6.5,0.0,10.2,0,0,3662.9,26611,run 041's layout signed off again with --record; SIGNOFF PASS; outputs hold 54.5 ps past the -30 ps budget at FF (diagnostic sta on sign-off's extraction)
042,root,56729d5,signoff,196.0,0.0,7.3,0,0,3592.9,16681,run 041's layout signed off again with --record; SIGNOFF PASS; a trial with a -70 ps output budget failed sign-off's sdc check against the flow constraints' -30 ps
042,top,56729d5,signoff,10.1,0.0,10.1,0,0,2199.2,14916,two clock rounds on run 041's routed base: 21 delay cells out of late leaves and one leaf merged; SIGNOFF PASS with --record; port registers 26.7 ps from the mean at SS; flat setup +6.5 ps and hold +4.9 ps; station offset still fails (root +63.9 ps at FF, slices +60.3 ps at SS)

run,date,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc,area_um2,cells,database
00-first-synthesis,2026-12-24,synthesis,,,,,,17616,92392,build/flow/results/asap7/menkib_srt/base/1_2_yosys.v (run 00)
01-routability-probe,2026-12-24,placement and global route probe,2.4,0,,0,,19616,92628,build/flow/results/asap7/menkib_srt/base/3_place.odb (run 01)
02-scan-enable,2026-12-24,placement,-43.4,-2609,,,,19640,92779,build/place_attempt1.odb (run 02)
03-sram-clock-first,2026-12-24,clock tree (stopped in hold repair),-27.2,-1480,-69.5,,,,,not kept
04-sram-clock-balanced,2026-12-24,clock tree,-26.7,-1521,-30.9,,,22389,122154,build/cts_attempt2.odb (run 04)
05-clock-tree,2026-12-24,clock tree,-7.9,-24.4,4.7,,,21383,108330,build/flow/results/asap7/menkib_srt/base/4_cts.odb (run 05)
06-global-route,2026-12-24,global route,0.7,0,4.7,0,,21440,109086,build/flow/results/asap7/menkib_srt/base/5_1_grt.odb (run 06)
07-detailed-route,2026-12-24,detailed route (stopped at iteration 2),,,,0,4323 after iteration 1,,109086,none (stopped before the route was written)
08-detailed-route,2026-12-24,detailed route and whole sign-off,-3.1,-3.1,-3.6,0,0 router; 1 signoff routing fault,16779,109086,build/flow/results/asap7/menkib_srt/base/6_final.odb (run 08)
09-eco,2026-12-24,repair by Vt swaps and straps; sign-off stopped after drc failed,9.6,0,2.8,0,GDS lost 26 segments,,109086,build/flow/results/asap7/menkib_srt/eco/6_final.odb (run 09)
10-eco-signoff,2026-12-24,repair stage with route edit; whole sign-off PASS,10.1,0,2.7,0,0 (signoff drc and routing pass),16779,109086,build/flow/results/asap7/menkib_srt/eco/6_final.odb (run 10)
11-rebuild,2026-12-24,clean-clone rebuild of 6b20bac; stopped at the route edit,14.8,0,-2.3 (slow),0,not run,,,build/flow/results/asap7/menkib_srt/base/5_1_grt.odb (run 11)
12-rebuild-signoff,2026-12-25,clean-clone make signoff with slew margin; whole sign-off PASS,17.0,0,1.1,0,0 (signoff drc and routing pass),16807,109639,build/flow/results/asap7/menkib_srt/eco/6_final.odb (run 12)
13-eco-port-budgets,2026-12-25,repair stage reads the committed SDC on the routed block (run 12 route); whole sign-off PASS,17.0,0,1.6,0,0 (signoff drc and routing pass),16807,109639,build/flow/results/asap7/menkib_srt/eco/6_final.odb (run 13)
14-eco-hold-margin,2026-12-25,repair stage to its hold margin with SLVT clock buffers (run 12 route); whole sign-off PASS,17.0,0,4.4,0,0 (signoff drc and routing pass),16807,109639,build/flow/results/asap7/menkib_srt/eco/6_final.odb (run 14)
15-clean-rebuild,2026-12-25,one make signoff on a clean clone of 87c09ba; whole sign-off PASS; same content as run 14,17.0,0,4.4,0,0 (signoff drc and routing pass),16807,109639,build/flow/results/asap7/menkib_srt/eco/6_final.odb (run 15)
16-release,2026-12-25,release 1.0: one make signoff --release on a clean clone of 752563c; SIGNOFF PASS with nothing open; views rebuilt equal,17.0,0,4.4,0,0 (signoff drc and routing pass),16807,109639,build/flow/results/asap7/menkib_srt/eco/6_final.odb (run 16)
17-link-enable-route,2026-12-26,link-enable ECO trial on run 16's block: netlist patch (98 cells) and route of the changed nets held as special wiring; router count 0 after two rounds at 21.3 GB,,,,,0 (router count only),,,build/link_enable/route/wires.def (run 17)
18-link-enable-signoff,2026-12-26,link-enable ECO sign-off attempt 1: function equiv frozen gatesim pass; routing drc lvs slack electrical fail; attempt 2 route rounds did not converge,-254.1,-1849,-39.5,,74 (signoff drc markers),16821,109737,build/link_enable/flow/results/asap7/menkib_srt/link_enable/6_final.odb (run 18 attempt 1)
19-link-enable-route-fixed,2026-12-26,link-enable ECO: route with the held nets near the guides FIXED (22487 nets; 0 router violations; 39.4 GB; 2634 s) and VT-swap repair (28 swaps); SIGNOFF PASS of menkib_srt_link_enable (30 passed; not --release),8.3,0,5.0,,0 (signoff drc and routing pass),16821,109737,build/link_enable/flow/results/asap7/menkib_srt/link_enable/6_final.odb (run 19)
20-release-1-2,2026-12-26,release 1.2: link enable and register-port repair through the whole flow (make release-1.2; not a release run); SIGNOFF PASS menkib_srt_1_2 (29 passed; not --release); views committed,3.4,0,4.9,0,0 (signoff drc and routing pass),16839,109512,build/release_1_2/flow/results/asap7/menkib_srt/eco/6_final.odb (run 20)
21-release-1-2-rebuild,2026-12-27,release 1.2 release run: make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release on a clean clone of b993801; SIGNOFF PASS menkib_srt_1_2 (29 passed; --release); views rebuilt equal; own and view checks pass,3.4,0,4.9,0,0 (signoff drc and routing pass),16839,109512,build/release_1_2/flow/results/asap7/menkib_srt/eco/6_final.odb (run 21)

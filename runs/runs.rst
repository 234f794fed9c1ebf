Runs
====

Each row is one run of the flow that decided something. Slack is setup at the
slow corner, and "n/a" means that the stage that gives the figure was not
reached. The record of each run is beside this page.

.. csv-table::
   :header: "Run", "Commit", "Level", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC count", "Cell area (um2)", "Record"

   "synth-64", "354759f", "lq_bank", "synthesis", "n/a", "n/a", "n/a", "n/a", "n/a", "4,398", "first-synthesis"
   "synth-48", "a689b16", "lq_bank", "synthesis", "n/a", "n/a", "n/a", "n/a", "n/a", "3,593", "first-synthesis"
   "place-48", "47f0ddd", "lq_bank", "placement", "+15.1", "0", "n/a", "n/a", "n/a", "3,664", "first-placement"
   "place-48", "47f0ddd", "mangalore_lq", "placement", "+116.9", "0", "n/a", "n/a", "n/a", "2,012", "first-placement"
   "route-48", "47f0ddd", "lq_bank", "detailed route, sign-off", "-12.6 (sign-off)", "-28.1", "+18.8 (SS), +6.1 (FF)", "0", "0", "3,929", "partition-first-route"
   "route-48", "47f0ddd", "mangalore_lq", "global route, stopped", "+36.3 (CTS)", "0", "+4.8 (FF, CTS)", "4,233", "n/a", "n/a", "partition-first-route"
   "grt-exp", "d30dd16", "mangalore_lq", "global route, 10 iterations", "n/a", "n/a", "n/a", "17,112 to 99", "n/a", "n/a", "top-global-route"
   "grt-full", "d30dd16", "mangalore_lq", "global route, repair stopped", "-578.9 (GRT)", "-251,998", "-414.4 (SS, GRT)", "0", "n/a", "n/a", "top-global-route"
   "route-48b", "7ae9a91", "lq_bank", "ECO, whole sign-off run", "+28.4", "0", "+16.8 (SS), +9.5 (FF)", "0", "0", "3,927", "partition-second-route"
   "route-48b", "074d16b", "mangalore_lq", "GDS, whole sign-off run", "-513.0", "-54,045", "-296.9 (SS), -300.8 (FF)", "0", "0", "n/a", "top-global-route"
   "targets-48b", "5c699b6", "both", "project checks, flat timing", "-513.0 (flat)", "-54,770", "-350.3 (SS, flat)", "n/a", "n/a", "n/a", "targets-first-pass"
   "grt-view", "fe6acce", "mangalore_lq", "global route and repair, trial on route-48b's clock tree", "+3.1 (GRT)", "0", "+5.3 (FF, GRT)", "0", "2 after a trial detailed route", "n/a", "top-routing-view"
   "m5-2p7", "d5eb5c7", "lq_bank", "ECO, stopped on setup", "-52.9", "-169.9", "+17.3 (SS), +8.6 (FF)", "0", "0", "n/a", "power-grid-mesh"
   "route-48c", "acbb23c", "lq_bank", "ECO, whole sign-off run", "+28.4", "0", "+16.8 (SS), +9.5 (FF)", "0", "0", "3,927", "clean-signoff"
   "route-48c", "acbb23c", "mangalore_lq", "ECO detailed route, stopped", "-8.6 (before ECO)", "-20.6", "-39.9 (FF, before ECO)", "0", "216", "n/a", "clean-signoff"
   "route-48c", "ca0810a", "mangalore_lq", "GDS as routed, whole sign-off run", "-8.6", "-20.6", "+6.5 (SS), -41.1 (FF)", "0", "0", "2,175", "clean-signoff"
   "targets-48c", "ca0810a", "both", "project checks, flat timing", "-65.6 (flat)", "-1,969", "-73.0 (FF, flat)", "n/a", "n/a", "n/a", "clean-signoff"
   "route-48d", "356d9ae", "lq_bank", "GDS, whole sign-off run (PASS)", "+8.4", "0", "+9.3 (FF)", "0", "0", "3,923", "third-pass"
   "route-48d", "356d9ae", "mangalore_lq", "GDS as routed, whole sign-off run", "+23.3", "0", "-6.6 (SS), -18.1 (FF)", "0", "0", "2,227", "third-pass"
   "targets-48d", "356d9ae", "both", "project checks, flat timing", "-36.8 (flat)", "-522", "-54.3 (FF, flat)", "n/a", "n/a", "n/a", "third-pass"
   "eco-48d", "fb73693", "mangalore_lq", "ECO and GDS, whole sign-off run", "+33.3", "0", "+17.1 (SS), +6.6 (FF)", "0", "0", "2,231", "third-pass"
   "targets-eco-48d", "fb73693", "both", "flat timing", "+13.3 (flat)", "0", "-29.7 (FF, flat)", "n/a", "n/a", "n/a", "third-pass"
   "route-49", "85a5b1a", "lq_bank", "GDS, whole sign-off run (PASS)", "+8.4", "0", "+9.3 (FF)", "0", "0", "3,923", "fourth-pass"
   "route-49", "57d2d5a", "mangalore_lq", "ECO and GDS, whole sign-off run", "+34.9", "0", "+17.8 (SS), +6.3 (FF)", "0", "0", "2,230", "fourth-pass"
   "targets-49", "a8aba5b", "both", "flat timing on stitched parasitics", "-85.3 (flat)", "-2,680", "+3.6 (FF, flat)", "n/a", "n/a", "n/a", "fourth-pass"
   "route-49c", "08fbe1e", "mangalore_lq", "ECO and GDS, whole sign-off run", "+29.6", "0", "+21.4 (SS), +9.7 (FF)", "0", "0", "2,267", "fourth-pass"
   "targets-49c", "08fbe1e", "both", "flat timing and project checks", "-7.5 (flat)", "-25.9", "+3.1 (FF, flat)", "n/a", "n/a", "n/a", "fourth-pass"
   "route-50", "ca0934f", "lq_bank", "ECO, stopped (RSZ-0074)", "-9.5 (budget edges, before ECO)", "-46.4", "+8.0 (FF, before ECO)", "0", "0", "n/a", "fifth-pass"
   "route-50b", "7f97ccf", "lq_bank", "ECO detailed route, 338 markers", "-8.2 (budget edges)", "n/a", "n/a", "0", "338", "n/a", "fifth-pass"
   "route-50c", "3e05279", "lq_bank", "ECO detailed route, 336 markers", "-6.8 (budget edges)", "n/a", "n/a", "0", "336", "n/a", "fifth-pass"
   "route-50d", "1023e41", "lq_bank", "GDS as routed (ECO off), whole sign-off run", "-3.5", "-4.2", "+4.2", "0", "0", "3,909", "fifth-pass"
   "route-50d", "1023e41", "mangalore_lq", "detailed route, stopped with 3 markers", "+49.4 (GRT)", "0", "+9.4 (FF, GRT)", "0", "3", "n/a", "sixth-pass"
   "route-51", "1447613, resumed at 9cf424c", "lq_bank", "ECO (threshold swaps) and GDS, whole sign-off run (PASS)", "+13.1", "0", "+4.0 (FF), +7.0 (SS)", "0", "0", "3,872", "sixth-pass"
   "route-51", "1447613, resumed at 9cf424c", "mangalore_lq", "ECO and GDS, whole sign-off run", "-6.8", "-9.7", "+8.3 (FF), +20.5 (SS)", "0", "0", "2,337", "sixth-pass"
   "targets-51", "9cf424c", "both", "flat timing and project checks", "-6.8 (flat)", "-9.7", "+6.6 (FF, flat)", "n/a", "n/a", "n/a", "sixth-pass"
   "cts-52a", "68fae1f", "mangalore_lq", "clock tree, trial on route-51's placement", "+16.9 (CTS)", "0", "+10.0 (FF, CTS)", "n/a", "n/a", "n/a", "seventh-pass"
   "grt-52b", "68fae1f and the far-leaf step, not committed", "mangalore_lq", "global route, trial on route-51's placement", "-32.1 (GRT)", "-67.6", "-7.7 (FF, GRT)", "0", "n/a", "n/a", "seventh-pass"
   "grt-52c", "15f5ee5", "mangalore_lq", "global route, trial on route-51's placement", "+19.4 (GRT)", "0", "+7.0 (FF, GRT)", "0", "n/a", "n/a", "seventh-pass"
   "route-52", "15f5ee5", "lq_bank", "ECO and GDS, whole sign-off run (PASS)", "+13.1", "0", "+4.0 (FF), +7.0 (SS)", "0", "0", "3,872", "seventh-pass"
   "route-52", "15f5ee5", "mangalore_lq", "ECO and GDS, whole sign-off run (FAIL on two stale pending rows only)", "+54.8", "0", "+9.3 (FF), +27.5 (SS)", "0", "0", "2,331", "seventh-pass"
   "targets-52", "15f5ee5", "both", "flat timing and project checks, all passing", "+26.7 (flat, func)", "0", "+6.6 (FF, flat)", "n/a", "n/a", "n/a", "seventh-pass"
   "release-52", "c6de5c0 (inputs of 15f5ee5)", "both", "release bars on route-52's databases (PASS at both levels), make handoff", "+13.1 and +54.8", "0", "+4.0 and +9.3 (FF)", "0", "0", "3,872 and 2,331", "seventh-pass"
   "route-53", "8cfb353", "lq_bank", "ECO and GDS, whole sign-off run (PASS), databases as route-52's", "+13.1", "0", "+4.0 (FF), +7.0 (SS)", "0", "0", "3,872", "release-1.0"
   "route-53", "8cfb353", "mangalore_lq", "ECO and GDS, whole sign-off run (PASS), databases as route-52's", "+54.8", "0", "+9.3 (FF), +27.5 (SS)", "0", "0", "2,331", "release-1.0"
   "targets-53", "8cfb353", "both", "flat timing and project checks, all passing", "+26.7 (flat, func)", "0", "+6.6 (FF, flat)", "n/a", "n/a", "n/a", "release-1.0"
   "release-53", "8cfb353", "both", "release bars on route-53's databases (PASS at both levels), make handoff", "+13.1 and +54.8", "0", "+4.0 and +9.3 (FF)", "0", "0", "3,872 and 2,331", "release-1.0"
   "tbcheck", "f0ac170", "both", "bench, coverage and mutant checks of the wider bench", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "release-1.0"
   "head-53", "f0ac170", "both", "release bars on route-53's databases with the wider bench (PASS at both levels)", "+13.1 and +54.8", "0", "+4.0 and +9.3 (FF)", "0", "0", "3,872 and 2,331", "release-1.0"
   "tb-21", "efe06cf", "mangalore_lq", "bench on release 1.0's RTL (FAIL in resets and mbist, as intended) and on the repaired RTL (PASS), mutants and coverage", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "v1", "6b7b2fb and the view and crossing changes", "both", "placement, early checks and crossings on the placed levels", "+38.3 (top, scan_en to bank 0, ideal clocks)", "0", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "ci-21", "efe06cf", "both", "make ci in a fresh clone, 11 passed", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "route-54", "5aa146c, sign-off from efe06cf", "lq_bank", "ECO and GDS, whole sign-off run (PASS)", "+9.1 (func), 0.0 in shift at the lockup latches", "0", "+2.6 (FF), +6.3 (SS)", "0", "0", "3,871", "reset-repairs"
   "route-54", "5aa146c", "mangalore_lq", "detailed route, stopped with one marker at the notch's blockage", "+15.7 (GRT)", "0", "+6.2 (FF, GRT)", "0", "1 router marker", "n/a", "reset-repairs"
   "route-54b", "95114bb", "mangalore_lq", "detailed route at 16 iterations, stopped", "+15.7 (GRT)", "0", "+6.2 (FF, GRT)", "0", "2 router markers", "n/a", "reset-repairs"
   "route-54c", "15efd8a, ECO stage from 57bc96f", "mangalore_lq", "ECO and GDS, whole sign-off run (FAIL on the routing check alone)", "+43.2 (shift), +56.1 (func)", "0", "+7.1 (FF), +11.3 (SS)", "0", "1 router marker, DRC 0", "2,329", "reset-repairs"
   "targets-54c", "57bc96f", "both", "flat timing and project checks; ir_levels not run (sign-off reports not ready)", "+25.3 (flat, func)", "0", "+2.0 (FF, flat)", "n/a", "n/a", "n/a", "reset-repairs"
   "route-55", "a8fc587", "lq_bank", "ECO and GDS, whole sign-off run (PASS)", "+9.1 (func), 0.0 in shift at the lockup latches", "0", "+2.6 (FF), +6.3 (SS)", "0", "0", "3,871", "reset-repairs"
   "route-55", "a8fc587", "mangalore_lq", "detailed route, stopped with two markers at the new notch blockage", "+20.8 (GRT)", "0", "+5.5 (FF, GRT)", "0", "2 router markers", "n/a", "reset-repairs"
   "route-55b", "f19b45f, route stage alone on route-55's clock tree", "mangalore_lq", "detailed route, stopped in its third pass", "+7.1 (GRT)", "0", "+9.1 (FF, GRT)", "0", "1 router marker (register block)", "n/a", "reset-repairs"
   "route-56", "f19b45f", "lq_bank", "ECO and GDS, whole sign-off run (PASS)", "+9.1 (func), 0.0 in shift at the lockup latches", "0", "+2.6 (FF), +6.3 (SS)", "0", "0", "3,871", "reset-repairs"
   "route-56", "f19b45f", "mangalore_lq", "detailed route, stopped in its second pass", "+7.1 (GRT)", "0", "+9.1 (FF, GRT)", "0", "1 router marker (register block)", "n/a", "reset-repairs"
   "route-56b", "ac6de67, route-56's databases", "mangalore_lq", "detailed route, three passes, stage failed", "+7.1 (GRT)", "0", "+9.1 (FF, GRT)", "0", "2 router markers (one marker, reported twice)", "n/a", "reset-repairs"
   "ci-22", "ac6de67", "both", "make ci in a fresh clone, 11 passed", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "retry-56b", "df3db42 and a wider retry, not committed", "mangalore_lq", "detailed route of route-56b's failed database with 22 nets freed at the marker", "n/a", "n/a", "n/a", "n/a", "0", "n/a", "reset-repairs"
   "route-56c", "df3db42 and a wider retry, not committed", "mangalore_lq", "detailed route, three passes, stage failed", "+7.1 (GRT)", "0", "+9.1 (FF, GRT)", "0", "1 router marker (register block)", "n/a", "reset-repairs"
   "tb-26", "6572c25, bench on 4a51eb6's RTL and on 9409d4a's", "mangalore_lq", "bench before the register port's second repair (FAIL, 51 errors in each resets run, as intended) and after it (PASS), mutants and coverage", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "tb-26b", "7bfadf2", "mangalore_lq", "bench, mutants and coverage with the case for control mutant 108 (PASS, control 18 of 20)", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "move-56c", "23d32e1's cell move on route-56c's failed database", "mangalore_lq", "detailed route after moving one cell at the marker", "n/a", "n/a", "n/a", "n/a", "0", "n/a", "reset-repairs"
   "route-57", "794c810, partition to its clock tree built at 4a51eb6", "lq_bank", "ECO and GDS, whole sign-off run (PASS)", "+9.1 (func), 0.0 in shift at the lockup latches", "0", "+2.6 (FF), +6.3 (SS)", "0", "0", "3,871", "reset-repairs"
   "route-57", "794c810", "mangalore_lq", "detailed route, stopped in its second pass", "+21.7 (GRT)", "0", "-4.1 (FF, GRT, one path)", "0", "3 router markers (notch corner)", "n/a", "reset-repairs"
   "route-58", "eeada2f, route-57's databases", "mangalore_lq", "detailed route, stopped in its second pass", "+21.7 (GRT)", "0", "-4.1 (FF, GRT, one path)", "0", "3 router markers (notch corner)", "n/a", "reset-repairs"
   "ci-26", "eeada2f", "both", "make ci in a fresh clone, 11 passed", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "cx-26", "436c084", "mangalore_lq", "crossing check on route-57's placed database (23 of 23 passed)", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "route-59", "436c084 and the notch's obstructions at minimum width, not committed", "mangalore_lq", "detailed route, stopped after its first iteration", "+21.7 (GRT)", "0", "-4.1 (FF, GRT, one path)", "0", "5,469 after the first iteration, as route-57", "n/a", "reset-repairs"
   "route-60", "436c084 and the strips taken away after the first pass, not committed", "mangalore_lq", "detailed route, stage failed", "+21.7 (GRT)", "0", "-4.1 (FF, GRT, one path)", "0", "3 router markers (notch corner)", "n/a", "reset-repairs"
   "ci-26b", "2747ee4", "both", "make ci in a fresh clone, 11 passed", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "move-60b", "de494d9's route repair on route-60's database after the first pass", "mangalore_lq", "notch strips taken away, clock root buffer moved one site, five nets routed again (0 markers)", "n/a", "n/a", "n/a", "n/a", "0", "n/a", "reset-repairs"
   "rt-60b", "de494d9", "mangalore_lq", "sign-off's routing check alone on move-60b's database (PASS, 6 of 6 items)", "n/a", "n/a", "n/a", "n/a", "0", "n/a", "reset-repairs"
   "ci-27", "de494d9", "both", "make ci in a fresh clone, 11 passed", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "route-61", "de494d9, route-57's build folder", "lq_bank", "stages up to date, whole sign-off run (PASS)", "+9.1 (func), 0.0 in shift at the lockup latches", "0", "+2.6 (FF), +6.3 (SS)", "0", "0", "3,871", "reset-repairs"
   "route-61", "de494d9, route-57's clock tree", "mangalore_lq", "detailed route, three passes and one repair round, stopped", "+21.7 (GRT)", "0", "-4.1 (FF, GRT, one path)", "0", "8 router markers (notch corner, strips still seen by the router)", "n/a", "reset-repairs"
   "fresh-60c", "b3e4011's repair on route-60's database after the first pass", "mangalore_lq", "session of its own routed five nets to 0 markers, then stopped in the cut of its DEF", "n/a", "n/a", "n/a", "n/a", "0", "n/a", "reset-repairs"
   "readback-60d", "072a8a0's repair on move-60b's routed database", "mangalore_lq", "session of its own with no marker to route, 18,990 routed nets read back", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "rt-60d", "072a8a0", "mangalore_lq", "sign-off's routing check alone on readback-60d's database (PASS, 6 of 6 items)", "n/a", "n/a", "n/a", "n/a", "0", "n/a", "reset-repairs"
   "route-62", "b3e4011, with 072a8a0's session script from before the repair ran; route-57's build folder", "lq_bank", "stages up to date, whole sign-off run (PASS)", "+9.1 (func), 0.0 in shift at the lockup latches", "0", "+2.6 (FF), +6.3 (SS)", "0", "0", "3,871", "reset-repairs"
   "preview-60e", "072a8a0's ECO and finish stages and sign-off on readback-60d's database, not a flow result", "mangalore_lq", "ECO, GDS and whole sign-off run (FAIL: electrical on 2 tck pins; equiv, size and gatesim not run for want of the netlist; record not written)", "+45.5 (func), +66.1 (shift)", "0", "+8.4 (FF), +11.2 (SS)", "0", "0 router markers, routing check passed, DRC 0", "2,364", "reset-repairs"
   "cts-63", "68f0aab, top on route-57's placement (by hand on four threads, and by make cts-top on eight with the same database) and partition on route-57's", "both", "clock tree (top +7.8 ps setup at SS, +7.7 ps hold at FF; partition's database unchanged)", "+7.8 (CTS)", "0", "+7.7 (FF, CTS)", "n/a", "n/a", "n/a", "reset-repairs"
   "route-62", "b3e4011, with 072a8a0's session script from before the repair ran; route-57's clock tree", "mangalore_lq", "detailed route, three passes and the repair in a session of its own (0 markers); stage stopped after writing its database on the tail of its script, edited during the run", "+21.7 (GRT)", "0", "-4.1 (FF, GRT, one path)", "0", "0", "n/a", "reset-repairs"
   "rt-62", "68f0aab", "mangalore_lq", "sign-off's routing check alone on route-62's routed database (PASS, 6 of 6 items)", "n/a", "n/a", "n/a", "n/a", "0", "n/a", "reset-repairs"
   "bank-route63", "68f0aab, route-57's build folder", "lq_bank", "clock tree and route again with the changed scripts (databases identical byte for byte to route-57's)", "n/a", "n/a", "n/a", "0", "0", "n/a", "reset-repairs"
   "ci-28", "b04234b", "both", ".ci/run in a fresh clone with an empty HOME, make ci 11 passed", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "reset-repairs"
   "route-63", "bb32757, clean clone, empty build folder", "lq_bank", "RTL to GDS, whole sign-off run (PASS), databases as bank-route63's", "+9.1 (func), 0.0 in shift at the lockup latches", "0", "+2.6 (FF), +6.3 (SS)", "0", "0", "3,871", "top-signoff"
   "route-63", "bb32757, clean clone, empty build folder", "mangalore_lq", "RTL to GDS, whole sign-off run (FAIL only on the stale pending row for routing)", "+34.4 (func), +35.3 (shift)", "0", "+8.5 (FF), +19.8 (SS)", "0", "0", "2,344", "top-signoff"
   "rt-63", "bb32757", "mangalore_lq", "sign-off's routing check alone on route-63's routed database (PASS, 6 of 6 items)", "n/a", "n/a", "n/a", "n/a", "0", "n/a", "top-signoff"
   "eco-63", "bb32757", "mangalore_lq", "sign-off's routing check alone on route-63's ECO database (PASS, 6 of 6 items)", "n/a", "n/a", "n/a", "n/a", "0", "n/a", "top-signoff"
   "signoff-63", "5865acd, route-63's databases", "mangalore_lq", "whole sign-off run with the pending list empty (PASS, 28 passed)", "+34.4 (func), +35.3 (shift)", "0", "+8.5 (FF), +19.8 (SS)", "0", "0", "2,344", "top-signoff"
   "targets-63", "bb32757", "both", "target scripts with flat timing in route-63 (six pass; flat timing fails in shift at SS on scan_en)", "-6.8 (flat, shift), +0.6 (flat, func)", "-181.7", "+5.2 (FF, flat)", "n/a", "n/a", "n/a", "top-signoff"
   "ci-29", "8cfd518", "both", ".ci/run in a fresh clone with an empty HOME, make ci 11 passed", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "top-signoff"
   "route-64", "8cfd518, a copy of route-63's build folder", "lq_bank", "ECO, GDS and views again (byte for byte as route-63's), whole sign-off run (PASS)", "+9.1 (func), 0.0 in shift at the lockup latches", "0", "+2.6 (FF), +6.3 (SS)", "0", "0", "3,871", "top-signoff"
   "route-64", "8cfd518, a copy of route-63's build folder", "mangalore_lq", "ECO with scan_en repaired, GDS, whole sign-off run (FAIL: slew at u_bank2/pr1_line[4] 0.1615 ns); stopped in the scan shift step", "+26.7 (func)", "0", "+8.5 (FF), +14.2 (SS)", "0", "0", "n/a", "top-signoff"
   "flat-64", "8cfd518", "both", "flat timing by hand on route-64's databases (shift passes, func -7.0 ps at SS on 3 endpoints)", "-7.0 (flat, func)", "-14.5", "+5.2 (FF, flat)", "n/a", "n/a", "n/a", "top-signoff"
   "route-65", "34c6253, a copy of route-63's build folder", "lq_bank", "ECO, GDS and views again (byte for byte as route-63's), whole sign-off run (PASS)", "+9.1 (func), 0.0 in shift at the lockup latches", "0", "+2.6 (FF), +6.3 (SS)", "0", "0", "3,871", "top-signoff"
   "route-65", "34c6253, a copy of route-63's build folder", "mangalore_lq", "ECO with every path repaired to 50 ps, GDS, whole sign-off run (PASS)", "+35.8 (func), +52.3 (shift)", "0", "+8.5 (FF), +14.5 (SS)", "0", "0", "2,344", "top-signoff"
   "targets-65", "34c6253", "both", "target scripts with flat timing in route-65, all seven passing", "+8.3 (flat, func), 0.0 (flat, shift, lockup latches)", "0", "+5.1 (FF, flat)", "n/a", "n/a", "n/a", "top-signoff"
   "ci-30", "bd3448e", "both", ".ci/run in a fresh clone with an empty HOME, make ci 11 passed", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "top-signoff"

Project history
===============

The passes of both levels, in the order they were built. Each names the record with its reports. The current figures are in the README and in ``runs/signoff.csv``.

- RTL freeze: the RTL of commit 3b276a6 is frozen (see the plan). The first full pass called for no RTL change.

- The tile is signed off: ``signoff run signoff/corr_tile.toml --record`` gives SIGNOFF PASS with 27 checks passing, on the tile rebuilt at commit 4b1ecee with the flow of commit 6eb06cf (:doc:`record <array_fourth_pass>`). Before that commit its gate-level runs failed on the bench's core-reset check, which held ``rst_n`` low from time 0 without an edge for the synchronizers' asynchronous clear; the bench now asserts the resets just after time 0. The tile's clock-tree stage gives each memory a clock buffer of its own. That cleared the one register clock pin at 65.3 ps (limit 60 ps at the typical corner) that two ECOs on the routed tile had failed to fix (:doc:`record <tile_final>`).

- The top's global route clears its overflow with a 60 um spine (:doc:`record <array_route_congestion>`). Its first detailed route was stopped after two passes of the router, and its sign-off in parts failed on slack, electrical, clocks, routing, LVS and IR drop (:doc:`record <array_final>`).

- The top's second pass spreads the spine's units, keeps the spine's rows clear of the tiles' grid halo, doubles the density of the M7 to M9 straps, feeds each bump along its pad, and balances the tile trunk again on the global routes (:doc:`record <array_second_pass>`). Its detailed route ended with no violation after 3 hours 45 minutes on 8 threads. The extracted timing meets setup (+20.7 ps at SS) and misses hold at FF (-20.6 ps, in the readout). Its sign-off in parts passes routing, LVS, IR drop (1.02%), power, grid, placement, logic and timing constraints, and leaves hold, clock slew and port skew, and signal slew open; DRC is listed in the record.

- The top's third pass lays the tile trunk as an H-tree, splits slow clock leaves and keeps slew margins on the global routes (:doc:`record <array_third_pass>`). With the trunk at twice the layer's width the detailed route did not converge (the last 79 markers all on the trunk), so the trunk now keeps the layer's width at twice the spacing. Built again with that rule, the global route has no overflow (setup +1.2 ps, hold +14.4 ps after repair), and the detailed route ended with no violation after nine passes in 3 hours 22 minutes on 12 threads.

- The routed top is repaired in an ECO stage by threshold swaps, which keep every wire. On the extracted layout setup was -24.3 ps at SS and hold -8.4 ps at FF, with 98 pins over the slew limit. SLVT drivers for the slow edges, SLVT cells on 15 failing setup paths and RVT cells on 275 hold paths gave setup +10.0 ps, hold -1.8 ps on two endpoints that no swap can reach, and 11 slew pins. The layout-target check on the final layout passes 14 of 14 targets (clock balance within -26.1 ps, SLVT 13.1% of the top's cells), and the array scan shift passes on its netlist (48 chains). Flat timing finds two paths into the tiles 33.5 and 6.1 ps short at SS, which the tile's Liberty views hide because their input constraints do not follow the slew at the pin (:doc:`record <own_checks>`).

- The top's first whole sign-off run on that layout (1 hour 41 minutes on 12 cores, most of it the DRC deck) passes 26 checks, among them routing, LVS, DRC, IR drop (1.02% VDD, 1.00% VSS), power (309.12 mW), the bench (16 of 16) and mutants (30 of 30, 18 of 20), and is open on slack (hold -1.8 ps at 2 endpoints), clocks (port skew 74.2 ps at SS at 4 readout ``rd_release`` registers) and electrical (11 slew pins). Its verdict was SIGNOFF FAIL only on the record check, because a pending row for it stayed in ``signoff/pending`` while the run went; the row is removed. The ECO stage now also swaps the hold misses' start and capture registers, which closed both misses (+1.8 ps) on a copy of the routed top; the judged layout predates that change (:doc:`record <array_third_pass>`).

- The top's fourth pass was built from synthesis again after its build folder was lost (:doc:`record <array_fourth_pass>`). The clock-tree stage now hangs port registers that come more than 30 ps after the port registers' mean on a new leaf fed from the branch of an on-time neighbour, which took the readout's ``rd_release`` registers from +77.5 ps to within +36.8 ps of the mean before routing; the repair on the global routes keeps 30% of the slew limit in hand. The detailed route ended with no violation after eight passes in 1 hour 9 minutes, and the ECO stage's threshold swaps gave setup +15.6 ps, hold +10.1 ps and no slew miss. Its whole sign-off run gives SIGNOFF OPEN: 28 checks pass, among them slack, electrical, routing, LVS, DRC (460 of 2,296 windows), IR drop (1.02% VDD, 1.00% VSS), power (309.18 mW), levels, the bench (16 of 16) and mutants (30 of 30, 18 of 20), and port skew is 38.9 ps. Clocks stays open on two readout registers at 132.6 ps of clock slew at TT, which hang 140 um from the buffer that the slow-leaf split placed at the centre of their leaf. Flat timing misses hold by 0.9 ps at FF on one path into a tile; the tiles' input pins carry slews of up to about 600 ps at SS, which their views neither limit nor time.

- The slow-leaf split now parts a leaf's slow registers into groups within 40 um, one buffer each, and the top was built again from its clock-tree stage (commit 7435142). The two readout clock pins came under the limit (worst clock slew 53.7 ps at TT), setup is +9.6 ps and hold +5.0 ps after the ECO swaps, and the whole sign-off run gives **SIGNOFF PASS** with 29 checks. Flat timing on this layout passes hold (+5.0 ps) and misses setup by 0.3 ps from ``scan_in[31]`` into a scan input of ``u_tile3``, listed in ``signoff/pending`` with its cause (:doc:`record <array_fourth_pass>`).

- The ECO stage's swaps were first tried on a copy of the routed tile: hold from +6.7 to +12.1 ps in 5 minutes. Inserting buffers and routing them again took 40 minutes a router pass on 3 threads and stays off (:doc:`record <array_third_pass>`).

- ``make test`` passed 8 of 8 checks in a clean clone of commit 57249d9 with an empty home folder, in about 51 minutes at low priority beside a whole sign-off run and a detailed route (35 minutes for 18963f8 beside a detailed route, 23 minutes for 42f82b9 on a quieter machine).

- The project's own checks are recorded in :doc:`own_checks`. Every open sign-off item stands in ``signoff/pending`` with its figure and cause.

- The fifth pass gives the tile's views a 120 ps input-slew budget with constraints over the input slew, leaves out the legalizer's mirroring pass, which made builds differ, and rebuilds both levels. The tile signs off (SIGNOFF PASS, also under ``--release``), two clean tile builds are equal, and flat timing passes. The top's whole sign-off fails on port skew alone, 53.4 ps against 50 ps (:doc:`record <array_fifth_pass>`).
- The sixth pass times each of the clock-tree stage's new leaves on several feed nets and rebuilds the top from that stage. Port skew falls from 53.4 to 22.4 ps at SS and passes at every corner. The top's whole sign-off then fails on one clock pin's slew alone, 63.3 ps at TT against 60 ps, at a register 68 um from its leaf buffer. A clean checkout rebuilds both levels to equal databases (:doc:`record <array_sixth_pass>`, :doc:`clean build <clean_build>`).

- The seventh pass splits clock leaves over 58 ps at SS, writes the tile's views at the clock edge that the array's tree gives them, and judges the late port registers by their excess over the tolerance; the top was rebuilt from synthesis (:doc:`record <array_seventh_pass>`). Clock slew falls to 44.1 ps at TT and port skew passes at 38.8 ps, and the array's models agree with flat timing within 4.0 ps at every port. The sign-off fails on hold at FF (-16.2 ps at 7 endpoints) and on the slew of two scan-enable pins (408 ps), both at two clock-gate clones that the tree builder made and whose nets the flow's own reading of the parasitics dropped. The clock-tree stage now renames such clones and repairs slew with the scan-enable case analysis lifted; judged at global route (setup +0.1 ps, hold +14.0 ps), not yet routed or signed off.
- The eighth pass renames the tree builder's clock-gate clones in the clock-tree stage and repairs slew with the scan-enable case analysis lifted, and the ECO stage tries SLVT twins along the capture clock path of each endpoint still under 5 ps of hold (:doc:`record <array_eighth_pass>`). Its first build was lost with its machine before its sign-off ended; a clean checkout on the new machine (commit bc67318) rebuilt both levels from synthesis to the same figures at every stage. The top's whole sign-off passes hold (+5.0 ps at FF), signal slew, clock slew (44.0 ps) and port skew (37.2 ps), and failed only on the two pending rows of the seventh pass, under which nothing failed any more; they are removed. Flat timing misses hold at FF by 0.2 ps on one path out of a tile, which the top reads at +8.1 ps through the tile's fast view.
- The ninth pass repairs three faults of the array (RTL of 6f03821): a fabric reset after a COPY could leave the register file and the core holding zeros, windows 14 and 15 let the healthy lanes overflow while one lane paused, and ``hresetn`` was budgeted at 0.5 ns instead of the AHB-Lite 1.0 ns. The bench's new fabric-reset and deskew-window checks fail on the earlier RTL and pass on the new one. The tile, rebuilt from synthesis with the corrected fast view, signs off with its recorded figures. The top was rebuilt from synthesis and routed with no violation; after the ECO stage setup is +12.5 ps at SS, hold +5.1 ps at FF and the port registers lie within 24.0 ps of their mean, flat timing passes in both modes (hold +7.3 ps at FF across a tile boundary, where release 1.0 missed by 0.2 ps), and the top's sign-off gives SIGNOFF PASS with ``hresetn`` timed at 1.0 ns (:doc:`record <array_ninth_pass>`).

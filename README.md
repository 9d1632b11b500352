# Bayonne correlator array

`corr_array` is the recirculating lag-correlator array of an FXF radio-telescope correlator: eight hardened `corr_tile` baseline tiles around a spine of top logic, on ASAP7 at 1.0 GHz. Each tile stores 4,096-sample segments of two sub-band streams, replays them in up to eight passes of 96 lags, and folds the lag sums into 32-bit banks that are read out on a 128-bit result port. The top deskews 16 lanes, routes any lane to any tile input, schedules the passes and holds the AHB-Lite registers. The design is described in [doc/plan.rst](doc/plan.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the hand-off in [doc/integration.rst](doc/integration.rst).

![Routed array](runs/corr_array_routed.png)

Both levels are signed off: `signoff run` gives SIGNOFF PASS for the tile (27 checks) and for the top (29 checks), on the tile of commit 4b1ecee and the top built with the flow of commit 7435142. The RTL and its testbench are complete and the RTL is frozen. The project's own flat timing across the top and all eight tiles still misses setup by 0.3 ps on one scan input into a tile (see Status).

## Targets and results

Figures from the sign-off command name its run. Every figure that involves the memories rests on their typical-only views and is an estimate. The top's figures come from its fourth pass, built with the flow of commit 7435142, and from its whole sign-off run at that commit (`signoff run signoff/corr_array.toml --record`, recorded in `runs/signoff.csv` and [runs/array_fourth_pass.rst](runs/array_fourth_pass.rst)).

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Pass gap | at most 62 cycles | 10 cycles | 4b1ecee, bench `test=workload` in the tile's `signoff run --record` |
| Readout latency | at most 8 cycles, the same for every tile | 6 cycles, spread 0 | 4b1ecee, bench `test=readout` in the tile's `signoff run --record` |
| Coverage | 90% lines and branches | tile 98.8% / 98.7%, top 99.6% / 98.0% | tile 4b1ecee, top 7435142, `signoff run --record` of each level |
| Mutants caught | 85% of 30, 70% of 20 | tile 96.7% / 90.0%, top 100% / 90.0% | tile 4b1ecee, top 7435142, `signoff run --record` of each level ([record](runs/bench.rst)) |
| Tile cells | 52,000 in the limits (1.5 times at synthesis) | 44,308 at synthesis, 41,307 routed without buffers and ties | 6eb06cf, tile `signoff run --record` ([record](runs/tile_final.rst)) |
| Top cells | 30,000 in the limits (1.5 times at synthesis) | 37,584 at synthesis, 54,382 routed as the layout-target check counts them | 7435142 flow, `make check-targets` on the routed top ([record](runs/own_checks.rst)) |
| Tile outline | about 1.3:1, 56% at floorplan | die 128.736 x 166.860 um, aspect 1.301, 59.3% routed | 7fe0cb0, `make check-targets` |
| Top outline | channels at most 10 um | die 555.744 x 403.920 um, channels 9.552 um, spine 59.94 um (204 rows) | 7435142 flow, `make check-targets` on the routed top |
| Tile setup, SS, func | WNS at least 0 | +127.1 ps, TNS 0 (TT +232.0 ps, FF +278.7 ps; shift +7,657.1 ps) | 4b1ecee, tile `signoff run --record` ([record](runs/array_fourth_pass.rst)) |
| Tile hold, FF and SS | at least 0 | +6.5 ps FF, +12.6 ps TT, +7.2 ps SS | 4b1ecee, tile `signoff run --record` |
| Top setup, SS, func | WNS at least 0 | +9.6 ps, TNS 0 (TT +178.6 ps, FF +265.2 ps; shift +636.2 ps at SS) | 7435142, top `signoff run --record` (slack check) |
| Top hold, FF and TT | at least 0 | +5.0 ps FF, +10.3 ps TT, +12.0 ps SS, both modes | 7435142, top `signoff run --record` (slack check) |
| Flat timing, all tiles and top | setup and hold at least 0 | setup -0.3 ps SS on 1 scan input into a tile (+9.6 ps in the top, +191.3 ps inside the tiles); hold +5.0 ps FF | 7435142 flow, `make flat-timing` ([record](runs/own_checks.rst)) |
| SLVT share | at most 32% of cells | tile 25.0%, top 13.1%, array 23.6% | 7435142 flow, `make check-targets` on the routed top |
| Clock slew | 60 ps at TT | tile 29.6 ps; top 53.7 ps | tile 4b1ecee, top 7435142, `signoff run --record` (clocks check) |
| Port skew | 50 ps | tile 18.8 ps; top 37.2 ps at SS over 284 port registers | tile 4b1ecee, top 7435142, `signoff run --record` (clocks check) |
| Static IR drop | 1.0% tile, 2.0% top, 3% in all | tile 0.58% VDD, 0.62% VSS; top 1.02% VDD, 1.00% VSS | tile 4b1ecee, top 7435142, `signoff run --record` (ir check) |
| Routing | no violation | tile 0, DRC deck clean (258 rules); top 0 router violations, routing, LVS and DRC (460 of 2,296 windows) pass | tile 4b1ecee, top 7435142, `signoff run --record` |
| Sign-off verdict | SIGNOFF PASS at both levels | tile SIGNOFF PASS (27 checks); top SIGNOFF PASS (29 checks) | tile 4b1ecee, top 7435142, `signoff run --record` |

## Building

You need the tools of the `chip` machine: OpenROAD-flow-scripts in `/opt/orfs` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, OpenROAD and KLayout. The project's sign-off command, `signoff`, is required as well, because every verdict comes from it.

| Command | What it does |
| --- | --- |
| `make test` | The landing checks: lock, design, bench and mutants of both levels, the tile flow through placement with its floorplan check, the early sign-off runs of both levels, and the top's synthesis from views of the placed tile. CI runs this command through `.ci/run`, and it ends with a line of passed and failed checks. |
| `make tile-place` | The tile flow through placement, in `build/corr_tile`. `make -f flow/flow.mk views` continues to the routed tile and its views. |
| `make array-place` | The top flow through placement, in `build/corr_array`, from the tile's views. |
| `make tile`, `make array` | Both levels from synthesis to the routed layout, the GDS and the tile's views, in `build/corr_tile` and `build/corr_array`. |
| `make handoff` | The hand-off views of both levels (GDS, netlist, SPEF, DEF, LEF, Liberty, SDC, the tile pin order), collected in `build/handoff`. |
| `make signoff` | Both levels built, the sign-off command run on the tile and then on the top, and the project's own checks below. |
| `make four-state` | Icarus simulation of the array's RTL from an unknown state: no control output may be unknown after reset, and the result port must be known in every word of one dump read out afterwards. |
| `make scan-shift` | Trace and Verilator shift of every scan chain of the routed tile and array. |
| `make latency-gatesim` | Zero-delay Verilator run of the bench's back-to-back readout on the routed array and tile netlists, judged on the readout latency and its spread across the tiles. |
| `make flat-timing` | OpenSTA on the routed top with all eight tile netlists and their parasitics, each mode at the slow and fast corners. |
| `make check-targets` | The targets that the sign-off command does not measure: SLVT share, utilization, tile aspect, channel widths and the clock arrival at the port registers. |

Every stage writes its database under `build/` and runs again only when the content of its inputs changes.

## Status

- RTL freeze: the RTL of commit 3b276a6 is frozen (see the plan). The first full pass called for no RTL change.
- The tile is signed off: `signoff run signoff/corr_tile.toml --record` gives SIGNOFF PASS with 27 checks passing, on the tile rebuilt at commit 4b1ecee with the flow of commit 6eb06cf ([record](runs/array_fourth_pass.rst)). Before that commit its gate-level runs failed on the bench's core-reset check, which held `rst_n` low from time 0 without an edge for the synchronizers' asynchronous clear; the bench now asserts the resets just after time 0. The tile's clock-tree stage gives each memory a clock buffer of its own. That cleared the one register clock pin at 65.3 ps (limit 60 ps at the typical corner) that two ECOs on the routed tile had failed to fix ([record](runs/tile_final.rst)).
- The top's global route clears its overflow with a 60 um spine ([record](runs/array_route_congestion.rst)). Its first detailed route was stopped after two passes of the router, and its sign-off in parts failed on slack, electrical, clocks, routing, LVS and IR drop ([record](runs/array_final.rst)).
- The top's second pass spreads the spine's units, keeps the spine's rows clear of the tiles' grid halo, doubles the density of the M7 to M9 straps, feeds each bump along its pad, and balances the tile trunk again on the global routes ([record](runs/array_second_pass.rst)). Its detailed route ended with no violation after 3 hours 45 minutes on 8 threads. The extracted timing meets setup (+20.7 ps at SS) and misses hold at FF (-20.6 ps, in the readout). Its sign-off in parts passes routing, LVS, IR drop (1.02%), power, grid, placement, logic and timing constraints, and leaves hold, clock slew and port skew, and signal slew open; DRC is listed in the record.
- The top's third pass lays the tile trunk as an H-tree, splits slow clock leaves and keeps slew margins on the global routes ([record](runs/array_third_pass.rst)). With the trunk at twice the layer's width the detailed route did not converge (the last 79 markers all on the trunk), so the trunk now keeps the layer's width at twice the spacing. Built again with that rule, the global route has no overflow (setup +1.2 ps, hold +14.4 ps after repair), and the detailed route ended with no violation after nine passes in 3 hours 22 minutes on 12 threads.
- The routed top is repaired in an ECO stage by threshold swaps, which keep every wire. On the extracted layout setup was -24.3 ps at SS and hold -8.4 ps at FF, with 98 pins over the slew limit. SLVT drivers for the slow edges, SLVT cells on 15 failing setup paths and RVT cells on 275 hold paths gave setup +10.0 ps, hold -1.8 ps on two endpoints that no swap can reach, and 11 slew pins. The layout-target check on the final layout passes 14 of 14 targets (clock balance within -26.1 ps, SLVT 13.1% of the top's cells), and the array scan shift passes on its netlist (48 chains). Flat timing finds two paths into the tiles 33.5 and 6.1 ps short at SS, which the tile's Liberty views hide because their input constraints do not follow the slew at the pin ([record](runs/own_checks.rst)).
- The top's first whole sign-off run on that layout (1 hour 41 minutes on 12 cores, most of it the DRC deck) passes 26 checks, among them routing, LVS, DRC, IR drop (1.02% VDD, 1.00% VSS), power (309.12 mW), the bench (16 of 16) and mutants (30 of 30, 18 of 20), and is open on slack (hold -1.8 ps at 2 endpoints), clocks (port skew 74.2 ps at SS at 4 readout `rd_release` registers) and electrical (11 slew pins). Its verdict was SIGNOFF FAIL only on the record check, because a pending row for it stayed in `signoff/pending` while the run went; the row is removed. The ECO stage now also swaps the hold misses' start and capture registers, which closed both misses (+1.8 ps) on a copy of the routed top; the judged layout predates that change ([record](runs/array_third_pass.rst)).
- The top's fourth pass was built from synthesis again after its build folder was lost ([record](runs/array_fourth_pass.rst)). The clock-tree stage now hangs port registers that come more than 30 ps after the port registers' mean on a new leaf fed from the branch of an on-time neighbour, which took the readout's `rd_release` registers from +77.5 ps to within +36.8 ps of the mean before routing; the repair on the global routes keeps 30% of the slew limit in hand. The detailed route ended with no violation after eight passes in 1 hour 9 minutes, and the ECO stage's threshold swaps gave setup +15.6 ps, hold +10.1 ps and no slew miss. Its whole sign-off run gives SIGNOFF OPEN: 28 checks pass, among them slack, electrical, routing, LVS, DRC (460 of 2,296 windows), IR drop (1.02% VDD, 1.00% VSS), power (309.18 mW), levels, the bench (16 of 16) and mutants (30 of 30, 18 of 20), and port skew is 38.9 ps. Clocks stays open on two readout registers at 132.6 ps of clock slew at TT, which hang 140 um from the buffer that the slow-leaf split placed at the centre of their leaf. Flat timing misses hold by 0.9 ps at FF on one path into a tile; the tiles' input pins carry slews of up to about 600 ps at SS, which their views neither limit nor time.
- The slow-leaf split now parts a leaf's slow registers into groups within 40 um, one buffer each, and the top was built again from its clock-tree stage (commit 7435142). The two readout clock pins came under the limit (worst clock slew 53.7 ps at TT), setup is +9.6 ps and hold +5.0 ps after the ECO swaps, and the whole sign-off run gives **SIGNOFF PASS** with 29 checks. Flat timing on this layout passes hold (+5.0 ps) and misses setup by 0.3 ps from `scan_in[31]` into a scan input of `u_tile3`, listed in `signoff/pending` with its cause ([record](runs/array_fourth_pass.rst)).
- The ECO stage's swaps were first tried on a copy of the routed tile: hold from +6.7 to +12.1 ps in 5 minutes. Inserting buffers and routing them again took 40 minutes a router pass on 3 threads and stays off ([record](runs/array_third_pass.rst)).
- `make test` passed 8 of 8 checks in a clean clone of commit 57249d9 with an empty home folder, in about 51 minutes at low priority beside a whole sign-off run and a detailed route (35 minutes for 18963f8 beside a detailed route, 23 minutes for 42f82b9 on a quieter machine).
- The project's own checks are recorded in [runs/own_checks.rst](runs/own_checks.rst). Every open sign-off item stands in `signoff/pending` with its figure and cause.

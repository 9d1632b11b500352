# Bayonne correlator array

`corr_array` is the recirculating lag-correlator array of an FXF radio-telescope correlator: eight hardened `corr_tile` baseline tiles around a spine of top logic, on ASAP7 at 1.0 GHz. Each tile stores 4,096-sample segments of two sub-band streams, replays them in up to eight passes of 96 lags, and folds the lag sums into 32-bit banks that are read out on a 128-bit result port. The top deskews 16 lanes, routes any lane to any tile input, schedules the passes and holds the AHB-Lite registers. The design is described in [doc/plan.rst](doc/plan.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the hand-off in [doc/integration.rst](doc/integration.rst).

![Routed array](runs/corr_array_routed.png)

The design is **not signed off**. The RTL and its testbench are complete and the RTL is frozen. The tile is routed, streamed and signed off: SIGNOFF PASS. The top has been through a first full pass to a dirty layout, a second pass to a clean layout signed off in parts, and a third pass with the tile trunk laid as an H-tree was stopped in detailed routing on the trunk's wide wires; it is being routed again with a spacing-only trunk rule (see Status).

## Targets and results

Figures from the sign-off command name its run. Every figure that involves the memories rests on their typical-only views and is an estimate. The top's figures come from its second pass, built with the flow of commit 21bbdad and signed off in parts, so the top has no recorded row yet.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Pass gap | at most 62 cycles | 10 cycles | 6eb06cf, bench `test=workload` in the tile's `signoff run --record` |
| Readout latency | at most 8 cycles, the same for every tile | 6 cycles, spread 0 | 6eb06cf, bench `test=readout` in the tile's `signoff run --record` |
| Coverage | 90% lines and branches | tile 98.8% / 98.7%, top 99.6% / 98.0% | tile 6eb06cf, top 42f82b9, `signoff run` of each level |
| Mutants caught | 85% of 30, 70% of 20 | tile 96.7% / 90.0%, top 100% / 90.0% | tile 42f82b9 and 85e10c4, `signoff run`; top bench of d734d08, `signoff run --only mutants` ([record](runs/bench.rst)) |
| Tile cells | 52,000 in the limits (1.5 times at synthesis) | 44,308 at synthesis, 41,307 routed without buffers and ties | 6eb06cf, tile `signoff run --record` ([record](runs/tile_final.rst)) |
| Top cells | 30,000 in the limits (1.5 times at synthesis) | 37,584 at synthesis, 55,012 routed | 21bbdad flow, top `signoff run --only layout,project` ([record](runs/array_second_pass.rst)) |
| Tile outline | about 1.3:1, 56% at floorplan | die 128.736 x 166.860 um, aspect 1.301, 59.3% routed | 7fe0cb0, `make check-targets` |
| Top outline | channels at most 10 um | die 555.744 x 403.920 um, channels 9.552 um, spine 59.94 um (204 rows) | 21bbdad flow, `make check-targets` |
| Tile setup, SS, func | WNS at least 0 | +129.6 ps, TNS 0 (TT +231.8 ps, FF +273.1 ps; shift +7,659.6 ps) | 6eb06cf, tile `signoff run --record` |
| Tile hold, FF and SS | at least 0 | +6.7 ps FF, +11.3 ps TT, +7.9 ps SS | 6eb06cf, tile `signoff run --record` |
| Top setup, SS, func | WNS at least 0 | +20.7 ps (shift +618.1 ps) | 21bbdad flow, top `signoff run --only timing` |
| Top hold, FF and TT | at least 0 | -20.6 ps FF (TNS -320.1 ps, 44 endpoints), -1.0 ps TT, +6.3 ps SS | 21bbdad flow, top `signoff run --only timing` |
| Flat timing, all tiles and top | setup and hold at least 0 | setup +20.7 ps SS, hold -15.3 ps SS and -23.7 ps FF (across the tile boundary) | 21bbdad flow, second pass, `make flat-timing` ([record](runs/own_checks.rst)) |
| SLVT share | at most 32% of cells | tile 24.9%, top 12.9%, array 23.5% | 21bbdad flow, `make check-targets` |
| Clock slew | 60 ps at TT | tile 29.6 ps; top 78.9 ps on 4 pins | tile 6eb06cf `signoff run --record`, top 21bbdad flow `signoff run --only timing` |
| Static IR drop | 1.0% tile, 2.0% top, 3% in all | tile 0.58% VDD, 0.62% VSS; top 1.02% VDD, 1.00% VSS | tile 6eb06cf, top 21bbdad flow `signoff run --only layout,project` |
| Routing | no violation | tile 0, DRC deck clean (258 rules); top 0 violations, 0 opens, 0 shorts, LVS clean | tile 6eb06cf, top 21bbdad flow `signoff run --only layout,project` and `--only decks` |
| Sign-off verdict | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top open on slack (hold), clocks and electrical, in parts | tile 6eb06cf `signoff run --record`, top 21bbdad flow in parts |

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
| `make four-state` | Icarus simulation of the array's RTL from an unknown state: no control output may be unknown after reset. |
| `make scan-shift` | Trace and Verilator shift of every scan chain of the routed tile and array. |
| `make flat-timing` | OpenSTA on the routed top with all eight tile netlists and their parasitics, each mode at the slow and fast corners. |
| `make check-targets` | The targets that the sign-off command does not measure: SLVT share, utilization, tile aspect, channel widths and the clock arrival at the port registers. |

Every stage writes its database under `build/` and runs again only when the content of its inputs changes.

## Status

- RTL freeze: the RTL of commit 3b276a6 is frozen (see the plan). The first full pass called for no RTL change.
- The tile is signed off: `signoff run signoff/corr_tile.toml --record` gives SIGNOFF PASS with 27 checks passing, on the tile of commit 6eb06cf, whose clock-tree stage gives each memory a clock buffer of its own. That cleared the one register clock pin at 65.3 ps (limit 60 ps at the typical corner) that two ECOs on the routed tile had failed to fix ([record](runs/tile_final.rst)).
- The top's global route clears its overflow with a 60 um spine ([record](runs/array_route_congestion.rst)). Its first detailed route was stopped after two passes of the router, and its sign-off in parts failed on slack, electrical, clocks, routing, LVS and IR drop ([record](runs/array_final.rst)).
- The top's second pass spreads the spine's units, keeps the spine's rows clear of the tiles' grid halo, doubles the density of the M7 to M9 straps, feeds each bump along its pad, and balances the tile trunk again on the global routes ([record](runs/array_second_pass.rst)). Its detailed route ended with no violation after 3 hours 45 minutes on 8 threads. The extracted timing meets setup (+20.7 ps at SS) and misses hold at FF (-20.6 ps, in the readout). Its sign-off in parts passes routing, LVS, IR drop (1.02%), power, grid, placement, logic and timing constraints, and leaves hold, clock slew and port skew, and signal slew open; DRC is listed in the record.
- The top's third pass lays the tile trunk as an H-tree, splits slow clock leaves and keeps slew margins on the global routes ([record](runs/array_third_pass.rst)). Its global route has no overflow, with the columns within 8.3 ps and setup +2.1 ps, hold +15.0 ps after repair; on its clock-tree database the project's layout-target check passes all 14 targets, the clock balance within 13.6 ps. Its detailed route did not converge: restarted from the saved global-route database, it repeated 19,797 / 2,916 / 1,631 / 131 / 82 / 79 violations over six passes in nearly four hours on 12 threads, the sixth on one thread, and every one of the last 79 markers lay on the trunk's nets at twice the layer's width. It was stopped, and the trunk now keeps the layer's width at twice the spacing. Built again with that rule, the global route has no overflow (setup +1.2 ps, hold +14.4 ps after repair), and the detailed route's first two passes left 19,373 and 2,798 violations, only 1 of them on a trunk net; the session ended before the route did. The top's figures in the table above are therefore still those of the second pass. The netlist of the third pass passes the array scan shift (48 chains).
- The top's flow now saves the global route as a stage of its own and repairs the routed layout in an ECO stage by threshold swaps, which keep every wire: slow edges get an SLVT driver and hold paths RVT cells. On a copy of the routed tile the swaps took hold from +6.7 to +12.1 ps in 5 minutes; inserting buffers and routing them again took 40 minutes a router pass on 3 threads and was left off ([record](runs/array_third_pass.rst)).
- `make test` passed 8 of 8 checks in a clean clone of commit 18963f8 with an empty home folder, in about 35 minutes beside a detailed-route run (47 minutes for 85e10c4 beside a routing run, 23 minutes for 42f82b9 on a quieter machine).
- The project's own checks are recorded in [runs/own_checks.rst](runs/own_checks.rst). Every open sign-off item stands in `signoff/pending` with its figure and cause.

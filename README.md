# Bayonne correlator array

`corr_array` is the recirculating lag-correlator array of an FXF radio-telescope correlator: eight hardened `corr_tile` baseline tiles around a spine of top logic, on ASAP7 at 1.0 GHz. Each tile stores 4,096-sample segments of two sub-band streams, replays them in up to eight passes of 96 lags, and folds the lag sums into 32-bit banks that are read out on a 128-bit result port. The top deskews 16 lanes, routes any lane to any tile input, schedules the passes and holds the AHB-Lite registers. The design is described in [doc/plan.rst](doc/plan.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the hand-off in [doc/integration.rst](doc/integration.rst).

![Routed array](runs/corr_array_routed.png)

The design is **not signed off**. The RTL and its testbench are complete, the tile is through global routing, and the top is through placement, with a clock tree built on an earlier placement. Detailed routing, the final views of the tile and the sign-off runs of both levels are open (see Status).

## Targets and results

Timing figures before extraction are estimates, and so is every figure that involves the memories, whose views are typical only.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Pass gap | at most 62 cycles | 10 cycles | e0a7481, bench `test=workload` |
| Readout latency | at most 8 cycles | 6 cycles for every tile | e0a7481, bench `test=readout` |
| Readout latency spread | 0 | 0 | e0a7481, bench `test=readout` |
| Bench runs | 12 at most, under 40 s | 12 pass, 14.4 s | e0a7481, `signoff run --only bench` |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | e0a7481, `signoff run --only mutants` |
| Coverage, top | 90% lines and branches | 99.6% lines, 98.0% branches | e0a7481, `signoff run --only coverage` |
| Tile cells | 26,000 planned, 52,000 in the limits | 55,379 at LAGS 128, 44,308 at LAGS 96 | f9e3f3c and 2e7b746, tile synthesis ([record](runs/first_synthesis.rst)) |
| Top cells | 15,000 planned, 30,000 in the limits | 37,584 at synthesis | 3b276a6, top synthesis ([record](runs/array_placement.rst)) |
| Tile outline | about 1.3:1, 56% | 126.6 x 164.7 um core, 56.0% | 2e7b746, tile floorplan |
| Tile setup, slow corner | WNS at least 0 | +120.6 ps at global route, TNS 0 | 2e7b746, tile route stage |
| Tile hold, fast corner | at least 0 | +12.2 ps at global route | 2e7b746, tile route stage |
| Top setup, slow corner | WNS at least 0 | +124.9 ps placed (ideal clock), TNS 0 | 3b276a6, top place stage ([record](runs/array_placement_fences.rst)) |
| SLVT share | at most 32% of cells | 24.9% tile after the clock tree, 12.0% top | 2e7b746, tile and top clock tree stages |
| Static IR drop | 1.0% tile, 2.0% top | not run | |
| Sign-off verdict | SIGNOFF PASS at both levels | not run in full | |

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
- The tile is routed with no router violations, streamed and signed off except one item: `signoff run signoff/corr_tile.toml` gives SIGNOFF OPEN, with 26 checks passing and the clock slew at one register (65.3 ps against 60 ps at the typical corner) pending. An ECO on the routed tile was tried and failed ([record](runs/tile_final.rst)).
- The top's global route clears its overflow with a 60 um spine ([record](runs/array_route_congestion.rst)). Its detailed route ran one pass of the router only, so the top's layout is dirty and its sign-off lists the violations ([record](runs/array_final.rst)).
- `make test` passed 7 of 8 checks in a clean clone of commit 42f82b9 with an empty home folder, in about 23 minutes. The eighth, the top's early sign-off, refused a 2.0 ns `set_max_delay` on `hresetn`. The constraint was replaced by a 0.5 ns input budget, and that early run then passed.
- The project's own checks are recorded in [runs/own_checks.rst](runs/own_checks.rst). Every open sign-off item stands in `signoff/pending` with its figure and cause.

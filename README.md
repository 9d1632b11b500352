# Bayonne correlator array

`corr_array` is the recirculating lag-correlator array of an FXF radio-telescope correlator: eight hardened `corr_tile` baseline tiles around a spine of top logic, on ASAP7 at 1.0 GHz. Each tile stores 4,096-sample segments of two sub-band streams, replays them in up to eight passes of 96 lags, and folds the lag sums into 32-bit banks that are read out on a 128-bit result port. The top deskews 16 lanes, routes any lane to any tile input, schedules the passes and holds the AHB-Lite registers. The design is described in [doc/plan.rst](doc/plan.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

![Placed tile](runs/corr_tile_placed.png)

The design is **not signed off**. The RTL, the testbench and both levels through placement exist; routing, the views of the tile and sign-off of each level are in progress (see Status).

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile cells | 26,000 planned, 52,000 ceiling | 43,837 at synthesis (LAGS 96) | TODO |
| Top cells | 15,000 planned, 30,000 ceiling | 34,135 at synthesis | TODO |
| Pass gap | at most 62 cycles | 10 cycles | TODO |
| Readout latency | at most 8 cycles | 6 cycles | TODO |
| Readout latency spread | 0 | 0 | TODO |
| Setup at SS, placed, tile | WNS at least 0 | TODO | TODO |
| Setup at SS, placed, top | WNS at least 0 | TODO | TODO |
| SLVT share | at most 32% of cells | TODO | TODO |
| Static IR drop | 1.0% tile, 2.0% top | not run | |
| Sign-off verdict | SIGNOFF PASS at both levels | not run | |

## Building

You need the tools of the `chip` machine: OpenROAD-flow-scripts in `/opt/orfs` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, OpenROAD and KLayout. The project's sign-off command, `signoff`, is required as well, because every verdict comes from it.

| Command | What it does |
| --- | --- |
| `make test` | The landing checks: lock, design and bench of both levels, the tile flow through placement, its floorplan check, and the early sign-off runs. CI runs this command through `.ci/run`. |
| `make tile-place` | The tile flow through placement, in `build/corr_tile`. |
| `make array-place` | The top flow through placement, in `build/corr_array`, from the tile's views. |
| `make signoff` | Sign-off of the tile, then of the top. |

Every stage writes its database under `build/` and runs again only when the content of its inputs changes.

## Status

TODO

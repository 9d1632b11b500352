# Bayonne correlator array

`corr_array` is the recirculating lag-correlator array of an FXF radio-telescope correlator: eight hardened `corr_tile` baseline tiles around a spine of top logic, on ASAP7 at 1.0 GHz. Each tile stores 4,096-sample segments of two sub-band streams, replays them in up to eight passes of 96 lags, and folds the lag sums into 32-bit banks that are read out on a 128-bit result port. The top deskews 16 lanes, routes any lane to any tile input, schedules the passes and holds the AHB-Lite registers. The design is described in [doc/plan.rst](doc/plan.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the hand-off in [doc/integration.rst](doc/integration.rst).

![Routed array](runs/corr_array_routed.png)

Release 1.0 is signed off at both levels: the tile and the top each give SIGNOFF PASS on the layouts of the eighth pass, rebuilt from synthesis in a clean checkout on a new machine (commit bc67318, figures in `runs/signoff.csv`). Both also pass the release bars, in the `make signoff SIGNOFF_FLAGS="--release -j 10"` run of that clean checkout at commit 1d288ec, and release 1.0 is marked below. The project's own flat timing of that layout misses hold at FF by 0.2 ps on one path out of a tile, which the top's sign-off, timing the tile by its fast view, reads at +8.1 ps.

The RTL has since been repaired and is frozen at commit 6f03821: a fabric reset right after a COPY could leave the register file and the core holding zeros, `DESKEW_WINDOW` 14 or 15 let the healthy lanes overflow while one lane paused, and `hresetn` was budgeted at 0.5 ns instead of the AHB-Lite 1.0 ns. Release 1.0 carries those faults. On the repaired RTL the bench passes with its new checks, and the tile, rebuilt from synthesis with its corrected fast view, gives SIGNOFF PASS with its recorded figures. The top has been rebuilt from synthesis on the repaired RTL to its routed and extracted layout, and `make flat-timing` passes on it in both modes. Its sign-off had not ended when this was written, so the top's sign-off figures below are still those of release 1.0 ([record](runs/array_ninth_pass.rst)).

## Targets and results

Every figure names its run. Figures that involve the memories rest on their typical-only views and are estimates. The top's layout figures are those of release 1.0, whose RTL predates the repairs of 6f03821; the bench figures of the top are of 6f03821. Both levels were built from synthesis at commit bc67318 in a clean checkout with an empty home folder, the tile with the flow of 9f67b35 and the top with the flow of a4d53c7 ([record](runs/array_eighth_pass.rst)). "Top sign-off" is that layout's `signoff run signoff/corr_array.toml --record`, whose figures the release run gave again, "tile sign-off" the tile's `signoff run signoff/corr_tile.toml --record` at dd33267, whose figures the tile's release run at bc67318 gave again (record 18 of 18).

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Pass gap | at most 62 cycles | 10 cycles | dd33267, bench `test=workload` in the tile's `signoff run --record` |
| Readout latency | at most 8 cycles, the same for every tile | 6 cycles, spread 0 in RTL and on the routed netlists | dd33267, tile sign-off; bc67318, `make latency-gatesim` on the final netlists, zero delay ([record](runs/latency_gatesim.rst)) |
| Coverage | 90% lines and branches | tile 98.8% / 98.7%, top 99.6% / 98.0% | tile sign-off at 6f03821; top `signoff run --only lock,design,bench,coverage,mutants` at 6f03821 |
| Mutants caught | 85% of 30, 70% of 20 | tile 100% / 90.0%, top 100% / 90.0%; survivors argued or proved equivalent | tile sign-off at 6f03821; top run as above ([record](runs/mutant_survivors.rst)) |
| Tile outline | at most 21,500 um2 (goal) | die 128.736 x 166.860 um = 21,481 um2 | tile sign-off (goals) |
| Top outline | at most 225,000 um2 (goal), channels at most 10 um | die 555.744 x 403.920 um = 224,476 um2, channels 9.552 um | top sign-off (goals); `make check-targets` |
| Tile setup, func | WNS at least 0 | +131.8 ps SS, +232.9 ps TT, +281.3 ps FF, TNS 0 | tile sign-off |
| Tile hold | at least 0 | +6.8 ps FF, +12.3 ps TT, +9.5 ps SS | tile sign-off |
| Top setup, func | WNS at least 0 | +10.9 ps SS, +184.7 ps TT, +272.1 ps FF, TNS 0; shift +605.8 ps SS | bc67318, top sign-off |
| `hresetn` budget | AHB-Lite 1.0 ns input delay | met in the flow's own timing, worst path +32.9 ps at SS after the repair at global route (estimate before extraction); not yet signed off | 6f03821, global-route stage ([record](runs/array_ninth_pass.rst)) |
| Top hold | at least 0, kept at +5.0 ps at FF | +5.0 ps FF, +12.5 ps TT, +18.2 ps SS, both modes | bc67318, top sign-off |
| Flat timing, all tiles and top | setup and hold at least 0, tile pins within the views' 120 ps | setup +11.4 ps SS (+15.3 ps across a tile boundary, +187.7 ps inside the tiles); hold +5.1 ps FF (+7.3 ps across a tile boundary, +6.8 ps inside the tiles), both modes; tile-pin slew at most 89.7 ps SS | 6f03821, `make flat-timing` on the ninth pass's layout ([record](runs/array_ninth_pass.rst)) |
| Clock slew | 60 ps at TT | tile 26.1 ps; top 44.0 ps | tile and top sign-off (clocks) |
| Port skew | 50 ps | tile 17.6 ps; top 37.2 ps SS, 34.5 ps TT, 33.6 ps FF | tile and top sign-off (clocks) |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.58% VDD, 0.62% VSS; top 1.023% VDD, 0.997% VSS | tile and top sign-off (ir) |
| Signal slew | Liberty limits | tile pass; top pass, worst 301.5 ps against 320 ps at SS | tile and top sign-off (electrical) |
| Power | estimate | tile 37.50 mW; array 309.39 mW | tile and top sign-off (power, workload at TT) |
| SLVT share | at most 32% of cells | tile 25.0%, top 12.6%, array 23.5%; 14 of 14 layout targets pass | bc67318, `make check-targets` on the final layouts |
| Routing and DRC | no violation | tile 0, deck clean (258 rules); top 0 router violations, routing, LVS and the DRC deck (258 rules, 460 of 2,296 windows) pass | tile and top sign-off |
| Exceptions | each with a reason, none inside one clock | tile 4 case analyses, top 10 path exceptions and 5 case analyses, 0 endpoints inside one clock | bc67318, `make exceptions` ([record](runs/exceptions.rst)) |
| Repeatable build | equal results from clean folders | two clean tile builds gave equal databases, netlists and views; a clean checkout on a new machine rebuilt both levels to the figures of the first build at every stage, and the tile to its recorded sign-off figures | 9f67b35, `make -f flow/flow.mk views` twice ([record](runs/repeatability.rst)); bc67318, `make array` from a clean checkout ([record](runs/array_eighth_pass.rst)) |
| Sign-off verdict | SIGNOFF PASS at both levels | tile SIGNOFF PASS (28 checks, also under `--release`), and again on the rebuilt tile at 6f03821 with the recorded figures; top SIGNOFF PASS under `--release` (29 checks, record 19 of 19), not yet run at 6f03821 | tile dd33267, release run at 1d288ec, `--record` run at 6f03821 ([record](runs/array_ninth_pass.rst)); top release run at 1d288ec, whose record check matched the figures of the `--record` run at bc67318 |

## Building

You need the tools of the `chip` machine: OpenROAD-flow-scripts in `/opt/orfs` with its ASAP7 platform, Yosys with `read_slang`, SymbiYosys with Yices 2, Verilator 5, OpenROAD and KLayout. The project's sign-off command, `signoff`, is required as well, because every verdict comes from it.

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
| `make exceptions` | Every timing exception of both levels and modes with the endpoints it covers, failing on one inside a single clock. |
| `make handoff-check` | The hand-off views read back into OpenROAD, OpenSTA and KLayout, and the array's timing models compared with flat timing at its ports. |
| `make mutant-proofs` | SymbiYosys proofs that the top's surviving mutants 94 and 110 change no output of their modules, each followed by a control mutant that must give a counterexample. |
| `make check-targets` | The targets that the sign-off command does not measure: SLVT share, utilization, tile aspect, channel widths and the clock arrival at the port registers. |

Every stage writes its database under `build/` and runs again only when the content of its inputs changes.

## Closed and open

Both levels give SIGNOFF PASS on the eighth pass's layouts. The pass-by-pass history is in [runs/history.rst](runs/history.rst), and every run in [runs/runs.rst](runs/runs.rst).

Closed on the final layouts:

- Top hold and signal slew at the tree builder's clock-gate clones: the clock-tree stage renames the clones, whose '/' had kept the flow's reading of the parasitics off their nets, and repairs slew with the scan-enable case analysis lifted; the ECO stage tries SLVT twins along the capture clock path. Hold +5.0 ps at FF, no slew miss ([record](runs/array_eighth_pass.rst)).
- Top clock-pin slew 44.0 ps at TT, port skew 37.2 ps at SS.
- The tile's views limit every input to 120 ps and time setup and hold over the input slew; the tile pins stay within 87.7 ps in flat timing. The array's models agree with flat timing within 4.0 ps at every port, with both sides timed without derates (31 read-backs pass).
- Both levels meet their outline goals.
- A clean checkout with an empty home folder on a new machine rebuilt both levels from synthesis to the first build's figures at every stage; two clean builds of the tile give equal databases, netlists and views ([record](runs/repeatability.rst)).
- Every exception of both levels and modes is listed with its endpoints, and none lies inside one clock domain ([record](runs/exceptions.rst)).
- The readout latency is 6 cycles with spread 0 on the routed netlists. The surviving mutants are caught, proved equivalent by `make mutant-proofs` or argued equivalent, and the four-state check judges the result port ([record](runs/mutant_survivors.rst)).

Open:

- The top's sign-off on the ninth pass's layout (RTL of 6f03821) had not ended when this was written. The layout routed with no violation; after the ECO stage setup is +12.5 ps at SS and hold +5.1 ps at FF in the flow's timing, the port registers lie within 24.0 ps of their mean, and flat timing passes. Scan shift and four-state pass; the readout-latency simulation, the hand-off views, `make check-targets` and `make exceptions` are still to be run on it. A comment in the global-route stage still treats `hresetn` as a crossing ([record](runs/array_ninth_pass.rst)).
- On release 1.0's layout flat timing misses hold at FF by 0.2 ps in both modes, from the tile's output register `u_tile6/cmd_done` into `done_q` of the scheduler, where the top's sign-off reads +8.1 ps: the tile's fast view then carried the tile's latest clock-to-output. The views stage now lowers the fast view's clock-to-output to the earliest arrival, and on the ninth pass's layout, the first built with that view, flat timing passes with hold +7.3 ps at FF across a tile boundary ([record](runs/array_ninth_pass.rst)).
- Margins: IR drop of the top 1.023% (1.02% kept before); port skew of `clk` at SS 37.2 ps, at the 37.2 ps kept before; the wire length 9% above the sixth pass's, from a placement that ran to its target overflow where the sixth stopped denser.

## Release 1.0

Release 1.0 is commit 1d288ec: the RTL of 3b276a6, which carries the three faults repaired at 6f03821, the tile built with the flow of 9f67b35 and the top with the flow of a4d53c7, both from synthesis in a clean checkout with an empty home folder. In that checkout `make signoff SIGNOFF_FLAGS="--release -j 10"` gave SIGNOFF PASS at both levels under the release bars, with the record check of each level matching `runs/signoff.csv`, and its own checks passed except `make flat-timing`, the open item above ([record](runs/array_eighth_pass.rst)). The release leaves open: the flat-timing hold miss of 0.2 ps at FF on one path out of a tile, with its cause in the tile's fast view, and the margins listed above. The hand-off views of both levels are built by `make handoff` from this layout and read back by `make handoff-check` (31 of 31).

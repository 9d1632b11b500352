# Bayonne correlator array

`corr_array` is the recirculating lag-correlator array of an FXF radio-telescope correlator: eight hardened `corr_tile` baseline tiles around a spine of top logic, on ASAP7 at 1.0 GHz. Each tile stores 4,096-sample segments of two sub-band streams, replays them in up to eight passes of 96 lags, and folds the lag sums into 32-bit banks that are read out on a 128-bit result port. The top deskews 16 lanes, routes any lane to any tile input, schedules the passes and holds the AHB-Lite registers. The design is described in [doc/plan.rst](doc/plan.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the hand-off in [doc/integration.rst](doc/integration.rst).

![Routed array](runs/corr_array_routed.png)

The array on its repaired RTL, frozen at commit 6f03821, is signed off at both levels: the tile, rebuilt from synthesis, and the top, rebuilt from synthesis in the ninth pass, each give SIGNOFF PASS with `signoff run --record` (figures in `runs/signoff.csv`), and the project's own flat timing of the whole array passes in both modes at SS and FF ([record](runs/array_ninth_pass.rst)). The repairs: a fabric reset right after a COPY could leave the register file and the core holding zeros, `DESKEW_WINDOW` 14 or 15 let the healthy lanes overflow while one lane paused, and `hresetn` was budgeted at 0.5 ns instead of the AHB-Lite 1.0 ns.

Release 1.0 (commit 1d288ec) predates those repairs and carries the three faults; its layouts passed the release bars at both levels, and its own flat timing missed hold at FF by 0.2 ps on one path out of a tile (see Release 1.0 below). No release run has been made on the repaired RTL.

## Targets and results

Every figure names its run. Figures that involve the memories rest on their typical-only views and are estimates. "Top sign-off" is the ninth pass's `signoff run signoff/corr_array.toml --record` on the top built from synthesis at 6f03821 under `env -i` with an empty home folder, with the flow of that commit. "Tile sign-off" is the tile's `signoff run signoff/corr_tile.toml --record` at dd33267, whose figures the tile rebuilt from synthesis at 6f03821 gave again in its own `--record` run ([record](runs/array_ninth_pass.rst)).

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Pass gap | at most 62 cycles | 10 cycles | dd33267, bench `test=workload` in the tile's `signoff run --record`; 6f03821, top sign-off (goals) |
| Readout latency | at most 8 cycles, the same for every tile | 6 cycles, spread 0 in RTL and on the routed netlists | dd33267, tile sign-off; 6f03821, top sign-off (goals) and `make latency-gatesim` on the ninth pass's netlists, zero delay ([record](runs/array_ninth_pass.rst)) |
| Coverage | 90% lines and branches | tile 98.8% / 98.7%, top 99.6% / 98.0% | tile sign-off at 6f03821; top `signoff run --only lock,design,bench,coverage,mutants` at 6f03821 |
| Mutants caught | 85% of 30, 70% of 20 | tile 100% / 90.0%, top 100% / 90.0%; survivors argued or proved equivalent | tile sign-off at 6f03821; top run as above ([record](runs/mutant_survivors.rst)) |
| Tile outline | at most 21,500 um2 (goal) | die 128.736 x 166.860 um = 21,481 um2 | tile sign-off (goals) |
| Top outline | at most 225,000 um2 (goal), channels at most 10 um | die 555.744 x 403.920 um = 224,476 um2, channels 9.552 um | 6f03821, top sign-off (goals); `make check-targets` |
| Tile setup, func | WNS at least 0 | +131.8 ps SS, +232.9 ps TT, +281.3 ps FF, TNS 0 | tile sign-off |
| Tile hold | at least 0 | +6.8 ps FF, +12.3 ps TT, +9.5 ps SS | tile sign-off |
| Top setup, func | WNS at least 0 | +11.4 ps SS, +180.6 ps TT, +263.1 ps FF, TNS 0; shift +537.5 ps SS | 6f03821, top sign-off ([record](runs/array_ninth_pass.rst)) |
| `hresetn` budget | AHB-Lite 1.0 ns input delay | met: timed at 1.0 ns in both modes; its worst setup path +68.2 ps at SS, into a clock gate of the register file's phase registers, recovery +735.6 ps at SS | 6f03821, top sign-off and an OpenROAD session on the final layout for the path from `hresetn` alone ([record](runs/array_ninth_pass.rst)) |
| Top hold | at least 0, kept at +5.0 ps at FF | +5.1 ps FF, +10.0 ps TT, +8.5 ps SS, both modes | 6f03821, top sign-off |
| Flat timing, all tiles and top | setup and hold at least 0, tile pins within the views' 120 ps | setup +11.4 ps SS (+15.3 ps across a tile boundary, +187.7 ps inside the tiles); hold +5.1 ps FF (+7.3 ps across a tile boundary, +6.8 ps inside the tiles), both modes; tile-pin slew at most 89.7 ps SS | 6f03821, `make flat-timing` on the ninth pass's layout ([record](runs/array_ninth_pass.rst)) |
| Clock slew | 60 ps at TT | tile 26.1 ps; top 53.3 ps | tile sign-off; 6f03821, top sign-off (clocks) |
| Port skew | 50 ps | tile 17.6 ps; top 33.4 ps SS, 26.3 ps TT, 30.6 ps FF | tile sign-off; 6f03821, top sign-off (clocks) |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.58% VDD, 0.62% VSS; top 1.023% VDD, 0.997% VSS | tile sign-off; 6f03821, top sign-off (ir) |
| Signal slew | Liberty limits | tile pass; top pass, worst 301.6 ps against 320 ps at FF | tile sign-off; 6f03821, top sign-off (electrical) |
| Power | estimate | tile 37.50 mW; array 309.49 mW | tile sign-off; 6f03821, top sign-off (power, workload at TT) |
| SLVT share | at most 32% of cells | tile 25.0%, top 12.4%, array 23.5%; 14 of 14 layout targets pass | 6f03821, `make check-targets` on the ninth pass's layouts |
| Routing and DRC | no violation | tile 0, deck clean (258 rules); top 0 router violations, routing, LVS and the DRC deck (258 rules, 460 of 2,296 windows) pass | tile sign-off; 6f03821, top sign-off |
| Exceptions | each with a reason, none inside one clock | tile 4 case analyses, top 10 path exceptions and 5 case analyses, 0 endpoints inside one clock | 6f03821, `make exceptions` on the ninth pass's layouts ([record](runs/array_ninth_pass.rst)) |
| Repeatable build | equal results from clean folders | two clean tile builds gave equal databases, netlists and views; a clean checkout on a new machine rebuilt both levels to the figures of the first build at every stage, and the tile to its recorded sign-off figures | 9f67b35, `make -f flow/flow.mk views` twice ([record](runs/repeatability.rst)); bc67318, `make array` from a clean checkout ([record](runs/array_eighth_pass.rst)) |
| Sign-off verdict | SIGNOFF PASS at both levels | tile SIGNOFF PASS (28 checks), on the tile rebuilt at 6f03821 with the recorded figures; top SIGNOFF PASS (29 checks) on the ninth pass's layout | 6f03821, `signoff run --record` of each level ([record](runs/array_ninth_pass.rst)); release 1.0's release run at 1d288ec |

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

Both levels give SIGNOFF PASS on the ninth pass's layouts. The pass-by-pass history is in [runs/history.rst](runs/history.rst), and every run in [runs/runs.rst](runs/runs.rst).

Closed on the ninth pass's layouts:

- The fabric reset, the deskew window and the `hresetn` budget, repaired at 6f03821 with bench checks that fail on the earlier RTL; the top rebuilt from synthesis on them gives SIGNOFF PASS, and `hresetn` meets its 1.0 ns budget with +68.2 ps at SS ([record](runs/array_ninth_pass.rst)).
- Flat timing of the whole array passes in both modes: hold +5.1 ps at FF, +7.3 ps across a tile boundary, where release 1.0 missed by 0.2 ps, now that the tile's fast view carries the earliest clock-to-output; setup +11.4 ps at SS; tile-pin slew at most 89.7 ps against the views' 120 ps.
- Top hold +5.1 ps at FF, port skew 33.4 ps at SS, clock-pin slew 53.3 ps at TT; the ECO stage brought the two spine reset flops that the global-route stage had left 55.8 ps late back within the port registers' 24.0 ps.
- Both levels meet their outline goals.
- A clean checkout with an empty home folder on a new machine rebuilt both levels from synthesis to the first build's figures at every stage in the eighth pass; two clean builds of the tile give equal databases, netlists and views ([record](runs/repeatability.rst)).
- Every exception of both levels and modes is listed with its endpoints, and none lies inside one clock domain ([record](runs/exceptions.rst)).
- The readout latency is 6 cycles with spread 0 on the routed netlists. The surviving mutants are caught, proved equivalent by `make mutant-proofs` or argued equivalent, and the four-state check judges the result port ([record](runs/mutant_survivors.rst)).

Open:

- No release run (`make signoff SIGNOFF_FLAGS=--release`) and no clean-checkout rebuild have been made on the repaired RTL; the ninth pass was built in a checkout whose build folder had been kept from the earlier session of the same pass.
- `make handoff-check` fails 1 of 31 items: at FF the array's timing model gives the 40 scan outputs that end a chain inside a tile up to 12.3 ps earlier than flat timing's latest arrival, because the array's fast model is written with the tiles' fast views, which now carry the tiles' earliest clock-to-output, while the comparison expects the latest. At SS every port agrees within 4.0 ps ([record](runs/array_ninth_pass.rst)).
- Margins: IR drop of the top 1.023% (1.02% kept before); clock-pin slew of the top 53.3 ps at TT, up from 44.0 ps and just under the 53.7 ps kept as a margin, at the register file's `data_word` register, cause not studied; the clock balance of the top against the tiles -29.2 ps against the 30 ps that `make check-targets` allows.
- The flow's global-route stage still judges the paths from `hresetn` apart as a crossing when it decides whether to stop before detailed routing (a comment and a list in `flow/corr_array/global_route.tcl`); it was left unchanged while the ninth pass ran, since editing it restarts the stage ([record](runs/array_ninth_pass.rst)).

## Release 1.0

Release 1.0 is commit 1d288ec: the RTL of 3b276a6, which carries the three faults repaired at 6f03821, the tile built with the flow of 9f67b35 and the top with the flow of a4d53c7, both from synthesis in a clean checkout with an empty home folder. In that checkout `make signoff SIGNOFF_FLAGS="--release -j 10"` gave SIGNOFF PASS at both levels under the release bars, with the record check of each level matching the `runs/signoff.csv` of that commit, and its own checks passed except `make flat-timing`, which missed hold at FF by 0.2 ps in both modes from the tile's output register `u_tile6/cmd_done` into the scheduler, where the top's sign-off read +8.1 ps: the tile's fast view then carried the tile's latest clock-to-output ([record](runs/array_eighth_pass.rst)). The hand-off views of both levels are built by `make handoff` from the current layout and read back by `make handoff-check` (30 of 31 on the ninth pass's layouts, see Open).

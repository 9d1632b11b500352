# Bayonne correlator array

`corr_array` is the recirculating lag-correlator array of an FXF radio-telescope correlator: eight hardened `corr_tile` baseline tiles around a spine of top logic, on ASAP7 at 1.0 GHz. Each tile stores 4,096-sample segments of two sub-band streams, replays them in up to eight passes of 96 lags, and folds the lag sums into 32-bit banks that are read out on a 128-bit result port. The top deskews 16 lanes, routes any lane to any tile input, schedules the passes and holds the AHB-Lite registers. The design is described in [doc/plan.rst](doc/plan.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the hand-off in [doc/integration.rst](doc/integration.rst).

![Routed array](runs/corr_array_routed.png)

The tile is signed off (SIGNOFF PASS, also under the release bars). The top's whole sign-off on the sixth pass's layout passes port skew at every corner and fails on one item alone, the clock-pin slew of one register at TT, 63.3 ps against 60 ps, which stands in `signoff/pending` with its cause. A clean checkout rebuilds both levels to equal databases. The RTL and its testbench are complete and the RTL is frozen.

## Targets and results

Every figure names its run. Figures that involve the memories rest on their typical-only views and are estimates. The tile was built with the flow of commit 9f67b35 and the top with the flow of commit 54da72d ([record](runs/array_sixth_pass.rst)), and a clean checkout rebuilt both to equal databases ([record](runs/clean_build.rst)). Sign-off figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Pass gap | at most 62 cycles | 10 cycles | dd33267, bench `test=workload` in the tile's `signoff run --record` |
| Readout latency | at most 8 cycles, the same for every tile | 6 cycles, spread 0 in RTL and on the routed netlists | dd33267, tile `signoff run --record`; `make latency-gatesim` on the final netlists ([record](runs/latency_gatesim.rst)) |
| Coverage | 90% lines and branches | tile 98.8% / 98.7%, top 99.6% / 98.0% | tile dd33267, top 54da72d, `signoff run --record` |
| Mutants caught | 85% of 30, 70% of 20 | tile 100% / 90.0%, top 100% / 90.0%; survivors argued or proved equivalent | same runs ([record](runs/mutant_survivors.rst)) |
| Tile outline | at most 21,500 um2 (goal) | die 128.736 x 166.860 um = 21,481 um2 | dd33267, tile `signoff run --record` (goals) |
| Top outline | at most 225,000 um2 (goal), channels at most 10 um | die 555.744 x 403.920 um = 224,476 um2, channels 9.552 um | 54da72d, top `signoff run --record` (goals) |
| Tile setup, func | WNS at least 0 | +131.8 ps SS, +232.9 ps TT, +281.3 ps FF, TNS 0 | dd33267, tile `signoff run --record` |
| Tile hold | at least 0 | +6.8 ps FF, +12.3 ps TT, +9.5 ps SS | dd33267, tile `signoff run --record` |
| Top setup, func | WNS at least 0 | +7.9 ps SS, +171.0 ps TT, +255.4 ps FF, TNS 0; shift +536.2 ps SS | 54da72d, top `signoff run --record` |
| Top hold | at least 0, kept at +5.0 ps at FF | +2.1 ps FF, +12.7 ps TT, +15.4 ps SS, both modes (below +5.0) | 54da72d, top `signoff run --record` |
| Flat timing, all tiles and top | setup and hold at least 0, tile pins within the views' 120 ps | PASS: setup +7.9 ps SS, hold +0.0 ps FF (across a tile boundary), worst tile-pin slew 110.7 ps SS | `make flat-timing` on the final layouts ([record](runs/own_checks.rst)) |
| Clock slew | 60 ps at TT | tile 26.1 ps; top 63.3 ps at one register (open) | sign-off runs above (clocks) |
| Port skew | 50 ps | tile 17.6 ps; top 22.4 ps SS, 18.2 ps TT, 19.9 ps FF | sign-off runs above (clocks) |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.58% VDD, 0.62% VSS; top 1.02% VDD, 1.00% VSS | sign-off runs above (ir) |
| Power | estimate | tile 37.50 mW; array 309.32 mW | sign-off runs above (power, workload at TT) |
| SLVT share | at most 32% of cells | tile 25.0%, top 12.5%, array 23.5%; 14 of 14 layout targets pass | `make check-targets` on the final layouts |
| Routing and DRC | no violation | tile 0, deck clean (258 rules); top 0 router violations, routing, LVS and the DRC deck (258 rules) pass | sign-off runs above |
| Exceptions | each with a reason, none inside one clock | tile 4 case analyses, top 10 path exceptions and 5 case analyses, 0 endpoints inside one clock | `make exceptions` ([record](runs/exceptions.rst)) |
| Repeatable build | equal results from clean folders | two clean tile builds gave equal databases, netlists and views; a clean checkout rebuilt the tile and the top to equal databases | 9f67b35, `make -f flow/flow.mk views` twice ([record](runs/repeatability.rst)); 54da72d, `make signoff` from a clean checkout ([record](runs/clean_build.rst)) |
| Sign-off verdict | SIGNOFF PASS at both levels | tile SIGNOFF PASS (28 checks, and 28 under `--release` in the clean build); top SIGNOFF FAIL on clocks alone (one clock pin's slew), 28 checks pass, the same under `--release` in the clean build | tile dd33267; top 54da72d; clean build b076d08 |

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
| `make mutant-proofs` | SymbiYosys proofs that the top's surviving mutants 94 and 102 change no output of their modules, each followed by a control mutant that must give a counterexample. |
| `make check-targets` | The targets that the sign-off command does not measure: SLVT share, utilization, tile aspect, channel widths and the clock arrival at the port registers. |

Every stage writes its database under `build/` and runs again only when the content of its inputs changes.

## Closed and open

The tile gives SIGNOFF PASS, under the release bars as well. The top's sign-off fails on one clock pin's slew, and every other check passes, port skew among them. The project's own checks pass on the same layouts (see the table). The pass-by-pass history of both levels is in [runs/history.rst](runs/history.rst), and every run in [runs/runs.rst](runs/runs.rst).

Closed on the final layouts:

- Top port skew: the clock-tree stage now times each new leaf on several feed nets and keeps the one that leaves the narrowest spread at both corners, and the spread fell from 53.4 to 22.4 ps at SS ([record](runs/array_sixth_pass.rst)).
- The tile's views limit every input to 120 ps and time its setup and hold over the input slew. The top's repair keeps the spine's nets into the tiles within it, and flat timing of the array with all eight routed tiles passes in both modes at SS and FF (worst tile-pin slew 110.7 ps).
- Both levels meet their outline goals.
- A clean checkout with an empty home folder rebuilds both levels to databases equal to the signed-off ones, and two clean builds of the tile give equal databases, netlists and views ([record](runs/clean_build.rst), [record](runs/repeatability.rst)).
- Every exception of both levels and modes is listed with its endpoints, and none lies inside one clock domain ([record](runs/exceptions.rst)).
- The readout latency is 6 cycles with spread 0 on the routed netlists. The surviving mutants are caught, proved equivalent by `make mutant-proofs` or argued equivalent, and the four-state check judges the result port ([record](runs/mutant_survivors.rst)).
- The array's timing models no longer count the output load twice, and their clock-to-output agrees with flat timing within 6.3 ps at SS on the fifth pass's layout ([record](runs/handoff.rst)).

Open, each with its figure in `signoff/pending` or in the records:

- Top clock-pin slew 63.3 ps at TT against 60 ps at `u_crossbar/g_tile[3].u_valid/q`, 68 um of leaf wire from its buffer. The stages split leaves only over 70 ps at SS, which a wire-dominated edge passes, and the fix needs a rebuild of the top from the scan stage ([record](runs/array_sixth_pass.rst)).
- An ECO that adds cells to the routed top does not route in reasonable time: the detailed router reported about 1,900 violations over the whole die for 2 changed nets as for 78.
- Top hold at FF is +2.1 ps (flat timing +0.0 ps across a tile boundary) and setup at SS +7.9 ps, below the margins of the earlier passes.
- The array's models are off by up to 12.0 ps at the scan inputs that feed the tiles (29 read-backs pass, the comparison fails), because the tile's views take an ideal clock edge and count their own output load twice ([record](runs/handoff.rst)).
- Release 1.0 is not marked: the top's release run from the clean checkout gave SIGNOFF FAIL on the clock-pin slew alone, and its record check matched every recorded figure ([record](runs/clean_build.rst)).
- The top's views stage now writes the typical corner, a change to `flow/corr_array/Makefile`, which is an input of the top's synthesis stage. A build that started before that change reruns the top from synthesis once.

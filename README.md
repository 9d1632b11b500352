# Bayonne correlator array

`corr_array` is the recirculating lag-correlator array of an FXF radio-telescope correlator: eight hardened `corr_tile` baseline tiles around a spine of top logic, on ASAP7 at 1.0 GHz. Each tile stores 4,096-sample segments of two sub-band streams, replays them in up to eight passes of 96 lags, and folds the lag sums into 32-bit banks that are read out on a 128-bit result port. The top deskews 16 lanes, routes any lane to any tile input, schedules the passes and holds the AHB-Lite registers. The design is described in [doc/plan.rst](doc/plan.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the hand-off in [doc/integration.rst](doc/integration.rst).

![Routed array](runs/corr_array_routed.png)

The tile is signed off (SIGNOFF PASS, also under the release bars). The top's whole sign-off on the seventh pass's layout passes clock slew (44.1 ps at TT) and port skew at every corner, and fails on hold at FF (-16.2 ps at 7 endpoints) and on the slew of two scan-enable pins (408 ps), both at two clock-gate clones that the tree builder made and that the flow's own timing could not see; both stand in `signoff/pending` with their cause, and the fix in the clock-tree stage is judged at global route but not yet routed or signed off. A clean checkout rebuilds both levels to equal databases. The RTL and its testbench are complete and the RTL is frozen.

## Targets and results

Every figure names its run. Figures that involve the memories rest on their typical-only views and are estimates. The tile was built with the flow of commit 9f67b35 and the top with the flow of commit 4928662 ([record](runs/array_seventh_pass.rst)); at 54da72d a clean checkout rebuilt both to equal databases ([record](runs/clean_build.rst)). Sign-off figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Commit and run |
| --- | --- | --- | --- |
| Pass gap | at most 62 cycles | 10 cycles | dd33267, bench `test=workload` in the tile's `signoff run --record` |
| Readout latency | at most 8 cycles, the same for every tile | 6 cycles, spread 0 in RTL and on the routed netlists | dd33267, tile `signoff run --record`; `make latency-gatesim` on the final netlists ([record](runs/latency_gatesim.rst)) |
| Coverage | 90% lines and branches | tile 98.8% / 98.7%, top 99.6% / 98.0% | tile dd33267, top 4928662, `signoff run --record` |
| Mutants caught | 85% of 30, 70% of 20 | tile 100% / 90.0%, top 100% / 90.0%; survivors argued or proved equivalent | same runs ([record](runs/mutant_survivors.rst)) |
| Tile outline | at most 21,500 um2 (goal) | die 128.736 x 166.860 um = 21,481 um2 | dd33267, tile `signoff run --record` (goals) |
| Top outline | at most 225,000 um2 (goal), channels at most 10 um | die 555.744 x 403.920 um = 224,476 um2, channels 9.552 um | 4928662, top `signoff run --record` (goals) |
| Tile setup, func | WNS at least 0 | +131.8 ps SS, +232.9 ps TT, +281.3 ps FF, TNS 0 | dd33267, tile `signoff run --record` |
| Tile hold | at least 0 | +6.8 ps FF, +12.3 ps TT, +9.5 ps SS | dd33267, tile `signoff run --record` |
| Top setup, func | WNS at least 0 | +5.4 ps SS, +184.2 ps TT, +270.2 ps FF, TNS 0; shift +608.9 ps SS | 4928662, top `signoff run --record` |
| Top hold | at least 0, kept at +5.0 ps at FF | **-16.2 ps FF** at 7 endpoints behind two clock-gate clones (open), +2.4 ps TT, +19.4 ps SS, both modes | 4928662, top `signoff run --record` |
| Flat timing, all tiles and top | setup and hold at least 0, tile pins within the views' 120 ps | FAIL: setup +5.4 ps SS; hold -16.2 ps FF (the clone path) and -3.5 ps across a tile boundary; worst tile-pin slew 84.3 ps SS | 4928662, `make flat-timing` on the final layouts ([record](runs/array_seventh_pass.rst)) |
| Clock slew | 60 ps at TT | tile 26.1 ps; top 44.1 ps | sign-off runs above (clocks) |
| Port skew | 50 ps | tile 17.6 ps; top 38.8 ps SS, 32.3 ps TT, 31.6 ps FF | sign-off runs above (clocks) |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.58% VDD, 0.62% VSS; top 1.02% VDD, 1.00% VSS | sign-off runs above (ir) |
| Signal slew | Liberty limits | tile pass; top **2 SE pins at 408 ps** against 320 ps at the clock-gate clones (open) | sign-off runs above (electrical) |
| Power | estimate | tile 37.50 mW; array 309.40 mW | sign-off runs above (power, workload at TT) |
| SLVT share | at most 32% of cells | tile 25.0%, top 12.6%, array 23.5%; 14 of 14 layout targets pass | 4928662, `make check-targets` on the final layouts |
| Routing and DRC | no violation | tile 0, deck clean (258 rules); top 0 router violations, routing, LVS and the DRC deck (258 rules) pass | sign-off runs above |
| Exceptions | each with a reason, none inside one clock | tile 4 case analyses, top 10 path exceptions and 5 case analyses, 0 endpoints inside one clock | `make exceptions` ([record](runs/exceptions.rst)) |
| Repeatable build | equal results from clean folders | two clean tile builds gave equal databases, netlists and views; a clean checkout rebuilt the tile and the top to equal databases | 9f67b35, `make -f flow/flow.mk views` twice ([record](runs/repeatability.rst)); 54da72d, `make signoff` from a clean checkout ([record](runs/clean_build.rst)) |
| Sign-off verdict | SIGNOFF PASS at both levels | tile SIGNOFF PASS (28 checks, and 28 under `--release` in the clean build); top SIGNOFF FAIL on slack and electrical at the clock-gate clones (and on the stale pending row of clock slew, since removed), 25 checks pass | tile dd33267 (clean build b076d08); top 4928662 |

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

The tile gives SIGNOFF PASS, under the release bars as well. The top's sign-off on the seventh pass fails on hold and signal slew at two clock-gate clones, and every other check passes, clock slew and port skew among them. The pass-by-pass history of both levels is in [runs/history.rst](runs/history.rst), and every run in [runs/runs.rst](runs/runs.rst).

Closed on the final layouts:

- Top clock-pin slew: the clock-tree and global-route stages split leaves over 58 ps at SS (was 70 ps), and the worst register clock pin is 44.1 ps at TT (63.3 ps on the sixth pass) ([record](runs/array_seventh_pass.rst)).
- Top port skew: each new leaf for late port registers is timed on several feed nets and judged by the excess over the tolerance; 38.8 ps at SS against 50 ps.
- The tile's views take the clock edge of the array's tree and no longer count their output load twice, and the array's models agree with flat timing within 4.0 ps at SS at every port (31 read-backs pass).
- The tile's views limit every input to 120 ps and time setup and hold over the input slew; the tile pins stay within 84.3 ps in flat timing.
- Both levels meet their outline goals.
- A clean checkout with an empty home folder rebuilt both levels at 54da72d to databases equal to the working build, and two clean builds of the tile give equal databases, netlists and views ([record](runs/clean_build.rst), [record](runs/repeatability.rst)).
- Every exception of both levels and modes is listed with its endpoints, and none lies inside one clock domain ([record](runs/exceptions.rst)).
- The readout latency is 6 cycles with spread 0 on the routed netlists. The surviving mutants are caught, proved equivalent by `make mutant-proofs` or argued equivalent, and the four-state check judges the result port ([record](runs/mutant_survivors.rst)).

Open, each with its figure in `signoff/pending` or in the records:

- Top hold at FF: -16.2 ps at 7 endpoints in both modes, behind two clones of the crossbar's sample-clock gates that the tree builder made. Their names hold a '/' outside any module, so the flow's own reading of the extracted parasitics dropped their nets (warnings STA-1648 and STA-1650) and the ECO stage read hold +3.6 ps. Flat timing agrees with the sign-off (-16.2 ps, and -3.5 ps across a tile boundary).
- Top signal slew: the clones' SE pins see 408 ps at SS against 320 ps on the scan-enable net, which case analysis holds in both modes, so no stage after placement measured it.
- The fix (`flow/corr_array/cts.tcl`) renames the clones so that the extracted parasitics read back onto them, and repairs slew once more with the scan-enable case analysis lifted. On the global routes of a rebuild from the clock-tree stage it gave setup +0.1 ps and hold +14.0 ps with no overflow; its detailed route and sign-off have not been run ([record](runs/array_seventh_pass.rst)). A merge of the clones back into their originals was tried first and left 765 ps of slew at the original gates.
- An ECO that adds cells to the routed top does not route in reasonable time: the detailed router works over the whole die (about 1,900 violations after its first pass for 2 changed nets as for 78).
- Margins below the earlier passes: setup at SS +5.4 ps, port skew at SS 38.8 ps (37.2 ps kept before), IR drop 1.023% (1.02%); the wire length grew by 9% with the new placement, cause not looked at.
- Release 1.0 is not marked: the top is not signed off, and no release run or clean-checkout `make signoff` was made on this layout.

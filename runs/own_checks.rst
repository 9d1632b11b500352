Own checks
==========

These are the project's own short checks of what the sign-off command does not cover. Each was seen to fail once on the bad input kept in ``tests/cases``.

On the RTL of commit 6f03821, ``make four-state`` passes (58 outputs, none unknown) and ``make mutant-proofs`` passes 4 of 4 (mutants 94 and 110, see :doc:`mutant_survivors`). On the ninth pass's layout (RTL and flow of 6f03821), run under ``env -i`` with an empty home folder, ``make flat-timing`` passes in both modes: setup +11.4 ps at SS (+15.3 ps across a tile boundary, +187.7 ps inside the tiles), hold +5.1 ps at FF in the top, +7.3 ps across a tile boundary and +6.8 ps inside the tiles, tile-pin slew at most 89.7 ps at SS over 952 pins. ``make scan-shift`` passes (10 and 48 chains), ``make latency-gatesim`` passes (6 cycles, spread 0), ``make exceptions`` passes (no exception inside one clock) and ``make check-targets`` passes 14 of 14 (top clock balance against the tiles -29.2 ps against 30 ps). ``make handoff-check`` FAILS 1 of 31 items: at FF the array's fast model gives the 40 scan outputs that end a chain inside a tile up to 12.3 ps earlier than flat timing's latest arrival, since it is written with the tiles' fast views, which carry the tiles' earliest clock-to-output; at SS every port agrees within 4.0 ps (see :doc:`array_ninth_pass`).

On the eighth pass's layout, built from synthesis in a clean checkout of commit bc67318 on a new machine (tile flow of 9f67b35, top flow of a4d53c7) and checked there with ``env -i`` and an empty home folder, ``make flat-timing`` FAILS on hold at FF by 0.2 ps in both modes, across a tile boundary from ``u_tile6/cmd_done`` into ``u_scheduler/g_tile[6].u_tile_scheduler/done_q``, where the top's sign-off reads +8.1 ps with the tile's fast view; setup at SS is +9.6 ps and the tile pins' slew at most 87.7 ps. Scan shift (10 and 48 chains), four-state, exceptions, ``make check-targets`` (14 of 14), ``make latency-gatesim`` (6 cycles, spread 0) and ``make mutant-proofs`` (4 of 4) pass, and ``make handoff-check`` passes 31 read-backs with the models within 4.0 ps of flat timing (see :doc:`array_eighth_pass`).

On the seventh pass's layout (top flow of commit 4928662, tile as below), run from commit 4928662 with ``env -i`` and an empty home folder, ``make flat-timing`` FAILS: hold at FF is -16.2 ps in both modes at ``u_crossbar/g_tile[4].prompt[2]`` behind a clock-gate clone that the tree builder made, and -3.5 ps across a tile boundary; setup at SS is +5.4 ps and the tile pins' slew at most 84.3 ps. Scan shift (48 and 10 chains), four-state, exceptions, ``make check-targets`` (14 of 14), ``make latency-gatesim`` (6 cycles, spread 0) and ``make mutant-proofs`` (4 of 4) pass, and ``make handoff-check`` passes 31 read-backs with the models within 4.0 ps of flat timing (see :doc:`array_seventh_pass`).

On the final layouts (tile flow of commit 9f67b35, top flow of commit 54da72d), run from commit 54da72d:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - ``make flat-timing``
     - PASS. Setup +7.9 ps at SS (in the top; +60.5 ps across a tile boundary, +187.7 ps inside the tiles), hold +0.0 ps at FF (across a tile boundary, ``scan_in[0]`` into ``u_tile0``; +2.1 ps in the top, +6.8 ps inside the tiles), both modes. Worst slew at a tile input 110.7 ps at SS and 106.3 ps at FF against the views' 120 ps, over 952 pins, 16 held constant.
   * - ``make scan-shift``
     - PASS, tile 10 chains of 635, array 48 chains (40 of 1,270, six of 1,171 or 1,172, two of 706 and 707), 59,243 scan flops on the traced chains
   * - ``make check-targets``
     - PASS, 14 of 14. SLVT tile 25.0%, top 12.5%, array 23.5%; spine utilization 25.1%; clock balance against the tiles -18.0 ps. Passed again in a shell with only ``HOME`` and ``PATH`` set, after its make file was given the flow's folder (it had failed there on ``::env(FLOW_HOME)``)
   * - ``make exceptions``
     - PASS, no exception inside one clock (:doc:`exceptions`): the tile 2 case analyses a mode, the top 6 path exceptions and 2 case analyses in the functional mode, 4 and 3 in the shift mode
   * - ``make latency-gatesim``
     - PASS, readout latency 6 cycles, spread 0, 7,999 cycles, zero delay (:doc:`latency_gatesim`)
   * - ``make four-state``
     - PASS, 58 outputs checked, none unknown after reset, and the result port known in every word of the dump
   * - ``make mutant-proofs``
     - PASS, 4 of 4: mutants 94 and 102 proved equivalent, and both controls end in a counterexample, in 386 s (:doc:`mutant_survivors`)

On the fifth pass's layouts (top flow of commit 34c7bfc with the ECO stage of commit 8041c80) flat timing passed with setup +8.7 ps at SS and hold +0.6 ps at FF, both across a tile boundary, and a worst tile-pin slew of 95.9 ps, and the other checks passed as above.

The rows below record the earlier runs.

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 20

   * - Check
     - Run
     - Result
     - Bad input
   * - Four-state reset (``make four-state``)
     - Icarus on the array's RTL as elaborated by ``read_slang``, commit 8cf62ab, and again at d482bc3
     - 58 outputs checked, none unknown after reset, about 20 s; the same at d482bc3
     - ``xstate_floating_request.args``: 2 outputs unknown, FAIL
   * - Four-state reset with one dump read out (``make four-state``)
     - As above, with a dump of tile 0 (``R`` = 1, one segment of lane 0) requested and read after the idle run, at commit d258179
     - PASS, 58 outputs checked, none unknown; ``res_data``, ``res_tile`` and ``res_last`` known in all 26 words of the dump; about 30 s
     - ``xstate_unknown_samples.args``: ``res_data`` unknown in 25 of 26 words, FAIL
   * - Scan shift, array (``make scan-shift``)
     - Trace and Verilator shift of the routed ``build/corr_array/final.v`` with the tile's ``final.v`` in all eight tiles
     - 48 chains: 40 of 1,270 through the tiles, six of 1,171 or 1,172 and two of 706 and 707 on the top's own flops, every length and all 257 bits of each chain right
     - as for the tile
   * - Scan shift, array, third pass (``scripts/scan_shift.sh --level array``)
     - Trace and Verilator shift of the netlist written from the third pass's global-route database (``route_global.odb``, flow of 6eb06cf) with the tile's ``final.v`` of 6eb06cf in all eight tiles. Detailed routing and the ECO stage's threshold swaps do not change the netlist's connections
     - PASS, 48 chains: 40 of 1,270 through the tiles, six of 1,171 or 1,172 and two of 706 and 707 on the top's own flops, every length, inversion and all 257 payload bits of each chain right; capture changed 346 of 706 and 327 of 707 bits of the two ``hclk`` chains. Built in 408 s, simulated in 2 s
     - as for the tile
   * - Scan shift, array, third pass routed (``make scan-shift``)
     - Trace and Verilator shift of the third pass's routed ``final.v`` (flow of 1ccc607, after the ECO swaps) with the tile's ``final.v`` of 6eb06cf in all eight tiles
     - PASS, 48 chains, the same lengths and inversions as on the global-route netlist, 0 of 257 payload bits wrong on every chain; capture changed 327 of 707 bits of chain 47. Built in 426 s, simulated in 2 s; the tile's 10 chains pass as well
     - as for the tile
   * - Scan shift, array, fourth pass routed (``make scan-shift``)
     - Trace and Verilator shift of the fourth pass's routed ``final.v`` (flow of 7e3f234, after the ECO swaps) with the tile's ``final.v`` rebuilt at 7e3f234 in all eight tiles, and again on the top rebuilt from its clock-tree stage (flow of 7435142)
     - PASS on both: the tile's 10 chains and the array's 48 chains (59,243 scan flops on the traced chains) match their lists and shift
     - as above
   * - Scan shift, tile (``make scan-shift``)
     - Trace and Verilator shift of ``build/corr_tile/final.v``, commit 42f82b9, and of the tile rebuilt at 6eb06cf (``--level tile``)
     - 10 chains of 635 flops, every length and all 257 bits of each chain right, inversion 1 on each chain; the same on the rebuilt tile, whose capture changed 342 of 635 bits of chain 9
     - ``scan_tile_dropped_flop.txt``: chain 3 measured 635 against 634 listed, FAIL
   * - Flat timing (``make flat-timing``)
     - OpenSTA with both routed netlists and their SPEFs, each mode at the slow and fast corners, commit 83ebaa0 layout
     - FAIL: func setup -44.4 ps at slow (``res_ready``), hold -10.6 ps at fast; inside the tiles setup +195.3 ps and hold +5.4 ps; across the tile boundary setup +52.4 ps and hold -7.2 ps. The shift mode leaves 59,719 endpoints unconstrained once the test controls are freed, which the script counts as a fail
     - ``flat_clk_500ps.sdc``: setup inside a tile from +190.8 to -309.2 ps
   * - Flat timing, second pass (``make flat-timing``)
     - The same on the second pass's routed top (flow of 21bbdad), after the script was changed to keep the shift mode's test controls held, to set the clock gates' enables free (``set_logic_dc``) and to count the port budgets from the top's own registers (mean 696.5 ps at the slow corner)
     - FAIL, four findings: hold -15.3 ps at the slow corner and -23.7 ps at the fast corner, across the tile boundary (-20.6 ps at the fast corner on the top's own paths, as in its sign-off), setup +20.7 ps at the slow corner; no endpoint unconstrained, and all 476 clock gates open in shift. The summary was read in the session that ran it; the build folder holding it was lost with its machine
     - ``flat_shift_scan_en_free.sdc``: shift mode with ``scan_en`` left free, FAIL
   * - Flat timing, third pass (``make flat-timing``)
     - The same on the third pass's routed top after its ECO swaps (commit 1ccc607 flow, ``final.odb`` of 05:47 and its SPEF), with the tile of 6eb06cf in all eight tiles; about 28 minutes beside a sign-off run
     - FAIL, three findings: func setup -33.5 ps at the slow corner (TNS -39.6 ps, 2 endpoints, both across the tile boundary), hold -1.8 ps at the fast corner in both modes (the top's own 2 endpoints that its sign-off also finds). Across the boundary, hold is +27.8 ps slow and +4.1 ps fast, and inside the tiles setup +181.6 ps and hold +6.7 ps. No driver without parasitics, no endpoint unconstrained, no register without a clock edge. See the note below the table
     - as above
   * - Flat timing, fourth pass (``make flat-timing``)
     - The fourth pass's routed top after its ECO swaps (flow of 7e3f234, ``final.odb`` of 16:02 and its SPEF) with the tile rebuilt at 7e3f234 (``final.v`` of 13:24) in all eight tiles; run beside the sign-off's timing group
     - FAIL, one finding: hold -0.9 ps at the fast corner in both modes (TNS -0.9 ps, 1 endpoint) across the tile boundary, ``u_crossbar/g_tile[0].delayed[0]`` to ``u_tile0/smp_delayed_q[0]``; the top's own timing on the tiles' views reads the top at +10.1 ps. Setup passes at +2.2 ps at the slow corner (``u_readout/rd_valid[0]`` to ``u_tile0/rd_valid_q``), the worst path again from the top into a tile, where the top's own timing reads +16.2 ps. Inside the tiles setup +191.3 ps and hold +6.5 ps, as in the tile's own sign-off. No driver without parasitics, no endpoint unconstrained, no register without a clock edge
     - as above
   * - Flat timing, fourth pass rebuilt (``make flat-timing``)
     - The top rebuilt from its clock-tree stage with slow leaves split by place (flow of 7435142, ``final.odb`` of 18:14 and its SPEF), with the tile rebuilt at 7e3f234 in all eight tiles; run beside the whole sign-off run
     - FAIL, one finding: setup -0.3 ps at the slow corner in the functional mode (TNS -0.3 ps, 1 endpoint) from ``scan_in[31]`` to a scan input of ``u_tile3``, across the tile boundary; the top's own paths read +9.6 ps, as in its sign-off. Hold passes at +5.0 ps at the fast corner in both modes, across the boundary and in the top; inside the tiles setup +191.3 ps and hold +6.5 ps
     - as above
   * - Layout targets (``make check-targets``)
     - Tile on ``final.odb`` with its SPEF, top on ``cts.odb`` with placement parasitics (a development run, as the top's final layout was not written), commit ee12920
     - Tile: all 6 pass (SLVT 24.9%, utilization 59.3%, aspect 1.301, 271 of 271 ports on the spine edge, clock spread 14.8 ps slow and 12.1 ps fast at 248 port registers). Top on ``cts.odb``: 7 of 8 pass, and the clock balance fails at 35.7 ps. Top on the routed ``final.odb`` with its SPEF: 7 of 8 pass (SLVT 12.8% own and 23.5% with the tiles, spine 23.0%, channels 9.552 um, tiles and orientations). The clock balance fails: the tiles of column 3 see their port registers 61.8 ps after the top's registers that face them, against a bound of 30 ps, because the trunk's columns drifted apart in routing (column 0 at 430 ps and column 3 at 475 ps at the slow corner)
     - ``targets_wide_channel.tcl``: channel 13.6 um and SLVT 40.0%, FAIL
   * - Layout targets, third pass (``TARGETS_TOP_STAGE=cts make check-targets``)
     - Tile of commit 6eb06cf on ``final.odb`` with its SPEF; top of the third pass (H-tree trunk) on ``cts.odb`` with placement parasitics, a development run, since its detailed route was still running
     - 14 of 14 pass. Tile: SLVT 25.0%, utilization 59.2%, aspect 1.301, 271 of 271 ports on the spine edge, clock spread 12.4 ps slow and 11.5 ps fast at 248 port registers. Top: SLVT 13.0% own and 23.6% with the tiles, spine 24.4%, channels 9.552 um; clock balance within -13.6 ps slow and -4.3 ps fast at every tile (bound 30 ps), the eight clk pins within 0.4 ps of each other. Not yet measured on the routed top
     - as above
   * - Layout targets, third pass routed (``make check-targets``)
     - Tile of 6eb06cf on ``final.odb`` with its SPEF; the third pass's routed top after its ECO swaps (flow of 1ccc607) on ``final.odb`` with its SPEF
     - PASS, 14 of 14. Top: SLVT 13.1% own (7,179 of 54,893 cells) and 23.6% with the tiles, spine rows 24.6%, channels 9.552 um; clock balance within -26.1 ps at every tile (tiles 1 and 5, slow and fast), against -2.3 ps at column 3. The trunk's columns came out 23.6 ps apart at the slow corner in the extracted layout (clk pins 405.3 to 428.9 ps), against 7.7 ps on the global routes after balancing
     - as above
   * - Layout targets, fourth pass routed (``make check-targets``)
     - Tile rebuilt at 7e3f234 on ``final.odb`` with its SPEF; the fourth pass's routed top after its ECO swaps (flow of 7e3f234) on ``final.odb`` with its SPEF
     - PASS, 14 of 14. Tile: SLVT 25.0%, utilization 59.2%, aspect 1.301, clock spread 13.5 ps slow and 11.6 ps fast at 248 port registers. Top: SLVT 13.1% own (7,116 of 54,414 cells) and 23.6% with the tiles (110,396 of 467,142), spine rows 24.5%, channels 9.552 um; clock balance within -20.6 ps at every tile (bound 30 ps)
     - as above
   * - Layout targets, fourth pass rebuilt (``make check-targets``)
     - Tile rebuilt at 7e3f234; the top rebuilt from its clock-tree stage with slow leaves split by place (flow of 7435142) on ``final.odb`` with its SPEF
     - PASS, 14 of 14. Top: SLVT 13.1% own (7,122 of 54,382 cells) and 23.6% with the tiles (110,402 of 467,110), spine rows 24.5%, channels 9.552 um; clock balance within -16.0 ps at every tile (bound 30 ps)
     - as above
   * - Mutant proofs (``make mutant-proofs``)
     - SymbiYosys on the RTL of commit f84d66f, top mutants 94 and 102 each with its control
     - PASS, 4 of 4 in 230 s: both proofs equivalent, the controls give counterexamples in steps 9 and 11 (:doc:`mutant_survivors`)
     - ``top94_control.patch`` and ``top102_control.patch`` as the mutants: proof FAIL on a counterexample

The two setup misses of the third pass run from the top into a tile: ``u_readout/rd_valid[1]`` to ``u_tile1/rd_valid_q`` (-33.5 ps) and ``scan_in[31]`` to a scan input in ``u_tile3`` (-6.1 ps). In each, a BUFx2 or BUFx3 of the top drives about 48 fF of spine wire to the tile's pin, and the tile's first cell, a hold buffer, then reads 376 to 401 ps from the driver's output to its own, slow edge included. The tile's net behind the pin is short (0.19 fF, 190 ohm in its SPEF). The tile's Liberty views give each input a scalar setup and hold constraint (``rd_valid``: setup -136.6 ps rising at the slow corner), which does not follow the slew at the pin, so the top's own timing on the views reads these paths about 43 ps better than flat timing does, and its sign-off passes setup (+10.1 ps). A slew limit at the tiles' input pins in the top's repair, or views whose constraints follow the input slew, would close that gap. Neither was tried.

Icarus cannot compile three constructs of the RTL (an unpacked array parameter in the rotator, and part-selects across packed two-dimensional arrays), so the four-state run simulates the word-level netlist that Yosys elaborates from the RTL, in which every conditional is a multiplexer. Unknowns therefore spread somewhat further than in a plain RTL simulation.

After the idle run the bench enables lane 0 and tile 0, aligns, feeds 4,160 samples, waits for ``res_pending[0]`` and requests the dump. ``res_data``, ``res_tile`` and ``res_last`` are judged in every cycle in which ``res_valid`` is high, and the script fails if that never happens. The bench also requires 26 words with ``res_last`` on the last and ``res_tile`` at 0.

The readout's two context ``passes`` registers are not reset, and the first word issued after a request (``from_request``) takes its successor from ``context_passes`` of the slot that is being written in the same cycle. ``issue_tile`` has a bypass for that cycle, ``issue_passes`` has none. Word 0 is followed by word 1 for every ``R``, so in silicon and in two-state simulation the old value is never used, but the netlist carries the unknown into ``issue_kind`` and ``issue_address`` and from there to ``rd_valid``, ``res_valid`` and ``res_req_ready``, which then stay unknown. The bench therefore sets both registers to 0 once the core reset has ended. ``xstate_readout_context_unknown.args`` leaves them unknown and reproduces the failure (4 outputs unknown, 2 words returned). A bypass of ``request_info[12:11]`` in that cycle, or a reset of the two registers, would remove the need for the bench to set them. The RTL is frozen, so neither has been made.

The scan shift is a zero-delay, two-state simulation, so open links are found by the netlist trace rather than by the shift. It checks capture only by requiring each chain to change at least one bit after one capture edge.

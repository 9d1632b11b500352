Ninth pass: fabric reset, deskew window and hresetn budget
===========================================================

Three faults of the array were found at its ports and in its constraints after release 1.0. All three change the top's RTL or constraints, so the ninth pass rebuilds the top from synthesis with them, together with the tile's corrected fast view of commit e2004fe (see :doc:`array_eighth_pass`). The machine had been replaced again and every build folder was empty, so the tile was rebuilt from synthesis too.

Causes and repairs
------------------

**Fabric reset after a COPY.** A fabric reset in the ``hclk`` cycle after a COPY's data phase left the register file and the core holding zeros: ``LANE_ENABLE`` 0x0000 and every ``TILE_CONFIG`` 0 after the reload, with ``COMMIT`` at CORE_READY. The reset cleared the staged settings and ``copy_req`` on the same edge as it dropped ``fabric_alive``, and the core saw both through synchronizers of equal length, so the copy request raised one edge earlier reached the core while ``fabric_up`` still showed the fabric up. The core then took the bundle that was being cleared, and the reload copied the zeros back. In silicon each bit could have been old, zero or metastable. The register file now drops ``copy_req`` and ``fabric_alive`` at once but holds the staged settings until the core's view of ``fabric_alive``, returned through ``u_regfile/u_fabric_up_seen_sync``, shows the reset. Only then is the file cleared, ``fabric_alive`` raised again and the reload started, and a copy starts only while the core sees the fabric up (commit 6f03821). The crossing declarations of the sign-off configuration were rewritten for the new circuit, and ``crossings`` passes on the placed top (6 of 6 items, a run on ``placed.odb`` with ``--only crossings``).

**Deskew window 14 and 15.** After an alignment at one sample a cycle every lane holds two samples, and the window fault of an empty lane came in stalled cycle W + 1. The healthy lanes reached 16 samples and overflowed in stalled cycle 15, before the window fault for W = 15 and with it for W = 14. An empty locked lane now also falls out in the first stalled cycle in which another locked lane's FIFO is full, and the strobe delivers in the cycle in which a lane falls out, with a blank from that lane, so no locked lane overflows at one sample a cycle.

**hresetn budget.** Both SDCs gave ``hresetn`` 0.5 ns, on the reason that it reached the core's synchronizers, which has not been true since commit 3b276a6. It now has the AHB-Lite 1.0 ns in both modes, and the locked limits give the functional entry.

.. list-table:: Bench runs of the new checks (``signoff run signoff/corr_array.toml --only lock,design,bench``)
   :header-rows: 1

   * - Check
     - RTL before the repair
     - RTL of 6f03821
   * - fabric reset in each ``hclk`` cycle from the COPY's data phase to five cycles after it, four ``hclk`` phases
     - FAIL, ``fabric reset in cycle 1 (2.65 ns, hclk 0.37 ns after clk): the file holds neither copy``
     - PASS, 24 resets: the copy is cancelled for a reset in cycle 0 and taken whole in cycles 1 to 5
   * - every window 0 to 15, lane 6 paused W - 1 to W + 3 cycles
     - FAIL, ``DESKEW_WINDOW 14, lane 6 paused 16 cycles: LANE_LOCK 0000, LANE_FAULT ffff``; at W = 15 ``LANE_FAULT ffbf`` and blanks in the healthy lanes' dumps
     - PASS, 77 cases

With the repairs the array's bench passes 16 of 16 items in 14.2 s of simulation, coverage is 99.6% of lines and 98.0% of branches, and the mutant check catches 30 of 30 and 18 of 20 (``--only lock,design,bench,coverage,mutants`` on 6f03821, details in :doc:`bench` and :doc:`mutant_survivors`). ``make test`` in a clean clone of 6f03821 with an empty home folder passed 8 of 8 checks.

Build
-----

Both levels were built from synthesis at commit 6f03821 under ``env -i`` with an empty home folder, the tile on 10 threads and the top on 12. This machine ran every stage about 2.4 times slower than the one of the eighth pass (the tile's route 3,491 s against 1,473 s), with about 10% of its time stolen by the host.

.. list-table:: Stages of this build
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - tile, synthesis to views
     - 95 minutes
     - route 3,491 s; fast view ``earliest clock-to-output read for 298 output edges, down to -11.9 ps from the latest``
   * - top synthesis, placement
     - 194 s, 839 s
     - setup +135.0 ps at SS after placement
   * - top clock tree
     - 1,120 s
     - port registers within 33.9 ps of their mean; setup -25.2 ps at SS, hold -45.9 ps at FF
   * - top global route
     - 1,299 s
     - no overflow; after repair setup +1.2 ps at SS, hold +14.4 ps at FF, 1,498 hold buffers; port registers within 55.8 ps of their mean
   * - top detailed route
     - 12,524 s (3 hours 29 minutes)
     - 0 violations after 7 passes: 21,254, 3,252, 2,191, 40, 4, 4 and 0, the first three passes in 51, 71 and 49 minutes; the eighth pass reached 0 after 7 passes in 4,854 s on the earlier machine. An earlier run of the stage on the same global routes gave the same counts for its first three passes and was stopped in its fourth
   * - top ECO
     - 3,239 s
     - on the extracted routed layout: setup +8.6 ps at SS and hold -12.2 ps at FF (TNS -56.7 ps) before repair, port registers -13.2 to +36.6 ps about their mean; 5 clock buffers swapped for their SLVT or RVT twins brought the spread to 24.0 ps; 2 cells to SLVT on setup, 113 cells and 9 capture registers to RVT on hold and the capture-clock step gave setup +12.5 ps at SS, hold +5.1 ps at FF, shift hold +10.4 ps; no cell added, no wire changed
   * - top final
     - 340 s
     - setup +12.5 ps at SS, hold +5.1 ps at FF on the final extraction; 834,945 cells, 8.6% SLVT

Two stage results differed from the eighth pass and were left to the later stages:

- The clock-tree stage's hold repair stopped after 27 buffers (``RSZ-0064``) with setup still negative at SS, where the eighth pass ended at +13.9 ps. The worst setup paths at that point were the new deskew strobe into the lane FIFOs' entry gates (-41.1 ps before the repair at global route) and ``res_ready`` into the readout (-25.2 ps). The repair at global route met both and then repaired hold to +14.4 ps.
- Two spine reset flops, ``g_tile_reset[0]`` and ``g_tile_reset[4]``, are clocked 55.8 ps after the mean of the port registers after the repair at global route (33.9 ps after the clock tree). That is over the specification's 50 ps. Both sit on a leaf that the clock-tree stage had made for late port registers, and the global-route stage then split that leaf for clock-pin slew, which put a BUFx12 in series before them (48.2 ps at SS on the global routes, read in an OpenROAD session on ``route_global.odb``, not committed). On the extracted routed layout the two flops read +36.6 ps about the mean, and the ECO stage's swaps of the clock buffers above the late and the early port registers brought the whole spread to 24.0 ps.

``hresetn`` meets its new budget in the stage's timing: the worst path from it, into the clock gates of the register file's phase registers, has +32.9 ps at SS after the repair at global route (an estimate before extraction; the sign-off figure is below).

Tile sign-off
-------------

``signoff run signoff/corr_tile.toml --record -j 4`` on the new tile ended ``SIGNOFF PASS corr_tile: 28 passed``. It wrote its 16 figures to ``runs/signoff.csv``, and they equal those of the eighth pass (``git diff`` of the file is empty). The databases were not compared with the release's, whose folder was lost with its machine.

Top sign-off
------------

``signoff run signoff/corr_array.toml --record -j 14 --out build/signoff/corr_array`` on this layout, under ``env -i`` with an empty home folder, ended ``SIGNOFF PASS corr_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``. It wrote its 17 figures to ``runs/signoff.csv``. The run took about 95 minutes on 14 jobs, the DRC deck 5,523 s of it.

.. list-table:: Top sign-off figures, eighth pass (release 1.0) against ninth
   :header-rows: 1

   * - Figure
     - Eighth pass (bc67318)
     - Ninth pass (6f03821)
   * - Setup WNS, func, SS / TT / FF
     - +10.9 / +184.7 / +272.1 ps
     - +11.4 / +180.6 / +263.1 ps
   * - Setup WNS, shift, SS
     - +605.8 ps
     - +537.5 ps
   * - Hold WNS, both modes, FF / TT / SS
     - +5.0 / +12.5 / +18.2 ps
     - +5.1 / +10.0 / +8.5 ps
   * - Recovery from ``hresetn``, func, SS
     - not recorded
     - +735.6 ps
   * - Signal slew
     - 0 pins over; worst 301.5 ps against 320 ps
     - 0 pins over; worst 301.6 ps against 320 ps at FF, 89.4 ps against the tile pins' 120 ps at SS
   * - Clock-pin slew, TT (limit 60 ps)
     - 44.0 ps
     - 53.3 ps, at ``u_regfile/data_word``
   * - Port skew of ``clk``, SS / TT / FF (limit 50 ps)
     - 37.2 / 34.5 / 33.6 ps
     - 33.4 / 26.3 / 30.6 ps
   * - Port skew of ``hclk``, SS (limit 100 ps)
     - 66.1 ps
     - 21.7 ps
   * - IR drop, VDD / VSS (limit 2%)
     - 1.023% / 0.997%
     - 1.023% / 0.997%
   * - Power at TT (estimate)
     - 309.39 mW
     - 309.49 mW
   * - Wire length
     - 887,123 um
     - 829,302 um
   * - Cells after synthesis, cell area
     - 37,584, 7,496.1 um2
     - 37,377, 7,432.3 um2
   * - Exceptions
     - 15 over 9,222 of 36,911 endpoints
     - 15 over 9,230 of 36,917 endpoints
   * - DRC deck, router, LVS
     - pass
     - pass: 258 rules on 460 of 2,296 windows, 0 router violations, 0 opens and 0 shorts

Every other check passes: bench (16 of 16 items), coverage, mutants, equivalence, crossings (6 of 6 on the routed layout), gate-level simulation, goals (die 224,476 um2, pass gap 10 cycles, readout latency 6 cycles with spread 0), grid, placement, macros, constraints and sdc. The clock-pin slew rose from 44.0 to 53.3 ps at TT, within the specification's 60 ps and the 53.7 ps kept as a margin before, at the register file's ``data_word`` register; its cause was not studied.

``hresetn`` at its AHB-Lite budget of 1.0 ns: sign-off times every path from it at that input delay in both modes, and none is among the worst setup paths (+11.4 ps at SS is ``res_ready``). Read alone in an OpenROAD session on ``final.odb`` with ``final.spef`` and the functional constraints (``report_checks -from hresetn``, not committed), the worst setup path from ``hresetn`` has +68.2 ps at SS, into the clock gate of ``u_regfile/g_tile[0].u_phase_gate`` (+32.9 ps at global route, before extraction); at FF its hold is +58.2 ps into ``clear_wait`` and its removal +27.7 ps.

Own checks on the new layout
----------------------------

``make -k flat-timing`` on the routed top with all eight tile netlists and their parasitics passes in both modes at both corners:

.. list-table:: Flat timing of the ninth pass's layout (ps; worst slack inside a tile, across a tile boundary and in the top only)
   :header-rows: 1

   * - Mode and corner
     - Setup: tile, boundary, top
     - Hold: tile, boundary, top
   * - func SS
     - +187.7, +15.3, +11.4
     - +32.9, +39.4, +8.5
   * - func FF
     - +457.7, +357.4, +263.1
     - +6.8, +7.3, +5.1
   * - shift SS
     - +9,167.7, +7,237.6, +537.5
     - +32.9, +39.4, +8.5
   * - shift FF
     - +9,437.7, +7,506.5, +798.1
     - +6.8, +7.3, +5.1

The worst setup path is ``res_ready`` into ``u_readout/rd_release[5]`` at SS, the worst hold path inside the lane FIFOs' scan chain at FF. Across a tile boundary hold is +7.3 ps at FF, where the eighth pass's layout read -0.2 ps (``u_tile6/cmd_done`` into the scheduler): the top is now built against the tile's fast view with the earliest clock-to-output. The tile pins stay within 89.7 ps of slew at SS and 78.8 ps at FF against the views' 120 ps, over 952 pins; no endpoint is unconstrained and no register misses a clock edge.

``make latency-gatesim`` passes on the new netlists: readout latency 6 cycles for every tile, spread 0, 7,999 cycles at zero delay. ``make exceptions`` passes: the tile has 2 case analyses in each mode, the top 6 path exceptions and 2 case analyses in the functional mode and 4 and 3 in the shift mode, with no endpoint inside one clock. ``make check-targets`` passes 14 of 14: SLVT 25.0% of the tile's cells, 12.4% of the top's and 23.5% over the array, spine utilization 24.8%, channels 9.552 um, the tile's port registers within 13.1 ps at SS, and the top's clock balance against each tile -29.2 ps against its 30 ps (-18.0 ps on the eighth pass).

``make scan-shift`` passes on the new netlists: the tile's 10 chains of 635 and the array's 48 chains trace as listed and shift 257 payload bits and a capture with no bit wrong. ``make four-state`` passes on the RTL of 6f03821, which is what it simulates (58 outputs, 394,163 samples, none unknown).

Hand-off views
--------------

``make handoff`` wrote the views of both levels from these layouts, and ``make handoff-check`` read them back: 30 of 31 items pass, and the comparison of the array's fast model with flat timing FAILS.

- At SS the array's model agrees with flat timing at every port: 1,242 arcs, setup within 4.0 ps, hold within 2.5 ps and clock-to-output within 2.6 ps, none beyond the check's 5 ps.
- At FF setup and hold agree within 2.1 and 1.2 ps, but 80 clock-to-output arcs differ by more than 5 ps, all of them ``scan_out[0]`` to ``scan_out[39]``: the model gives them up to 12.3 ps earlier than flat timing's latest arrival (``scan_out[15]`` fall, 619.0 against 631.2 ps). These are the 40 scan chains that end inside a tile. The array's fast model is written with the tiles' fast views, which now carry the tiles' earliest clock-to-output (lowered by up to 11.9 ps), while flat timing reads the tile netlists and takes the latest, which is what the comparison expects of a model. The outputs that the top's own registers launch agree. The model is early on those ports, which leaves hold at the chip pessimistic and setup at FF optimistic by up to 12.3 ps; setup at the chip is set by the slow model, which agrees.

The miss stays in as a failing check. The array's views stage does not lower its fast model as the tile's does, and the comparison expects the latest arrival at every port; bringing the two into line (the array's fast model at the earliest arrival, compared with flat timing's earliest) is not done.

Still open
----------

- ``make handoff-check``: the array's fast model against flat timing at the 40 scan outputs that tile chains drive, up to 12.3 ps (above).
- No release run and no clean-checkout rebuild have been made on this RTL. The stages through global routing were built in the session before the one that routed, in the same build folder, and kept by their stamps.
- The clock-pin slew of the top rose from 44.0 to 53.3 ps at TT (limit 60 ps), at the register file's ``data_word`` register; the cause was not studied. The top's clock balance against the tiles is -29.2 ps against the 30 ps that ``make check-targets`` allows (-18.0 ps on the eighth pass).
- The comment in ``flow/corr_array/global_route.tcl`` that judges the paths from ``hresetn`` apart, as a crossing, no longer describes the circuit. It only keeps those paths out of the stage's stop before detailed routing, and they had +32.9 ps there. It is left as it is, because editing the stage's script makes ``make`` build the top again from global routing, and the layout signed off here was built with it.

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

``make scan-shift`` passes on the new netlists: the tile's 10 chains of 635 and the array's 48 chains trace as listed and shift 257 payload bits and a capture with no bit wrong. ``make four-state`` passes on the RTL of 6f03821, which is what it simulates (58 outputs, 394,163 samples, none unknown).

Not yet run
-----------

When this was written the top's ``signoff run signoff/corr_array.toml --record`` on this layout was still running, and ``make latency-gatesim``, ``make exceptions``, ``make check-targets`` and the hand-off views had not been run on it. The comment in ``flow/corr_array/global_route.tcl`` that judges the paths from ``hresetn`` apart, as a crossing, no longer describes the circuit, and is left as it is while later stages of this build run, because editing it would restart the stage.

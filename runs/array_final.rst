Top placement, clock tree, routing and first sign-off
====================================================

The top was built from synthesis on the routed tile's views (``build/corr_tile/views``, tile route of commit 7fe0cb0), with the 60 um spine of commit d2fdfe1, the clock-tree fixes of commit 783b08f and the routing reserve of commit ad7f75d (``make -f flow/corr_array/Makefile route``, 4 threads).

Placement and clock tree
------------------------

.. code-block:: text

   floorplan: die 555.744 x 403.920 um, core 543.618 x 393.660 um
   floorplan: channel 9.552 um, spine 59.940 um (222 rows)
   place: slow corner WNS 108.9 ps, TNS 0.0 ps
   place: spine 32290.9 um2 of rows, 5914.3 um2 of cells, utilization 18.3%
   cts: balance step 2: 302 top port registers early 418.5 ps, late 784.2 ps
   cts: balance step 2: tile port registers early 257.8 + 185.1 ps, late 488.6 + 299.1 ps
   cts: balance step 2: top minus tile port registers -24.4 ps early, -3.5 ps late

The balance of the top's tree against the tiles had used only 23 of the top's port registers in the earlier runs, because it matched the database names of the kept hierarchy against timing names, which differ in their escaped brackets. With the registers matched by their database instances, 302 port registers were found. A trial on the early views also showed the balance alternating between the two sides, a BUFx4 of about 25 ps at a time against a tolerance of 10 ps, so that the insertion grew by a buffer on each side at every step. The balance now stops within half a buffer's delay. The offset that is left is 3.5 ps at the slow corner and 24.4 ps at the fast corner, where the top's tree (all LVT, and long wires) scales less than the tile's own.

Hold repair in the functional mode added 9,127 buffers, most of them on scan links and on the paths from the top's port registers into the tiles, which the fast corner's early offset makes shorter.

Global route
------------

The global route cleared its overflow after five extra iterations (see the array routing run). Repair on the global routes then gave:

.. code-block:: text

   route: global route: slow corner setup WNS -43.4 ps, TNS -3000.3 ps
   route: global route: fast corner hold WNS -47.6 ps, TNS -106.8 ps
   route: after repair at global route: slow corner setup WNS -4.3 ps, TNS -4.7 ps
   route: after repair at global route: fast corner hold WNS 14.5 ps, TNS 0.0 ps

Detailed route
--------------

The detailed router with the stage's 4 threads reached half of its first pass after 36 minutes, at 11,153 violations, and was stopped. A session of its own on ``route_global.odb`` with 11 threads reached 80% of the first pass after 36 minutes, at 14,118 violations. At that pace the router's later passes would have ended too late for a sign-off run in the same session, so it was stopped too, and the router was started again with 14 threads and ``-droute_end_iter 1``, meant to stop after its first pass. That pass ended at 22,964 violations after 42 minutes. The option counts from zero, so the router went on to a second pass, which had reached 20% at 17,820 violations after 13 minutes.

The second pass ended at 4,392 violations after 50 minutes (1 hour 48 minutes for the session), and the session wrote the routed database. It was written by that session and not by the route stage, and the constraints changed during the run (``hresetn``), so ``make`` builds the top again from synthesis. The final stage then stopped while streaming, because the memories inside the tile's stream have no layout, and the top's stream now leaves them empty as the tile's does.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4392.
   final: slow corner setup WNS -1.1 ps, TNS -1.1 ps
   final: fast corner hold WNS -10.6 ps, TNS -199.6 ps

First sign-off
--------------

The sign-off command ran in four parts side by side, each with its own output folder (``--only timing``, ``--only lock,gatesim,logic``, ``--only layout,project`` and ``--only decks``), after the function checks had passed in a part of their own. The crossings and structure checks failed at first for want of configuration: the top's crossings between ``clk`` and ``hclk`` were listed with their schemes (synchronizers, resets and the held settings and status bundles), and the AHB-Lite signals that the slave ignores were listed with their reasons. Both then passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size
     - pass (coverage 99.6% lines, 98.0% branches; mutants 93.3% and 90.0%)
   * - gatesim, equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, power, corners, parasitics, sdc
     - pass (power 309.0 mW on the workload, 299.7 mW of it in the tiles)
   * - slack
     - fail: func setup -5.2 ps at SS (TNS -8.0 ps), hold -10.6 ps at FF (TNS -199.6 ps), shift setup -85.4 ps at SS
   * - electrical
     - fail: 439 pins over the 0.32 ns slew limit at SS
   * - clocks
     - fail: clock slew 125.8 ps at TT on 8 pins, port skew 52.7 ps
   * - routing, lvs
     - fail: 3,728 router markers, 448 shorts, no opens; 220 shorts traced in the GDS
   * - ir
     - fail: 7.42% on VDD, 5.70% on VSS, at the west end of the spine
   * - levels
     - open: the tile's run is OPEN
   * - record, goals
     - error: no row for the top in the figures file yet; the goals were measured in the function part (pass gap 10, latency 6, spread 0)

The drop is worst by the port buffers at the west end of the spine, near the first column of bumps, where the deskew and register-file logic sits. The grid of the spine (M5 every 5.4 um, M6 every 10.8 um) and the bump lattice are the first things to look at. The slew and hold misses lie on long spine nets that no repair saw after the detailed route.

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

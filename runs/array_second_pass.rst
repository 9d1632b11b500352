Top second pass: spine density, upper grid and trunk balance
============================================================

The top was built again from synthesis on the same tile views as the first pass (tile route of commit 7fe0cb0), with the flow of commits d78ec44 and 21bbdad (``make -f flow/corr_array/Makefile final``, 8 threads). Four changes were made, each from a finding of the first pass.

Spine density
-------------

The first pass placed each unit's fence at 40% and the spine at a density of 0.60, so the west units and the scheduler packed to about 60% while the rest of the spine stayed empty. The detailed router's violations lay in those two fences (x from 50 to 150 um and from 250 to 300 um), almost all on M2 to M4 (end-of-line keep-out, spacing and shorts). The fences are now sized at 30% and the spine placed at a density of 0.35.

.. code-block:: text

   place: region west   18121 cells, 2849.1 um2, x from 10.0 to 182.5 um
   place: region middle 13693 cells, 2141.5 um2, x from 213.1 to 342.7 um
   place: spine 29942.5 um2 of rows, 5912.2 um2 of cells, utilization 19.7%

Rows by the tiles
-----------------

The first sign-off put the worst drop (7.42%, 51.9 mV) on the topmost row of the spine at its west end. The array's M5 straps stop at the tiles' grid halo (2 um), and the top rail of the outer rows lay inside it, so those rails were fed only along their own length from the channels, 130 um away from the port buffers that load them. The spine's rows now keep clear of the halo and one row more (9 rows on each side), which leaves 204 rows.

Upper grid and bumps
--------------------

Outside that row the first sign-off's map showed 13 to 20 mV across the spine and 27 to 33 mV at the tiles, whose current the analysis draws at the middle of each tile's M6 supply pins. Each bump was modelled as one feed point of 1.6 um on one M9 strap. The M7 straps are now every 5.4 um (10.8 before) and the M8 and M9 straps every 6.25 um (12.5 before), and each bump feeds every M9 strap of its rail under its 16 um pad along the pad's whole length (20 feed points for a VDD bump, 30 for a VSS bump). A static analysis of the flow's own on the new placement, with the tiles at 37.5 mW each and the spine at a default activity, gave at most 10.8 mV (1.54%), 3 to 7 mV at the tiles and 1 to 3 mV in most of the spine. That analysis is an estimate for choosing the grid. The sign-off figure below is the one that counts.

Trunk balance
-------------

The trunk's columns were balanced on placement estimates with M5 wire values and drifted apart by 45 ps after routing. The columns and the two sides of the tree are now balanced again on the global routes. The port registers are marked in the database before hold repair, because the buffers that hold repair puts behind the ports hid 91 of 302 registers from the search in the first pass's clock-tree database. A column takes a delay buffer only where the buffer corrects more than it overshoots, since the first trial on the global routes alternated between columns for 20 steps.

.. code-block:: text

   route: column step 0, late arrival 471.2 457.0 449.9 460.9 ps
   route: column step 4, late arrival 498.0 509.9 502.3 507.6 ps
   route: balance step 1: top minus tile port registers -14.9 ps early, 1.9 ps late

Setup at global route was -72.5 ps before repair (a 50-fanout select in the deskew FIFOs into clock-gate enables), which the stage's limit of -50 ps stopped the first time. The limit is now applied after the repair on the global routes, which met setup:

.. code-block:: text

   route: global route: slow corner setup WNS -72.5 ps, TNS -2327.5 ps
   route: after repair at global route: slow corner setup WNS 0.0 ps, TNS 0.0 ps
   route: after repair at global route: fast corner hold WNS 14.6 ps, TNS 0.0 ps

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19456.

The detailed router took 45 minutes for its first pass on 8 threads and left 19,456 violations, fewer than the 22,964 of the first pass but not a different picture. Its later passes converged, and the router ended with no violation after 3 hours 45 minutes (26.6 CPU hours), the last two markers taking eight passes over the stubborn tiles.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19456.
   [INFO DRT-0199]   Number of violations = 2733.
   [INFO DRT-0199]   Number of violations = 1615.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations left by the router

The final stage's extracted timing shows setup met and hold missed at the fast corner, on paths inside the readout at the east end of the spine, which no repair saw after the detailed route:

.. code-block:: text

   final: slow corner setup WNS 20.7 ps, TNS 0.0 ps
   final: fast corner hold WNS -20.6 ps, TNS -320.1 ps

The router's time is the spine's, so the change below is the next to try.

Spine height trial
------------------

A trial with an 80 um spine (296 rows, die 555.744 x 423.900 um) was taken to global route in a folder of its own, to see whether more horizontal tracks would ease the spine. The router used the extra height for M2, where the cell pins are, and not for the upper layers:

.. list-table::
   :header-rows: 1

   * - Spine
     - M2 demand
     - M4 demand
     - M6 demand
   * - 59.94 um
     - 461,145 (26.5%)
     - 482,030 (28.7%)
     - 221,511 (17.2%)
   * - 79.92 um
     - 604,986 (29.3%)
     - 469,025 (23.3%)
     - 167,817 (10.9%)

That trial's route stage then stopped in the column balance, which still alternated between columns for 40 steps on its global routes (``the columns are still apart after 40 steps``), so the balance needs a firmer stop than the half-buffer rule. The percentages count the whole die, tiles included. The 20 um of extra spine added 322,000 M2 resources, and counted against the spine alone M2 stays near half of its tracks in both outlines, so a taller spine alone would not relieve M2. A larger global-routing reserve on M2 moves the long buses onto M4 and M6, where both outlines have room. On the clock-tree database of this pass, a reserve of 50% on M2 and 30% on M3 cleared its overflow after extra iterations and moved a third of the M2 demand up, and setup after the repair at global route was +2.3 ps:

.. code-block:: text

   M2             1073511        322333           30.03%             0 /  0 /  0
   M4             1677386        569843           33.97%             0 /  0 /  0
   M6             1290508        271030           21.00%             0 /  0 /  0

Its detailed route, on 6 threads beside the main run, stood at 5,075 violations after 30% of the first pass (5,288 for the main run) when it was stopped for the sign-off runs, so that trial did not show the router going faster.

Sign-off in parts
-----------------

The sign-off command ran on the final layout in parts, each with its own output folder (``--only timing``, ``--only layout,project``, ``--only lock,gatesim,logic``, ``--only decks`` and then ``--only drc`` alone with more cores), with the new bump file. The function checks were not run again, since the RTL and the bench are unchanged since the first pass.

.. list-table::
   :header-rows: 1

   * - Check
     - First pass (83ebaa0)
     - Second pass (21bbdad flow)
   * - routing
     - fail: 3,728 markers, 448 shorts
     - pass: 0 violations, 0 opens, 0 shorts
   * - lvs
     - fail: 220 shorts
     - pass
   * - ir
     - fail: 7.42% VDD, 5.70% VSS
     - pass: 1.02% VDD (7.15 mV at ``u_tile2``), 1.00% VSS
   * - slack, setup
     - fail: -5.2 ps SS func, -85.4 ps SS shift
     - pass: +20.7 ps SS func, +618.1 ps SS shift
   * - slack, hold
     - fail: -10.6 ps FF (73 endpoints)
     - open: -20.6 ps FF (44 endpoints, TNS -320.1 ps), -1.0 ps TT (3 endpoints)
   * - clocks
     - fail: slew 125.8 ps TT on 8 pins, port skew 52.7 ps SS
     - open: slew 78.9 ps TT on 4 pins, port skew 64.9 ps SS at 7 of 284 port registers
   * - electrical
     - fail: 439 pins over 0.32 ns at SS
     - open: 162 pins over 0.32 ns at SS, 3 at TT
   * - power
     - pass: 309.0 mW
     - pass: 309.1 mW (299.7 mW in the tiles)
   * - size, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass (55,012 cells, 7,398 um2)
   * - gatesim, equiv, rtl, structure, crossings
     - pass
     - pass

The items in ``signoff/pending`` are shown as open by the command. The routing, LVS and IR rows were taken out of that file, since nothing fails under them any more.

The hold misses are scan links inside the readout at the east end of the spine, where the port registers also arrive late (``u_readout/rd_release``), and scan links in the scheduler. The shift mode's setup passes because the tester now holds ``rst_n`` released through shift.

The project's layout-target check on the extracted layout passes 13 of its 14 targets and fails the clock balance. The columns that the route stage balanced within 12 ps on the global routes are 58 ps apart in the extracted layout, the far column latest:

.. code-block:: text

   targets: u_tile0 slow: top 709.0, clk pin 435.3 + 299.1, offset -25.5 ps
   targets: u_tile3 slow: top 709.0, clk pin 493.0 + 299.1, offset -83.2 ps
   FAIL top clock balance against each tile at most 30.0 ps: worst offset -83.2 ps

So the global routes do not predict the trunk's long nets well either. The trunk needs wires whose layer and width are fixed before routing (a non-default rule on M6 and M7), or a balance on the extracted layout by an ECO after the detailed route.

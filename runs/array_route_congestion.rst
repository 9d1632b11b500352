Top global route and the spine height
=====================================

The first global route of the top, on the clock-tree database of the 40 um spine (commit 3b276a6 flow, tile views from the tile's clock-tree database), did not clear its overflow. The router was still in its extra iterations after several minutes each, and was stopped. A session on the same database with ``global_route -allow_congestion -congestion_iterations 0`` gave the map:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1303681        412857           31.67%            14 /  1 / 20951
   M3             1585213        166407           10.50%             1 /  2 / 264
   M4             1200031        430740           35.89%             9 /  0 / 16301
   M5             1165991         40452            3.47%             1 /  2 / 226
   M6              795608        243377           30.59%             5 /  0 / 1468
   M7              745136            28            0.00%             0 /  0 /  0
   Total          6795660       1293861           19.04%            30 /  5 / 39210

The overflow was horizontal and lay in the spine. Summed over 25 um strips, it peaked between x = 150 and 225 um (20,300 of the 27,400 counted), where the west units (register file, settings, status, crossbar) meet the scheduler. The nets named there are the per-tile settings, rotator and status buses (``held_phase``, ``rot_rate``, ``cmd_offset``, ``lost_count``, ``drop_count``). At x = 179 um, 50 of the spine's 69 routing cells overflowed by 419 tracks in all, so about 1,900 horizontal wires met about 1,500 tracks. The vertical layers were nearly idle, and only the spine offers horizontal tracks below M7, because the tiles block M1 to M6. The scan enable, buffered by the placement stage since, was not the cause.

The spine was raised from 148 to 222 rows (40.0 to 59.9 um), which makes the die 555.7 x 403.9 um with the routed tile's outline, and the reserve was cut from 25% to 20% on every layer. A trial on the early tile views then gave 3,738 tracks of overflow before the extra iterations (2,102 of them in routing cells over the tiles, on nets that reach four or more tiles), and 19 extra iterations did not clear it. With a 10% reserve on M4 and M6, which carry the long buses and see few cell pins, the run on the routed tile's views cleared every overflow after five extra iterations.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine
     - Reserve
     - Overflow before extra iterations
     - Result
   * - 3b276a6 flow, early views
     - 40.0 um
     - 25%
     - 39,210
     - stopped, not cleared
   * - d2fdfe1 flow, early views
     - 59.9 um
     - 20%
     - 3,738
     - stopped after 19 extra iterations
   * - ad7f75d flow, routed tile's views
     - 59.9 um
     - 20%, M4 and M6 10%
     - not recorded
     - no overflow after 5 extra iterations

.. code-block:: text

   M2             1724864        460434           26.69%             0 /  0 /  0
   M4             1677202        472596           28.18%             0 /  0 /  0
   M6             1292764        267807           20.72%             0 /  0 /  0
   route: global route finished without overflow
   route: global route: slow corner setup WNS -43.4 ps, TNS -3000.3 ps

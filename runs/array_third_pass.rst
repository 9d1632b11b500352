Top third pass: H-tree trunk, split clock leaves and margins on the global routes
================================================================================

The build folder of the second pass was lost with its machine, so both levels were built again from synthesis with the flow of commit 6eb06cf: the tile (10 threads, :doc:`tile_final`, last section) and then the top on the new tile's views (``make array``, 12 threads). Four changes were made, each from a finding of the second pass (:doc:`array_second_pass`).

Trunk as an H-tree
------------------

The second pass gave each tile column a chain of repeaters of its own from a root at the west end. Balanced within 12 ps on the global routes, the columns were 58 ps apart in the extracted layout, the far column latest, so the estimates before routing do not follow wires of such different lengths alike. The trunk is now an H-tree along the middle of the spine: a chain of two repeaters from the root to the middle of the four columns, one buffer there that drives a branch buffer midway between each pair of columns, and one buffer for each column that drives the ``clk`` pins of its two tiles. Every tile is reached through the same five buffers and the same wire lengths. The trunk's ten nets are routed under a rule of twice the width and spacing, which leaves them less resistance and less coupling to their neighbours, and the upper half of the register tree's levels is built under the tree builder's own double rule (``-apply_ndr half``).

.. code-block:: text

   cts: trunk centre at 274.4 um after 2 repeaters
   cts: trunk to column 0 at 67.0 um from the west branch at 136.1 um
   cts: trunk to column 3 at 481.8 um from the east branch at 412.7 um
   cts: 10 trunk nets on rule clk_trunk
   cts: column step 0, late arrival 423.0 423.0 422.7 422.5 ps
   route: column step 0, late arrival 434.9 434.4 442.7 442.7 ps

The columns came out within 0.5 ps of each other on placement estimates and within 8.3 ps on the global routes, so the column balance added no buffer at either stage. The balance of the columns also stops now once two steps in a row leave the spread no narrower, since a trial on the second pass's flow alternated between columns for 40 steps.

Slow clock leaves
-----------------

The second pass's sign-off found four register clock pins in the scheduler at 78.9 ps at the typical corner (limit 60 ps). The clock-tree stage and the route stage now look for register clock pins over 70 ps at the slow corner, where edges are about a quarter slower than at the typical corner, and move them to a leaf buffer of their own at their centre. At the clock-tree stage the new buffer stands beside the leaf buffer, fed from the same net, so that the registers keep their depth in the tree. At the route stage it follows the leaf buffer, inserted by the resizer: a buffer made beside it in the database left the estimates on the global routes inconsistent (``EST-0104`` at the next ``repair_design``, seen in a trial).

.. code-block:: text

   cts: 3 register clock pins over 70.0 ps at the slow corner, worst 71.7 ps
   cts: 3 registers of clknet_4_9__leaf_hclk_regs moved to clkbuf_clknet_4_9__leaf_hclk_regs_split_cts beside the leaf buffer
   route: 4 register clock pins over 70.0 ps at the slow corner, worst 84.9 ps
   route: 3 registers of clknet_leaf_106_clk_regs moved to clkbuf_clknet_leaf_106_clk_regs_split_route after the leaf buffer
   route: 1 registers of clknet_leaf_98_clk_regs moved to clkbuf_clknet_leaf_98_clk_regs_split_route after the leaf buffer

Margins on the global routes
----------------------------

The second pass's extracted layout had 162 pins over the slew limit at the slow corner, and hold at the fast corner 35 ps below the figure on the global routes, in the readout at the spine's east end. The repair on the global routes now keeps 20% of the slew limit and 10% of the load limit in hand. A hold margin of 30 ps there, in place of the clock-tree stage's 15 ps, was tried first: the repair found 9,381 endpoints under it and had not printed its first round after 12 minutes, which would have put the detailed route out of reach of this session, so the run was stopped and the margin is now a setting of its own (``route_hold_margin``) at 15 ps. The stages before routing were kept, since only the route stage reads that setting; their stamps were written again for the changed settings file, whose other lines were unchanged.

Global route
------------

.. code-block:: text

   route: global route finished without overflow
   route: column step 0, late arrival 434.9 434.4 442.7 442.7 ps
   route: balance step 1: top minus tile port registers -16.5 ps early, -5.2 ps late
   route: global route: slow corner setup WNS -59.5 ps, TNS -2769.7 ps
   route: global route: fast corner hold WNS -11.1 ps, TNS -128.2 ps
   [INFO RSZ-0038] Inserted 6 buffers in 131 nets.
   [INFO RSZ-0039] Resized 68 instances.
   [INFO RSZ-0046] Found 712 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 762 hold buffers.
   route: after repair at global route: slow corner setup WNS 2.1 ps, TNS 0.0 ps
   route: after repair at global route: fast corner hold WNS 15.0 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Layer
     - Resources
     - Demand
     - Usage
   * - M2
     - 1,741,162
     - 467,815
     - 26.87%
   * - M3
     - 2,013,242
     - 200,560
     - 9.96%
   * - M4
     - 1,677,386
     - 462,818
     - 27.59%
   * - M5
     - 1,462,439
     - 43,349
     - 2.96%
   * - M6
     - 1,290,508
     - 210,910
     - 16.34%
   * - M7
     - 956,114
     - 182
     - 0.02%

The clock-tree stage ended at setup +5.0 ps and hold +11.3 ps on placement estimates (54,136 cells, 7,318.7 um2, SLVT 13.0% of the top's cells), with the top's port registers 5.6 ps after the tiles' at the slow corner.

Detailed route
--------------

The detailed router started on 12 threads, and its first pass stood at 13,304 violations at 80% after about 37 minutes, no faster than the second pass's first pass on 8 threads (45 minutes in all), so the spine's routing does not gain from the extra threads in that pass. The first pass ended at 19,797 violations after 47 minutes (8 hours 28 minutes of CPU time), the second at 2,916 after another 72 minutes, against 19,456 and 2,733 in the second pass of the top. As before, M2 holds most of the first pass's violations:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1093      0    116      0    210      0     25      0      5      0      2
   Metal Spacing       18    448      0    850      0   1179      0     97      0     39      0      4
   Short                0   1730     43    312      4    984     13     39      6     83      1      2
   eolKeepOut           0   5517      0    470      0   1000      0     88      0     15      0      6
   [INFO DRT-0267] cpu time = 08:28:29, elapsed time = 00:47:02, memory = 12628.56 (MB), peak = 15628.89 (MB)
   [INFO DRT-0199]   Number of violations = 2916.
   [INFO DRT-0199]   Number of violations = 1631.
   [INFO DRT-0199]   Number of violations = 131.
   [INFO DRT-0199]   Number of violations = 82.

The third, fourth and fifth passes took 48, 22 and 5 minutes. The router was in its sixth pass, at 82 violations, 3 hours 20 minutes after it started, when this record was written, so the third pass's routed layout, its extraction and its sign-off are not recorded here. ``make array`` keeps every finished stage of the build folder and continues from the route stage.

Detailed route again from the global-route database, stopped on the trunk's rule
----------------------------------------------------------------------------------

The build folder came back, but the session that ran the detailed route had ended in its sixth pass, so no routed database was written. The route stage was split in two (``global_route`` writes ``route_global.odb``, ``route`` routes it in detail), and since the global-route part of the script was moved unchanged, the kept ``route_global.odb`` was taken as the new stage's output: the stamps of synthesis to the clock tree were written again by hand after the Makefile change (their old hashes matched), and that of ``global_route`` for the kept database. The detailed route then ran again from it on 12 threads, with a violation report after each pass. It repeated the first run's passes exactly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19797.
   [INFO DRT-0199]   Number of violations = 2916.
   [INFO DRT-0199]   Number of violations = 1631.
   [INFO DRT-0267] cpu time = 06:37:56, elapsed time = 00:40:51, memory = 10563.98 (MB), peak = 15328.32 (MB)
   [INFO DRT-0199]   Number of violations = 131.
   [INFO DRT-0267] cpu time = 03:11:03, elapsed time = 00:22:18, memory = 10492.79 (MB), peak = 15328.32 (MB)
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0267] cpu time = 00:17:38, elapsed time = 00:04:56, memory = 10492.79 (MB), peak = 15328.32 (MB)
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0267] cpu time = 00:44:23, elapsed time = 00:41:29, memory = 10608.56 (MB), peak = 17111.61 (MB)

The sixth pass ran on one thread for 41 minutes, with the machine otherwise idle. The reports after each pass show why:

.. list-table::
   :header-rows: 1

   * - After pass
     - Markers
     - On the trunk's nets (``clk_tiles*``)
     - Where
   * - 3
     - 1,631
     - 
     - 891 between x = 100 and 200 um, in the west fence; all on the spine's middle band (y = 180 to 230 um)
   * - 4
     - 131
     - 76 source lines name a trunk net
     - the spine's middle, y = 200 to 210 um
   * - 5
     - 82
     - 70
     - the rest in ``u_regfile``'s AHB read multiplexer (x = 96 to 108 um, y = 200 to 204 um), a packed cluster of OA222, OA31 and AO32 cells
   * - 6
     - 79
     - 79
     - at the trunk buffers on the spine's middle (M4 and M5) and at the tiles' ``clk`` pins (M5, y = 172.1 and 231.8 um)

The remaining markers are ``Rect`` and ``Metal`` markers on M2 to M5 at the trunk's vias and pin connections, where its wires are twice the layer's width under the ``clk_trunk`` rule, and spacing markers between those wires and the supply straps. The register tree's nets, under the tree builder's ``half`` rule at the layer's width, left none. The second pass, whose trunk had no rule of its own, routed clean. The route was stopped, and the trunk's rule now doubles the spacing only (``trunk_rule_spacing``). The clock-tree and global-route stages run again from the kept scan-stitched database; the stamps of synthesis to scan stitching were written again by hand, since none of their inputs changed except the Makefile, added procedures in ``load.tcl`` and the trunk rule, which only the clock-tree stage reads.

Clock tree and global route again, trunk at twice the spacing
--------------------------------------------------------------

With the trunk at the layer's width (commit ed8f019), the clock-tree stage took 13 minutes and the global-route stage 15.5 minutes, on 12 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trunk at twice the width and spacing
     - Trunk at twice the spacing
   * - Tiles' ``clk`` pins, slow corner, after the clock-tree stage
     - 422.5 to 423.0 ps
     - 464.8 to 465.4 ps
   * - Top minus tile port registers, late, after the clock-tree stage
     - +5.6 ps
     - +11.9 ps
   * - Setup and hold after the clock-tree stage
     - +5.0 ps SS, +11.3 ps FF
     - +5.0 ps SS, +11.3 ps FF
   * - Columns on the global routes, before and after balancing
     - 434.9 / 434.4 / 442.7 / 442.7, then within 8.3 ps
     - 478.4 / 477.9 / 496.0 / 495.8, then 498.7 / 503.5 / 496.0 / 495.8 ps
   * - Global route
     - no overflow, M2 26.87%, M4 27.59%
     - no overflow, M2 26.92%, M4 27.34%
   * - Setup and hold on the global routes, before repair
     - -59.5 ps SS, -11.1 ps FF
     - -51.0 ps SS, -10.1 ps FF
   * - After repair on the global routes
     - +2.1 ps SS, +15.0 ps FF (762 hold buffers)
     - +1.2 ps SS, +14.4 ps FF (640 hold buffers)

The narrower wires make the trunk about 42 ps slower, which the side balance matches by delaying the register tree. The project's layout-target check on the new clock-tree database (``TARGETS_TOP_STAGE=cts make check-targets``, a development run) passes 14 of 14 targets, the top's clock balance within -20.0 ps of every tile (bound 30 ps), SLVT 13.0% of the top's cells and 23.6% of the array's. The detailed route started from the new global-route database at 23:05. Its first two passes left 19,373 and 2,798 violations (59 and 73 minutes, on 12 threads), against 19,797 and 2,916 with the wide trunk. After the second pass, 1 of the 2,798 markers names a trunk net, against 134 of 2,916 with the wide trunk. The session ended before the route did, so no routed database of this build exists.

Post-route hold repair, trials on the routed tile
--------------------------------------------------

The second pass missed hold at the fast corner by 20.6 ps after the detailed route, and a 30 ps margin at global route was too slow for the whole top, so an ECO stage on the extracted routed layout was written (``flow/corr_array/eco.tcl``, procedures in ``flow/common/eco.tcl``). Both of its ways of repair were first run on a copy of the tile's routed database (``route.odb`` of the signed-off tile, with its ``final.spef``), on 3 threads beside the top's detailed route, with the hold margin raised above the tile's own slack so that there was something to repair. The signed-off tile itself was not changed.

Buffer insertion, 12 ps margin. The repair added 2 buffers for slew and 77 hold buffers. Only those were legalized (every other cell locked), 157 nets had changed and the wires of 78 were destroyed. On those estimates hold was +12.1 ps at FF and setup +129.4 ps at SS. The detailed router then read the design again, took 16 minutes for pin access, and worked over the whole block in every pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 248.
   [INFO DRT-0267] cpu time = 01:56:53, elapsed time = 00:40:18, memory = 15233.03 (MB), peak = 15933.89 (MB)
   [INFO DRT-0199]   Number of violations = 156.
   [INFO DRT-0267] cpu time = 01:52:15, elapsed time = 00:39:03, memory = 15708.61 (MB), peak = 16419.52 (MB)
   [INFO DRT-0199]   Number of violations = 150.

It was stopped there. The first pass's violations (M1 and M2 spacing and M2 shorts among them) suggest that the new cells landed under wires of nets that were not destroyed, which the router then has to move. At the top, whose first detailed pass took 47 minutes on 12 threads, such a round would cost hours, so buffer insertion is left off in the stage (``eco_insert_buffers``).

Threshold swaps, 12 ps margin. The kit's LVT, RVT and SLVT flavors of a cell have the same pins and obstructions in their LEF and differ only in the implant layers, so a cell swapped for its slower RVT twin keeps its wires. The stage swaps the cells of each path below the margin, from the path's start, until the endpoint meets it, and undoes any swap that leaves functional setup at the cell's pins under 10 ps:

.. code-block:: text

   eco: before repair, functional mode: slow corner setup WNS 133.6 ps, TNS 0.0 ps
   eco: before repair, functional mode: fast corner hold WNS 6.7 ps, TNS 0.0 ps
   eco: functional mode: 77 endpoints below the 12 ps hold margin at the fast corner
   eco: functional mode: 76 cells swapped for their RVT twins, 0 refused for setup
   eco: after the swaps, functional mode: slow corner setup WNS 129.4 ps, TNS 0.0 ps
   eco: after the swaps, functional mode: fast corner hold WNS 12.1 ps, TNS 0.0 ps
   == eco: wrote /var/cache/bayonne-corr/trial_eco/eco_swap.odb after 284.9 s

The before figures equal those of the tile's sign-off at FF (+6.7 ps hold) and read setup 4 ps better (+133.6 against +129.6 ps). The swapped database was not extracted again or signed off, so the after figures rest on the routed layout's parasitics with the swapped cells' pins. The swaps became the stage's repair.


A fresh session on the swapped database, with the same SPEF, read hold +12.1 ps at FF, as the ECO session did, and setup +133.6 ps at SS, so the session's own figure after the swaps (+129.4 ps) was 4 ps pessimistic. The swaps now also undo one that takes hold at the cell's inputs below the margin, since a register swapped as the start of a path gets another hold time at its own data pins. On the tile copy that changed nothing (76 swaps, none undone for hold). A trial of the stage at the top on the global-route database, with placement estimates in place of extracted parasitics, swapped 2,119 cells and reported hold 17 ps worse after the swaps, while a fresh session on its output read the worst endpoint 7.6 ps better than before. The swapped cells lose their estimated wires in the session, so such a trial says nothing about the repair, and the stage reads extracted parasitics only.

Detailed route to no violation
------------------------------

The detailed route of the spacing-only trunk's global route ran again from the start in a session of its own (``make array``, 12 threads), since the earlier session had ended in its third pass. Its first two passes repeated the earlier run's counts exactly, and it ended with no violation after nine passes, in 3 hours 22 minutes (33 hours 46 minutes of CPU time):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19373.
   [INFO DRT-0199]   Number of violations = 2798.
   [INFO DRT-0199]   Number of violations = 1625.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 33:46:08, elapsed time = 03:21:37, memory = 10777.50 (MB), peak = 14998.15 (MB)
   route: 0 violations left by the router, listed in /var/cache/bayonne-corr/build/corr_array/route_drc.rpt

.. list-table::
   :header-rows: 1

   * - Pass
     - Trunk at twice the width and spacing
     - Trunk at twice the spacing
   * - 1 to 3
     - 19,797, 2,916, 1,631
     - 19,373, 2,798, 1,625
   * - 4 to 6
     - 131, 82, 79 (the sixth on one thread for 41 minutes)
     - 60, 10, 3
   * - Last
     - stopped in the sixth pass, every marker on the trunk
     - 0 after the ninth pass

ECO and final layout
--------------------

The ECO stage's first run on the routed top (commit b6f64e2) found setup short on the extracted layout, which the stage did not repair then:

.. code-block:: text

   eco: before repair, functional mode: slow corner setup WNS -24.3 ps, TNS -58.6 ps
   eco: before repair, functional mode: fast corner hold WNS -8.4 ps, TNS -23.6 ps
   eco: before repair: 98 slew and 0 load limit misses
   eco: before repair, shift mode: fast corner hold WNS -0.0 ps, TNS -0.0 ps

The global route had read setup +1.2 ps after its repair, so the extracted wires cost about 25 ps on a few functional paths. The stage now also swaps the cells of each functional path under a 10 ps setup margin at the slow corner for their SLVT twins, from the path's start, and undoes a swap that takes hold at the cell's pins below the hold margin (commit 1ccc607). A trial on a copy of the routed database with the stage's SPEF gave the figures below, and the stage then ran again with the same result (extraction and repair 11 minutes, 12 threads):

.. code-block:: text

   eco: functional mode: 98 pins over their slew limit, 98 drivers, 98 swapped for their SLVT twins, 0 refused for hold
   eco: functional mode: 15 endpoints below the 10 ps setup margin at the slow corner
   eco: functional mode: 10 cells swapped for their SLVT twins, 1 refused for hold, 0 endpoints still failing
   eco: functional mode: 275 endpoints below the 10 ps hold margin at the fast corner
   eco: functional mode: 267 cells swapped for their RVT twins, 1 refused for setup and 0 for hold at their inputs
   eco: shift mode: 1 endpoints below the 10 ps hold margin at the fast corner
   eco: after the swaps, functional mode: slow corner setup WNS 10.0 ps, TNS 0.0 ps
   eco: after the swaps, functional mode: fast corner hold WNS -1.8 ps, TNS -2.7 ps
   eco: after the swaps: 11 slew and 0 load limit misses
   eco: after the swaps, shift mode: fast corner hold WNS 10.3 ps, TNS 0.0 ps

The final stage's extraction of the swapped layout read the same: setup +10.0 ps at SS and hold -1.8 ps at FF (TNS -2.7 ps). Two endpoints miss hold, and the swaps cannot reach either of them:

- ``u_crossbar/g_tile[0].step[27]``, scan input, -1.8 ps: a scan link from ``u_deskew/g_lane[0].u_fifo/count[3]`` through one RVT hold buffer. The launching register's RVT twin was refused, since it left functional setup at its pins under the 10 ps guard.
- ``u_status/snap_gap_max[7]``, data input, -0.9 ps: from ``gap_max_q[7]`` in the scheduler of tile 0 through one inverter, both already RVT. The capture register's clock comes through the status bundle's clock gate, 63.9 ps after the launching register's.

Both need a delay cell, which means new routing, and the stage's buffer round stays off (above). They are listed as open.

.. list-table::
   :header-rows: 1

   * - Figure (stage reports)
     - Global route, after repair
     - Routed, extracted
     - After the ECO swaps
   * - Setup WNS, SS, functional
     - +1.2 ps
     - -24.3 ps (TNS -58.6 ps)
     - +10.0 ps
   * - Hold WNS, FF, functional
     - +14.4 ps
     - -8.4 ps (TNS -23.6 ps)
     - -1.8 ps (TNS -2.7 ps, 2 endpoints)
   * - Hold WNS, FF, shift
     - not reported
     - -0.0 ps
     - +10.3 ps
   * - Pins over their slew limit
     - 0
     - 98
     - 11
   * - SLVT cells (fillers counted)
     - not reported
     - 96,891
     - 96,999

Sign-off of the final layout
----------------------------

The whole sign-off run (``signoff run signoff/corr_array.toml --record -j 12``) ran on the final layout from 05:57 to 07:38, beside flat timing, the layout targets and the scan shift. The DRC deck took most of it (5,815 s over 460 windows):

.. code-block:: text

   OPEN  slack        40 of 42 items passed, 1057 s
           fail hold/func/FF: -0.001771 ns (at least 0), u_deskew/g_lane[0].u_fifo/count[3]$_SDFF_PP0_/QN to u_crossbar/g_tile[0].step[27]$_DFF_P_/SI; 2 of 16863 endpoints miss, by 0.002691 ns in all
   OPEN  electrical   11 of 13 items passed, 1054 s
           fail slew/func/SS: 11 pins over; worst place12379/Y 0.355 ns (at most 0.32), place12384/Y 0.348 ns (at most 0.32)
   OPEN  clocks       13 of 16 items passed, 1623 s
           fail port_skew/func/SS/clk: 0.074206 ns (at most 0.05), u_readout/rd_release[3]$_SDFF_PN0_/CLK at 0.7595, mean 0.6853; 4 of 285 port registers over
   PASS  lvs          7 of 7 items passed, 2049 s
   PASS  drc          3 of 3 items passed, 5815 s
           note: the deck ran on 460 of the die's 2296 windows; --seed draws others
           note: 545088 markers lie in 19 rules that stock blocks break too, and are not judged
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row corr_array:record: remove the row
   SIGNOFF FAIL corr_array (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The verdict is FAIL only because ``signoff/pending`` still held a row for the record check, written while the run was going, under which nothing failed. The row has been removed. The design's open checks are slack (hold), clocks (port skew) and electrical (slew). The run wrote its 17 figures to ``runs/signoff.csv`` (setup +10.1 ps, hold -1.8 ps, power 309.12 mW, 37,584 cells at synthesis, 802,351 um of wire).

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass (21bbdad flow, in parts)
     - Third pass (1ccc607 flow, whole run)
   * - lock, size, design, structure, bench, equiv, crossings, coverage, gatesim, mutants, rtl
     - pass (function checks of the first pass)
     - pass (bench 16 of 16, mutants 30 of 30 and 18 of 20)
   * - placement, grid, parasitics, macros, corners, power, sdc, constrained, exceptions, levels, goals
     - pass
     - pass (power 309.12 mW)
   * - slack, setup
     - pass: +20.7 ps SS func, +618.1 ps SS shift
     - pass: +10.1 ps SS, +171.3 ps TT, +255.2 ps FF func; +594.7 ps SS shift
   * - slack, hold
     - open: -20.6 ps FF (44 endpoints), -1.0 ps TT
     - open: -1.8 ps FF in both modes (2 endpoints, TNS -2.7 ps), +9.5 ps TT, +7.1 ps SS
   * - clocks
     - open: slew 78.9 ps TT on 4 pins, port skew 64.9 ps SS at 7 port registers
     - open: port skew 74.2 ps SS, 66.8 ps TT, 62.4 ps FF at 4 of 285 port registers; clock slew passes
   * - electrical
     - open: 162 pins over 0.32 ns at SS, 3 at TT
     - open: 11 pins over 0.32 ns at SS (worst ``place12379/Y`` 0.355 ns)
   * - ir
     - pass: 1.02% VDD, 1.00% VSS
     - pass: 1.02% VDD (7.16 mV), 1.00% VSS (6.98 mV)
   * - routing, lvs
     - pass
     - pass
   * - drc
     - not recorded
     - pass (460 of 2,296 windows)

The split clock leaves cleared the clock slew misses. The port skew misses stay at the readout's ``rd_release`` registers at the spine's east end, as in the second pass, 74 ps after the mean of the port registers at SS.

The deck's own reports of the spine windows hold up to 2,300 markers each (32,484 of V7.M8.AUX.2 at the M7 to M8 strap connections in the first 54 windows, then via-to-metal width rules of the lower vias and LIG.S.4-5). The check counts 545,088 markers in 19 rules that stock blocks break too and does not judge them, as it leaves 15,429 markers in 14 rules unjudged in the tile.

Hold swaps at the two endpoints left
------------------------------------

A session on a copy of the ECO stage's database with its SPEF tried the registers at both ends of the two hold misses. The scan link's start register ``u_deskew/g_lane[0].u_fifo/count[3]`` as RVT takes the link from -1.8 to +7.7 ps and leaves 8.8 ps of setup at its pins, on a path to a clock gate's enable in the deskew unit, which the stage's 10 ps guard had refused. The capture register ``u_status/snap_gap_max[7]`` as RVT takes its data input from -0.9 to +1.8 ps, with 705.6 ps of setup left; as SLVT it reads -3.4 ps. The capture register of the scan link gains nothing from either twin (-4.6 ps RVT, -2.5 ps SLVT).

The stage now lets a hold swap take setup down to 5 ps (``eco_setup_guard``), below the setup repair's 10 ps margin, and tries the capture register's RVT twin for a functional endpoint that its path's cells leave below the margin, keeping it only if the worst hold over the register's inputs rises. Run on the same copy (stage alone, 3 threads, 13 minutes), it swapped 268 path cells and 13 capture registers:

.. code-block:: text

   eco: functional mode: 268 cells swapped for their RVT twins and 13 capture registers, 20 refused for setup or gain and 0 for hold at their inputs
   eco: after the swaps, functional mode: slow corner setup WNS 8.8 ps, TNS 0.0 ps
   eco: after the swaps, functional mode: fast corner hold WNS 1.8 ps, TNS 0.0 ps
   eco: after the swaps: 11 slew and 0 load limit misses
   eco: after the swaps, shift mode: fast corner hold WNS 10.6 ps, TNS 0.0 ps

These figures are from the ECO session. The final layout that the whole sign-off run judged was made before this change, so it still has the two misses, and the 11 slew pins and the port skew at ``rd_release`` remain either way.

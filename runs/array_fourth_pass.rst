Top fourth pass: new leaves for the late port registers and a wider slew margin
===============================================================================

The build folder of the third pass was lost with its machine, so both levels were built again from synthesis: the tile with its flow unchanged since commit 6eb06cf (``make tile``, 10 threads), and the top on the new tile's views (``make array``, 12 threads). The tile came out as recorded in :doc:`tile_final`: its views give the same insertion to the port registers (298.9 ps at SS, 184.9 ps at FF, 225.5 ps at TT over 248 port registers). Two changes were made to the top's flow, each from a finding of the third pass's sign-off (:doc:`array_third_pass`).

Port registers clocked late
---------------------------

The third pass's sign-off failed port skew at four of the readout's ``rd_release`` registers, 74.2 ps after the mean of the port registers at SS (limit 50 ps). These registers capture from the ``res_ready`` port. The clock-tree and global-route stages now report the spread of the top's 303 port registers about their mean late arrival at the slow corner (``report_port_skew``). On the clock-tree stage's placement estimates the same four registers stood 69.0 to 77.5 ps after the mean, so the estimates show the miss before routing:

.. code-block:: text

   cts: 303 port registers, mean late arrival 771.2 ps, offsets -28.5 to +77.5 ps; 87 over 20.0 ps late, 4 beyond 50.0 ps
   cts:   +77.5 ps at u_readout/rd_release[3]$_SDFF_PN0_/CLK
   cts:   +77.5 ps at u_readout/rd_release[0]$_SDFF_PN0_/CLK
   cts:   +69.0 ps at u_readout/rd_release[2]$_SDFF_PN0_/CLK
   cts:   +69.0 ps at u_readout/rd_release[1]$_SDFF_PN0_/CLK

A probe of the clock-tree database traced their clock path: ten levels of the register tree from ``clkbuf_0_clk_regs`` at x = 276 um, zigzagging between x = 317 and 402 um, then a repeater that the tree's repair inserted (``max_length14417``, x = 405 um) and the leaf buffer ``clkbuf_leaf_98_clk_regs`` at x = 489 um, 50 um west of the registers at x = 539 um. The readout's ``res_data`` registers beside them are clocked behind the output clock gate on the other tree and stand 28.5 ps before the mean.

Two fixes were tried in the clock-tree stage:

1. *One level up* (not kept): every port register more than 20 ps late moved to a new buffer fed from its leaf buffer's parent net, or its leaf buffer was fed from there if all its registers were late. It moved 87 registers and made the spread worse, from 4 to 14 registers beyond 50 ps on the estimates, with ``rd_release`` at +81.1 ps: the parent nets reach the east end late as well, and the extra loads slowed them. Its variant on the global routes, which moved the registers to the parent net and let the resizer insert the buffer, stopped the stage with ``EST-0104 inconsistent parasitics state``. Both were removed.
2. *A leaf from an on-time neighbour* (kept): every port register more than 30 ps late moves to a new buffer of its leaf buffer's master at its centre, fed from the net that feeds the leaf buffer of a register within 80 um whose arrival is nearest the mean (a picosecond counted as 5 um). Registers and donors behind a clock gate are left out, so no register changes its gate. Run first on a copy of the clock-tree stage, then in the build:

.. code-block:: text

   cts: 2 registers of clknet_leaf_98_clk_regs moved to clkbuf_clknet_leaf_98_clk_regs_rehang_cts, fed from clknet_4_10__leaf_clk_regs as clknet_leaf_105_clk_regs is (789.0 ps, 26.9 um away)
   cts: 2 registers of clknet_leaf_99_clk_regs moved to clkbuf_clknet_leaf_99_clk_regs_rehang_cts, fed from clknet_4_10__leaf_clk_regs as clknet_leaf_105_clk_regs is (789.0 ps, 26.6 um away)
   cts: 1 registers of clknet_clknet_leaf_98_clk_regs_split_cts moved to clkbuf_clknet_clknet_leaf_98_clk_regs_split_cts_rehang_cts, fed from clknet_4_13__leaf_clk_regs as clknet_leaf_101_clk_regs is (769.6 ps, 19.2 um away)
   cts: 1 registers of clknet_leaf_111_clk_regs moved to clkbuf_clknet_leaf_111_clk_regs_rehang_cts, fed from clknet_4_13__leaf_clk_regs as clknet_leaf_101_clk_regs is (769.6 ps, 27.1 um away)
   cts: after the new leaves: 303 port registers, mean late arrival 773.3 ps, offsets -30.6 to +35.0 ps; 111 over 20.0 ps late, 0 beyond 50.0 ps
   cts: 303 port registers, mean late arrival 770.7 ps, offsets -31.0 to +36.6 ps; 100 over 20.0 ps late, 0 beyond 50.0 ps
   route: after repair at global route: 303 port registers, mean late arrival 804.4 ps, offsets -31.5 to +36.8 ps; 108 over 20.0 ps late, 0 beyond 50.0 ps

The spread held on the global routes, -31.5 to +36.8 ps about the mean, with the latest registers now the readout's ``res_valid``, ``res_pending`` and ``accept_address``. Setup and hold after the clock-tree stage's repair are the same as without the new leaves (setup -0.0 ps at SS, hold +12.0 ps at FF). The sign-off counts 285 port registers where these reports count 303, so its mean may differ by a few picoseconds.

Slew margin on the global routes
--------------------------------

The repair on the global routes kept 20% of the slew limit in hand in the third pass, and its extracted layout still had 98 pins over the limit at SS, 11 of them still over, by up to 11%, after the ECO stage swapped their drivers for SLVT. The margin is now 30%. The repair on the global routes found 361 slew violations under it and inserted 47 buffers on 152 nets; setup repair then added 74 buffers and hold repair 6.

Clock tree and global route
---------------------------

.. code-block:: text

   cts: column step 0, late arrival 468.6 468.5 468.0 467.7 ps
   cts: top minus tile port registers -29.8 ps early, 7.3 ps late
   cts: slow corner setup WNS -0.0 ps, TNS -0.0 ps
   cts: fast corner hold WNS 12.0 ps, TNS 0.0 ps
   cts: 53417 cells (7262.4 um2), 8465 flops, 0 latches, 8 macros (171847.1 um2), 2571 taps
   cts: LVT 16686, RVT 29676, SLVT 7055 (13.2% of cells)
   route: global route finished without overflow
   route: balance step 1: top minus tile port registers -24.1 ps early, 5.5 ps late
   route: after repair at global route: slow corner setup WNS -0.8 ps, TNS -0.8 ps
   route: after repair at global route: fast corner hold WNS 14.8 ps, TNS 0.0 ps

The global route used 26.19% of M2, 10.00% of M3, 27.29% of M4, 3.11% of M5, 17.03% of M6 and 0.04% of M7, with no overflow. The clock-tree stage took 322 s and the global-route stage 473 s (flow of commit 7e3f234). The detailed route started from this database at 14:49 on 12 threads.

Tile sign-off after the bench's core-reset check
------------------------------------------------

The tile's sign-off run on the rebuilt tile (``signoff run signoff/corr_tile.toml -j 3``, flow of commit 7e3f234, not recorded) passed 27 checks and failed ``gatesim`` on all 24 of its items:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 1234 s
           fail synth/test=rotator: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR @3: res_valid is high during core reset
   SIGNOFF FAIL corr_tile (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The tile's recorded pass (commit 6eb06cf) predates the bench's check that ``res_valid`` and ``res_req_ready`` are low from the third clock edge of a core reset (commit 7abe185). In the tile's gate-level runs the top is simulated from its RTL, with every register started from a seed or from ones. The bench held ``rst_n`` low from time 0, so it never fell, and the reset synchronizer's asynchronous clear, which acts on the falling edge in simulation, left the synchronizer at its initial value until the first clock edge. The readout's registers then took the reset one edge late. In silicon the clear acts on the level. The bench now starts both resets high and asserts them 50 ps after time 0; the RTL is unchanged. With that, ``--only gatesim`` on the tile passes 24 of 24 items (340 s).

Slew at the tiles' input pins
-----------------------------

The third pass's flat timing missed setup by 33.5 ps at SS on two paths into the tiles, where the top's own timing with the tiles' views read them about 43 ps better. A probe of this pass's global-route database (OpenSTA with placement estimates, a session of its own whose script is not kept) read the slew at the tiles' 872 data input pins at the slow corner: 498 over 100 ps, 394 over 250 ps and 160 over 320 ps, the worst 597.5 ps at ``u_tile7/rot_rate[3]`` and ``u_tile7/smp_delayed[0]``. The tiles' Liberty views set no slew limit on their input pins, so the repair leaves these nets alone as long as the driver's own pin meets its limit, while the views' input constraints assume a sharp edge at the pin. The views need a slew limit on their inputs, which the top's repair would then meet; since the views are inputs of every top stage, that waits for the next pass.

The tile's sign-off was then run whole at commit 4b1ecee (``signoff run signoff/corr_tile.toml --record -j 3``, 15:01 to about 15:45 beside the top's detailed route):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 455 s
   PASS  gatesim      24 of 24 items passed, 1428 s
   PASS  drc          3 of 3 items passed, 1530 s
   PASS  mutants      2 of 2 items passed, 1648 s
   SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures went to ``runs/signoff.csv``: setup +127.1 ps at SS, +232.0 ps at TT and +278.7 ps at FF in the functional mode, +7,657.1 ps in the shift mode; hold +7.2 ps at SS, +12.6 ps at TT and +6.5 ps at FF; port skew 18.8 ps at SS over 267 port registers; clock slew 29.6 ps at TT; IR drop 0.58% on VDD and 0.62% on VSS; power 37.50 mW on the workload (an estimate, the memories having typical views only); mutants 29 of 30 over all modules and 18 of 20 in control logic; coverage 98.8% of lines and 98.7% of branches. The rebuilt tile is not bit for bit the tile of commit 6eb06cf: its routed wire is 207,816 um against 207,740 um, setup 2.5 ps lower and hold 0.2 ps lower.

Detailed route, ECO and final layout
------------------------------------

The detailed route (``make array``, flow of commit 7e3f234, 12 threads) ended with no violation after eight passes in 1 hour 9 minutes (10 hours 42 minutes of CPU time), against nine passes in 3 hours 22 minutes in the third pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations after the pass
     - 19,805
     - 2,928
     - 1,798
     - 105
     - 47
     - 7
     - 7
     - 0
   * - Minutes
     - 16.3
     - 24.8
     - 14.4
     - 8.3
     - 2.0
     - 2.3
     - 0.0
     - 0.8

The first two passes left about as many violations as in the third pass (19,373 and 2,798) in less than a third of the time. The third pass's later passes were slow on a few stubborn regions (the sixth on one thread for 41 minutes); here the fourth pass already left 105. The cause of the shorter time was not studied.

The ECO stage extracted the routed layout and swapped thresholds (4 minutes):

.. code-block:: text

   eco: before repair, functional mode: slow corner setup WNS 29.2 ps, TNS 0.0 ps
   eco: before repair, functional mode: fast corner hold WNS -16.3 ps, TNS -937.1 ps
   eco: before repair: 45 slew and 0 load limit misses
   eco: functional mode: 45 pins over their slew limit, 45 drivers, 45 swapped for their SLVT twins, 0 refused for hold
   eco: functional mode: 2 endpoints below the 10 ps setup margin at the slow corner
   eco: functional mode: 7 cells swapped for their SLVT twins, 0 refused for hold, 0 endpoints still failing
   eco: functional mode: 23 endpoints below the 10 ps hold margin at the fast corner
   eco: functional mode: 26 cells swapped for their RVT twins and 0 capture registers, 0 refused for setup or gain and 0 for hold at their inputs
   eco: after the swaps, functional mode: slow corner setup WNS 15.6 ps, TNS 0.0 ps
   eco: after the swaps, functional mode: fast corner hold WNS 10.1 ps, TNS 0.0 ps
   eco: after the swaps: 0 slew and 0 load limit misses
   eco: after the swaps, shift mode: fast corner hold WNS 10.1 ps, TNS 0.0 ps

With 30% of the slew limit kept on the global routes, the extracted layout had 45 pins over the limit before the swaps (98 in the third pass), and all 45 cleared with their drivers' SLVT twins (11 stayed over in the third pass). The final stage read setup +15.6 ps at SS and hold +10.1 ps at FF on its own extraction, with 837,236 cells counting fillers and taps, 12.0% of them SLVT. The rebuilt layout below replaced it as the routed picture in ``runs/corr_array_routed.png``.

Timing group of the sign-off
----------------------------

``signoff run signoff/corr_array.toml --only timing -j 8`` on the final layout (7 minutes) passed slack in both modes at every corner (setup +16.2 ps at SS, +181.9 ps at TT and +264.5 ps at FF in the functional mode, +634.0 ps at SS in the shift mode; hold +21.4 ps at SS, +15.8 ps at TT and +10.1 ps at FF in both modes), electrical (worst slew 0.3197 ns against 0.32 ns), parasitics, corners, constrained, exceptions and sdc. Its only failures on the design were in clocks:

.. code-block:: text

   clocks port_skew/func/SS/clk pass 0.038902 ns (at most 0.05), u_deskew/g_lane[1].u_fifo/g_entry[15].entry[1]$_DFF_P_/CLK at 0.6453, mean 0.6842; 0 of 284 port registers over
   clocks slew/func/TT fail 132.57 ps (at most 60), u_readout/stage_last[2]$_DFF_P_/CLK; 2 of 8465 pins over

The new leaves cleared the port skew (74.2 to 38.9 ps at SS). The two slow clock pins are new. The tree builder's leaf ``clknet_leaf_100_clk_regs`` held four of the scheduler's registers at x = 333 to 338 um and the readout's ``stage_last[1]`` and ``stage_last[2]`` at x = 544 um. The clock-tree stage moved its six slow registers to one buffer at their centre, at x = 405 um, and the global-route stage moved them again to one buffer beside it, so the two readout registers still hang at the end of 140 um of clock wire. The split does not yet part registers that lie far apart. The run also failed its pending check on the rows for slack and electrical, under which nothing failed any more; those rows were removed and the clocks row was rewritten for the clock slew.

Whole sign-off of the fourth pass
---------------------------------

With the pending rows set from the timing group, the whole run (``signoff run signoff/corr_array.toml --record -j 10``, commit 57249d9, 16:19 to 17:36, beside flat timing, the layout targets, the scan shift and a second build) gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 64 s
   PASS  gatesim      24 of 24 items passed, 247 s
   PASS  power        4 of 4 items passed, 440 s
   PASS  slack        42 of 42 items passed, 529 s
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  lvs          7 of 7 items passed, 841 s
   OPEN  clocks       14 of 16 items passed, 868 s
   PASS  ir           2 of 2 items passed, 967 s
   PASS  routing      6 of 6 items passed, 1616 s
   PASS  drc          3 of 3 items passed, 3712 s
           note: the deck ran on 460 of the die's 2296 windows; --seed draws others
           note: 545269 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN corr_array (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every check but ``clocks`` passes, and ``clocks`` is open only on the two readout clock pins at 132.57 ps of slew at TT listed in ``signoff/pending``. ``levels`` found the tile's run of commit 4b1ecee at PASS. The figures written to ``runs/signoff.csv``: setup +16.2 ps and hold +10.1 ps (worst over modes and corners), power 309.18 mW on the workload at TT (an estimate, the memories having typical views only), 798,819 um of wire, IR drop 1.02% on VDD (7.16 mV) and 1.00% on VSS (6.98 mV), mutants 30 of 30 over all modules and 18 of 20 in control logic, coverage 99.6% of lines and 98.0% of branches.

Slow leaves parted by place
---------------------------

The split of slow clock leaves now groups a leaf's slow registers by place (within 40 um of a group's first register, taken from west to east) and gives each group a buffer of its own at its centre (``split_group_span``). The top was built again from its clock-tree stage with that change (``make -f flow/corr_array/Makefile final`` in a folder of its own, 12 threads, 16:22 to 18:17 beside the whole sign-off run above and ``make test``):

.. code-block:: text

   cts: 4 registers of clknet_leaf_100_clk_regs moved to clkbuf_clknet_leaf_100_clk_regs_split_cts_1 beside the leaf buffer
   cts: 2 registers of clknet_leaf_100_clk_regs moved to clkbuf_clknet_leaf_100_clk_regs_split_cts_2 beside the leaf buffer
   cts: 303 port registers, mean late arrival 770.7 ps, offsets -31.0 to +36.6 ps; 100 over 20.0 ps late, 0 beyond 50.0 ps
   route: after repair at global route: slow corner setup WNS 1.0 ps, TNS 0.0 ps
   route: after repair at global route: fast corner hold WNS 13.4 ps, TNS 0.0 ps
   route: after repair at global route: 303 port registers, mean late arrival 802.5 ps, offsets -30.1 to +37.8 ps; 71 over 20.0 ps late, 0 beyond 50.0 ps
   eco: before repair, functional mode: slow corner setup WNS 29.7 ps, TNS 0.0 ps
   eco: before repair, functional mode: fast corner hold WNS -16.4 ps, TNS -1065.5 ps
   eco: before repair: 52 slew and 0 load limit misses
   eco: after the swaps, functional mode: slow corner setup WNS 14.2 ps, TNS 0.0 ps
   eco: after the swaps, functional mode: fast corner hold WNS 5.0 ps, TNS 0.0 ps
   eco: after the swaps: 0 slew and 0 load limit misses
   eco: after the swaps, shift mode: fast corner hold WNS 5.0 ps, TNS 0.0 ps

The detailed route ended with no violation after seven passes (19,422, 2,857, 1,683, 50, 12, 6 and 0 violations) in 1 hour 33 minutes, on a machine shared with the sign-off run. The ECO stage swapped 52 slew drivers for SLVT, 7 cells for SLVT on two setup paths and 39 cells and one capture register for RVT on hold paths. ``signoff run signoff/corr_array.toml --only timing -j 12`` on this layout passed every item of slack, clocks, electrical, parasitics, corners, constrained, exceptions and sdc; its one failure was the pending row for clocks, under which nothing failed, and the row was removed:

.. code-block:: text

   clocks slew/func/TT pass 53.666 ps (at most 60), u_crossbar/route[52]$_SDFFE_PN0P_/CLK; 0 of 8465 pins over
   clocks port_skew/func/SS/clk pass 0.037172 ns (at most 0.05), u_deskew/g_lane[1].u_fifo/g_entry[15].entry[1]$_DFF_P_/CLK at 0.645, mean 0.6821; 0 of 284 port registers over
   slack setup/func/SS pass 0.009626 ns (at least 0), res_req_tile[1] to u_readout/res_pending[4]$_SDFF_PN0_/D
   slack hold/func/FF pass 0.005046 ns (at least 0), u_readout/stage_last[0]$_DFF_P_/QN to u_readout/stage_last[1]$_DFF_P_/D

Whole sign-off of the rebuilt top
---------------------------------

The whole run on the rebuilt top (``signoff run signoff/corr_array.toml --record -j 12``, commit 7435142, 18:32 to 19:23, beside flat timing, the layout targets and the scan shift):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  power        4 of 4 items passed, 500 s
   PASS  electrical   13 of 13 items passed, 620 s
   PASS  slack        42 of 42 items passed, 625 s
   PASS  mutants      2 of 2 items passed, 699 s
   PASS  clocks       16 of 16 items passed, 1072 s
   PASS  lvs          7 of 7 items passed, 1128 s
   PASS  ir           2 of 2 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 2812 s
           note: the deck ran on 460 of the die's 2296 windows; --seed draws others
           note: 545599 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS corr_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures written to ``runs/signoff.csv``: setup +9.6 ps at SS (+178.6 ps at TT, +265.2 ps at FF; shift +636.2 ps at SS), hold +5.0 ps at FF (+10.3 ps at TT, +12.0 ps at SS) in both modes, power 309.19 mW on the workload at TT (an estimate, the memories having typical views only), 798,890 um of wire, IR drop 1.02% on VDD (7.16 mV) and 1.00% on VSS (6.98 mV), clock slew 53.7 ps at TT, port skew 37.2 ps at SS, mutants 30 of 30 and 18 of 20, coverage 99.6% of lines and 98.0% of branches. The DRC deck ran on the 460 windows that the command draws of the die's 2,296.

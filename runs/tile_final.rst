Tile routing, layout and first sign-off
=======================================

The tile of commit 7fe0cb0 (RTL of a37445a, flow of 2e7b746 and later) was taken from its clock-tree database through global and detailed routing, fill, extraction, the GDS and its timing views (``make -f flow/flow.mk views``, 8 threads). The route stage took 76 minutes, 65 of them in detailed routing (17.2 GB at its peak).

.. code-block:: text

   route: global route finished without overflow
   route: after repair at global route: slow corner setup WNS 118.3 ps, TNS 0.0 ps
   route: after repair at global route: fast corner hold WNS 15.0 ps, TNS 0.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   final: slow corner setup WNS 127.1 ps, TNS 0.0 ps
   final: fast corner hold WNS 5.4 ps, TNS 0.0 ps

The views stage stopped after the slow corner's Liberty and the LEF with ``invalid command name "NULL"``. Writing the timing model clears the timing graph, so the insertion delay read after it found no arrival. The stage now reads the arrivals first. The tile's insertion to its port registers, from ``views/insertion.txt``, is 299.1 ps at the slow corner, 185.1 ps at the fast corner and 226.2 ps at the typical corner, against 310.3 and 190.2 ps in the early views written from the clock-tree database.

Sign-off
--------

The first full run (``signoff run signoff/corr_tile.toml``) failed three checks.

.. code-block:: text

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR @3: res_valid is high during core reset
   fail slew/func/TT: 65.321 ps (at most 60), u_delayed_port/read_data[0]$_DFFE_PP_/CLK; 1 of 6350 pins over
   error run: runs/signoff.csv has no row for corr_tile: run once with --record, and commit it

The netlist runs start every register at a random value, and the power-up reset reaches ``res_valid`` through the synchronizer, the reset fan-out register and the readout's own register. The bench judged ``res_valid`` from the third cycle of the reset, which only a register that starts at zero meets. The interface page now asks for at least four cycles of ``rst_n``, and the bench judges the outputs from the fifth. ``signoff run --only gatesim`` then passed all 24 runs.

The slow clock edge is on one register at the end of a long leaf wire, whose buffer also drives the clock pin of bank 1. It stood in ``signoff/pending`` for the second run, which was recorded with ``--record``:

.. code-block:: text

   SIGNOFF OPEN corr_tile (not signed off): 26 passed; open: clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 126.576 x 164.700 um, 128.736 x 166.860 um
   * - Cells without fill and taps, utilization
     - 51,872, 59.7%
   * - Setup WNS, slow, fast, typical (func)
     - +127.3 ps, +275.1 ps, +229.7 ps
   * - Hold WNS, slow, fast, typical (func)
     - +11.6 ps, +5.4 ps, +15.3 ps
   * - Setup WNS, slow corner (shift, 10 ns)
     - +7,657 ps
   * - Clock skew, port skew
     - 58.8 ps, 20.5 ps
   * - Router violations, DRC (judged rules)
     - 0, 0
   * - Power on the workload
     - 37.5 mW, 30.9 mW of it in the memories (estimate, typical-only views)
   * - Static IR drop
     - 0.58% (4.1 mV), limit 1.0%
   * - Coverage, mutants
     - 98.8% lines, 98.7% branches, 96.7% and 90.0% caught

ECO attempt on the slow clock edge
----------------------------------

A scripted ECO on ``route.odb`` read the typical corner alone, found the register clock pins over 55 ps (one, at 65.3 ps), and gave that register a BUFx4 of its own beside it, driven from the leaf net. The buffer was legalized with every other cell locked, the wires of the touched nets were destroyed, and the router was started between ``global_route -start_incremental`` and ``-end_incremental``. The script had extracted the parasitics before the edit, to find the slow pins, and extraction drops the router's patches from the database. The detailed router then treated the whole tile as unrouted and stood at 755,355 violations after 70% of its first pass, so it was stopped and the stage was not added to the flow. The tile's layout, GDS and views are those of the route stage. A second attempt should find the slow pins in a session of its own, or fix the leaf at the clock-tree stage with a tighter clock slew target.

.. code-block:: text

   eco: 1 register clock pins over 55.0 ps
   eco: u_delayed_port/read_data[0]$_DFFE_PP_/CLK at 65.3 ps gets eco_clock_011038
       Completing 70% with 755355 violations.

Second ECO attempt
------------------

A second ECO stage was written with the extraction in a session of its own, which writes no database, and the edit in a second session on ``route.odb`` and that SPEF. Its own extraction reproduced sign-off's 65.3 ps at the register. Upsizing the leaf buffer (BUFx12 to BUFx24) left the register at 57.6 ps typical and 65.3 ps slow, over the stage's 55 ps target, so the memory's clock pin was moved to a buffer of its own fed from the leaf buffer's input net. Placement parasitics put the register at 29.3 ps after that split, which was not measured on extracted wires.

The router did not keep to the touched nets. With the fillers removed and the edited nets' wires destroyed, pin access took 9 minutes and each of its first two passes reworked the whole tile on 4 threads (22 and 21 minutes), leaving 149 and then 140 M1 and M2 spacing violations on a tile that had been clean. The third pass stopped on a pin without an access point on a scan net that the ECO had not touched.

.. code-block:: text

   eco: u_bank1/u_ram/clk moved from clknet_leaf_58_clk_regs to clkbuf_eco_u_bank1_u_ram_net, driven by clkbuf_eco_u_bank1_u_ram (BUFx12_ASAP7_75t_L) from clknet_4_14__leaf_clk_regs
   eco: 2 new, 0 resized, 0 moved and 0 removed cells, 6 nets to route again
   [ERROR DRT-1231] Pin u_mac_array/g_group\[2\].u_group/sums\[0\]$_SDFF_PP0_/SI does not have access point

At about two hours a round on 4 threads, with the tile's views and then the top to be rebuilt after it, the stage was not added to the flow, and the tile's layout, GDS and views stay those of the route stage. The slow edge stays open. The clock-tree stage is the better place for the fix, with each memory on a buffer of its own from the start.

Memory clock buffers at the clock-tree stage
--------------------------------------------

The tile was built again from synthesis with the flow of this pass (10 threads, the machine's build folder having been lost). The clock-tree stage now gives each memory a clock buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf buffer of the memory's tree, so the memory is clocked one buffer after that net as the leaf's registers are, and no leaf carries a memory's pin to far registers:

.. code-block:: text

   cts: u_bank0/u_ram    on clkbuf_mem_u_bank0_u_ram from clknet_4_9__leaf_clk_regs, its leaf buffer 34.2 um away
   cts: u_bank1/u_ram    on clkbuf_mem_u_bank1_u_ram from clknet_4_14__leaf_clk_regs, its leaf buffer 39.6 um away
   cts: clock at 248 port registers, early 203.3 to 213.0 ps (mean 207.3), late 409.7 to 425.0 ps (mean 415.6)
   cts: clock at u_bank1/u_ram    early 221.8 ps, late 439.8 ps

The rest of the flow is unchanged. The route stage took 60 minutes on 10 threads, and the router reached no violation in five passes:

.. code-block:: text

   route: after repair at global route: slow corner setup WNS 118.6 ps, TNS 0.0 ps
   route: after repair at global route: fast corner hold WNS 15.0 ps, TNS 0.0 ps
   [INFO DRT-0199]   Number of violations = 12936.
   [INFO DRT-0199]   Number of violations = 0.
   final: slow corner setup WNS 129.4 ps, TNS 0.0 ps
   final: fast corner hold WNS 6.7 ps, TNS 0.0 ps
   views: slow corner insertion 287.9 ps over all registers, 298.9 ps at 248 port registers
   views: fast corner insertion 174.8 ps over all registers, 184.9 ps at 248 port registers
   views: typical corner insertion 215.9 ps over all registers, 225.9 ps at 248 port registers

The sign-off run of this tile (``signoff run signoff/corr_tile.toml --record -j 3``, commit 6eb06cf, with the pending row of the clock slew removed, since its first run reported that nothing failed under it any more):

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 1694 s
   PASS  drc          3 of 3 items passed, 3012 s
   SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF
     - +129.6 ps / +231.8 ps / +273.1 ps, TNS 0
   * - Hold WNS, func, SS / TT / FF
     - +7.9 ps / +11.3 ps / +6.7 ps
   * - Setup WNS, shift (10 ns), SS
     - +7,659.6 ps
   * - Clock skew, port skew
     - 53.0 ps, 18.8 ps
   * - Static IR drop
     - 0.58% VDD (4.08 mV), 0.62% VSS (4.35 mV), worst at ``clkbuf_mem_u_smp_d1_u_ram``
   * - Power on the workload
     - 37.5 mW, 30.9 mW of it in the memories (estimate, typical-only views)
   * - Cell area, wire length
     - 6,727.9 um2, 207,740 um

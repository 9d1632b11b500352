Sixth pass: port skew at the clock-tree stage
=============================================

The fifth pass's top failed its sign-off on port skew alone: 53.4 ps at SS, 54.5 ps at TT and 55.3 ps at FF against 50 ps, at the readout's registers below ``clknet_4_10__leaf_clk_regs``. The clock-tree stage hangs port registers that are clocked late on a new leaf buffer fed from an on-time neighbour's feed net. It chose each feed net by the donor register alone, so four of its five new buffers hung on that one net, whose nine loads lay 86 um from its driver, and every register below it came late. The ECO's clock-buffer swaps then narrowed its own measure only from 56.4 to 48.2 ps, since the lateness lay in the feed net's wire.

Fix
---

Each group of late port registers now tries the feed nets of up to six of its best donors. Every trial is timed on fresh placement estimates and then taken back, and the group keeps the feed net that leaves the narrowest spread of the port registers about their mean, or none if none narrows it. The spread is judged at both corners (late arrivals at SS and early ones at FF), in the clock-tree stage and in the ECO's swaps, because the sign-off's FF figure had been the worst. The tile and the top's stages before the clock tree were not changed, and they rebuilt to the same databases.

The clock-tree stage on the same placed database, before and after:

.. code-block:: text

   fifth pass
   cts: 305 port registers, mean late arrival 781.6 ps, offsets -20.6 to +92.3 ps; 13 over 30.0 ps late, 12 beyond 50.0 ps
   cts: after the new leaves: 305 port registers, mean late arrival 788.4 ps, offsets -30.6 to +58.7 ps; 54 over 20.0 ps late, 50 beyond 50.0 ps

   sixth pass
   cts:   clknet_clknet_leaf_97_clk_regs_split_cts_2's registers fed from clknet_4_10__leaf_clk_regs: spread 58.1 ps, against 64.6 ps as they are
   cts:   clknet_clknet_leaf_97_clk_regs_split_cts_2's registers fed from clknet_4_11__leaf_clk_regs: spread 43.5 ps, against 64.6 ps as they are
   cts: after the new leaves: 305 port registers, mean late arrival 781.7 ps, offsets -20.7 to +26.5 ps; 54 over 20.0 ps late, 0 beyond 50.0 ps
   cts: port registers within 26.5 ps of their mean at both corners

The five groups took 18 trials, and the stage ran 550 s against 338 s on the fifth pass, beside other runs. The spread then held through the global route (26.9 ps) and the detailed route.

Results
-------

The top was rebuilt from the clock-tree stage with the flow of commit b98b8f3, the stages before it kept, since their inputs were unchanged. The global route had no overflow, and after its repair setup was +0.7 ps at SS and hold -10.7 ps at FF at one scan input (``u_crossbar/g_tile[1].prompt[0]``), which the resizer did not repair. The detailed route ended with no violation after 7 passes in 111 minutes on 12 threads, beside other runs. The ECO stage read on the extracted layout:

.. code-block:: text

   eco: before repair, functional mode: slow corner setup WNS -17.8 ps, TNS -34.8 ps
   eco: before repair, functional mode: fast corner hold WNS -7.4 ps, TNS -59.0 ps
   eco: clock: 305 port registers, mean late arrival 733.1 ps, offsets -20.5 to +33.1 ps; 2 over 30.0 ps late, 0 beyond 50.0 ps
   eco: clock, round 1: 2 late port registers, 1 of 1 clock buffers above them swapped for their SLVT twins, spread 33.1 to 23.8 ps
   eco: clock, round 1: 137 early port registers, 5 of 34 clock buffers above them swapped for their RVT twins, spread 23.8 to 17.6 ps
   eco: functional mode: 366 cells swapped for their RVT twins and 20 capture registers, 28 refused for setup or gain and 0 for hold at their inputs
   eco: after the swaps, functional mode: slow corner setup WNS 10.8 ps, TNS 0.0 ps
   eco: after the swaps, functional mode: fast corner hold WNS 2.1 ps, TNS 0.0 ps

The whole sign-off ``signoff run signoff/corr_array.toml --record -j 8`` on this layout ended ``SIGNOFF FAIL corr_array (not signed off): 28 passed; failed: clocks``. Port skew passes at every corner, and the check failed on one clock pin's slew and on the pending row of port skew, which no longer failed and has been removed:

.. code-block:: text

   fail slew/func/TT: 63.254 ps (at most 60), u_crossbar/g_tile[3].u_valid/q$_DFF_P_/CLK; 1 of 8465 pins over
   fail pending/port_skew/*: nothing fails under the pending row corr_array:clocks:port_skew/*: remove the row

.. list-table:: The top's sign-off, fifth and sixth pass
   :header-rows: 1

   * - Figure
     - Fifth pass (8041c80)
     - Sixth pass
   * - Port skew of ``clk``, SS / TT / FF
     - 53.4 / 54.5 / 55.3 ps, 42 of 284 registers over 50 ps
     - 22.4 / 18.2 / 19.9 ps, none over
   * - Port skew of ``hclk``, SS (limit 100 ps)
     - 20.4 ps
     - 56.9 ps
   * - Clock-pin slew at TT
     - 58.9 ps
     - 63.3 ps, fail
   * - Setup WNS, SS
     - +11.7 ps
     - +7.9 ps
   * - Hold WNS, FF
     - +4.2 ps
     - +2.1 ps
   * - IR drop, VDD / VSS
     - 1.023% / 0.998%
     - 1.023% / 0.998%
   * - Power at TT
     - 309.34 mW
     - 309.32 mW
   * - Wire length
     - 812,281 um
     - 811,980 um

Every other check passes, DRC, LVS and routing among them. The project's own checks on this layout: ``make flat-timing`` passes in both modes at SS and FF, with setup +7.9 ps at SS, hold +0.0 ps at FF across a tile boundary (``scan_in[0]`` into ``u_tile0``) and +2.1 ps in the top, and the tiles' input pins within 110.7 ps of the views' 120 ps. ``make check-targets`` passes 14 of 14 targets.

Clock-pin slew
--------------

The one pin over the limit is the clock pin of ``u_crossbar/g_tile[3].u_valid/q``, 68 um from its leaf buffer ``clkbuf_leaf_98_clk_regs``. On the final layout it reads 68.8 ps at SS, 63.2 ps at TT and 60.6 ps at FF, with 19.7 ps of wire delay from the buffer at TT. The edge is set by the wire, so it hardly changes between corners, while the clock-tree and global-route stages split only leaves whose pins exceed 70 ps at SS. The same pin read 58.9 ps at TT on the fifth pass. Swapping the leaf buffer, and then its parent, for the SLVT twin on the final layout took the pin only to 62.6 ps at TT.

The ECO stage was given a split of such pins: every register clock pin over 65 ps at SS gets a buffer of its leaf's master beside it, in series. On a copy of the routed database it placed one buffer for this register and changed two nets, but the detailed route of the ECO again worked over the whole die. It read 1,878 violations after its first pass and stood at 1,877 in its second after 45 minutes, and the run was stopped. The split is not part of the committed stage.

The cause lies at the target of the earlier stages, which should hold the limit at TT, or 60 ps at SS for a wire-dominated edge. That change is to the stage settings, which every stage of the top reads, so it needs a rebuild of the top from the scan stage.

Hold buffers in the ECO stage
-----------------------------

After the swaps the ECO stage read hold +2.1 ps at FF, below the +5.0 ps that the fourth pass's sign-off recorded, with 28 hold swaps refused for setup. A buffer round for hold alone was tried: the resizer placed 39 hold buffers (``RSZ-0032``) and the changed nets were routed again. The detailed router then worked over the whole die and did not converge. It ended its first pass with 1,916 violations after 36 minutes on 12 threads and stood at 1,890 halfway through its second. The run was stopped, and the stage keeps to the threshold swaps.

Open
----

- Clock-pin slew at TT: 63.3 ps against 60 ps at one register (``signoff/pending``). The stages' split target of 70 ps at SS must come down to the TT limit, with a rebuild of the top.
- An ECO stage that adds cells cannot be routed in reasonable time at the top: with 2 changed nets as with 78, the detailed router reported about 1,900 violations over the whole die and did not converge in its second pass. The cause was not found.
- Hold at FF is +2.1 ps in the top's own timing and +0.0 ps in flat timing across a tile boundary, below the fourth pass's +5.0 ps, and 28 hold swaps were refused for setup. Setup at SS is +7.9 ps, below the fifth pass's +11.7 ps.
- The release run of the top and the sign-off from a clean checkout were not completed on this layout (see the release record).

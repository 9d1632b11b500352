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

RESULTS

Hold buffers in the ECO stage
-----------------------------

After the swaps the ECO stage read hold +2.1 ps at FF, below the +5.0 ps that the fourth pass's sign-off recorded, with 28 hold swaps refused for setup. A buffer round for hold alone was tried: the resizer placed 39 hold buffers (``RSZ-0032``) and the changed nets were routed again. The detailed router then worked over the whole die and did not converge. It ended its first pass with 1,916 violations after 36 minutes on 12 threads and stood at 1,890 halfway through its second. The run was stopped, and the stage keeps to the threshold swaps.

Open
----

OPEN

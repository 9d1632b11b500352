Seventh pass: clock-pin slew, the tile's views and the clock-gate clones
========================================================================

The sixth pass's top failed its sign-off on one clock pin's slew alone, 63.3 ps at TT against 60 ps, at a register 68 um of leaf wire from its buffer. The seventh pass rebuilt the top from synthesis with three changes, under ``env -i`` with an empty home folder in the clone used for the clean build (see :doc:`clean_build`), the tile's stages kept by their stamps except its views.

Changes
-------

- **Split target** (9e2829e, ``flow/corr_array/settings.tcl``): the clock-tree and global-route stages split leaves whose register clock pins exceed 58 ps at SS, down from 70 ps. A wire-dominated edge is only 8% faster at TT than at SS (68.8 against 63.3 ps on the sixth pass), so 70 ps at SS did not hold 60 ps at TT.
- **Tile views** (d779968, cddd8b5): the tile's timing models are written with the clock edge that the array's tree gives the tiles' clock pins (50, 40 and 35 ps at SS, TT and FF) and with their output tables moved to the load of the constraints, as the array's are; the array's views stage now counts ``flow/common/views.tcl`` among its inputs. The tile's views are inputs of every stage of the top, so the top was rebuilt from synthesis.
- **Judge of the late port registers** (44a4290, f05f7a0, ``flow/corr_array/balance.tcl``): with the new placement, the registers of four leaves stood 76.9 to 77.5 ps after the port registers' mean at the clock-tree stage, and since each group was judged by the spread alone, no single move narrowed it and all stayed (spread 77.5 ps). A group now takes the feed net that lowers the excess over the 30 ps tolerance, summed over the port registers at both corners, if the spread widens by at most 0.5 ps. The four groups moved, and the spread fell to 30.4 ps at the stage:

.. code-block:: text

   cts:   clknet_leaf_97_clk_regs's registers fed from clknet_4_10__leaf_clk_regs: spread 52.6 ps, excess 58.2 ps, against 76.4 and 401.5 ps as they are
   cts: after the new leaves: 305 port registers, mean late arrival 782.6 ps, offsets -22.7 to +30.4 ps; 61 over 20.0 ps late, 0 beyond 50.0 ps

- **Capture leaves in the ECO stage** (4928662, ``flow/corr_array/eco.tcl``): after the threshold swaps, each endpoint still under 5 ps of hold has the leaf buffer of its capture register tried as its SLVT twin, kept only where the endpoint gains, the worst hold of both modes and the setup guard hold and the port spread stays.

Results
-------

.. list-table:: Stages of the top (logs of the build)
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree, 429 s
     - 13 register clock pins over 58 ps at SS split beside their leaves; port spread 30.4 ps
   * - global route, 535 s
     - no overflow; 2 pins over 58 ps split in series; after repair setup +0.2 ps at SS, hold +14.9 ps at FF, port spread 33.8 ps
   * - detailed route, 4,627 s on 12 threads
     - 0 violations after 7 passes (22,199 after the first)
   * - ECO, 802 s
     - before: setup +26.2 ps, hold -6.3 ps; port spread 48.0 to 31.8 ps by clock-buffer swaps; 244 hold swaps, 31 refused; 3 capture leaves swapped (hold -0.7 to +3.6 ps)
   * - final
     - setup +5.4 ps at SS, hold +3.6 ps at FF, shift hold +4.9 ps

``signoff run signoff/corr_array.toml --record -j 8`` at commit 4928662 ended ``SIGNOFF FAIL corr_array (not signed off): 25 passed; failed: slack, clocks, electrical``:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst clone_1_u_crossbar/g_tile[0].u_sample_gate/u_icg/SE 0.4077 ns (at most 0.32), clone_1_u_crossbar/g_tile[4].u_sample_gate/u_icg/SE 0.3994 ns (at most 0.32)
   fail hold/func/FF: -0.016248 ns (at least 0), u_scheduler/g_tile[3].u_tile_scheduler/g_record[2].stored[27]$_DFF_P_/QN to u_crossbar/g_tile[4].prompt[2]$_DFF_P_/SI; 7 of 16865 endpoints miss, by 0.08232 ns in all
   fail hold/shift/FF: the same path
   fail pending/slew/*: nothing fails under the pending row corr_array:clocks:slew/*: remove the row

.. list-table:: The top's sign-off, sixth and seventh pass
   :header-rows: 1

   * - Figure
     - Sixth pass (54da72d)
     - Seventh pass (4928662)
   * - Clock-pin slew at TT (limit 60 ps)
     - 63.3 ps, fail
     - 44.1 ps at ``u_crossbar/g_tile[0].step[0]``
   * - Port skew of ``clk``, SS / TT / FF (limit 50 ps)
     - 22.4 / 18.2 / 19.9 ps
     - 38.8 / 32.3 / 31.6 ps, none over
   * - Port skew of ``hclk``, SS (limit 100 ps)
     - 56.9 ps
     - 69.5 ps
   * - Setup WNS, SS
     - +7.9 ps
     - +5.4 ps
   * - Hold WNS, FF
     - +2.1 ps
     - -16.2 ps, 7 endpoints, fail
   * - Signal slew
     - pass
     - 2 SE pins at 408 ps, fail
   * - IR drop, VDD
     - 1.023%
     - 1.023%
   * - Power at TT
     - 309.32 mW
     - 309.40 mW
   * - Wire length
     - 811,980 um
     - 887,721 um

Every other check passes, DRC, LVS, routing, IR drop, power, the bench and mutants among them.

Cause of the two failures
-------------------------

Both failures sit at two clones of the crossbar's sample-clock gates, ``clone_1_u_crossbar/g_tile[0].u_sample_gate/u_icg`` and its twin for ``g_tile[4]``, with 10 registers each. No stage makes them on purpose: they are in the clock-tree stage's first report (``CTS-0010 Clock net "clonenet_1_u_crossbar/sample_clk\[4\]" has 10 sinks``) and not in the scan-stitch database before it, so the tree builder cloned the gates. The sixth pass had none.

- The clone's name holds a ``/`` outside any module. Extraction writes its nets, but reading the parasitics back finds neither the clone's pins nor its output net: the ECO and final stages printed 88 warnings ``STA-1648`` and ``STA-1650`` on them, and timed those nets without wires. The ECO stage therefore read the gate's clock-to-output 26 ps early (13.5 against 39.9 ps at FF), and hold +3.6 ps where the sign-off reads -16.2 ps. The project's flat timing, which reads the same SPEF onto the written netlist instead of the database, found those nets and agrees with the sign-off (hold -16.2 ps at FF in both modes, ``make flat-timing`` below).
- The clones' SE pins hang on the scan-enable net, held constant by case analysis in both modes. Only the placement stage repairs that net with the case analysis lifted, and the clones came after it, so a 408 ps edge at their SE pins was not measured by any stage.

Fix, judged at global route
---------------------------

Two fixes were tried in the clock-tree stage, each judged on the global routes of a rebuild from that stage:

- A merge of each clone back into its original gate (the clone's loads, the roots of its new branch, moved to the original's output). The original gates then drove both branches: 765 ps of slew at ``u_crossbar/g_tile[0].u_sample_gate/u_icg/GCLK``, and setup -28.7 ps at SS after the repair on the global routes. Not kept.
- A rename of the clones and their output nets, each ``/`` of the name becoming ``_``, then one more repair of slew and load with the case analysis of ``scan_en`` and ``test_mode`` lifted, as the placement stage does. The repair found one slew miss and put one buffer on the scan-enable net. The clock tree came out as in the seventh pass (setup -1.5 ps, hold +13.9 ps after its repair), and after the repair on the global routes setup was +0.1 ps at SS, hold +14.0 ps at FF, the port registers within 35.3 ps of their mean, with no overflow. This is the committed stage (``flow/corr_array/cts.tcl``).

The detailed route and everything after it were started on that database and had not ended when this record was written, so neither the extracted hold nor the sign-off of the fix is known.

Own checks on this layout
-------------------------

Run on the final layout of commit 4928662 with ``env -i`` and an empty home folder:

- ``make flat-timing``: FAIL. Functional mode at SS: setup +5.4 ps, hold +12.9 ps, tile-pin slew at most 84.3 ps. At FF: hold -16.2 ps (the clone path above) and -3.5 ps across a tile boundary; the shift mode the same.
- ``make handoff`` and ``make handoff-check``: 31 read-backs pass, and the array's models agree with flat timing within 4.0 ps at SS and 1.4 ps at FF at every port, the scan inputs into the tiles included (12.0 ps off on the sixth pass).
- ``make check-targets``: 14 of 14 (SLVT 12.6% of the top's cells, 23.5% over the array; clock balance within -15.6 ps).
- ``make scan-shift`` (48 and 10 chains), ``make four-state``, ``make exceptions``, ``make latency-gatesim`` (6 cycles, spread 0) and ``make mutant-proofs`` (4 of 4): PASS.

Open
----

- Hold at FF -16.2 ps at 7 endpoints and 2 SE pins at 408 ps, both at the clock-gate clones (``signoff/pending``); the clone rename in the clock-tree stage needs its rebuild and a sign-off run.
- The wire length grew by 9% over the sixth pass with the new placement; the cause was not looked at.
- Port skew of ``clk`` at SS is 38.8 ps, over the 37.2 ps margin kept before; IR drop 1.023% is over the 1.02% margin.

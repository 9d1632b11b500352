Fifth pass: the tiles' input-slew budget and repeatable builds
==============================================================

Flat timing of the fourth pass's layout missed setup by 0.3 ps at SS on ``scan_in[31]`` into a scan input of ``u_tile3``, where the top's own timing on the tiles' views read +9.6 ps. The tile's views had scalar setup and hold constraints at a sharp edge and no slew limit on their inputs, so neither the top's repair nor its sign-off saw the slews on the spine's nets into the tiles. On that routed layout, read at SS with the top's own timing:

.. code-block:: text

   PROBE pins 968
   PROBE over 120: 515
   PROBE over 320: 283
   PROBE 1012.662170 {u_tile7/smp_prompt[1]}
   PROBE 841.911011 u_tile3/test_mode

The first count includes the clock pins, which are not judged. The same layout now fails the flat-timing check on the tile pins (``make flat-timing`` with the new views, 1012.9 ps at ``u_tile7/smp_prompt[1]`` against 120 ps), as it should.

Tile views
----------

The tile's views now limit every input but ``clk`` to 120 ps and give its setup and hold constraints as tables over the input slew (the budget and the tile's timing at each point are in the integration notes). The tile was rebuilt from clean build folders without the legalizer's mirroring pass, which had made its builds differ (see :doc:`repeatability`). Its whole sign-off run at commit dd33267 gives SIGNOFF PASS with 28 checks, setup +131.8 ps at SS and hold +6.8 ps at FF.

Top
---

The top was rebuilt from synthesis on the new views (flow of commit 34c7bfc, with the ECO stage of commit 893eca9).

Placement. The placer stopped with a divergence after its routability phase (``GPL-0307``, overflow rising from 0.21 while the wire length grew by 35%). Three trials from the grid stage's database with the committed script and one change each gave:

.. list-table::
   :header-rows: 1

   * - Second global placement
     - Result
     - Setup WNS at placement, SS
   * - ``-max_phi_coef 1.05`` (default)
     - GPL-0307
     -
   * - ``-max_phi_coef 1.04``
     - converged
     - +94.2 ps
   * - ``-max_phi_coef 1.03``
     - still running after 14 minutes, stopped
     -
   * - without ``-routability_driven``
     - converged
     - +71.6 ps

The step bound of 1.04 is kept. The repair at placement inserted 7,776 buffers against 6,855 on the fourth pass's views, for the nets into the tiles, and the spine's cells grew from 19.6% to 20.0% of its rows. The stage's database was taken from the trial with 1.04, which ran the committed script on the same database at the stage's thread count, and ``make`` carried on from it.

Clock tree. Before the new leaves, 12 port registers stood more than 50 ps after the mean (up to +92.3 ps). The clock-tree stage's new leaves moved 13 of them, but four of its five new buffers hung on one feed net of the readout's branch (``clknet_4_10__leaf_clk_regs``), whose nine loads then lay 86 um from its driver. Every register below that net came later, and the stage ended with 50 port registers beyond 50 ps (up to +58.7 ps on its estimates, +61.3 ps on the global routes).

The ECO stage now speeds such branches first. Every clock buffer above the late port registers whose subtree holds no on-time port register is a candidate, and each, the highest first, is swapped for its SLVT twin only if the swap narrows the spread of the port registers about their mean. On the global-route database with placement estimates, three rounds took the spread from 125.7 to 33.4 ps with seven swaps. The new leaves for registers still over 45 ps are taken back if they widen the spread.

Results
-------

To be filled from the routed layout.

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

The global route had no overflow; after its repair setup was +0.6 ps at SS and hold +9.9 ps at FF. The detailed route ended with no violation after 7 passes in about 80 minutes on 12 threads, beside other runs. On the extracted layout the ECO stage read:

.. code-block:: text

   eco: before repair, functional mode: slow corner setup WNS -18.4 ps, TNS -37.6 ps
   eco: before repair, functional mode: fast corner hold WNS -3.8 ps, TNS -24.6 ps
   eco: clock: 305 port registers, mean late arrival 741.6 ps, offsets -30.4 to +56.4 ps; 56 over 30.0 ps late, 45 beyond 50.0 ps
   eco: clock, round 1: 56 late port registers, 1 of 10 clock buffers above them swapped for their SLVT twins, spread 56.4 to 54.5 ps
   eco: clock, round 1: 148 early port registers, 5 of 41 clock buffers above them swapped for their RVT twins, spread 54.5 to 48.2 ps
   eco: after the swaps, functional mode: slow corner setup WNS 11.1 ps, TNS 0.0 ps
   eco: after the swaps, functional mode: fast corner hold WNS 4.2 ps, TNS 0.0 ps

On the extracted layout the late side's swaps gained little: the readout branch's lateness lies in the wire of its feed net, not in its buffers, and the spread was narrowed mostly by moving the mean later. A first version of the stage also tried new leaves for the 43 registers still over 45 ps. They widened the spread (55.0 ps) and were taken back, but inside the incremental global route the take-back left the touched clock nets without their detailed wires, and the final stage read setup -72.8 ps and hold -59.4 ps. That database was discarded; the stage now tries new leaves only while the spread exceeds 50 ps, and routes the nets of a take-back again.

The final stage reads setup +11.1 ps at SS and hold +4.2 ps at FF. The project's own checks on this layout all pass (:doc:`own_checks`), flat timing among them: setup +8.7 ps, hold +0.6 ps, and at most 95.9 ps at any tile input against the views' 120 ps.

Open
----

- Port skew: the sign-off measures 53.4 ps at SS (54.5 ps TT, 55.3 ps FF) over its 284 port registers, against 50 ps, at the readout's registers below ``clknet_4_10__leaf_clk_regs``. The ECO's own measure over 305 registers at SS read 48.2 ps, so its register set and the sign-off's differ by 21 registers and the stage's target was too close to the limit. The cause is at the clock-tree stage, whose new leaves load the readout branch's long feed net: new leaves there should be judged by the spread they leave, as the ECO's now are, or fed from a net near their registers.
- Hold at FF is +4.2 ps in the top's own timing and +0.6 ps in flat timing across a tile boundary, below the +5.0 ps of the fourth pass. Ten hold swaps were refused for setup.

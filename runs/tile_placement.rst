First tile placement
====================

The tile was taken through synthesis, scan flop replacement, floorplan, power grid and placement at commit 6ef84a2 (``make -f flow/flow.mk place``, 6 threads). The outline came from the synthesized area at 56%, with the long side on the spine edge: a core of 164.2 x 126.4 um. The banks sat in the two bottom corners and the sample memories along the top edge.

.. code-block:: text

   place: 42457 cells (5885.1 um2), 6318 flops, 0 latches, 6 macros (5617.9 um2), 3159 taps
   place: LVT 9168, RVT 21093, SLVT 12196 (28.7% of cells)
   place: slow corner WNS 174.3 ps, TNS 0.0 ps

Setup was met with an ideal clock. The five worst paths all started at the single tile reset flop, whose synchronous reset reached every short-sum flop through six buffer levels and arrived at 772 ps of the 947 ps available. The pass-end clear had the same shape. Synthesis had also merged the six prompt sample copies into one register, so one flop drove all 96 lags. Hold at the fast corner missed by 12.9 ps before any repair, at the memories' write data pins.

Two changes followed. The RTL now keeps one reset copy, one clear copy and one prompt copy per group of 16 lags in a module that synthesis may not merge (commit a37445a). The outline was turned to a portrait rectangle of about 127 x 164 um, because the top's spine then runs about 150 um shorter and the return bus from the far column with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Core
     - 164.2 x 126.4 um, 56.0%
   * - Setup WNS, slow
     - +174.6 ps
   * - Hold WNS, fast, before repair
     - -12.9 ps
   * - SLVT share
     - 28.6%

The floorplan check passed on this database and failed, as it should, on a copy with ``rd_data[0]`` moved to the top edge (``tests/cases/corr_tile_moved_pin.tcl``). The power grid was not checked with ``check_power_grid`` in this run.

First array placement
=====================

The top was taken through synthesis, scan flop replacement, floorplan, power grid and placement at commit 55d3134 (``make -f flow/corr_array/Makefile place``, 4 threads). The tile's own views did not exist yet, so the runs used a stand-in LEF and Liberty of the tile (420 ps clock to output, 100 ps setup, 40 ps hold at the slow corner). Both runs are estimates for that reason.

.. code-block:: text

   scan: 34135 cells (5354.5 um2), 8430 flops, 0 latches, 8 macros
   place: spine 19741.4 um2 of rows, 5415.2 um2 of cells, utilization 27.4%

.. list-table::
   :header-rows: 1

   * - Tile stand-in
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Readout OR-merge slack (ps)
   * - 118 x 154 um
     - 512.9 x 358.6
     - +12.1
     - 0
     - +180.9
   * - 166 x 129 um
     - 706.4 x 307.3
     - -74.0
     - -682.1
     - +76.3

With the wide tile the spine grew to about 700 um. Global placement left the readout controller between x = 401 and 497 um, so ``res_ready`` crossed some 200 um to reach it and missed by 74 ps. The AHB read data left the register file through an unregistered read mux and crossed from x = 185 um to the west edge, missing by 68 ps.

The fixes were the portrait tile outline, which brings the east edge about 150 um closer, and a registered ``ahb_hrdata`` (commit a37445a). Placement guides for the register file and the readout controller need the block names that hierarchical synthesis keeps, and they were not yet in place.

The top synthesized to 34,135 cells, against 15,000 planned. The flops alone are about 8,400: the settings held twice (staged and in the core), two status snapshots, the lane FIFOs and the per-tile scheduler state. This stays under the sign-off size bar (1.5 times the 30,000 of the limits), and the plan's estimate of the top is corrected to it.

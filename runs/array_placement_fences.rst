Top placement with unit fences
==============================

The top was synthesized hierarchically and placed at commit 3b276a6 (``make -f flow/corr_array/Makefile place``, 4 threads), against views of the tile written from the tile's clock-tree database with estimated parasitics. The clock is ideal, so the figures are estimates until the tree is built and the layout extracted.

Global placement runs once inside three regions of the spine, which the script finds by the units' instance names, and the fences are then removed for repair and legalization. The register file, settings, status, deskew and crossbar go west, the schedulers to the middle and the readout controller east. The cells of the return bus merge are left free, so they settle along the bus.

.. code-block:: text

   place: region west   18121 cells, 2849.1 um2, x from 10.0 to 190.7 um
   place: region east    1818 cells, 249.0 um2, x from 528.9 to 544.7 um
   place: region middle 13693 cells, 2141.5 um2, x from 209.5 to 345.3 um
   place: slow corner WNS 124.9 ps, TNS 0.0 ps
   place: return bus from the west column    slack   264.0 ps from u_tile0/rd_data[30]
   place: samples to the east column         slack   463.0 ps
   place: readout outputs                    slack   212.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (flat, commit 55d3134)
     - After (fences, fabric reset fix)
   * - Setup WNS, slow
     - -74.0 ps (wide tile stand-in)
     - +124.9 ps
   * - ``res_ready`` to the readout
     - -74.0 ps
     - met
   * - AHB read data
     - -68 ps
     - met (registered output)
   * - Spine utilization
     - 27.4%
     - 27.3%

.. image:: corr_array_spine_placed.png

Hold was not repaired at this stage, and the top's own scan chains, clock tree and routing were not rerun on this placement.

The top floorplan check (``make -f flow/corr_array/Makefile check``) passed all its checks on this placement: two rows of four, the lower row in MX, channels of 9.582 um, no cell over a tile or in a channel, the ports on their edges and signal routing on M1 to M7. On a copy with tile 5 turned to R0, one cell moved into a channel and ``res_valid`` moved to the west edge, it reported those three failures and exited with 1.

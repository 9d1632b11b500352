Tile clock tree and routing
===========================

The portrait tile (126.6 x 164.7 um core) was taken through scan stitching, the clock tree and global routing on the RTL of commit a37445a, with the flow of commit 2e7b746 (``make -f flow/flow.mk route``, 8 threads).

The ten chains hold 635 flops each, ordered by location. The six memories were taken off ``clk`` before the tree was built and hung on leaves of the register tree afterwards, 10 to 40 um from their drivers, so that they are clocked with the registers rather than ahead of them.

.. code-block:: text

   cts: before repair: fast corner hold WNS -65.5 ps, TNS -25897.2 ps
   cts: slow corner setup WNS 131.0 ps, TNS 0.0 ps
   cts: fast corner hold WNS 11.7 ps, TNS 0.0 ps
   cts: clock at 248 port registers, early 203.3 to 213.0 ps (mean 207.3), late 409.7 to 425.0 ps (mean 415.6)
   route: global route finished without overflow
   route: global route: slow corner setup WNS 114.0 ps, TNS 0.0 ps

Hold repair added 7,804 buffers. Most of them sit on the scan links, whose SI pins are timed in both modes even where the functional mode holds ``scan_en`` at 0. Chains ordered by clock branch rather than by location alone would need fewer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Cells
     - SLVT
   * - Placement (ideal clock)
     - +238.4
     - -12.8 before repair
     - 42,727
     -
   * - Clock tree
     - +131.0
     - +11.7
     - 51,822
     - 24.9%
   * - Global route
     - +120.6
     - +12.2
     -
     -

Global routing used 28.9% of M2, 27.8% of M3, 15.3% of M4, 3.6% of M5 and 1.8% of M6.

An earlier run on the RTL before commit a37445a went through detailed routing: the router's violations fell from 13,092 to 0 in four iterations in 62 minutes (17.3 GB). The fill step then stopped with ``DPL-0050 No fillers found for RVTN``, because the filler list named LVT cells only, so no routed database was written. The list now names all three threshold flavours. The rerun on the current RTL stopped during the shift-mode hold repair after global routing, with no error in its log, when the session that ran it ended, so detailed routing of the current RTL was not reached. The GDS, the views and the sign-off run of the current tile are therefore not recorded here.

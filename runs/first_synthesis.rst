First tile synthesis and the choice of LAGS
===========================================

The tile was synthesized at full size with the flow's settings for the tile (slow corner libraries, LVT, RVT and SLVT cells, no adder map, Yosys mapping without ABC, DFFHQx4 kept out so every flop has a scan twin). The plan expected about 26,000 cells and 7,500 flops.

.. list-table::
   :header-rows: 1

   * - LAGS
     - Cells
     - Flops
     - Cell area (um2, macros included)
     - Run
   * - 128
     - 55,379
     - 7,881
     - 12,500
     - commit f9e3f3c, ``make -f flow/flow.mk synth``, report ``synth_stat.txt``

The count is more than 10% above the plan, so ``LAGS`` is set to the value in the accepted range (96, 112, 128) that comes nearest to 26,000, which is 96. The MAC array, the short sums and the shadow chain scale with ``LAGS`` and hold most of the cells.

Runs
====

Each row is one flow run of one level. Setup figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derate and the clock uncertainty of the specification, hold figures at the fast corner. Clocks are ideal before the clock tree, and parasitics are estimated from placement or global routing until extraction. Memory timing rests on the memories' typical-only views, so every figure here is an estimate. The records named in the last column give the reports behind each row.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 9 9 9 9 8 10 18

   * - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile
     - f9e3f3c
     - synthesis, LAGS 128
     -
     -
     -
     -
     -
     - 6,995
     - :doc:`first_synthesis`
   * - tile
     - 6ef84a2
     - placement, 166 x 129 um
     - +174.6
     - 0
     - -12.9
     -
     -
     - 5,929
     - :doc:`tile_placement`
   * - top
     - 55d3134
     - placement, tile stand-in 118 x 154 um
     - +12.1
     - 0
     -
     -
     -
     - 5,415
     - :doc:`array_placement`
   * - top
     - 55d3134
     - placement, tile stand-in 166 x 129 um
     - -74.0
     - -682.1
     -
     -
     -
     -
     - :doc:`array_placement`
   * - tile
     - 2e7b746
     - placement, 126.6 x 164.7 um
     - +238.4
     - 0
     - -12.8
     -
     -
     -
     - :doc:`tile_route`
   * - tile
     - 2e7b746
     - clock tree
     - +131.0
     - 0
     - +11.7
     -
     -
     - 6,715
     - :doc:`tile_route`
   * - tile
     - 2e7b746
     - global route
     - +120.6
     - 0
     - +12.2
     - 0
     -
     -
     - :doc:`tile_route`
   * - tile
     - 6ef84a2 RTL
     - detailed route, fill failed
     -
     -
     -
     - 0
     - 0
     -
     - :doc:`tile_route`
   * - top
     - 3b276a6 flow
     - placement, 554.8 x 382.9 um
     - -97.0
     - -193.9
     - -46.4
     -
     -
     - 5,780
     - :doc:`array_cts`
   * - top
     - 3b276a6 flow
     - clock tree
     - -451.7
     - -903.5
     - +10.4
     -
     -
     - 7,245
     - :doc:`array_cts`
   * - top
     - 3b276a6 flow
     - global route, stopped
     -
     -
     -
     - not cleared
     -
     -
     - :doc:`array_cts`
   * - top
     - 3b276a6
     - placement, unit fences
     - +124.9
     - 0
     -
     -
     -
     - 5,830
     - :doc:`array_placement_fences`
   * - tile
     - 7fe0cb0
     - detailed route, fill, GDS
     - +127.1
     - 0
     - +5.4
     - 0
     - 0
     - 6,747
     - :doc:`tile_final`
   * - tile
     - 42f82b9
     - sign-off, 26 checks pass, clocks open
     - +127.3
     - 0
     - +5.4
     - 0
     - 0
     - 6,747
     - :doc:`tile_final`
   * - top
     - 3b276a6 flow
     - global route, 40 um spine
     -
     -
     -
     - 39,210
     -
     -
     - :doc:`array_route_congestion`
   * - top
     - d2fdfe1 flow
     - global route, 60 um spine, stopped
     -
     -
     -
     - 3,738
     -
     -
     - :doc:`array_route_congestion`
   * - top
     - 783b08f flow
     - placement, 555.7 x 403.9 um
     - +108.9
     - 0
     -
     -
     -
     - 5,914
     - :doc:`array_final`
   * - top
     - 783b08f flow
     - clock tree
     - +3.1
     - 0
     - -33.0
     -
     -
     - 7,374
     - :doc:`array_final`
   * - top
     - ad7f75d flow
     - global route after repair
     - -4.3
     - -4.7
     - +14.5
     - 0
     -
     -
     - :doc:`array_final`
   * - top
     - 83ebaa0
     - detailed route, two router passes, final
     - -1.1
     - -1.1
     - -10.6
     - 0
     - 4,392
     - 7,431
     - :doc:`array_final`
   * - top
     - 83ebaa0
     - sign-off in parts, extracted
     - -5.2
     - -8.0
     - -10.6
     - 0
     - 3,728
     - 7,431
     - :doc:`array_final`
   * - top
     - d78ec44
     - placement, spine at 0.35
     - +119.9
     - 0
     -
     -
     -
     - 5,912
     - :doc:`array_second_pass`
   * - top
     - d78ec44
     - clock tree
     - +2.8
     - 0
     - +2.9
     -
     -
     - 7,353
     - :doc:`array_second_pass`
   * - top
     - 21bbdad
     - global route after repair
     - 0.0
     - 0
     - +14.6
     - 0
     -
     -
     - :doc:`array_second_pass`
   * - top
     - 21bbdad
     - detailed route, final, extracted
     - +20.7
     - 0
     - -20.6
     - 0
     - 0
     -
     - :doc:`array_second_pass`
   * - tile
     - 6eb06cf
     - clock tree, memories on own buffers
     - +131.1
     - 0
     - +11.7
     -
     -
     - 6,724
     - :doc:`tile_final`
   * - tile
     - 6eb06cf
     - detailed route, final, extracted
     - +129.4
     - 0
     - +6.7
     - 0
     - 0
     - 6,728
     - :doc:`tile_final`
   * - top
     - 6eb06cf
     - clock tree, H-tree trunk
     - +5.0
     - 0
     - +11.3
     -
     -
     - 7,319
     - :doc:`array_third_pass`
   * - top
     - 6eb06cf
     - global route after repair
     - +2.1
     - 0
     - +15.0
     - 0
     -
     -
     - :doc:`array_third_pass`
   * - top
     - 7e3f234
     - clock tree, new leaves for late port registers
     - -0.0
     - -0.0
     - +12.0
     -
     -
     - 7,262
     - :doc:`array_fourth_pass`
   * - top
     - 7e3f234
     - global route after repair, 30% slew margin
     - -0.8
     - -0.8
     - +14.8
     - 0
     -
     -
     - :doc:`array_fourth_pass`
   * - top
     - 7e3f234
     - routed, after the ECO swaps, extracted
     - +15.6
     - 0
     - +10.1
     - 0
     - 0
     -
     - :doc:`array_fourth_pass`
   * - top
     - 7435142
     - routed again from the clock tree, slow leaves split by place, after the ECO swaps
     - +14.2
     - 0
     - +5.0
     - 0
     - 0
     -
     - :doc:`array_fourth_pass`
   * - tile
     - 9f67b35
     - clock tree, no mirroring pass, two clean builds equal
     - +129.1
     - 0
     - +14.4
     -
     -
     - 6,724
     - :doc:`repeatability`
   * - tile
     - 9f67b35
     - detailed route, final, extracted; views with the 120 ps input budget
     - +129.0
     - 0
     - +6.8
     - 0
     - 0
     - 6,728
     - :doc:`array_fifth_pass`
   * - top
     - 34c7bfc
     - placement, tiles' 120 ps input limit, placer step 1.04
     - +94.2
     - 0
     -
     -
     -
     - 5,983
     - :doc:`array_fifth_pass`
   * - top
     - 34c7bfc
     - global route after repair
     - +0.6
     - 0
     - +9.9
     - 0
     -
     -
     - :doc:`array_fifth_pass`
   * - top
     - 34c7bfc, ECO 8041c80
     - routed (0 violations after 7 passes), ECO swaps of clock and data cells, final, extracted
     - +11.1
     - 0
     - +4.2
     - 0
     - 0
     - 7,512
     - :doc:`array_fifth_pass`
   * - top
     - b98b8f3
     - clock tree, new leaves timed on their feed nets, port registers within 26.5 ps of their mean
     - +2.5
     - 0
     - -28.7
     -
     -
     -
     - :doc:`array_sixth_pass`
   * - top
     - b98b8f3
     - global route after repair
     - +0.7
     - 0
     - -10.7
     - 0
     -
     -
     - :doc:`array_sixth_pass`
   * - top
     - 54da72d
     - routed (0 violations after 7 passes), ECO swaps of clock and data cells, final, extracted
     - +7.9
     - 0
     - +2.1
     - 0
     - 0
     - 7,515
     - :doc:`array_sixth_pass`
   * - tile and top
     - 54da72d
     - clean checkout, ``make signoff`` with the release bars, databases equal to the rows above
     -
     -
     -
     -
     -
     -
     - :doc:`clean_build`
   * - top
     - 44a4290
     - clock tree from synthesis with the tile's new views, leaves split over 58 ps at SS, late port registers judged by their excess, port registers within 30.4 ps of their mean
     - -1.5
     - -1.5
     - +13.9
     -
     -
     -
     - :doc:`array_seventh_pass`
   * - top
     - 44a4290
     - global route after repair, no overflow, port spread 33.8 ps
     - +0.2
     - 0
     - +14.9
     - 0
     -
     -
     - :doc:`array_seventh_pass`
   * - top
     - 4928662
     - routed (0 violations after 7 passes), ECO swaps with capture-leaf swaps, final, extracted; the sign-off reads hold -16.2 ps and 2 slew pins at two clock-gate clones that the flow's parasitics missed
     - +5.4
     - 0
     - -16.2
     - 0
     - 0
     - 7,501
     - :doc:`array_seventh_pass`
   * - top
     - a4d53c7
     - clock tree from placement, the tree builder's two clock-gate clones renamed and one buffer on the scan-enable net
     - -1.5
     - -1.5
     - +13.9
     -
     -
     -
     - :doc:`array_eighth_pass`
   * - top
     - a4d53c7
     - global route after repair, no overflow, port spread 35.3 ps
     - +0.1
     - 0
     - +14.0
     - 0
     -
     -
     - :doc:`array_eighth_pass`
   * - top
     - a4d53c7
     - routed (0 violations after 7 passes), ECO with the capture clock paths' SLVT twins, final, extracted; the build was lost with its machine before its sign-off ended
     - +10.9
     - 0
     - +5.0
     - 0
     - 0
     -
     - :doc:`array_eighth_pass`
   * - both
     - bc67318
     - clean checkout on a new machine, both levels from synthesis under ``env -i``: every stage figure as in the row above; tile release run SIGNOFF PASS (record 18 of 18)
     - +10.9
     - 0
     - +5.0
     - 0
     - 0
     -
     - :doc:`array_eighth_pass`
   * - both
     - 1d288ec
     - release run in the same clean checkout, ``make signoff SIGNOFF_FLAGS="--release -j 10"``: tile and top SIGNOFF PASS under the release bars (28 and 29 checks), records 18 of 18 and 19 of 19; flat timing FAIL (hold -0.2 ps at FF across a tile boundary)
     - +10.9
     - 0
     - +5.0
     - 0
     - 0
     - 7,496
     - :doc:`array_eighth_pass`
   * - tile
     - 6f03821
     - from synthesis to views with the fast view's earliest clock-to-output, 95 minutes on a slower machine; ``signoff run --record`` SIGNOFF PASS, figures as recorded
     - +131.8
     - 0
     - +6.8
     - 0
     - 0
     - 6,728
     - :doc:`array_ninth_pass`
   * - top
     - 6f03821
     - clock tree from placement, RTL with the fabric-reset, deskew-window and ``hresetn`` repairs; hold repair stopped after 27 buffers with setup negative
     - -25.2
     - -51.6
     - -45.9
     -
     -
     -
     - :doc:`array_ninth_pass`
   * - top
     - 6f03821
     - global route after repair, no overflow, 1,498 hold buffers, port spread 55.8 ps
     - +1.2
     - 0
     - +14.4
     - 0
     -
     -
     - :doc:`array_ninth_pass`
   * - top
     - 6f03821
     - detailed route, 7 passes in 12,524 s on 12 threads, 0 violations
     -
     -
     -
     -
     - 0
     -
     - :doc:`array_ninth_pass`
   * - top
     - 6f03821
     - ECO on the extracted routed layout (5 clock buffers, 2 setup and 122 hold swaps, no cell added), port registers within 24.0 ps of their mean; final extraction as given
     - +12.5
     - 0
     - +5.1
     -
     - 0
     -
     - :doc:`array_ninth_pass`
   * - both
     - 6f03821
     - ``make flat-timing`` on the ninth pass's layout: PASS in both modes, setup +11.4 ps at SS, hold +5.1 ps at FF (+7.3 ps across a tile boundary)
     - +11.4
     - 0
     - +5.1
     -
     -
     -
     - :doc:`array_ninth_pass`
   * - top
     - 6f03821
     - ``signoff run signoff/corr_array.toml --record -j 14`` on the ninth pass's layout: SIGNOFF PASS, 29 checks; port skew 33.4 ps at SS, clock-pin slew 53.3 ps at TT, IR drop 1.023%; figures in ``runs/signoff.csv``
     - +11.4
     - 0
     - +5.1
     -
     - 0
     - 7,432
     - :doc:`array_ninth_pass`

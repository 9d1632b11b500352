Top clock tree
==============

The top was placed and given its clock tree at commit 3b276a6 (flow) on the RTL of commit a37445a, against views of the tile written from the tile's clock-tree database with estimated parasitics. The die is 554.8 x 382.9 um, with 9.6 um channels and a 40 um spine.

The tree builder first put the eight tile clock pins on one tree with the 326 clock gates of the top and clocked them 557 ps late, which cost about 480 ps of setup on the spine. The tiles are therefore fed by a repeater trunk along the spine, laid by the script, and delay buffers first equalize the four columns and then balance the top's port registers against the tiles' port registers (the tile pin plus the tile's own insertion delay).

.. code-block:: text

   cts: column step 0, late arrival 198.0 271.0 350.2 433.2 ps
   cts: column step 1, late arrival 429.9 424.7 426.8 432.5 ps
   cts: 31 top port registers early 388.9 ps, late 741.3 ps
   cts: tile port registers early 226.5 + 190.2 ps, late 426.3 + 310.3 ps
   cts: top minus tile port registers -27.8 ps early, 4.7 ps late

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Cells
   * - Placement
     - -97.0
     - -46.4 before repair
     - 38,386
   * - Clock tree
     - -451.7
     - +10.4
     - 54,099

Every failing setup path ran from ``hresetn`` into the reset of the synchronizer that carries the fabric's reset state into the core. With ``hresetn`` budgeted as an AHB input (1.0 ns), the 1.0 ns bound on that crossing could not be met at any length of wire. The RTL now carries the state from a fabric flop (commit 3b276a6), so the port drives fabric flops only. Every other path had positive slack: the return bus from the west column +323.2 ps placed and about +239 ps after the tree, the samples to the east column +457.5 ps, and ``res_ready`` +147.3 ps.

Hold repair added 13,137 buffers, and global routing had not cleared its overflow after 9 of 50 extra passes when it was stopped. The scan enable then reached 8,806 pins from one buffer, which is the first suspect. The top's own port register count (31) found by the shared helper looks low and was not checked.

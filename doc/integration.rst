Integration notes
=================

The array ``corr_array`` is delivered as a hard block for the chip floorplan, and it contains eight copies of the hardened tile ``corr_tile``. This page lists the views that you receive, how each level is connected, and the figures that the chip's own timing and power work needs. Ports and registers are specified in the interface page.

Views
-----

``make handoff`` rebuilds both levels from the repository and collects their views in ``build/handoff/corr_tile`` and ``build/handoff/corr_array``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - Layout
     - ``final.gds`` with the kit's cell layouts merged, the array's with the tile's own stream. The memories are black boxes.
   * - Netlist
     - ``final.v``, with the scan chains stitched
   * - Parasitics
     - ``final.spef``, extracted with the kit's rules
   * - Placement
     - ``final.def``
   * - Constraints
     - ``<level>.func.sdc`` and ``<level>.shift.sdc``
   * - Abstracts
     - ``corr_tile.lef`` and ``corr_array.lef``
   * - Timing models
     - ``corr_tile_{slow,fast,typical}.lib`` and ``corr_array_{slow,fast}.lib``, each written in a session with its corner alone and without a driving cell on the clock port
   * - Tile insertion delay
     - ``insertion.txt``, the tile's clock arrival at its registers and at its port registers for each corner
   * - Tile pin order
     - ``pin_order.txt``

Tile
----

Every tile port sits on the tile's bottom edge, which faces the spine. The pins are grouped by interface in this order from west to east: scan, samples, rotator, command, clock and reset, status, readout. Within a group, buses run from bit 0 upwards. The lower row of the array uses the tile mirrored about the x axis (MX), so the order there runs the same way along the spine.

Every input and output has a register right behind the pin. The budget outside the tile is 0.55 ns on every input and every output, counted from the mean clock arrival at the tile's port registers. The same budget holds for all eight copies, and the top closes its paths to it.

The tile's supply pins are its M6 straps (``VDD`` and ``VSS``). The top reaches them with M7 straps. The tile uses M1 to M6 for signals, and nothing of the top may be drawn over it below M7.

The tile's ten scan chains enter on ``scan_in[9:0]`` and leave on ``scan_out[9:0]``. Each holds at most 800 flops, and the flops' inverting outputs make every chain invert. In the array, chain ``k`` of the upper tile of column ``c`` feeds chain ``k`` of the lower tile of that column, and the pair forms top chain ``10c + k``.

Array
-----

Streams, AHB-Lite, clocks, resets and test ports enter on the west edge at the spine, and the readout port leaves on the east edge at the spine. The array uses M1 to M7 for signals, and M8 and M9 carry power only. Its supply pins are its M9 straps (1.6 um wide, every 6.25 um for each rail), and the static drop was budgeted for a 16 um bump every 50 um on each rail, with the ground lattice half a pitch off the supply lattice. The bump positions are given in the sign-off configuration (``signoff/corr_array.bumps.toml``, written by the grid stage).

The port budgets of the array count from the mean clock arrival at its port registers, so the chip must allow for the array's clock insertion delay between its ``clk`` pin and those registers. On the signed-off layout with its extracted parasitics (``make flat-timing``, flow of commit 7435142), the mean ``clk`` arrival is 682.1 ps at the slow corner and 409.0 ps at the fast corner over the top's own registers, and 696.5 and 422.9 ps over all registers of the array, tiles included. The mean ``hclk`` arrival is 340.0 and 192.5 ps.

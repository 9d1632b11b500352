Integration notes
=================

The array ``corr_array`` is delivered as a hard block for the chip floorplan, and it contains eight copies of the hardened tile ``corr_tile``. This page lists the views that you receive, how each level is connected, and the figures that the chip's own timing and power work needs. Ports and registers are specified in the interface page.

Views
-----

``make handoff`` rebuilds both levels from the repository, collects their views in ``build/handoff/corr_tile`` and ``build/handoff/corr_array`` with their checksums in ``build/handoff/SHA256SUMS``, and then reads every view back with ``make handoff-check``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - Layout
     - ``final.gds`` with the kit's cell layouts merged, the array's with the tile's own stream. The memories are black boxes.
   * - Netlist
     - ``final.v``, with the scan chains stitched. It also lists the fillers and taps, which have no timing model.
   * - Parasitics
     - ``final.spef``, extracted with the kit's rules
   * - Placement
     - ``final.def``
   * - Constraints
     - ``<level>.func.sdc`` and ``<level>.shift.sdc``, with the port budgets counted from the mean clock arrival at the port registers
   * - Abstracts
     - ``corr_tile.lef`` and ``corr_array.lef``, each with its outline, its signal pins, its supply straps as the ``VDD`` and ``VSS`` pins, and an obstruction over every layer that it uses
   * - Timing models
     - ``corr_tile_{slow,typical,fast}.lib`` and ``corr_array_{slow,typical,fast}.lib``, each written in a session with its corner alone and without a driving cell on the clock port. The array's typical model is timed on the kit's TT cells and the tile's typical model.
   * - Tile insertion delay
     - ``insertion.txt``, the tile's clock arrival at its registers and at its port registers for each corner
   * - Tile pin order
     - ``pin_order.txt``

The abstract writer carries the supply straps of each level's top layer as its ``VDD`` and ``VSS`` pins, so no separate power view is needed. The pins and obstructions of the two abstracts are as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Signal pins
     - Supply pins
     - Obstructed layers
   * - ``corr_tile``
     - 271 on M5, bottom edge
     - 31 ``VDD`` and 31 ``VSS`` straps on M6
     - M1 to M6
   * - ``corr_array``
     - 438 on M4, west and east edges
     - 86 ``VDD`` and 87 ``VSS`` straps on M9
     - M1 to M9

Each timing model has one clock-to-output arc for each output, taken from the latest path. Time the hold of your paths from the array's outputs on the array's netlist and parasitics, because an output can switch much earlier than the model says. The models are also written without the 5% derates of the constraints, so derate them in your timing as you derate your own cells. They list ``VDD`` and ``VSS`` as plain input pins without a capacitance, which you can leave unconnected in a timing netlist.

The read-back reads each view into a tool that consumes it, and fails on an error, on a warning of a missing object or on a missing file:

* The streams are read into KLayout. Each must hold its level as the only top cell, span the die, leave no cell empty but the memories, and the array's copy of the tile must match the tile's own stream.
* The abstracts are compared with the layouts' pins and straps, and read into OpenROAD with the netlist of the next level up (the array's netlist for the tile, and a netlist of an empty chip for the array), which must link with every pin of the block connected.
* The netlists, parasitics, timing models and constraints of each corner and mode are read into OpenSTA at the level that consumes them, and the worst setup and hold paths are reported.
* The array's slow and fast models are compared at every port with flat timing of the routed top with the eight routed tiles and their parasitics, without derates as in the models. The setup and hold at each input and the clock-to-output at each output must agree within 5 ps, which is the array's smallest signed-off margin (hold at FF).

On the signed-off layout (flow of 7435142) the models agree exactly at every input that ends on a register of the top, but they fail the comparison at two groups of ports. At the 40 scan inputs that feed the tiles directly, setup and hold differ from flat timing by up to 52 ps at SS, because those nets reach the tiles with slews as high as 757 ps (``u_tile3/scan_in[3]`` at SS), while the tile's views give their constraints only up to 120 ps. At the outputs other than the scan outputs, the clock-to-output stands 8 to 26 ps later than flat timing at SS and 4 to 12 ps later at FF, and at the scan outputs it is off by up to 18 ps. For these ports, take the timing from the array's netlist and parasitics until the models are rewritten.

Tile
----

Every tile port sits on the tile's bottom edge, which faces the spine. The pins are grouped by interface in this order from west to east: scan, samples, rotator, command, clock and reset, status, readout. Within a group, buses run from bit 0 upwards. The lower row of the array uses the tile mirrored about the x axis (MX), so the order there runs the same way along the spine.

Every input and output has a register right behind the pin. The budget outside the tile is 0.55 ns on every input and every output, counted from the mean clock arrival at the tile's port registers. The same budget holds for all eight copies, and the top closes its paths to it.

Every input but ``clk`` must also arrive with a transition of at most 120 ps (10% to 90%) at every corner. The tile's timing views carry this limit as ``max_transition`` on each input, so your repair buffers the nets to the tile as it does any other load. Their setup and hold constraints at the inputs are tables over the input transition at 5, 30, 60, 90 and 120 ps, each point written from the tile's own timing at that slew, so the top times each pin at the slew it sees.

.. list-table:: Tile timing against the slew at its inputs (views stage, flow of commit 9f67b35)
   :header-rows: 1

   * - Input slew
     - Setup WNS, SS
     - Hold WNS, SS
     - Setup WNS, FF
     - Hold WNS, FF
   * - 5 ps
     - +145.5 ps
     - +10.9 ps
     - +280.4 ps
     - +6.8 ps
   * - 30 ps
     - +136.2 ps
     - +17.7 ps
     - +280.4 ps
     - +6.8 ps
   * - 60 ps
     - +126.2 ps
     - +24.3 ps
     - +277.0 ps
     - +6.8 ps
   * - 90 ps
     - +117.8 ps
     - +29.5 ps
     - +272.0 ps
     - +6.8 ps
   * - 120 ps
     - +111.4 ps
     - +32.9 ps
     - +268.0 ps
     - +6.8 ps

The figure of 120 ps was chosen from both sides of the pin. Inside the tile, every picosecond of input slew costs the input paths about 0.3 ps of setup at SS, and at 120 ps the tile still keeps +111.4 ps. Hold improves with slew, so a sharp edge is the tile's worst case for hold, and the tables cover it. Outside the tile, without a limit, 515 of the 952 tile input pins of the array saw more than 120 ps at SS on the routed layout of commit 7435142, and 283 more than the kit cells' own limit of 320 ps. With the limit, the top's placement repair inserted 7,776 buffers instead of 6,855, and the spine's cells grew from 19.6% to 20.0% of its rows (flow of commit 34c7bfc). A looser figure would cost the tile more of its input margin, and a tighter one would put repeaters on most of the 952 nets.

The tile's supply pins are its M6 straps (``VDD`` and ``VSS``). The top reaches them with M7 straps. The tile uses M1 to M6 for signals, and nothing of the top may be drawn over it below M7.

The tile's ten scan chains enter on ``scan_in[9:0]`` and leave on ``scan_out[9:0]``. Each holds at most 800 flops, and the flops' inverting outputs make every chain invert. In the array, chain ``k`` of the upper tile of column ``c`` feeds chain ``k`` of the lower tile of that column, and the pair forms top chain ``10c + k``.

Array
-----

Streams, AHB-Lite, clocks, resets and test ports enter on the west edge at the spine, and the readout port leaves on the east edge at the spine. The array uses M1 to M7 for signals, and M8 and M9 carry power only. Its supply pins are its M9 straps (1.6 um wide, every 6.25 um for each rail), and the static drop was budgeted for a 16 um bump every 50 um on each rail, with the ground lattice half a pitch off the supply lattice. The bump positions are given in the sign-off configuration (``signoff/corr_array.bumps.toml``, written by the grid stage).

The port budgets of the array count from the mean clock arrival at its port registers, so the chip must allow for the array's clock insertion delay between its ``clk`` pin and those registers. On the signed-off layout with its extracted parasitics (``make flat-timing``, flow of commit 7435142), the mean ``clk`` arrival is 682.1 ps at the slow corner and 409.0 ps at the fast corner over the top's own registers, and 696.5 and 422.9 ps over all registers of the array, tiles included. The mean ``hclk`` arrival is 340.0 and 192.5 ps.

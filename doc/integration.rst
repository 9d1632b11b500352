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

Each timing model has one clock-to-output arc for each output, taken from the latest path, so an output can switch much earlier than the model says. The models are also written without the 5% derates of the constraints, and their setup and hold checks carry no on-chip variation, because a cell-delay derate in your timing does not reach a model's checks. With the derates, the array's own timing needs 17.9 to 44.5 ps more hold and 23.4 to 52.6 ps more setup at SS at the inputs that end in the top, and its outputs other than the scan outputs switch 10.9 to 29.9 ps later (run record *Hand-off views*, section *Timing models against flat timing*, a development run at the slow corner with the derates left in, on the earlier layout of flow 7435142). Time setup and hold at the array's boundary on the array's netlist and parasitics. The models list ``VDD`` and ``VSS`` as plain input pins without a capacitance, which you can leave unconnected in a timing netlist.

Each output's delay table gives the array's own timing at the load of the constraints (5 fF on ``ahb_*`` and ``scan_*``, 10 fF on ``res_*``) plus the pin's capacitance, which OpenSTA adds to the load that you set. Away from that load, the delay grows only as the driving cell's does. On the long port nets of ``scan_out[31]`` to ``scan_out[39]``, a heavier load delays the output more than the model says, so time these ports on the array's netlist and parasitics if you load them well beyond 5 fF. The models are timed with an ideal edge at ``clk`` and ``hclk`` and have no table over the clock's slew. Add the delay of your clock edge, which makes the outputs about 9 ps later at SS for a 30 ps edge.

The read-back reads each view into a tool that consumes it, and fails on an error, on a warning of a missing object or on a missing file:

* The streams are read into KLayout. Each must hold its level as the only top cell, span the die, leave no cell empty but the memories, and the array's copy of the tile must match the tile's own stream.
* The abstracts are compared with the layouts' pins and straps, and read into OpenROAD with the netlist of the next level up (the array's netlist for the tile, and a netlist of an empty chip for the array), which must link with every pin of the block connected.
* The netlists, parasitics, timing models and constraints of each corner and mode are read into OpenSTA at the level that consumes them, and the worst setup and hold paths are reported.
* The array's slow and fast models are compared at every port with flat timing of the routed top with the eight routed tiles and their parasitics, without derates as in the models. The setup and hold at each input and the clock-to-output at each output must agree within 5 ps, which is the array's smallest signed-off margin (hold at FF). The clock-to-output is read from each table at the load of the constraints plus the pin's capacitance, where OpenSTA reads it.

On the signed-off layout (flow of 7435142) the models agree exactly at every input that ends on a register of the top, but they fail the comparison at two groups of ports. At the 40 scan inputs that feed the tiles directly, setup and hold differ from flat timing by up to 52 ps at SS, because those nets reach the tiles with slews as high as 757 ps (``u_tile3/scan_in[3]`` at SS), while the tile's views give their constraints only up to 120 ps. At the outputs other than the scan outputs, the clock-to-output stands 8 to 26 ps later than flat timing at SS and 4 to 12 ps later at FF, and at the scan outputs it is off by up to 18 ps. For these ports, take the timing from the array's netlist and parasitics until the models are rewritten.

On the final layout of the fifth pass, with the output tables moved to the load of the constraints, every output that the top drives agrees with flat timing to 0.1 ps. With the tile's views written at the clock edge that the array's tree gives the tiles' clock pins, every port agrees within 3.8 ps at SS and FF (run record *Hand-off views*, section *Output tables and the load*).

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

Array ports
-----------

The array's ports are grouped by interface below. Their function is specified in *Interface of the correlator array*, section Array ports.

.. list-table::
   :header-rows: 1
   :widths: 16 46 8 14 16

   * - Interface
     - Ports
     - Dir
     - Clock
     - Edge
   * - Sample lanes
     - ``lane_sample[63:0]``, ``lane_valid[15:0]``, ``lane_blank[15:0]``
     - in
     - ``clk``
     - west
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - west
   * - AHB-Lite
     - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``hclk``
     - west
   * - Readout
     - ``res_req_valid``, ``res_req_tile[2:0]``, ``res_ready``
     - in
     - ``clk``
     - east
   * - Readout
     - ``res_req_ready``, ``res_pending[7:0]``, ``res_valid``, ``res_data[127:0]``, ``res_tile[2:0]``, ``res_last``
     - out
     - ``clk``
     - east
   * - Clocks
     - ``clk``, ``hclk``
     - in
     -
     - west
   * - Resets
     - ``rst_n``
     - in
     - asynchronous
     - west
   * - Resets
     - ``hresetn``
     - in
     - ``hclk``
     - west
   * - Test
     - ``scan_en``, ``test_mode``
     - in
     - both
     - west
   * - Test
     - ``scan_in[45:0]``, ``scan_out[45:0]``
     - in, out
     - ``clk``
     - west
   * - Test
     - ``scan_in[47:46]``, ``scan_out[47:46]``
     - in, out
     - ``hclk``
     - west

Floorplan
---------

The die measures 555.744 x 403.920 um. The eight tiles stand in two rows of four around the spine. The upper row is placed as drawn (R0), and the lower row is mirrored about the x axis (MX), so the pins of every tile face the spine. Coordinates below are in um from the die's lower left corner.

.. list-table:: Tile placement
   :header-rows: 1

   * - Column
     - x
     - Upper row, R0, y 231.930 to 398.790
     - Lower row, MX, y 5.130 to 171.990
   * - 0
     - 6.048 to 134.784
     - ``u_tile0``
     - ``u_tile4``
   * - 1
     - 144.336 to 273.072
     - ``u_tile1``
     - ``u_tile5``
   * - 2
     - 282.624 to 411.360
     - ``u_tile2``
     - ``u_tile6``
   * - 3
     - 420.912 to 549.648
     - ``u_tile3``
     - ``u_tile7``

The channels between the tiles of a row are 9.552 um wide, and they are blocked and hold no cells. The spine fills the 59.940 um between the two rows. Its cell rows run from y 174.420 to 229.500, which keeps them clear of the tiles' power-grid halo. The lane deskew, crossbar and register file sit at its west end, the scheduler in the middle, and the readout controller with the output registers at its east end.

The 291 ports of the west edge (x = 0) and the 147 readout ports of the east edge (x = 555.744) lie within the height of the spine's rows, y 174.420 to 229.500. The pin placer orders them along each edge for short wires inside the array, so the pins of one interface are not grouped. Take each pin's position from the abstract of the delivered layout. Your nets reach the array only at these two edges, because the array obstructs every layer over its whole area.

Clocks
------

``clk`` runs the lanes, the scheduler, the tiles and the readout. ``hclk`` runs the AHB-Lite slave and the staged settings. The two clocks are asynchronous. Every path between them stays inside the array and ends on a synchronizer or on a bundle that is held while its request is synchronized, so your timing needs no relation between them.

.. list-table:: Clocks, as in the constraints and the sign-off limits
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Setup uncertainty, functional
     - Setup uncertainty, shift
     - Hold uncertainty
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 50 ps
     - 10 ps
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - 50 ps
     - 50 ps
     - 10 ps

Each clock has a tree of its own in the top, which starts at its port on the west edge. The ``clk`` tree has two parts. The register tree clocks the top's own registers, and a trunk laid as an H-tree along the middle of the spine reaches the ``clk`` pins of the tiles, where each tile's own tree takes over. The trunk is balanced so that the port registers of the top and of every tile see the same mean arrival.

The port budgets count from the mean clock arrival over the top's own registers, the first row of the table below. Your clock tree must therefore reach the array's ``clk`` pin earlier than your own registers that exchange data with the array, by that insertion delay, as it would for a macro with its own tree. The same holds for ``hclk``. The mean over all registers, tiles included, is given for chip timing that reads the array's netlists and parasitics instead of its timing models.

.. list-table:: Mean clock arrival behind the clock pins (flat timing of the final layout, ``make flat-timing`` on the ninth pass's layouts, built at commit 6f03821)
   :header-rows: 1

   * - Clock
     - Registers
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - The top's own registers, the reference of the port budgets
     - 686.6
     - 410.4
   * - ``clk``
     - All registers of the array, tiles included
     - 706.2
     - 433.6
   * - ``hclk``
     - The top's registers (no tile register is on ``hclk``)
     - 331.8
     - 185.8

The functional and the shift mode time the same trees. On the earlier layout, flat timing gave identical arrivals in both modes (flow of commit 7435142, ``make flat-timing``), so the table holds for the shift mode too.

Port budgets
------------

The constraints describe your side of each port by an input or output delay, counted from the clock edge at the register that lies nearest the mean arrival of the table above. An input delay means that the data must reach the pin no later than that time after the edge. An output delay is the time that your path and your register's setup take before the next edge. Every minimum delay is 0, so an input must be held until the edge at the array's registers, and an output changes no earlier than that edge. The constraints drive every input with a ``BUFx2_ASAP7_75t_R`` (pin ``Y``) in both modes.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``lane_sample``, ``lane_valid``, ``lane_blank``
     - ``clk``
     - 0.40 ns
     -
     - 5 fF
   * - ``res_req_valid``, ``res_req_tile``, ``res_ready``
     - ``clk``
     - 0.45 ns
     -
     - 10 fF
   * - ``res_req_ready``, ``res_pending``, ``res_valid``, ``res_data``, ``res_tile``, ``res_last``
     - ``clk``
     -
     - 0.45 ns
     - 10 fF
   * - AHB-Lite inputs
     - ``hclk``
     - 1.0 ns
     -
     - 5 fF
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``hclk``
     -
     - 1.0 ns
     - 5 fF
   * - ``hresetn``
     - ``hclk``
     - 1.0 ns
     -
     -
   * - ``scan_in[45:0]``, ``scan_out[45:0]``
     - ``clk``
     - 0.1 ns
     - 0.1 ns
     - 5 fF
   * - ``scan_in[47:46]``, ``scan_out[47:46]``
     - ``hclk``
     - 0.1 ns
     - 0.1 ns
     - 5 fF
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     -
     - 5 fF on ``scan_en``

``hresetn`` takes the AHB-Lite budget, because it is released in step with ``hclk`` and reaches only the array's ``hclk`` flops. ``rst_n`` has no budget against a clock. Its paths to the reset synchronizers are bounded to 1.0 ns without clock latency and have no hold check, because it is asserted asynchronously. The scan ports get a nominal 0.1 ns in this mode, because the tester holds them, and their paths inside the array are timed against the full period.

.. list-table:: Shift mode
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``scan_in[45:0]``, ``scan_out[45:0]``
     - ``clk``
     - 2.0 ns
     - 2.0 ns
     - 5 fF
   * - ``scan_in[47:46]``, ``scan_out[47:46]``
     - ``hclk``
     - 2.0 ns
     - 2.0 ns
     - 5 fF
   * - ``scan_en``, ``test_mode``, ``rst_n``
     -
     - held (see Scan test)
     -
     -
   * - Lanes, readout, AHB-Lite, ``hresetn``
     -
     - as in the functional mode
     - as in the functional mode
     - as in the functional mode

Resets
------

Each clock domain has a reset of its own. Both are asserted asynchronously. ``rst_n`` is released through the array's own synchronizer, and ``hresetn`` must be released in step with ``hclk``, as AMBA requires. The functional flops of both domains use synchronous reset, because the kit's scan flops have none, so each clock must run while its reset is low. The two resets can be asserted alone or together. Their order of release does not matter, because a core flag decides whether a fabric reset reloads the register file from the core or the core fetches the settings from the register file (*Correlator array plan*, section Clocks, resets and crossings).

Core reset
~~~~~~~~~~

You can assert ``rst_n`` at any time, without reference to ``clk``. It clears the two-stage synchronizer at once, and the synchronizer's output reaches every unit of the spine and every tile through a reset flop of its own. Each tile registers it once more behind its pin. Hold ``rst_n`` low for at least four ``clk`` cycles. Its release needs no alignment to ``clk``.

.. list-table:: Core reset, in rising edges of ``clk`` after the change of ``rst_n``
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - ``rst_n`` falls
     - ``rst_n`` rises
   * - at once
     - Synchronizer output low
     -
   * - 1
     - Reset flops of the spine low
     - First synchronizer stage high
   * - 2
     - Spine units in reset. ``res_req_ready`` and ``res_valid`` low, ``res_pending`` cleared
     - Synchronizer output high
   * - 3
     - Tile registers in reset
     - Spine units released
   * - 4
     -
     - ``res_req_ready`` high, tiles released

If ``rst_n`` rises close to a ``clk`` edge, the release can take one edge more.

After the release the core fetches one full copy of the staged settings, and the scheduler stays idle until it has arrived. ``COMMIT`` then reads CORE_READY. The lanes stay out of lock until the next ALIGN. During the core reset the AHB-Lite slave keeps working, keeps the staged settings and reads CORE_RESET in ``COMMIT``. A COPY written while CORE_RESET is set starts no copy, since the core fetches the settings by itself after the reset.

Fabric reset
~~~~~~~~~~~~

``hresetn`` drives the fabric's flops directly, without a synchronizer, and reaches no ``clk`` flop. They take the reset at the next rising edge of ``hclk``. Hold it low for at least one ``hclk`` cycle, and release it within its input budget after an ``hclk`` edge. It also clears at once the fabric's synchronizers of the core's handshake flags.

At the reset the register file drops its copy request and its fabric-up flag to the core at once, but holds the staged settings. The core sees the flag fall through a two-stage synchronizer, and the fabric sees the core's view of it through another. Only then is the register file cleared and the flag raised again. Keep ``clk`` running through a fabric reset, or hold ``rst_n`` low, because the clear waits for the core, and with ``clk`` stopped and the core out of reset every transfer after the release waits. A copy in flight at the reset is therefore either taken whole by the core before the core sees the reset, and then stands, or cancelled, in which case the core keeps the copy that it runs on.

The slave accepts a transfer in the first ``hclk`` cycle after the release, but every transfer gets wait states until the register file has been cleared and, if the core holds a full copy of the settings, reloaded from it, and for one cycle after the reload. This takes a few cycles of each clock. If the core holds no full copy, or is in reset, the register file keeps its reset values and the core fetches a copy of them. The register file and the core therefore always agree. A write to ``COMMIT`` also gets wait states while the core is out of reset but has not yet seen the fabric out of reset.

Outputs during reset
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Ports
     - ``rst_n`` low
     - ``hresetn`` low
   * - ``res_req_ready``, ``res_valid``
     - Low from the second ``clk`` edge. Words in flight are dropped.
     - Normal operation
   * - ``res_pending``
     - Cleared at the second ``clk`` edge. Completed dumps are lost.
     - Normal operation
   * - ``res_data``, ``res_tile``, ``res_last``
     - Not reset. They keep their last value and are valid only with ``res_valid``.
     - Normal operation
   * - ``ahb_hreadyout``
     - Normal operation
     - High from the first ``hclk`` edge. After the release, low in the wait states of the clear and the reload.
   * - ``ahb_hrdata``
     - Normal operation
     - Not reset. Valid only in the data phase of a read.
   * - ``ahb_hresp``
     - Always 0 (OKAY)
     - Always 0 (OKAY)
   * - ``scan_out``
     - The last flop of each chain. No function outside scan test.
     - As for ``rst_n``

The readout's two context registers that hold the pass count of a returned dump have no reset. In silicon and in two-state simulation their old value is never used. A four-state simulation of your chip, however, carries their unknown into ``res_valid`` and ``res_req_ready`` after the first request. To avoid that, deposit 0 on ``u_readout.g_context[0].passes`` and ``u_readout.g_context[1].passes`` once the core reset has ended, as the project's own four-state testbench does.

Scan test
---------

Scan is muxed-D with the kit's scan flops. ``scan_en`` selects shift, and ``test_mode`` opens the tiles' clock gates and bypasses the reset synchronizers, so that ``rst_n`` reaches the registers without the synchronizer's two cycles. For a load or an unload, hold the array as follows:

.. list-table:: Shift conditions
   :header-rows: 1
   :widths: 25 15 60

   * - Port
     - Held at
     - Effect
   * - ``scan_en``
     - 1
     - Every scan flop takes its scan input, and every clock gate is open
   * - ``test_mode``
     - 1
     - Reset synchronizers bypassed, every tile flop clocked
   * - ``rst_n``
     - 1
     - No register is reset while the chains move
   * - ``clk``, ``hclk``
     - running
     - Shift clocks, each at the shift period of the clock table

Chain ``k`` of a tile enters on ``scan_in[k]`` and leaves on ``scan_out[k]`` of the tile. In the array, chain ``k`` of the upper tile of column ``c`` feeds chain ``k`` of the lower tile of that column, and the pair forms top chain ``10c + k``. The top's own flops are stitched after placement in the order of their location, and the flops of each domain are cut into chains of equal length, to within one flop. The synchronizer flops have an asynchronous reset and no scan twin, so they are on no chain. Every scan flop passes its inverted output (``QN``) to the next scan input, so a chain returns its data inverted when its length is odd.

.. list-table:: Scan chains (lengths of the final layout, ``build/corr_tile/scan_chains.txt`` and ``build/corr_array/scan_chains.txt`` of the same layouts)
   :header-rows: 1
   :widths: 18 22 12 48

   * - Level
     - Chains
     - Clock
     - Flops per chain
   * - ``corr_tile``
     - 0 to 9
     - ``clk``
     - 635, the same in every chain, at most 800 by design
   * - ``corr_array``
     - 0 to 39, through the tiles
     - ``clk``
     - 1,270, two tile chains in series
   * - ``corr_array``
     - 40 to 45, the top's ``clk`` flops
     - ``clk``
     - 1,171 or 1,172
   * - ``corr_array``
     - 46 and 47, the top's ``hclk`` flops
     - ``hclk``
     - 706 and 707

In capture (``scan_en`` low, ``test_mode`` high) every tile flop is clocked, while the top's clock gates follow their functional enables. Neither mode of the constraints describes capture with ``test_mode`` high, so an at-speed capture needs constraints of its own. In functional operation, hold ``scan_en`` and ``test_mode`` low.

Power
-----

The array is fed from the chip's flip-chip bumps, which land directly on its M9 straps. The grid of each level is as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 18 48 20

   * - Level
     - Supply pins
     - Rails and straps
     - Signal layers
   * - ``corr_tile``
     - M6 straps
     - M1 and M2 rails, M5 and M6 straps every 5.4 um
     - M1 to M6
   * - ``corr_array``
     - M9 straps
     - M1 and M2 rails, M5 straps every 5.4 um and M6 straps every 10.8 um in the spine, M7 straps every 5.4 um over the whole array, M8 and M9 straps 1.6 um wide every 6.25 um for each rail
     - M1 to M7

The top's M7 straps cross the tiles' M6 straps and join them with vias, so nothing of the top is drawn over a tile below M7. M8 and M9 carry no signals. The M7 to M9 straps are denser than the spine's own, because the tiles draw their whole current through them.

The static drop was computed for one 16 um bump every 50 um on each rail, each feeding the M9 straps of its rail under its whole width. The ground lattice sits half a pitch off the supply lattice in both directions.

.. list-table:: Bumps assumed for the static drop
   :header-rows: 1

   * - Rail
     - Bumps
     - First bump centre (x, y)
     - Pitch in x and y
   * - ``VDD``
     - 88, 11 columns by 8 rows
     - 15.357, 14.460 um
     - 50 um
   * - ``VSS``
     - 88, 11 columns by 8 rows
     - 40.357, 39.460 um
     - 50 um

The feed points under each bump are listed in the sign-off configuration (``signoff/corr_array.bumps.toml``, written by the grid stage). If your bump map differs from this lattice, the drop must be computed again with your positions.

The specification allows 3% static drop on each rail, shared between the levels.

.. list-table:: Static IR drop, in percent of the supply
   :header-rows: 1

   * - Rail
     - Tile, limit
     - Tile, measured
     - Top, bumps to tile pins, limit
     - Top, measured
   * - ``VDD``
     - 1.0
     - 0.58
     - 2.0
     - 1.023
   * - ``VSS``
     - 1.0
     - 0.62
     - 2.0
     - 0.997

The tile's figures come from the tile's whole ``signoff run signoff/corr_tile.toml --record`` at commit dd33267 and the top's from the array's whole ``signoff run signoff/corr_array.toml --record`` on the ninth pass's layout, built at commit 6f03821.

Memories and estimates
~~~~~~~~~~~~~~~~~~~~~~

Each tile holds six memories, and their views are typical only.

.. list-table::
   :header-rows: 1

   * - Memory
     - Use
     - Per tile
     - In the array
     - Power counted for each, at full load
   * - ``fakeram_256x64``
     - Sample buffers
     - 4
     - 32
     - 2.0 mW
   * - ``fakeram_256x128``
     - Lag banks
     - 2
     - 16
     - 3.0 mW

The sign-off adds the power of each memory at full load to every instance, whatever the workload does, so the memories count 14 mW in each tile and 112 mW in the array. Their timing comes from the typical view at every corner, with a derate of 10% early and late in the tile's constraints, twice that of the cells. Every power figure, every static drop, and every timing figure of a path through a memory is therefore an estimate.

.. list-table:: Power on the sign-off workload at the typical corner (estimates)
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - ``corr_tile``
     - 37.50 mW
     - the tile's whole ``signoff run signoff/corr_tile.toml --record`` at commit dd33267
   * - ``corr_array``, tiles included
     - 309.49 mW
     - the array's whole ``signoff run signoff/corr_array.toml --record`` on the ninth pass's layout, built at commit 6f03821

Readout latency
---------------

A request accepted in cycle 0 returns the first word of its dump in the east output register (``res_valid`` high) in cycle 6, for every tile, without backpressure on ``res_ready``. The requirement is at most 8 cycles, with the same latency for every tile (spread 0). The gate-level runs simulate the routed netlists of the array and of the tile without delays, so they confirm the cycle count of the layout's netlists and say nothing about timing.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - Netlist
     - Latency (cycles)
     - Spread
     - Run
   * - RTL, testbench ``test=readout``
     - 6
     - 0
     - Commit 4b1ecee, ``signoff run signoff/corr_tile.toml --record``
   * - Routed netlists of the earlier layout
     - 6
     - 0
     - Flow of commit 7435142, ``make latency-gatesim`` (*Readout latency on the routed netlists*, section Result on the earlier layout)
   * - Routed netlists of the final layout
     - 6
     - 0
     - ``make latency-gatesim`` on the routed netlists of the same layouts, zero delay, RVT TT cell models

Open items
----------

The figures in this guide come from the ninth pass's layouts, built from synthesis at commit 6f03821 (tile and top), where no figure names another run. Both levels give SIGNOFF PASS on them, and flat timing of the whole array passes in both modes at SS and FF, with hold +7.3 ps at FF across a tile boundary.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Item
     - Figure
     - Run
   * - Array timing models
     - The array's models take each output's latest clock-to-output from the top's own registers, and, for the 40 scan outputs that end a chain inside a tile, the tile view's clock-to-output, which in the fast view is the tile's earliest. ``make handoff-check`` compares them with flat timing at the array's ports: at SS every port agrees within 4.0 ps; at FF setup and hold agree within 2.1 ps, and ``scan_out[0]`` to ``scan_out[39]`` read up to 12.3 ps earlier in the fast model than flat timing's latest arrival, so the check fails there. Time those ports on the array's netlist and parasitics where setup at FF matters, and allow for the earliest arrival, up to 151.1 ps before the latest at FF (``ahb_hreadyout``), on hold out of the array.
     - ``make handoff-check``
   * - Margins
     - Static drop of the top 1.023% on ``VDD`` against its 2% share; clock-pin slew of the top 53.3 ps at TT against 60 ps
     - the array's whole sign-off above
   * - Release bars
     - Release 1.0 (commit 1d288ec) passed ``signoff run --release`` at both levels, on the RTL before the repairs of 6f03821. No release run has been made on the repaired RTL.
     - ``make signoff SIGNOFF_FLAGS="--release -j 10"`` in a clean checkout at commit 1d288ec
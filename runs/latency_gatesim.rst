Readout latency on the routed netlists
======================================

``make latency-gatesim`` runs the testbench's ``test=readout`` on the routed ``corr_array`` netlist with the routed ``corr_tile`` netlist in all eight tiles. Every tile is given one dump, and the eight are then requested back to back. The bench measures each tile's latency from the accepted request to the first word at the output register, checks every word against the reference model, and prints ``readout_latency_cycles`` and ``readout_latency_spread_cycles``. The requirement is at most 8 cycles, the same for every tile. The bench itself fails a run on any latency other than 6 cycles.

Simulation
----------

The simulation is zero-delay and functional. It is built with Verilator 5.046 in two-state mode, with the tile verilated once as a hierarchical block for its eight instances. No SDF is read, so the run says nothing about timing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Model
   * - Logic cells
     - The ASAP7 kit's RVT Verilog at the typical corner (``asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v`` under ``$FLOW_HOME/platforms/asap7/verilog/stdcell``), read where it is installed. LVT and SLVT cells are simulated as their RVT twins, which have the same function and pins.
   * - Flops and clock gates
     - ``SDFHx1``, ``DFFASRHQNx1`` and ``ICGx1`` from ``tb/scan/scan_cell_models.v``, the models of the scan shift simulation. The kit's own sequential models rest on UDP tables that Verilator does not simulate.
   * - Memories
     - ``models/fakeram_256x64.v`` and ``models/fakeram_256x128.v``
   * - Physical cells
     - ``FILLER*`` and ``TAPCELL*`` are removed before the build (1,047,285 instances in the two netlists).

The bench holds ``scan_en`` and ``test_mode`` low, as in the functional mode. Flops without a reset, memory words and the unknowns that the memory models assign all start from random values (``+verilator+rand+reset+2``, seed 1 by default), because a two-state simulator has no X.

Running it
----------

By default the target reads ``build/corr_tile/final.v`` and ``build/corr_array/final.v``. You can point it at other netlists with ``TILE_NETLIST`` and ``ARRAY_NETLIST``, and give it a file of plusargs with ``LATENCY_CASE`` (``+test=``, ``+period_ns=``, ``+seed=`` or ``+verbose``, one a line). The build is kept in ``build/latency_gatesim``, or in the folder that ``LATENCY_OUT`` names, and is reused while the netlists, the bench and the models are unchanged. The script fails with a ``FAIL`` line on a missing tool or file, a build or simulation that exits non-zero or times out (90 and 60 minutes by default), a bench error or a missing ``BENCH PASS``, a missing or unreadable FIGURE line, a latency above 8 cycles or a spread other than 0.

Result on the earlier layout
----------------------------

The run used the netlists of the earlier signed-off layout, the top's ``final.v`` of 18:13 (flow of commit 7435142) and the tile's ``final.v`` of 13:24, with the script as committed on top of commit 9f67b35:

.. code-block:: text

   make latency-gatesim TILE_NETLIST=/var/cache/bayonne-corr/build/corr_tile/final.v \
     ARRAY_NETLIST=/var/cache/bayonne-corr/build/corr_array/final.v

.. code-block:: text

   latency_gatesim: tile: 51591 cells, 6 blocks and memories, 261821 physical cells dropped, 0 instances renamed
   latency_gatesim: array: 54382 cells, 8 blocks and memories, 785464 physical cells dropped, 0 instances renamed
   latency_gatesim: built in 186 s, largest process 1393 MB
   latency_gatesim:   [7999] back-to-back readout: 8 dumps checked
   latency_gatesim:   FIGURE readout_latency_cycles 6
   latency_gatesim:   FIGURE readout_latency_spread_cycles 0
   latency_gatesim:   FIGURE cycles 7999
   latency_gatesim:   BENCH PASS
   latency_gatesim: simulated in 2 s, peak memory 10 MB
   latency_gatesim: PASS, readout latency 6 cycles, spread 0, 7999 cycles simulated

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL, bench in the tile's sign-off run at 4b1ecee
     - Routed netlists, this run
   * - ``readout_latency_cycles``
     - 6
     - 6
   * - ``readout_latency_spread_cycles``
     - 0
     - 0

Each of the eight tiles reads 6 cycles, and all eight dumps match the model. The whole test ran, so no shortened variant was needed. The run took 3 minutes 9 seconds in all from an empty build folder, on 4 threads at a machine load of about 26, almost all of it the build. The simulation of 7,999 cycles took 2 s in 10 MB. The largest process of the build held 1.4 GB, and sampled once a second, the build's processes held 3.7 GB at most together (in an earlier build of the same inputs). The same run from seeds 2 to 5 gives the same figures and passes.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - ``LATENCY_CASE=tests/cases/latency_gatesim_no_readout.args``, which selects ``test=empty_request``
     - ``FAIL, no FIGURE readout_latency_cycles line``, after the bench's own ``BENCH PASS``
   * - Tile netlist edited by ``sed -f tests/cases/latency_gatesim_tile_inverted_bit.sed``, an inverter in place of the output buffer of ``rd_data[5]``, built in ``LATENCY_OUT=build/latency_gatesim_broken``
     - ``FAIL, 9 bench errors``: every tile's info word unresolved (``tile 3 info word segments 32..0 count 1 cannot be resolved``), then the watchdog at cycle 12,001
   * - The default netlist paths in a clone without a layout
     - ``FAIL, cannot read build/corr_tile/final.v``

The inverted bit shows that the dumps are computed by the netlists and not by anything else in the build.

Not covered
-----------

Because the simulation has no delays, it finds neither setup nor hold failures, clock skew, nor glitches on the gated clocks. Flat timing covers those. Because it is two-state, it does not show unknowns spreading from uninitialized state. The timeout and simulator-crash branches of the script were not triggered by any case. The final layout's netlists must be run again when they are written.

Result on the final layout
--------------------------

``make latency-gatesim`` with the default paths, on the routed netlists of the tile (flow of commit 9f67b35) and the top (flow of commit 34c7bfc, ECO stage of commit 8041c80):

.. code-block:: text

   latency_gatesim:   FIGURE readout_latency_cycles 6
   latency_gatesim:   FIGURE readout_latency_spread_cycles 0
   latency_gatesim:   FIGURE cycles 7999
   latency_gatesim:   BENCH PASS
   latency_gatesim: PASS, readout latency 6 cycles, spread 0, 7999 cycles simulated

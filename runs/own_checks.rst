Own checks
==========

These are the project's own short checks of what the sign-off command does not cover. Each was seen to fail once on the bad input kept in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 20

   * - Check
     - Run
     - Result
     - Bad input
   * - Four-state reset (``make four-state``)
     - Icarus on the array's RTL as elaborated by ``read_slang``, commit 8cf62ab
     - 58 outputs checked, none unknown after reset, about 20 s
     - ``xstate_floating_request.args``: 2 outputs unknown, FAIL
   * - Scan shift, tile (``make scan-shift``)
     - Trace and Verilator shift of ``build/corr_tile/final.v``, commit 42f82b9
     - 10 chains of 635 flops, every length and all 257 bits of each chain right, inversion 1 on each chain
     - ``scan_tile_dropped_flop.txt``: chain 3 measured 635 against 634 listed, FAIL
   * - Flat timing (``make flat-timing``)
     - See the array's first sign-off record
     -
     - ``flat_clk_500ps.sdc``: setup inside a tile from +190.8 to -309.2 ps
   * - Layout targets (``make check-targets``)
     - Tile on ``final.odb`` with its SPEF, top on ``cts.odb`` with placement parasitics (a development run, as the top's final layout was not written), commit ee12920
     - Tile: all 6 pass (SLVT 24.9%, utilization 59.3%, aspect 1.301, 271 of 271 ports on the spine edge, clock spread 14.8 ps slow and 12.1 ps fast at 248 port registers). Top: 7 of 8 pass (SLVT 13.0% own and 23.5% with the tiles, spine 22.8%, channels 9.552 um, tiles and orientations). The clock balance fails: the top's registers that face the tiles arrive up to 35.7 ps (fast corner, column 3) before the tiles' port registers, against a bound of 30 ps
     - ``targets_wide_channel.tcl``: channel 13.6 um and SLVT 40.0%, FAIL

Icarus cannot compile three constructs of the RTL (an unpacked array parameter in the rotator, and part-selects across packed two-dimensional arrays), so the four-state run simulates the word-level netlist that Yosys elaborates from the RTL, in which every conditional is a multiplexer. Unknowns therefore spread somewhat further than in a plain RTL simulation. The run checks ``res_data``, ``res_tile`` and ``res_last`` only while ``res_valid`` is high, which it never is in the idle run, so those three outputs are not judged.

The scan shift is a zero-delay, two-state simulation, so open links are found by the netlist trace rather than by the shift. It checks capture only by requiring each chain to change at least one bit after one capture edge.

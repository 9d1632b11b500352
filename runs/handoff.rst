Hand-off views
==============

The hand-off views were collected and read back from the earlier signed-off layout: the tile's routed layout of 13:24 (flow of 7e3f234, SIGNOFF PASS at 4b1ecee) with its views of the flow of 4b004b6 (120 ps input-slew budget), and the array's ``final.odb`` of 18:13 with its SPEF, netlist, DEF and stream (flow of 7435142, SIGNOFF PASS at 7435142). The array's build folder was being rebuilt by another run at the same time, so its five final files and the tile's views were copied first, and the copies' SHA-256 sums were checked equal to the folder's. Every figure below comes from those copies.

On the release layout (the eighth pass, built from synthesis in a clean checkout at commit bc67318), ``make handoff`` built the views of both levels with ``env -i`` and an empty home folder, and its ``make handoff-check`` ended ``handoff-check: 31 passed, 0 failed``: every read-back passed, and the array's models agree with flat timing at every port within 4.0 ps at SS (setup at ``scan_in[35]``) and 1.3 ps at FF, none beyond 5 ps. The rest of this record describes the earlier run.

Commands
--------

The array's views were written at commit 8b4624d, one OpenROAD session a corner, into a folder of their own (``ARRAY_COPY`` and ``ARRAY_VIEWS`` stand for the copy and that folder):

.. code-block:: sh

   for corner in slow typical fast; do
     BUILD_DIR=$ARRAY_COPY VIEWS_DIR=$ARRAY_VIEWS TILE_VIEWS=$TILE_VIEWS THREAD_COUNT=4 VIEW_CORNER=$corner \
       openroad -no_init -no_splash -threads 4 -exit flow/corr_array/views.tcl
   done
   ARRAY_BUILD=$ARRAY_COPY ARRAY_VIEWS=$ARRAY_VIEWS TILE_VIEWS=$TILE_VIEWS scripts/handoff.sh
   make handoff-check      # commit c404664, 22 min 30 s
   make handoff-cases      # commit cc95703

``make handoff`` was not run as a whole, because its prerequisites would have rebuilt both levels in the layouts' own folders. Its views stage was run by hand as above, and its collection and read-back are the two scripts that it calls. The first collection listed its own checksum file in ``SHA256SUMS``. It was run again after the read-back with that mended, and every view came out with the same checksum.

Each views session took about a minute and 2 GB. Timed in the session on the tiles' views and without driving cells, the array read as follows.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - slow
     - -2.0
     - +12.0
   * - typical
     - +196.3
     - +7.7
   * - fast
     - +289.5
     - -0.4

The array was signed off with the tile's views from before the input-slew budget, so these figures differ from its sign-off (setup +9.6 ps, hold +5.0 ps). With the driving cells of the constraints, the read-back below gives the array -16.5 ps of setup at SS, on ``scan_in[31]`` into ``u_tile3``, and +5.0 ps of hold at FF.

Read-back
---------

``make handoff-check`` ended with ``handoff-check: 29 passed, 2 failed`` and ``handoff check: FAIL``. Every read-back passed, and the two failures are the comparison of the array's models with flat timing, described below.

.. list-table::
   :header-rows: 1
   :widths: 20 14 46 20

   * - Read-back
     - Tool
     - What it read
     - Result
   * - ``files``
     - shell
     - the 22 views of both levels
     - pass
   * - ``gds.corr_tile``
     - KLayout
     - ``final.gds``: 179 cells, ``corr_tile`` the only top cell, spanning the 128.736 x 166.860 um die, empty cells ``fakeram_256x64`` and ``fakeram_256x128`` only
     - pass
   * - ``gds.corr_array``
     - KLayout
     - ``final.gds``: 219 cells, ``corr_array`` the only top cell, spanning the 555.744 x 403.920 um die, 8 placements of ``corr_tile``, whose 1,246,879 shapes and placements match the tile's stream
     - pass
   * - ``abstract.corr_tile``
     - Python
     - ``corr_tile.lef`` against the DEF: outline, 273 pins with their shapes, 271 signal pins on M5, 31 ``VDD`` and 31 ``VSS`` shapes on M6 covering all 31 straps of each, obstructions on M1 to M6, where the DEF routes
     - pass
   * - ``abstract.corr_array``
     - Python
     - ``corr_array.lef`` against the DEF: outline, 440 pins, 438 signal pins on M4, 86 ``VDD`` and 87 ``VSS`` shapes on M9 covering all 86 and 87 straps, obstructions on M1 to M9
     - pass
   * - ``lef.tile``
     - OpenROAD
     - the kit's LEFs and SS Liberty with the memories, ``corr_tile`` ``final.v``, linked with 313,418 instances
     - pass
   * - ``lef.array``
     - OpenROAD
     - the kit's cells, ``corr_tile.lef`` and ``corr_tile_slow.lib``, ``corr_array`` ``final.v``, linked with 839,854 instances, the 271 signal pins of each of the 8 tiles connected
     - pass
   * - ``lef.chip``
     - OpenROAD
     - ``corr_array.lef`` and ``corr_array_slow.lib`` with a generated netlist of an empty chip, all 438 signal pins connected
     - pass
   * - ``sta.<level>.<corner>.<mode>``
     - OpenSTA
     - 18 sessions, below
     - pass
   * - ``flat.slow``, ``flat.fast``
     - OpenSTA
     - the flat array, 1,690 port figures each, measured in 227 and 221 s after loading
     - pass
   * - ``compare.slow``, ``compare.fast``
     - Python
     - the array's models against the flat figures
     - FAIL

The OpenSTA sessions read, at each level, the libraries that its consumer reads, the netlist, the level's SPEF (except at the chip level), and the mode's constraints, and reported the worst paths. The tile level reads the tile's constraints, the array level the tile's timing model with the array's constraints, and the chip level the array's timing model with the array's constraints.

.. list-table:: Worst slack (ps) of the read-back sessions
   :header-rows: 1

   * - Level
     - Corner
     - Func setup
     - Func hold
     - Shift setup
     - Shift hold
   * - tile
     - slow
     - +127.5
     - +7.6
     - +7,652.2
     - +39.3
   * - tile
     - typical
     - +230.4
     - +11.0
     - +7,754.9
     - +23.1
   * - tile
     - fast
     - +271.8
     - +6.5
     - +7,808.2
     - +11.7
   * - array
     - slow
     - -16.5
     - +12.0
     - +852.4
     - +29.7
   * - array
     - typical
     - +177.9
     - +10.3
     - +897.5
     - +19.9
   * - array
     - fast
     - +266.0
     - +5.0
     - +925.9
     - +5.0
   * - chip
     - slow
     - +120.3
     - +144.8
     - +7,221.6
     - +144.8
   * - chip
     - typical
     - +283.8
     - +99.1
     - +7,378.4
     - +99.1
   * - chip
     - fast
     - +348.5
     - +74.6
     - +7,469.2
     - +74.6

Broken views
------------

``make handoff-cases`` ran the read-back on a copy of the hand-off with one view swapped for a file of ``tests/cases/handoff``, or left out, and ended with ``handoff-cases: 5 passed, 0 failed``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Broken view
     - Read-back
     - Result
   * - ``corr_tile_truncated.lef`` as ``corr_tile.lef``
     - ``lef.array``
     - FAIL, ``[ERROR ODB-0292] LEF data from .../corr_tile.lef is discarded due to errors``; ``abstract.corr_tile`` failed as well (no ``END LIBRARY`` line)
   * - ``corr_array_slow_syntax.lib`` as ``corr_array_slow.lib``
     - ``sta.chip.slow.func``
     - FAIL, ``Error: 164 .../corr_array_slow.lib line 45, syntax error``
   * - ``corr_array_missing_port.sdc`` as ``corr_array.func.sdc``
     - ``sta.array.slow.func``
     - FAIL, ``Warning 366: corr_array.func.sdc line 6, port 'lane_valid[16]' not found.``
   * - ``corr_tile_truncated.gds`` as the tile's ``final.gds``
     - ``gds.corr_tile``
     - FAIL, ``Unexpected end-of-file (position=6138, record number=474, ...)``
   * - ``corr_array_typical.lib`` left out
     - ``files``, ``sta.chip.typical.func``
     - FAIL, ``missing file .../corr_array_typical.lib``

The truncated stream is the first 6,144 bytes of the tile's ``final.gds``. In the first run of the cases, the array's stream check read the same truncated tile stream and stopped with a Python traceback. It still failed, but without a FAIL line, so that path was mended at cc95703 and the cases were run again.

Timing models against flat timing
---------------------------------

Each flat session loads the tile netlist into all eight tiles with the tile's SPEF, the top netlist with its SPEF, and the array's functional constraints without the driving cells, as the views stage writes them. It then measures every port path as the model writer counts it. At an input, setup is the data delay from the port less the capture clock's delay plus the register's setup, and hold is the capture clock's delay less the data delay plus the hold, the worst over the endpoints of each clock. At an output, the figure is the arrival from the launching edge at the load of the constraints (5 fF, or 10 fF on ``res_*``), where the model's table is interpolated.

The models are written without the constraints' derates. The slow model gives ``ahb_hready`` a setup of 543.1 ps. Its worst path in the array's own timing has 827.6 ps of data delay, 250.1 ps of capture clock delay and 18.2 ps of setup with the 5% derates, which gives 595.7 ps, and exactly 543.1 ps without them. The flat sessions therefore remove the derates before they measure. Ports under a max-delay exception (``rst_n``) are left out, because the model counts their paths against the capture clock's latency, which the exception ignores.

The tolerance is 5 ps. The array's thinnest signed-off margin is its hold slack of +5.0 ps at FF, so a larger model error could pass a chip path at the array's boundary that flat timing fails.

.. list-table:: Model less flat timing (ps), ``make handoff-check`` at c404664
   :header-rows: 1
   :widths: 22 10 10 14 14 14

   * - Ports
     - Check
     - Arcs
     - Slow, mean
     - Slow, range
     - Fast, range
   * - other inputs, all ending in the top
     - setup, hold
     - 302 each
     - 0.0
     - 0.0
     - 0.0
   * - scan inputs
     - setup
     - 96
     - +13.4
     - 0.0 to +50.0
     - 0.0 to +23.5
   * - scan inputs
     - hold
     - 96
     - -14.5
     - -51.9 to 0.0
     - -24.7 to 0.0
   * - outputs other than scan
     - clock-to-output
     - 350
     - +19.7
     - +7.5 to +25.8
     - +3.9 to +11.8
   * - scan outputs
     - clock-to-output
     - 96
     - +2.0
     - -11.4 to +17.6
     - -6.7 to +8.2

Every one of the 1,242 model arcs outside ``rst_n`` found its flat path, and no flat path lacked an arc. Beyond 5 ps were 80 setup, 80 hold and 407 clock-to-output arcs at SS, and 40, 47 and 353 at FF, so both comparisons failed.

The 80 input arcs of each check beyond 5 ps at SS are the 40 scan inputs whose chains enter a tile first, both edges of each. The other 8 chains start in the top and match exactly. The top's nets to those tile pins are long, and in the array's own timing ``scan_in[33]`` reaches ``u_tile3/scan_in[3]`` with a slew of 757.0 ps after 237.2 ps of wire. The tile's views tabulate their constraints only up to 120 ps, so the model's figures there rest on extrapolation far beyond the tables, while flat timing follows the real edge into the tile. The array was built before the 120 ps budget, and these nets break it.

The clock-to-output tables stand above the array's own timing as well as above flat timing. For ``res_data[9]``, the array's own timing without derates gives 758.8 ps at 10 fF and 807.4 ps at 30 fF, the same as flat timing at 10 fF, while the model's table gives 784.3 and 835.3 ps there. Its driver is a BUFx2 with a 25.9 ps input slew and 0.5 fF of wire. The cause inside the model writer was not found.

The model holds one clock-to-output arc for each output, the latest. The earliest arrival at an output came up to 286.7 ps before it at SS (``ahb_hreadyout``) and 156.6 ps at FF.

A development run of the slow session with the derates left in (same layout and views, before c404664) read the model below flat timing on every arc: by 17.9 to 44.5 ps of hold and 23.4 to 52.6 ps of setup at the inputs that end in the top, and by 10.9 to 29.9 ps of clock-to-output at the outputs other than scan.

Open
----

* The comparison fails at SS and FF. The models must be rewritten after the top meets the tile's input-slew budget, and the output tables' excess must be explained, before they can replace flat timing at the scan inputs and the outputs.
* The models carry no derate. The integration notes tell the chip to derate them.
* The array's setup at SS on the current tile views is -16.5 ps, and the views session reads -0.4 ps of hold at FF. Both come from the tile views being newer than the array's sign-off.
* The typical model was read back in OpenSTA but not compared with flat timing. The clock tree arcs of the clock pins were not compared.
* ``make handoff`` was not run end to end on a clean build.

On the final layout
-------------------

The array's views were written again from the final layout (tile flow of commit 9f67b35, top flow of commit 34c7bfc with the ECO stage of commit 8041c80), one session a corner, and ``scripts/handoff.sh`` and ``scripts/handoff_check.sh`` were run on them: 29 read-backs pass and the two comparisons with flat timing fail. With the spine's nets now within the tiles' 120 ps, the inputs into the tiles differ by at most 10.7 ps at SS and 5.9 ps at FF (80 and 8 arcs beyond the 5 ps tolerance). The outputs still differ most, up to 57.3 ps at SS at ``ahb_hrdata[3]`` (424.3 ps in the model against 481.7 ps flat), with the model earlier here:

.. code-block:: text

   compare: setup: 398 arcs, mean difference +1.8 ps, worst +10.7 ps at scan_in[10] fall (-281.8 against -292.5 ps), 80 beyond 5 ps
   compare: clock_to_output: 446 arcs, mean difference +11.9 ps, worst -57.3 ps at ahb_hrdata[3] rise (424.3 against 481.7 ps), 398 beyond 5 ps
   compare: FAIL corr_array

The cause of the output differences was found afterwards, and is given under Output tables and the load below.

Output tables and the load
--------------------------

The output differences came from the load of the constraints, which the model counted twice. Every output of the array has a load in the constraints (5 fF on ``ahb_*`` and ``scan_*``, 10 fF on ``res_*``). OpenSTA's ``write_timing_model`` times each output at that load. It then builds the output's table from the driving cell's own table and puts the timed arrival at the port's own net load, which it also writes as the pin's capacitance. OpenSTA at the next level adds the pin's capacitance to the load on the net and reads the table there, where the driver's delay for the load is added a second time. The comparison read the table at the load alone, which is no point that a consumer times. Where the port's own net holds more than the load, that point lies below the arrival, so the model came out early there.

Every figure in this section was taken on the previous pass's final layout (top flow of commit 34c7bfc with the ECO stage of commit 8041c80, tile flow of commit 9f67b35), without derates. At SS the array times ``ahb_hrdata[3]`` with 27.42 fF of its own net and the 5 fF load on the output buffer:

.. code-block:: text

       2.30   40.34   29.08  356.39 ^ u_regfile/_05791_/Y (INVx1_ASAP7_75t_R)
      32.42  216.13   82.41  438.79 ^ output251/Y (BUFx2_ASAP7_75t_L)
             247.71   42.90  481.69 ^ ahb_hrdata[3] (out)

.. list-table:: Rise tables of the old slow model against the array's timing (ps)
   :header-rows: 1

   * - Output
     - Pin capacitance (fF)
     - Load (fF)
     - Array
     - Table at the pin capacitance
     - Table at the load
     - Table at both
   * - ``ahb_hrdata[3]``
     - 27.42
     - 5
     - 481.7
     - 481.7
     - 424.3
     - 494.4
   * - ``res_data[9]``
     - 0.67
     - 10
     - 780.1
     - 780.1
     - 805.1
     - 806.9

OpenSTA, reading the old model in a netlist of an empty chip with ``set_load 5`` on ``ahb_hrdata[3]``, reported 32.42 fF on the pin. Over all 446 output arcs, the old slow model read at the pin capacitance lies within -3.8 and +6.3 ps of flat timing, and read at the pin capacitance plus the load it stands 1.8 to 27.2 ps after it.

Three other suspects were ruled out in the same session. The model written with and without ``set_timing_derate`` is the same byte for byte, because the model writer drops the derates. A ``set_load 0`` on the outputs after the constraints were read changed neither the arrivals nor the model, because the constraints' clock arrival probes had already timed the design. A 30 ps ``set_input_transition`` on ``clk`` and ``hclk`` made the four outputs probed about 9 ps later at SS, but flat timing has the same ideal edge at the array's clock ports, so this is not in the comparison.

Fix
~~~

The views stage now lowers each output's ``cell_rise`` and ``cell_fall`` tables by the table's own rise from the pin capacitance to the pin capacitance plus the load of the constraints. The next level then reads the timed arrival at the load of the constraints. The transition tables are left as written. The comparison now reads each table at the load plus the pin capacitance, as OpenSTA does.

Writing the views from constraints without the output loads was tried first. It left the model up to 10.8 ps early at SS and 11.8 ps at FF on the long port nets of ``scan_out[31]`` to ``scan_out[39]``. On ``scan_out[39]`` the 5 fF adds 12.6 ps on the net's resistance (38.2 ps of wire delay without the load and 50.8 ps with it) and 0.1 ps in its ``BUFx16f`` driver, while the table's slope comes from the driver alone. The moved tables hold that wire delay at the load of the constraints, but not its slope. If you load these outputs well beyond 5 fF, time them on the array's netlist and parasitics.

The change touches the array's views stage (``flow/corr_array/views.tcl``) and the comparison, so it reruns only the array's views and ``make handoff-check``.

Commands
~~~~~~~~

The views were written one session a corner from the saved final layout (``ARRAY_FINAL``) on the tile's views (``TILE_VIEWS``), into a folder of their own (``ARRAY_VIEWS``). They were collected with the tile's final build (``TILE_FINAL``) and compared with flat timing:

.. code-block:: sh

   for corner in slow typical fast; do
     BUILD_DIR=$ARRAY_FINAL VIEWS_DIR=$ARRAY_VIEWS TILE_VIEWS=$TILE_VIEWS THREAD_COUNT=4 VIEW_CORNER=$corner \
       openroad -no_init -no_splash -threads 4 -exit flow/corr_array/views.tcl
   done
   TILE_BUILD=$TILE_FINAL TILE_VIEWS=$TILE_VIEWS ARRAY_BUILD=$ARRAY_FINAL ARRAY_VIEWS=$ARRAY_VIEWS \
     HANDOFF_DIR=$HANDOFF scripts/handoff.sh
   HANDOFF_DIR=$HANDOFF HANDOFF_STEPS="files flat" scripts/handoff_check.sh

Each views session printed ``446 output delay tables moved to the load of the constraints``. The flat sessions measured the same 1,690 port figures as the earlier run, identical to the last digit. They ran one at a time, and took 231 s at SS and 240 s at FF after loading. The read-back ended with ``handoff-check: 3 passed, 2 failed``.

Result
~~~~~~

.. code-block:: text

   compare: clock_to_output: 446 arcs, mean difference +0.6 ps, worst +6.3 ps at scan_out[3] rise (922.9 against 916.7 ps), 14 beyond 5 ps
   compare: FAIL corr_array
   compare: clock_to_output: 446 arcs, mean difference +0.3 ps, worst +2.9 ps at scan_out[23] rise (689.7 against 686.8 ps), 0 beyond 5 ps
   compare: FAIL corr_array

The first two lines are from SS and the last two from FF. Both comparisons still fail on the inputs into the tiles, which the change leaves as they were.

.. list-table:: Worst difference of the model from flat timing (ps), with the arcs beyond 5 ps
   :header-rows: 1

   * - Check
     - Corner
     - Before
     - After
     - With the tile's views changed
   * - setup
     - SS
     - +10.7 (80)
     - +10.7 (80)
     - -3.8 (0)
   * - hold
     - SS
     - -12.1 (80)
     - -12.1 (80)
     - +2.2 (0)
   * - clock-to-output
     - SS
     - -57.3 (398)
     - +6.3 (14)
     - +2.6 (0)
   * - setup
     - FF
     - +5.2 (6)
     - +5.2 (6)
     - -2.0 (0)
   * - hold
     - FF
     - -5.9 (8)
     - -5.9 (8)
     - +1.2 (0)
   * - clock-to-output
     - FF
     - -26.1 (381)
     - +2.9 (0)
     - +1.1 (0)

The 350 arcs of the outputs other than scan and the 16 of ``scan_out[40]`` to ``scan_out[47]``, which the top drives, now agree with flat timing to 0.1 ps, because the array's own timing and flat timing differ only inside the tiles. The 80 arcs of the scan outputs that a tile drives lie within -0.7 and +6.3 ps at SS and within -1.1 and +2.9 ps at FF. The 14 of them beyond 5 ps at SS are rising edges.

Tile views
~~~~~~~~~~

The remaining differences come from the tile's views, which carry two errors of their own. The tile's views are written under ``set_load 5`` on every tile output, so their output tables count that load twice, as the array's did (11.8 to 15.8 ps at SS). They are also written with an ideal edge at the tile's ``clk``, while the array's clock tree gives the tiles' clock pins 45 to 52 ps at SS, 38 to 41 ps at TT and 34 to 36 ps at FF. A model has no table over the slew of its clock. With a 50 ps edge, the tile times ``scan_out[3]`` 12.0 ps later at SS (509.8 against 521.8 ps), and the same lag of the tile's clock explains the scan inputs' setup 10.7 ps over and hold 12.1 ps under flat timing. At the scan outputs the two errors nearly cancel.

The tile's views were written again from the tile's final layout, with the same move of the output tables and with 50, 40 and 35 ps edges at ``clk`` at SS, TT and FF, and the array's views were written on them. The comparison then passes at SS and FF, with every arc within 3.8 ps, as in the last column above. The tile's views stage now does both (``flow/corr_tile/views.tcl``, with the table move shared in ``flow/common/views.tcl``). The change reruns the tile's views stage and, because the tile's views are an input of every stage of the array, the whole array. The insertion delays in ``insertion.txt`` were read with an ideal edge in that run as before, and came out unchanged.

Not run
~~~~~~~

* Only the ``files`` and ``flat`` steps of ``scripts/handoff_check.sh`` were run. The read-backs of the streams, abstracts and OpenSTA sessions were not, although OpenSTA read the new slow model without a warning in the chip netlist.
* The typical model was written but not compared with flat timing.
* The transition tables, the clock tree arcs and the earliest clock-to-output were not compared.
* ``make handoff`` and the array's sign-off were not run on the new views.

On the sixth pass's layout
--------------------------

The array's views were written again from the sixth pass's final layout (top flow of commit 54da72d, with the output tables moved to the load of the constraints), and ``scripts/handoff.sh`` and ``scripts/handoff_check.sh`` were run on them at commit d4e8f5f: ``handoff-check: 29 passed, 2 failed``. The read-backs pass. The outputs now agree with flat timing within 6.2 ps at SS and 2.9 ps at FF. The scan inputs into the tiles still differ by up to 12.0 ps, from the tile's views, as described above:

.. code-block:: text

   compare: setup: 398 arcs, mean difference +1.8 ps, worst +10.5 ps at scan_in[10] fall (-290.3 against -300.9 ps), 80 beyond 5 ps
   compare: hold: 398 arcs, mean difference -2.1 ps, worst -12.0 ps at scan_in[10] fall (335.7 against 347.7 ps), 80 beyond 5 ps
   compare: clock_to_output: 446 arcs, mean difference +0.6 ps, worst +6.2 ps at scan_out[3] rise (925.5 against 919.3 ps), 15 beyond 5 ps
   compare: clock_to_output: 446 arcs, mean difference +0.3 ps, worst +2.9 ps at scan_out[23] rise (718.5 against 715.6 ps), 0 beyond 5 ps

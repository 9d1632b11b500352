Timing exceptions
=================

Every timing exception of both levels and both modes is listed here with the endpoints it covers. ``make exceptions`` (``scripts/exceptions.sh``) reads each level's netlist of the signed-off layout with the slow libraries (the top with the tile's slow view), reads the mode's SDC, and searches the late paths with each exception's own ``-from``, ``-to`` and ``-through``. A hold exception removes only the hold check of paths whose setup check stays, so its endpoints are found among the late paths too. Each endpoint is sorted by the path that reaches it: a reset path starts at a reset port or ends at an asynchronous pin, a crossing has different start and end clocks, and a test path starts or ends at a scan port or a scan pin. The check fails on any endpoint that is none of these, that is, on an exception inside one clock domain, and on an exception that covers no endpoint. It was seen to fail on ``tests/cases/exceptions_inside_clock``, a copy of the tile's functional SDC with a blanket multicycle path on ``clk`` (7,074 endpoints inside ``clk``).

The figures are from the run on the layouts of this pass (tile flow of commit 9f67b35, top flow of commit 34c7bfc with the ECO stage of commit 8041c80). No exception reaches a path inside one clock domain, so none was removed or narrowed. ``make exceptions`` on the eighth pass's layouts (clean checkout of commit bc67318, tile flow of 9f67b35, top flow of a4d53c7) gave the same exceptions, the same endpoint counts in every row, and no endpoint inside one clock.

Path exceptions
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 10 28

   * - Level, mode
     - SDC line
     - Exception
     - Endpoints
     - Kind of every endpoint
   * - top, func
     - 74
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]``
     - 5
     - reset 5
   * - top, func
     - 76
     - ``set_false_path -hold -from [get_ports rst_n]``
     - 5
     - reset 5
   * - top, func
     - 85
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]``
     - 954
     - crossing 954
   * - top, func
     - 87
     - ``set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]``
     - 954
     - crossing 954
   * - top, func
     - 90
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]``
     - 1,351
     - crossing 1,347, reset 4
   * - top, func
     - 92
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]``
     - 1,351
     - crossing 1,347, reset 4
   * - top, shift
     - 77
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]``
     - 6
     - crossing 6
   * - top, shift
     - 79
     - ``set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]``
     - 6
     - crossing 6
   * - top, shift
     - 82
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]``
     - 5
     - crossing 5
   * - top, shift
     - 84
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]``
     - 5
     - crossing 5

The tile has no path exception in either mode. The reasons stand in the SDC beside each line. ``rst_n`` is asynchronous and reaches the core only through its reset synchronizer, whose asynchronous pins are the five endpoints. Every path between ``hclk`` and ``clk`` ends on a synchronizer or on a bundle that is held while its request is synchronized, so one core period bounds it and it has no hold relation. The four reset endpoints of the ``clk`` to ``hclk`` crossing end at asynchronous pins, and are crossings as well. The shift mode's few crossings were counted but not listed one by one.

Case analysis
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Level, mode
     - Held ports
     - Register and clock-gate inputs held constant
   * - tile, func
     - ``scan_en`` 0, ``test_mode`` 0
     - 6,364 SE pins at 0
   * - tile, shift
     - ``scan_en`` 1, ``test_mode`` 1
     - 6,364 SE pins at 1
   * - top, func
     - ``scan_en`` 0, ``test_mode`` 0
     - 8,807 SE pins at 0, 44 SETN and 2 D pins at 1
   * - top, shift
     - ``scan_en`` 1, ``test_mode`` 1, ``rst_n`` 1
     - 8,807 SE pins at 1, 44 SETN, 28 RESETN and 16 D pins at 1

Every held pin is a test input (scan enable), or the reset path of a synchronizer, which ``test_mode`` bypasses and ``rst_n`` releases for the whole scan session. The sign-off's own exception count (15 exceptions, 9,222 excepted endpoints in its record) counts the case analyses as exceptions and counts endpoints in its own way, so its figures differ from these.

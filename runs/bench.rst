Testbench, coverage and mutants
===============================

The top-level testbench drives only the ports of ``corr_array`` and checks every returned word against the reference model. The sign-off command builds it with Verilator and runs its twelve runs at 1.0 ns on ``clk`` and 2.0 ns on ``hclk``. The tile is tested where it stands, through the same bench.

First runs
----------

The first complete run on the RTL (commit 6fd38e6 with the bench of that hour) failed every run. Three causes were found, all in the bench: inputs changed at the sampling edge raced the clock-gated flops in Verilator, the model expected 34-word dumps after ``LAGS`` had become 96, and register writes were issued one transfer late. The bench now drives every input on the falling edge. With those fixed, all twelve runs passed on the RTL unchanged (commit b5c0ace).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 68 s
   figures: bench_pass_gap_cycles=10 bench_cycles=30051 bench_readout_latency_cycles=6 bench_readout_latency_spread_cycles=0

Run time
--------

The runs first took 69 s in all under a load of about 20, and 21 s on a quieter machine, against the 40 s that gate-level runs and mutants can afford. Dumps that now start at segment 0, fewer idle waits and shorter over-rate and backpressure runs took the simulated cycles from about 225,000 to 159,000 (commit e0a7481).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Wall time of the twelve runs, same machine load
     - 21.1 s
     - 14.4 s
   * - Mutants caught, top, all
     - 25 of 30
     - 29 of 30 (1 proved equivalent)
   * - Mutants caught, top, control
     - 14 of 20
     - 18 of 20 (1 proved equivalent)
   * - Mutants caught, tile, all and control
     - passed
     - 29 of 30, 18 of 20
   * - Coverage, top
     - passed
     - 99.6% lines, 98.0% branches
   * - Coverage, tile
     - passed
     - 98.8% lines, 98.7% branches

Surviving mutants
-----------------

These survive at the ports and are listed as open weaknesses of the bench:

- ``corr_settings_receiver.sv:73``, ``fabric_up`` stuck at 1 in the logic of ``copy_ack``: it only leaves a stale acknowledge for a few cycles after a short fabric reset, while transfers still wait for the reload.
- ``corr_tile_scheduler.sv:302``, the reset value of ``open_distance``: the value is overwritten before it is first used.
- ``corr_lane_fifo.sv:59``, a pop on a lane that is not in lock: the lane's pointers are flushed at the next alignment before anything reads them.
- ``corr_fold.sv:130``, the clearing of the counts of passes at or above ``R``: the top masks those counts in the count words, so only a bench of the tile alone can see it.
- ``corr_replay.sv:153`` and ``corr_fold.sv:88``: the extra step or write is overwritten before it shows.
- ``corr_reset_sync.sv:14``, the core reset synchronizer's second stage without its reset, survived the top's run with ``--only bench,coverage,mutants,rtl`` at commit 3834adf (survivor 15). Without the asynchronous clear the stage follows its first stage one clock later, so the core reset reaches the outputs one cycle later on assertion, and the bench gave the reset four cycles, the interface's minimum reset length. The readout consumer now requires ``res_valid`` and ``res_req_ready`` low from the third clock edge of a core reset: the synchronizer clears at once, and the spine's reset flop and the readout's registers take the reset on the next two edges. With that check the bench passes 16 of 16 tests (``--only bench``), and ``--only mutants`` catches the mutant (``test=empty_request``): 29 of 30 over all modules and 18 of 20 in control logic.
- ``corr_array.sv:178``, ``fabric_alive`` stuck at 1 (survivor 28 of the same run, and again after the check above): the core's ends of the settings and status handshakes are then not cleared by a fabric reset. The fabric-reset test resets the fabric outside any copy in flight, and the handshakes recover by themselves afterwards, so nothing differs at the ports. A test that resets the fabric inside a copy, between the request and the acknowledge, is still to be written.

The empty-request run provokes a lane FIFO overflow during an alignment with skip counts of 0 and 36. The pause that lets a wrongly kept FIFO drain was found by trying values against the mutant, so that check depends on the timing of the lane driver.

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
     - 30 of 30 (2 proved equivalent)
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

Reset and window sweeps
-----------------------

Two runs sweep the cases that commit 6f03821 changed in the RTL. The fabric-reset run asserts ``hresetn`` in each of the six ``hclk`` cycles from the data phase of a COPY write, with the ``hclk`` edges at four phases against the ``clk`` edges, which gives 24 resets. After each reset the register file is read back and must hold either the copy before or the new copy, whole, and the dumps that follow are checked. The run then drops an uncommitted setting with a short fabric reset and asserts the long fabric reset described under the surviving mutants, now in segment 4 with the release in segment 5.

The lane-fault run sets every ``DESKEW_WINDOW`` from 0 to 15 and, after an alignment with the lanes at one sample a cycle, pauses lane 6 for W-1 to W+3 cycles, which gives 77 cases. Lane 6 stays in lock after a pause of up to W+1 cycles and falls out after a longer one. At window 15 the other lanes' FIFOs fill before the window ends, so lane 6 falls out after 16 cycles. At windows 14 and 15 the run also checks eight dumps with lane 6 paused 16 and 18 cycles.

.. code-block:: text

   [1137] hclk edges 0.37 ns after clk edges: COPY taken with the reset in cycles 1 2 3 4 5, cancelled in 0
   [3436] short fabric reset: the uncommitted PHASE_LOAD and DUMP_LENGTH of tile 0 are dropped
   [42425] DESKEW_WINDOW 14: lane 6 stays in lock after pauses of 13 14 15, falls out after 16 17 cycles
   [51541] DESKEW_WINDOW 15: lane 6 stays in lock after pauses of 14 15, falls out after 16 17 18 cycles

The two runs became longer, so their watchdogs were raised. The cycles are from the run ``signoff run signoff/corr_array.toml --only lock,design,bench,coverage,mutants`` on commit 6f03821.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Watchdog, commit e2004fe
     - Watchdog, commit 6f03821
   * - ``fabric_reset``
     - 16,791
     - 18,000
     - 22,000
   * - ``lane_fault``
     - 53,551
     - 20,000
     - 60,000

The same run gave these results for the whole bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench
     - 16 of 16 items passed, every one of the twelve runs with ``BENCH PASS``
   * - Simulation time of the twelve runs
     - 14.2 s wall time and 14.1 s CPU time, as Verilator reports them
   * - Coverage, top
     - 99.6% lines (1084 of 1088), 98.0% branches (488 of 498)
   * - Mutants caught, top
     - all 30 of 30 (2 equivalent), control 18 of 20 (1 equivalent)
   * - Survivors
     - 94 and 110 (:doc:`mutant_survivors`)

The run's verdict is PARTIAL, because ``--only`` leaves gate-level simulation and the layout checks out.

Surviving mutants
-----------------

These survive at the ports and are listed as open weaknesses of the bench:

- ``corr_settings_receiver.sv:73``, ``fabric_up`` stuck at 1 in the logic of ``copy_ack``, is proved equivalent by the mutants run at the end of this list (mutant 14). The synchronized ``copy_req`` falls on the same clock edge as ``fabric_up``, and ``copy_ack`` follows it down.
- ``corr_tile_scheduler.sv:302``, the reset value of ``open_distance``: the value is overwritten before it is first used. Proved equivalent at the scheduler's ports (:doc:`mutant_survivors`).
- ``corr_lane_fifo.sv:59``, ``locked`` stuck at 1 in the pop of lane 0 (mutant 110 of the run on commit 6f03821): the pop also requires a held sample, and a lane out of lock holds none while a strobe can come. Proved equivalent at the deskew's ports (:doc:`mutant_survivors`).
- ``corr_fold.sv:130``, the clearing of the counts of passes at or above ``R``: the top masks those counts in the count words. The tile's own bench ``corr_tile_tb`` now catches it (:doc:`mutant_survivors`).
- ``corr_replay.sv:153`` and ``corr_fold.sv:88``: the extra step or write is overwritten before it shows (:doc:`mutant_survivors`).
- ``corr_reset_sync.sv:14``, the core reset synchronizer's second stage without its reset, survived the top's run with ``--only bench,coverage,mutants,rtl`` at commit 3834adf (survivor 15). Without the asynchronous clear the stage follows its first stage one clock later, so the core reset reaches the outputs one cycle later on assertion, and the bench gave the reset four cycles, the interface's minimum reset length. The readout consumer now requires ``res_valid`` and ``res_req_ready`` low from the third clock edge of a core reset: the synchronizer clears at once, and the spine's reset flop and the readout's registers take the reset on the next two edges. With that check the bench passes 16 of 16 tests (``--only bench``), and ``--only mutants`` catches the mutant (``test=empty_request``): 29 of 30 over all modules and 18 of 20 in control logic.
- The tile's gate-level runs (``gatesim`` in the tile's sign-off, flow of commit 7e3f234) failed all 24 items on that check (``ERROR @3: res_valid is high during core reset``). There the top is simulated from its RTL with its registers started from seeds or ones, and the bench held ``rst_n`` low from time 0, so the synchronizer's asynchronous clear, which acts on a falling edge in simulation, left it at its start value until the first clock edge. The bench now starts both resets high and asserts them 50 ps after time 0 (commit 4b1ecee), and ``--only gatesim`` on the tile passes 24 of 24 (:doc:`array_fourth_pass`).
- ``corr_array.sv:178``, ``fabric_alive`` stuck at 1 (survivor 28 of the same run, and again after the check above). The core then keeps its ends of the settings and status handshakes through a fabric reset. On the settings side this changes nothing at the ports. ``copy_req``, ``reload_req`` and ``fabric_alive`` are cleared on the same ``hclk`` edge and reach the core through identical two-stage synchronizers, so ``copy_ack`` and ``reload_ack`` fall with the synchronized requests in any case, and after the release neither request is seen before ``fabric_up`` rises. This follows from the RTL and was not proved for the whole mutant. The status side does show. ``snap_req`` stays high through the reset with a snapshot taken within a few cycles of the assertion, and the register file takes that snapshot a few ``hclk`` cycles after the release, ahead of a fresh one.

  The fabric-reset test now holds ``hresetn`` low from mid-segment until the lanes are 200 samples past the next segment boundary, and reads ``SEGMENT`` from the first ``hclk`` cycle after the release for 48 ``hclk`` cycles. A status read may lag the core by up to 20 ``hclk`` cycles and reads 0 after a fabric reset, so every read must return 0 or the new segment, and the last read must return the segment that the lanes are in. At that time the test asserted the reset in segment 3 and released it in segment 4. The first read is held by the reload's wait states.

  .. code-block:: text

     design:  [12925] fabric released in segment 4, SEGMENT reads 4 4 4 4 4 4 4 4 4 4 4 4 4 4 4
     mutant:  [12925] fabric released in segment 4, SEGMENT reads 3 3 4 4 4 4 4 4 4 4 4 4 4 4 4
              ERROR @12925: SEGMENT read 0 after the fabric reset returns 3, a snapshot from before the reset
              ERROR @12925: SEGMENT read 1 after the fabric reset returns 3, a snapshot from before the reset

  With that check the bench passes 16 of 16 tests (``signoff run signoff/corr_array.toml --only bench -j 2``), and the fabric-reset run took 13,613 cycles, so its watchdog was raised from 14,000 to 18,000. ``--only mutants -j 2`` catches the mutant (``test=fabric_reset``) and took 1,237 s. Its mutant 7 (``corr_regfile.sv:287``, ``reloading`` inverted) hangs, which counts as caught. A single mutant is repeated with the command in ``mutants/runs/NUMBER.log.cmd``, which runs the mutated bench with ``+signoff_mutant=NUMBER``.

  .. code-block:: text

     PASS  bench        16 of 16 items passed, 84 s
     PASS  mutants      2 of 2 items passed, 1237 s
     all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
     control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
     28,all,caught,test=fabric_reset,rtl/array/corr_array.sv:178: fabric_alive stuck at 1

The empty-request run provokes a lane FIFO overflow during an alignment with skip counts of 0 and 36. The pause that lets a wrongly kept FIFO drain was found by trying values against the mutant, so that check depends on the timing of the lane driver.

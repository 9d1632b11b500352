Mutant survivors
================

The sign-off mutants check draws 50 mutants at each level and runs the benches against each one until a run fails. The tile is tested through the array bench, with the mutant placed in ``u_tile0``, so a tile mutant counts as caught only when it shows at the array's ports or in a tile bench of its own. The previous sign-off runs left five mutants uncaught. One of them is now caught by a new tile bench. The other four change no output in any reachable state, for the reasons given below, and stay as survivors. The two top survivors are also proved equivalent at their modules' ports by ``make mutant-proofs``.

The top's survivors are numbered as in the top run on the RTL of commit 6f03821, which drew them as 94 and 110. The deskew survivor was mutant 102 in the runs at commit 3080f62 and before, and the text below keeps that number where it describes those runs.

.. list-table::
   :header-rows: 1
   :widths: 10 30 32 28

   * - Mutant
     - Place and change
     - Effect
     - Outcome
   * - tile 30
     - ``corr_fold.sv:130``, the clear of ``counts[0][6]`` in a first-segment fold is lost
     - The count of pass 6 stays from an earlier dump in bank 0
     - Caught by ``corr_tile_tb``, run ``test=ports``
   * - tile 92
     - ``corr_replay.sv:153``, ``advance`` also in the last step of a pass
     - One extra prompt read and a prompt register update after the last product
     - Equivalent at every output, survivor
   * - tile 99
     - ``corr_fold.sv:88``, ``access_write`` stuck at 1
     - The fold's two bank reads of a word pair become writes, which the pair's own writes replace two cycles later
     - Equivalent at every output with the memory model, survivor
   * - top 94
     - ``corr_tile_scheduler.sv:302``, reset value of ``open_distance`` 2 instead of 0, tile 5
     - None, the reset value is never read
     - Equivalent, proved at the module's ports, survivor
   * - top 110
     - ``corr_lane_fifo.sv:59``, ``locked`` stuck at 1 in ``pop`` in lane 0
     - None, lane 0 holds no sample while it is out of lock and a strobe can come
     - Equivalent, proved at the deskew's ports, survivor

Tile mutant 30
--------------

A fold of a first-segment pass ``p`` clears the counts of passes above ``p`` in the write bank. The mutant drops that clear for pass 6 in bank 0, so a dump with ``R`` of 4 or less in bank 0 keeps the count of pass 6 from an earlier ``R`` = 8 dump. The dump format in the interface page gives zero for every pass at or above ``R``, and the tile port table names words 256 and 257 as the two count words.

The array cannot show it. Its readout reads word 257 only for ``R`` = 8, where pass 6 is written afresh by the first segment, and it masks the counts of passes at or above ``R`` in word 256. So the new bench ``tb/corr_tile_tb.sv`` drives the tile's own ports. It fills segments 0 and 1, with a few blanks on both streams, then runs four dumps:

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - Dump
     - Passes, offset
     - Segments
     - Check
   * - A
     - R = 8, 37
     - 0
     - ``dump_ready``, bank 0 read back, ``gap_max`` between 1 and 62
   * - B
     - R = 1, 0
     - 1
     - ``dump_ready``, bank 1, word 257 zero
   * - C
     - R = 2, 1024
     - 0 and 1
     - ``dump_ready``, bank 0 again, passes 2 to 7 read zero in words 256 and 257
   * - D
     - R = 1, 5
     - 1
     - ``dump_lost`` while C is unreleased, C read again unchanged

Every lag word and both count words are compared with the reference model, at a read latency of 3 cycles, and ``rd_data`` must be zero in every other cycle. The bench is listed as an ``[[extra_bench]]`` of the tile in ``signoff/corr_tile.toml``, with the run ``+test=ports``. It takes 51,000 cycles and 0.1 to 0.4 s.

Tile mutant 92
--------------

With ``advance`` high in the last step, the prompt index steps once more, the prompt copies and ``prompt_blank`` take the next sample, and, when the lag offset is 15 modulo 16, ``wrap`` issues one more read of the prompt memory. None of this reaches an output:

- The products are clocked only while ``stepping`` is high, and ``step_valid`` is low in the cycle after the last step, so the changed copies and ``prompt_blank`` are never multiplied or summed.
- The next pass reloads ``prompt_index`` and ``prompt_next`` at ``start`` (which has priority over ``advance``), ``prompt_word`` at preload count 3, and the copies and ``prompt_blank`` at ``preload_done``, all before its first step.
- The extra read's word is never sampled, because ``prompt_word`` loads only at preload count 3 and at a wrap in a later step. The read can hold a pending fill write one cycle longer, far inside the 16 cycles between fill words, so no word is lost or late for a replay.
- ``last_step``, ``first_step`` and ``last_step_queued`` are unchanged, so ``cmd_done``, the fold and ``gap_max`` are unchanged.

The only difference is on the pins of a sample memory. The sign-off analysis sets aside reads that no output uses, but it did not decide this mutant within its time.

Tile mutant 99
--------------

The fold walks each word pair as read, read, write, write at the same two addresses. With ``access_write`` stuck at 1, the two read accesses of the write bank also write ``bank_write_data``. The memory model returns the old word on a write, so the fold adds to the right values, and the two write accesses two cycles later store the right sums at the same addresses. The read bank is never written (``bank_write`` is gated by ``write_bank``), and no access reads the write bank between the two.

The wrong word can persist only when a core reset falls between a read and its write. After the reset ``write_bank`` is 0 and no dump is pending, and every later dump writes all of its lag words in its first segment before any of them is read, so the word is never returned. At the tile's ports it would show only on a read of a bank that holds no completed dump, which the interface leaves undefined. A memory that returns the written data on a write would make this mutant visible; the project's model does not.

Top mutant 94
-------------

``open_distance`` is read only while ``open`` is high: in ``over`` and in ``issue_distance``. ``open`` is cleared by reset and abort and rises only on an issue with ``open`` low, in the same cycle in which ``open_distance`` is loaded with ``issue_distance``. The reset value is therefore never read, and the reset of this register could be dropped.

A miter of the original and the mutated ``corr_tile_scheduler`` is proved with SymbiYosys and ABC's ``pdr`` in about a minute. Its inputs are free, both copies are reset in the first cycle, ``scan_en`` is held low, the clock gates are latch models and every register starts at zero. The control adds an OR with ``d_low`` to ``write_next`` and gives a counterexample in step 9 at the comparison of ``write_next``.

Top mutant 110
--------------

The mutant drops the lock from lane 0's pop, so lane 0 pops on every strobe in which it holds a sample, locked or not. The deskew raises ``strobe`` only while some lane is locked, and a lane enters ``LANE_LOCK`` only at ``lock_all``, which ends the alignment for every lane at once. So no lane is in ``LANE_ALIGN`` while ``strobe`` is high, and the changed pop could only happen in ``LANE_OFF``. A lane in ``LANE_OFF`` holds nothing. It takes no sample there, and reset, ``align_exec`` and ``lose_lock``, the only ways into ``LANE_OFF``, clear the count and both pointers in the same cycle. The extra pop therefore never fires, and the mutated deskew keeps the same state as the original in every reachable cycle.

On the RTL before commit 6f03821 the pop did not depend on ``holding``. Mutant 102 then let lane 0 count strobes down in ``LANE_OFF``, which changed ``count`` and ``read_pointer`` but no output, and its proof allowed those two registers to differ. Property-directed reachability on that miter without the invariants had not finished after 11 minutes and was stopped.

A miter of the original ``corr_lane_deskew`` and one with lane 0 mutated, with all 16 lanes, is proved by k-induction with SymbiYosys and Yices, under the same conditions as for mutant 94. The patch adds a parameter ``MUTANT`` to the lane FIFO that only lane 0 sets, so both copies keep the same instance names. The induction uses these invariants, which are proved with it:

- Both copies hold the same state, including ``count`` and ``read_pointer`` of every lane.
- A lane in ``LANE_OFF`` has a count of 0.
- A lane in ``LANE_ALIGN`` implies ``aligning``, and a locked lane implies that ``aligning`` is low.

With them the induction closes at depth 1 (a separate run of the proof to depth 1 passed in 50 s).

The control also gives ``head`` 0 instead of the blank code in lane 0 whenever the lane delivers no entry, that is while it is out of lock and in the cycle in which the window drops it empty. It first differs in step 11 at the comparison of ``d_sample``, as the control of mutant 102 did. A base case of depth 1 cannot reach that step, so the proof and its control are run to depth 12. In the run below they took 151 s and 125 s.

Mutant proofs
-------------

You can rerun both proofs with ``make mutant-proofs``, which needs SymbiYosys with ABC and Yices 2, and Yosys with ``read_slang``. For each proof the script copies the design files from ``rtl/``, applies the mutant's patch from ``tests/cases/mutant_proofs`` without fuzz, adds the suffix ``_m`` to the copied modules and proves a miter of the copy against the unchanged RTL. The same job then runs with the control's patch in place of the mutant's.

.. list-table::
   :header-rows: 1
   :widths: 8 24 18 22 28

   * - Proof
     - Design files
     - Miter
     - Engine
     - Control
   * - 94
     - ``corr_tile_scheduler.sv``
     - ``scheduler_miter.sv``
     - ``abc pdr``
     - ``write_next`` also raised by ``d_low``
   * - 110
     - ``corr_lane_fifo.sv``, ``corr_lane_deskew.sv``
     - ``deskew_miter.sv``
     - ``smtbmc yices``, depth 12
     - ``head`` 0 instead of the blank code in lane 0 when it delivers no entry

The patches are ``top94.patch`` and ``top110.patch``, and the controls are the same patches with one more change (``top94_control.patch``, ``top110_control.patch``). Both miters compare every output after the first cycle. ``miter_start.sv`` holds the reset and scan conditions given for mutant 94, and ``icg_model.sv`` is the latch model of the clock gate cell.

A proof passes only on a SymbiYosys PASS, and a control passes only on a FAIL with a counterexample. A missing tool, a patch that does not apply or changes nothing, a timeout, an undecided result and a log without a verdict all fail. The script prints a ``PASS`` or ``FAIL`` line for each job and a closing line of passed and failed jobs, and it exits non-zero on any fail. Each job is limited to 900 s, which ``MUTANT_PROOF_TIMEOUT`` can change. ``MUTANT_PROOF`` selects one proof with its control, and ``MUTANT_PATCH`` then replaces that mutant's patch, for example with its control to see the check fail. The jobs and their logs are kept in ``build/mutant_proofs``. The jobs run one after another, and at most two solver processes run at once (the base case and the induction of proof 110).

SymbiYosys starts ABC's ``pdr`` with the anytime schedule, whose time limit per output made the control's counterexample step change from run to run (steps 5, 9 and 7 in three runs of an earlier form of the miter). The engine line therefore passes ``-l`` once more, which turns the schedule off. With it off, the control of 94 gave its counterexample in step 9 in every run of the committed miter, and the control of 102 gave step 11 in every run. The control of 110 gave step 11 in each of its four runs on the RTL of commit 6f03821.

The run on the RTL of commit 6f03821 printed:

.. code-block:: text

   mutant_proofs: SBY v0.68, Yosys 0.69+post, Yices 2.7.0
   mutant_proofs: PASS proof 94, equivalent, 77 s
   mutant_proofs: PASS control 94, not equivalent, counterexample in step 9, assert (a.write_next == b.write_next), 9 s
   mutant_proofs: PASS proof 110, equivalent, 151 s
   mutant_proofs: PASS control 110, not equivalent, counterexample in step 11, assert (a.d_sample == b.d_sample), 125 s
   mutant_proofs: finished in 362 s, results in build/mutant_proofs/results.txt
   mutant_proofs: 4 passed, 0 failed

The run of commit f84d66f, on the earlier RTL, gave 54 s and 6 s for proof 94 and its control, and 98 s and 72 s for proof 102 and its control. With each control in place of its mutant, the proof fails. Proof 94 is shown from the run of commit f84d66f and proof 110 from the RTL of commit 6f03821:

.. code-block:: text

   mutant_proofs: FAIL proof 94, expected equivalent, sby FAIL (exit 2), counterexample in step 9, assert (a.write_next == b.write_next), 6 s (log build/mutant_proofs/proof94/sby.log)
   mutant_proofs: PASS control 94, not equivalent, counterexample in step 9, assert (a.write_next == b.write_next), 6 s
   mutant_proofs: 1 passed, 1 failed
   mutant_proofs: FAIL proof 110, expected equivalent, sby FAIL (exit 2), counterexample in step 11, assert (a.d_sample == b.d_sample), 132 s (log build/mutant_proofs/proof110/sby.log)
   mutant_proofs: PASS control 110, not equivalent, counterexample in step 11, assert (a.d_sample == b.d_sample), 140 s
   mutant_proofs: 1 passed, 1 failed

The failure cases were tried as well at commit f84d66f, each on proof 94 unless named otherwise:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - ``PATH=/usr/bin:/bin``, without the formal tools
     - ``FAIL proof 94, missing tool sby yosys yosys-abc yosys-smtbmc yices-smt2``, and the same for its control
   * - A patch whose hunk matches no line
     - ``FAIL proof 94, /tmp/bad.patch does not apply``
   * - ``MUTANT_PROOF_TIMEOUT=15``
     - ``FAIL proof 94, expected equivalent, sby TIMEOUT (exit 8), 16 s``
   * - Proof 102 run to depth 4 from an edited copy of the script
     - Proof ``PASS`` in 42 s, control ``FAIL control 102, expected different, sby UNKNOWN (exit 4), 20 s``

Runs
----

The runs with a commit were made from the project's root. The tile bench runs on mutated copies used copies of ``rtl/`` outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Command
     - Result
   * - Tile, commit 3080f62
     - ``signoff run signoff/corr_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff_tile -j 2``
     - ``PASS mutants 2 of 2 items passed, 357 s``: all 30 of 30 caught (1 equivalent), control 18 of 20 caught (1 equivalent, 1 set aside); survivors 92 and 99. Mutant 30 caught by ``corr_tile_tb.test=ports``: ``rd_data 0000000000000c000000000000000000, expected 00000000000000000000000000000000 for word 257``
   * - Top, commit 3080f62
     - ``signoff run signoff/corr_array.toml --only lock,design,bench,coverage,mutants --out build/signoff_array -j 2``
     - ``PASS mutants 2 of 2 items passed, 1056 s``: all 30 of 30 caught (2 equivalent), control 18 of 20 caught (1 equivalent); survivors 94 and 102
   * - Top, commit 6f03821
     - ``signoff run signoff/corr_array.toml --only lock,design,bench,coverage,mutants``
     - mutants pass, 2 of 2 items, 809 s: all 30 of 30 caught (2 equivalent), control 18 of 20 caught (1 equivalent); survivors 94 and 110
   * - Tile bench on mutated copies
     - Verilator build of ``corr_tile_tb`` on a copy of ``rtl/`` with one mutant written in by hand
     - 30: ``BENCH FAIL`` (2 errors, word 257 of dumps C and C again); 92 and 99: ``BENCH PASS``
   * - Proofs, commit f84d66f
     - ``make mutant-proofs``
     - ``4 passed, 0 failed`` in 230 s: proof 94 PASS in 54 s, its control a counterexample in step 9 in 6 s, proof 102 PASS in 98 s, its control a counterexample in step 11 in 72 s
   * - Control as mutant 94, commit f84d66f
     - ``make mutant-proofs MUTANT_PROOF=94 MUTANT_PATCH=tests/cases/mutant_proofs/top94_control.patch``
     - ``FAIL proof 94``, counterexample in step 9, ``1 passed, 1 failed``, make exits with 2
   * - Control as mutant 102, commit f84d66f
     - ``make mutant-proofs MUTANT_PROOF=102 MUTANT_PATCH=tests/cases/mutant_proofs/top102_control.patch``
     - ``FAIL proof 102``, counterexample in step 11, ``1 passed, 1 failed`` in 143 s, make exits with 2
   * - Proofs, RTL of commit 6f03821
     - ``make mutant-proofs``
     - ``4 passed, 0 failed`` in 362 s: proof 94 PASS in 77 s, its control a counterexample in step 9 in 9 s, proof 110 PASS in 151 s, its control a counterexample in step 11 in 125 s. A second run gave ``4 passed, 0 failed`` in 385 s with the same steps
   * - Control as mutant 110, RTL of commit 6f03821
     - ``make mutant-proofs MUTANT_PROOF=110 MUTANT_PATCH=tests/cases/mutant_proofs/top110_control.patch``
     - ``FAIL proof 110``, counterexample in step 11, ``1 passed, 1 failed`` in 272 s, make exits with 2

Every ``signoff`` run above ends with the verdict PARTIAL, because ``--only`` leaves the layout checks out. Lock was N/A at commit 3080f62 and passed in the run on commit 6f03821. The tile's mutant figures count the new bench. Counted with the array bench alone, which is what binds at a release, the tile's draw stays at 96.7% and 90.0%, because an extra bench does not count there.

Four-state check
----------------

The four-state run now reads one dump after its idle reset: tile 0 with ``R`` = 1 on lane 0, 4,160 samples, one request. ``res_data``, ``res_tile`` and ``res_last`` are judged in every cycle with ``res_valid`` high, and the script fails if that never happens.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run, commit d258179
     - Result
   * - ``scripts/four_state.sh``, as ``make four-state`` runs it
     - ``FOUR-STATE PASS``, 58 outputs checked, none unknown, 26 words judged
   * - ``scripts/four_state.sh tests/cases/xstate_unknown_samples.args``
     - ``FOUR-STATE FAIL``, ``res_data`` unknown in 25 of 26 words
   * - ``scripts/four_state.sh tests/cases/xstate_readout_context_unknown.args``
     - ``FOUR-STATE FAIL``, ``res_req_ready``, ``res_valid``, ``res_data`` and ``res_last`` unknown, 2 words returned

The pass rests on one setting. The readout's two context ``passes`` registers have no reset, and the first word after a request derives its successor from the slot that is written in that same cycle (``issue_tile`` has a bypass for it, ``issue_passes`` has none). Word 0 is followed by word 1 for every ``R``, so the value does not matter in silicon, but in the elaborated netlist the unknown reaches ``rd_valid``, ``res_valid`` and ``res_req_ready`` and stays there. The bench sets both registers to 0 once the core reset has ended, and the third case above shows what happens without that. A bypass or a reset in the RTL would remove the setting.

Not checked
-----------

- The tile bench has not been run at gate level. This checkout has no synthesized or routed tile, so gatesim was not run.
- Mutants 92 and 99 were not proved formally, because a proof needs the six memories modelled. The arguments above rest on the project's memory model.
- The proofs of 94 and 110 start every register at zero. A register without a reset can start elsewhere in silicon, and such starts were not covered.
- The machine was shared during the proof runs (load average near 20 on 15 cores at commit f84d66f, and between 12 and 31 during the runs on the RTL of commit 6f03821), so the times above can vary between runs.

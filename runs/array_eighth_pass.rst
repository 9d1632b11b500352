Eighth pass: the clock-gate clones renamed and the capture clock paths
=====================================================================

The seventh pass's top failed its sign-off on hold at FF (-16.2 ps at 7 endpoints) and on the slew of two SE pins (408 ps), both at two clones of the crossbar's sample-clock gates that the tree builder made and whose nets the flow's own reading of the parasitics dropped (:doc:`array_seventh_pass`). The eighth pass rebuilt the top from its clock-tree stage, under ``env -i`` with an empty home folder in the clone used for the clean build (see :doc:`clean_build`); synthesis, placement and the tile were kept by their stamps.

Changes
-------

- **Clone rename** (ab779d7, ``flow/corr_array/cts.tcl``): after the tree is built, each clone whose instance or net name holds a ``/`` outside any module is renamed with ``_`` in its place, and slew and load are repaired once more with the case analysis of ``scan_en`` and ``test_mode`` lifted, as the placement stage does. The stage printed ``cts: 2 clock-gate clones renamed``, and the repair found one slew miss on the scan-enable net and put one buffer on it (``RSZ-0038 Inserted 1 buffers in 1 nets``).
- **Capture clock paths in the ECO stage** (a4d53c7, ``flow/corr_array/eco.tcl``): each endpoint still under 5 ps of hold at FF has the cells of its capture clock path tried for their SLVT twins, from the leaf buffer upward, at most six cells and none that also clocks the launch register, each kept only under the guards of the seventh pass (own hold rises, worst hold of both modes and setup at SS hold their floors, port spread stays). The seventh pass's stage tried the leaf buffer alone.

Why the ECO stage was run twice
-------------------------------

The first ECO run on this routed database (flow of ab779d7) read the clones' parasitics, with no ``STA-1648`` or ``STA-1650`` warning in the ECO and final logs, and ended at setup +10.8 ps at SS and hold -1.3 ps at FF at two endpoints, ``u_crossbar/g_tile[4].prompt[2]`` and ``delayed[1]``, on their scan inputs. Its final hold report shows why: the capture clock reaches them 82 ps after the launch, through a loaded leaf of the register tree (61.5 ps), a wire buffer (42.3 ps) and the RVT clone ``clone_1_u_crossbar_g_tile[4].u_sample_gate_u_icg`` (36.5 ps), while the leaf buffer below the clone was already SLVT. A probe on that final database swapped the clone for its SLVT twin and read +5.6 ps at both endpoints, with the worst hold of the design at +3.2 ps elsewhere and setup unchanged at +10.8 ps. The ECO stage was extended to walk the capture clock path (a4d53c7) and run again from the same routed database.

Results
-------

.. list-table:: Stages of the top (logs of the build)
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree, 543 s
     - 2 clones renamed, 1 buffer on the scan-enable net; port registers within -22.7 to +30.4 ps of their mean; setup -1.5 ps at SS, hold +13.9 ps at FF after the stage's repair
   * - global route, 576 s
     - no overflow; after repair setup +0.1 ps at SS, hold +14.0 ps at FF, port spread 35.3 ps
   * - detailed route, 4,854 s on 12 threads
     - 0 violations after 7 passes (21,536 after the first); 0 antenna violations
   * - ECO, 1,569 s
     - before: setup +18.8 ps, hold -10.7 ps; port spread 45.5 to 31.1 ps by one clock-buffer swap; 239 hold swaps and 3 capture registers, 68 refused; 11 capture clock cells swapped, 0 refused, among them the clone and its first buffer (hold at ``prompt[2]`` -2.8 to +6.7 ps) and the command-clock gate of ``g_tile[2]``'s scheduler
   * - final
     - setup +10.9 ps at SS, hold +5.0 ps at FF, shift hold +8.1 ps; no parasitics warning

Rebuild from a clean checkout on a new machine
----------------------------------------------

The build folders of the runs above were lost when the machine was replaced, before the sign-off run on their layout had ended. Both levels were then built again from synthesis in a new clone of commit bc67318, whose flow equals that of a4d53c7 (bc67318 changes only the report of ``make flat-timing``), under ``env -i HOME=$EMPTY PATH=$PATH TERM=dumb make array`` with an empty home folder. The figures below and the sign-off come from that build.

.. list-table:: The eighth pass built twice: on the first machine, and from a clean checkout on the new one
   :header-rows: 1

   * - Stage
     - First build (flow of a4d53c7)
     - Clean checkout (commit bc67318)
   * - tile, synthesis to views
     - kept from earlier passes (flow of 9f67b35)
     - 35 minutes from an empty folder (route 1,473 s); its release run below
   * - top, synthesis to placement
     - kept from the seventh pass
     - synthesis 90 s, placement 438 s
   * - clock tree
     - 543 s; 2 clones renamed, 1 buffer; setup -1.5 ps, hold +13.9 ps
     - 504 s; the same figures
   * - global route
     - 576 s; no overflow, setup +0.1 ps, hold +14.0 ps
     - 510 s; the same figures
   * - detailed route
     - 4,854 s; 21,536 violations after the first pass, 0 after 7
     - 4,899 s; the same counts at every pass
   * - ECO
     - 1,569 s; 11 capture clock cells swapped, 0 refused
     - 1,839 s; the same swaps, in the same order
   * - final
     - setup +10.9 ps at SS, hold +5.0 ps at FF, shift hold +8.1 ps; 0 parasitics warnings
     - the same figures; 0 parasitics warnings

The two builds ran on different machines at the same thread counts (tile 10, top 12) and agree in every figure that the stages print. Their databases were not compared byte for byte, since the first build's folder was lost.

Sign-off
--------

``signoff run signoff/corr_array.toml --record -j 8`` on the clean checkout's layout (commit bc67318) ended ``SIGNOFF FAIL corr_array (not signed off): 26 passed; failed: slack, electrical``. Both failures were the stale pending rows of the seventh pass: every hold and slew item passed, and the command failed each row with "nothing fails under the pending row: remove the row". The rows were removed (commit 1d288ec), and the run's figures were written to ``runs/signoff.csv``.

.. list-table:: Top sign-off figures, seventh pass against eighth
   :header-rows: 1

   * - Figure
     - Seventh pass (4928662)
     - Eighth pass (bc67318)
   * - Setup WNS, func, SS / TT / FF
     - +5.4 / +184.2 / +270.2 ps
     - +10.9 / +184.7 / +272.1 ps
   * - Setup WNS, shift, SS
     - +608.9 ps
     - +605.8 ps
   * - Hold WNS, both modes, FF / TT / SS
     - -16.2 (fail) / +2.4 / +19.4 ps
     - +5.0 / +12.5 / +18.2 ps
   * - Signal slew
     - 2 SE pins at 408 ps (fail)
     - 0 pins over at every corner; worst 301.5 ps against 320 ps at SS
   * - Clock-pin slew, TT (limit 60 ps)
     - 44.1 ps
     - 44.0 ps
   * - Port skew of ``clk``, SS / TT / FF (limit 50 ps)
     - 38.8 / 32.3 / 31.6 ps
     - 37.2 / 34.5 / 33.6 ps
   * - Port skew of ``hclk``, SS (limit 100 ps)
     - 69.5 ps
     - 66.1 ps
   * - IR drop, VDD / VSS (limit 2%)
     - 1.023% / 1.00%
     - 1.023% / 0.997%
   * - Power at TT (estimate)
     - 309.40 mW
     - 309.39 mW
   * - Wire length
     - 887,721 um
     - 887,123 um
   * - DRC deck, router, LVS
     - pass
     - pass: 258 rules on 460 of 2,296 windows, 0 router violations, 0 opens and 0 shorts

Every other check passes: bench (12 runs), coverage (99.6% lines, 98.0% branches), mutants (30 of 30, 18 of 20), goals (die 224,476 um2), clocks, routing, LVS, DRC, IR drop, power, grid, placement, macros, constraints and exceptions (15 exceptions over 9,222 of 36,911 endpoints, as before). The run took 57 minutes on 8 jobs, the DRC deck 3,414 s of it.

The tile's ``signoff run signoff/corr_tile.toml --release -j 4`` in the same clean checkout ended ``SIGNOFF PASS corr_tile: 28 passed``, with its record check at 18 of 18 figures as in ``runs/signoff.csv``: the tile rebuilt on the new machine from an empty folder gives the figures of its recorded build.

Release run
-----------

With the stale rows removed and the record written (commit 1d288ec), the same clean checkout ran ``env -i HOME=$EMPTY PATH=$PATH TERM=dumb make -j2 signoff SIGNOFF_FLAGS="--release -j 10"``. Every stage of both levels was kept by its stamps.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/corr_tile.toml --release -j 10``
     - ``SIGNOFF PASS corr_tile: 28 passed``, record 18 of 18
   * - ``signoff run signoff/corr_array.toml --release -j 10``
     - ``SIGNOFF PASS corr_array: 29 passed``, record 19 of 19
   * - own checks (``make scripts``)
     - four-state, scan shift, check-targets, exceptions, readout latency and mutant proofs PASS; flat timing FAIL on the hold miss of 0.2 ps above

The last lines of the array's release run:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: bench_pass_gap_cycles=10 bench_cycles=30051 bench_readout_latency_cycles=6 bench_readout_latency_spread_cycles=0 synth_cells=37584 die_area_um2=2.2448e+05 core_area_um2=2.14e+05 cell_area_um2=7496.1 wire_length_um=8.8712e+05 power_mw=309.39 period_ns=1 setup_slack_ns=0.010878 hold_slack_ns=0.005045 timed_endpoints=36911 exceptions=15 excepted_endpoints=9222 max_delays_ns=1
   SIGNOFF PASS corr_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release run's figures are those of the record run, within the record check's tolerance, so the README's figures stand for the clean-checkout ``make signoff`` as well.

Wire length
-----------

The seventh pass's wire length, 9% above the sixth's, was traced on the two final databases (a Python script over ``odb``, not committed, run on the sixth pass's and the seventh pass's ``final.odb``):

- Clock wire was equal (34,045 against 34,424 um); signal wire grew from 778,395 to 853,741 um.
- The half-perimeter of every net grew by the same share (770,320 to 841,227 um), and the routed wire over it stayed at 42,118 against 46,943 um: the router added no detours, the placement was wider.
- 47,058 um of the 70,907 um more half-perimeter lie in ``u_readout``, most of it on the nets of buffers that the repairs inserted (1,974 such nets on the sixth pass, 2,330 on the seventh).
- The placement logs differ where the second timing-driven iteration ends: on the sixth pass's placement the placer detected divergence and reverted to its snapshot at overflow 0.240 with 710,842 um (``GPL-0998``, ``GPL-0999``), and on the seventh pass's it ran to its target overflow, 788,601 um after legalization. The sixth pass's shorter wire came from a placement that stopped denser, not from a better one.

The eighth pass keeps the seventh's placement, so its wire length stays at that level.

Own checks on this layout
-------------------------

Run in the clean checkout with ``env -i`` and an empty home folder, on its final layouts:

- ``make flat-timing``: **FAIL** on hold at FF by 0.2 ps in both modes, across a tile boundary: ``u_tile6/cmd_done`` (the tile's output register) to ``u_scheduler/g_tile[6].u_tile_scheduler/done_q/D``. The top's sign-off reads +8.1 ps at the same endpoint from the same pin, with the tile's fast view. The rest passes: functional setup at SS +9.6 ps (across a tile boundary, ``u_readout/rd_addr[0]`` into ``u_tile0``; +10.9 ps in the top, +187.7 ps inside the tiles), hold at SS +13.0 ps, hold at FF inside the tiles +6.7 ps and in the top +5.0 ps; the shift mode the same; tile-pin slew at most 87.7 ps at SS and 58.2 ps at FF against the views' 120 ps, over 952 pins.
- ``make handoff`` and ``make handoff-check``: 31 read-backs pass; the array's models agree with flat timing within 4.0 ps at SS and 1.3 ps at FF at every port (setup, hold and clock-to-output arcs, none beyond 5 ps).
- ``make check-targets``: 14 of 14 (SLVT 25.0% of the tile's cells, 12.6% of the top's, 23.5% over the array; spine utilization 25.0%; clock balance against the tiles within -18.8 ps).
- ``make scan-shift`` (10 and 48 chains), ``make four-state``, ``make exceptions`` (no exception inside one clock), ``make latency-gatesim`` (6 cycles, spread 0, 7,999 cycles) and ``make mutant-proofs`` (4 of 4): PASS.

Cause of the flat-timing miss, as far as it was traced
------------------------------------------------------

The path starts inside the tile, at ``cmd_done``, and the top times it through the tile's fast view. Three probes on the clean checkout's final databases (OpenROAD sessions at FF, not committed) measured:

- The top's own timing of the path with the views, as the ECO stage and the sign-off take it: the clock reaches ``u_tile6/clk`` at 244.7 ps with a 36.5 ps edge, and the view's clock-to-output of ``cmd_done``, 239.5 ps in the file, counts 227.6 ps after the top's early derate of 0.95; hold +8.1 ps.
- Flat timing of the same path: from the same clock pin, through the tile's netlist and parasitics, ``cmd_done`` leaves the tile 219.2 ps later. The view's clock-to-output is 8.4 ps later than the netlist's at this pin, which is the whole gap between the sign-off and flat timing.
- The tile alone at FF, with the views' own constraints (``corr_tile.views.sdc``) and a 35 ps clock edge, gives 224.9 ps on the early path, 257.2 ps on the late path and 236.7 to 245.0 ps without derate. The fast model written three times in one such session, with the views' derates, with the late derate set to 0.95 and with no derate, gave three equal files: ``write_timing_model`` takes no derate.

The derate does not explain the gap: the top applies its early derate of 0.95 to the view's arc as flat timing applies it to each cell and net of the tile's path. The view's 239.5 ps (rise) and 240.5 ps (fall) at its table's first point, 1.44 fF, are the delays over and above the 5 fF output load of the views' constraints, which the views stage takes off (``move_output_tables``); put back, they are 244 and 245 ps at 5 fF. The tile alone gives, without derate and at that load, 236.7 ps on its earliest path to ``cmd_done`` and 245.0 ps on its latest. The view thus carries the latest clock-to-output, 7 to 8 ps above the earliest even without derate, and a hold check at the top, which wants the earliest, takes it. This is the same limit that the array's own models carry ("the models carry only the latest clock-to-output", in the integration notes), seen here at the tile's fast corner. ``write_timing_model`` also takes no derate: the fast model written three times in one session, with the views' derates, with the late derate set to 0.95 and with no derate, gave three equal files. That matters only where an arc of the tile's views would need the memories' own 10% derate, which the array's constraints leave to the views; no arc of the views passes a memory, since the tile's ports are registered. The ECO stage, which times the top with the same view, left the endpoint at +8.1 ps and tried nothing more there.

The fix belongs in the tile's fast view: each output's clock-to-output lowered from the latest to the earliest arrival that the views stage reads in its own session, as ``move_output_tables`` already lowers each table by its load, and then checked against flat timing at the tile's pins as ``make handoff-check`` does for the array's models. A new fast view reruns the top from synthesis; that rebuild and its sign-off did not fit in this pass and have not been run.

Fix of the fast view, not yet built into the top
-------------------------------------------------

After the release, the views stage was given the fix (``flow/corr_tile/views.tcl`` and ``flow/common/views.tcl``): at the fast corner it reads the earliest and the latest arrival of every output edge without derate, before the models are written, and lowers the fast view's clock-to-output tables by the difference. Its first run crashed OpenROAD (a path end read after the next search had freed it); each arrival is now read at once. Run on a copy of the clean checkout's tile folder (``make -f flow/flow.mk views``, which rebuilt the tile from synthesis: the copied stamps were not taken, for a reason not looked at):

- ``views: fast corner earliest clock-to-output read for 298 output edges, down to -11.9 ps from the latest``, and 298 tables lowered.
- ``cmd_done`` in the fast view: 232.0 ps (rise) at 1.44 fF, was 239.5 ps. At the top's 0.9 fF and after its early derate that is about 219.5 ps, against the 219.2 ps that flat timing takes from the same clock pin.
- The tile's ``final.odb``, ``final.v``, LEF, slow and typical views of that rebuild are equal byte for byte to the release's: a third build of the tile from synthesis, in another folder, gives the same layout.

The top has not been rebuilt with the new fast view. The view is an input of every stage of the top from synthesis on, so a build of a commit with the fix differs from release 1.0 from the top's synthesis onward, and its sign-off and flat timing are still to be run.

Open
----

- Flat timing: hold at FF -0.2 ps across a tile boundary, at ``u_tile6/cmd_done`` into ``done_q`` of the tile's scheduler, in both modes; the top's sign-off reads +8.1 ps there, because the fast view carries the tile's latest clock-to-output, 8.4 ps later at that pin than the earliest that flat timing takes. The views stage now writes the earliest into the fast view; the top is not yet rebuilt with it.
- The array's constraints leave the memories' 10% derate to the tile's views, but ``write_timing_model`` takes no derate, so the views do not carry it. No arc of the views passes a memory (the tile's ports are registered), so no figure changes; the constraint's comment is inaccurate.
- IR drop 1.023% (VDD) against the 1.02% kept before; port skew of ``clk`` at SS 37.2 ps, at the 37.2 ps kept before.
- The wire length stays 9% above the sixth pass's, for the cause above.

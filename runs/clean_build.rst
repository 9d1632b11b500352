Build from a clean checkout
===========================

The build was run from a clone of the repository in an empty folder, with an empty home folder and a shell that set only ``HOME``, ``PATH`` and ``TERM`` (``env -i``). It rebuilt both levels from synthesis, and every database it finished is equal to the one of the working build from which the sign-off figures come.

Runs
----

.. code-block:: sh

   git clone REPOSITORY clean && cd clean         # commit 42a4d8e
   env -i HOME=$EMPTY PATH=$PATH TERM=dumb make tile
   git pull                                        # commit 936da3d, then 54da72d before the ECO stage
   env -i HOME=$EMPTY PATH=$PATH TERM=dumb make -j2 signoff SIGNOFF_FLAGS=--release

The tile's flow did not change between the commits, so the second run kept the tile by its stamps. The top's ECO stage changed between 936da3d and 54da72d (a hold-buffer round was taken out), and the run read the later file.

.. list-table:: Databases of the clean build against the working build
   :header-rows: 1

   * - Level
     - Files
     - Result
   * - tile
     - ``final.odb``, ``final.v``, the views at SS, TT and FF, ``corr_tile.lef``, ``insertion.txt``
     - equal byte for byte
   * - top
     - ``1_2_yosys.v``, ``scan.odb``, ``floorplan.odb``, ``pdn.odb``, ``placed.odb``, ``cts.odb``, ``route_global.odb``, ``route.odb``, ``eco.odb``, ``final.odb``, ``final.v``
     - equal byte for byte
   * - top
     - ``final.spef``, ``final.gds``
     - the SPEF differs only in its ``*DATE`` line, the GDS in its timestamps

The top's placement database is also equal to the one of the fifth pass, which had been taken from a trial run of the same script (see :doc:`array_fifth_pass`), so that trial no longer stands in for a build.

``signoff run signoff/corr_tile.toml --release`` in this run ended ``SIGNOFF PASS corr_tile: 28 passed``, its record check among them (18 of 18 figures as in ``runs/signoff.csv``). The lock check was not applicable there, because the clone had no lock folder beside it.

What went wrong
---------------

- The run's ``make`` was stopped by a ``pkill`` meant for another build, after the top's detailed route had written ``route.odb`` but before the stage wrote its stamp. The database was found equal to the working build's, the stamp was written from the stage's inputs as ``make`` computes it, and ``make`` was started again from there.
- The top's release run was killed by the kernel for memory (a 12 GB process), beside the working build's own sign-off and an ECO trial, so the top has no release result from this build.
- ``make check-targets`` failed in the clean shell: ``can't read "::env(FLOW_HOME)"``. Its make file now sets the flow's folder as the other checks' scripts do, and the check then passed with ``env -i`` on the final layouts (14 of 14).
- The own checks after it were stopped together with the run.

Release run
-----------

The same clone, updated to commit b076d08 (the check-targets fix only), ran ``env -i HOME=$EMPTY PATH=$PATH TERM=dumb make -j2 signoff SIGNOFF_FLAGS=--release`` once more. Every stage of both levels was kept by its stamps.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/corr_tile.toml --release``
     - ``SIGNOFF PASS corr_tile: 28 passed``, record 18 of 18
   * - ``signoff run signoff/corr_array.toml --release``
     - ``SIGNOFF FAIL corr_array (not signed off): 28 passed; failed: clocks``, record 19 of 19
   * - own checks (``make scripts``)
     - four-state, scan shift, flat timing, check-targets, readout latency and mutant proofs (4 of 4) PASS

The top's record check compares every recorded figure with ``runs/signoff.csv``, so the clean build's sign-off agrees with the working build's figures in the README. Its ``clocks`` check failed on the clock-pin slew, 63.254 ps at TT at ``u_crossbar/g_tile[3].u_valid/q``, as in the working build. That checkout still held the old pending row of port skew, which the release run also failed as stale. The pending row of the slew was committed afterwards (d4e8f5f), and under the release bars an open item fails as well, so release 1.0 is not marked.

Clean build on a new machine
----------------------------

After the machine was replaced, a new clone of commit bc67318 rebuilt both levels from synthesis under ``env -i`` with an empty home folder (``make array``), and after commit 1d288ec ran ``make -j2 signoff SIGNOFF_FLAGS="--release -j 10"``: SIGNOFF PASS at both levels under the release bars, records 18 of 18 and 19 of 19, and every own check but flat timing passed. The stages' figures equal those of the first build of the same flow on the old machine; see :doc:`array_eighth_pass`.

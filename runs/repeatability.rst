Repeatability of the builds
===========================

The tile rebuilt at one commit had come out twice with different figures: setup +129.4 ps and hold +6.7 ps in the build of commit 6eb06cf, and +127.0 ps and +6.5 ps (signed off at +127.1 ps and +6.5 ps) in the build of commit 4b1ecee, with 76 um more wire. The sign-off's record check holds the main figures to 2% of ``runs/signoff.csv``, and the hold figures differ by 3%. This record finds the cause, removes it, and shows two clean builds that agree.

Every stage runs at the thread count of its level's settings (tile 10, top 12), and a stage runs again only when the content of its inputs changes, so neither the thread count nor the dates of files can differ between two builds of one commit. The comparisons below are of the databases themselves (``md5sum`` of each stage's ``.odb``), which the tools write byte for byte the same when the design in them is the same.

Two clean builds with the mirroring pass
----------------------------------------

Two clean checkouts of commit 8592946, each with an empty build folder, ran ``make -f flow/flow.mk final`` side by side (10 threads each, at low priority beside a top run). Their databases, and those of the signed-off tile in the working build folder:

.. list-table::
   :header-rows: 1

   * - Stage database
     - first build
     - second build
     - signed-off tile
   * - ``scan.odb``, ``floorplan.odb``, ``pdn.odb``, ``place.odb``, ``scan_stitch.odb``
     - equal
     - equal
     - equal
   * - ``cts.odb``
     - ``8bb087fc...``
     - ``f641ef45...``
     - ``f641ef45...``
   * - ``route.odb``, ``final.odb``
     - ``c65c2fe9...``
     - ``2c843781...``
     - ``2c843781...``
   * - setup at SS, hold at FF (final stage)
     - +129.4 ps, +6.7 ps
     - +127.0 ps, +6.5 ps
     - +127.0 ps, +6.5 ps

So the clock-tree stage is where the builds part, and its two outcomes are the two sets of figures seen before: the first build repeats the tile of 6eb06cf, the second the signed-off tile of 4b1ecee. The logs of the two clock-tree stages differ first in the legalizer's line ``DPL-0022 HPWL after 172922.9 u`` (172923.0 u in the other), which follows the mirroring pass (``optimize_mirroring``).

The step that parts them
------------------------

A copy of the tile's clock-tree script wrote a digest of every instance's master, place and orientation and of every net's pin count after each step, and ran seven times from the same ``scan_stitch.odb``: three times on 10 threads, and four times with the mirroring pass alone on one thread. Every digest agreed up to the detailed placement just before the mirroring pass (``691DC349...``). After the mirroring pass two digests came out, ``06FF973C...`` four times and ``7CAEEA7B...`` three times, on one thread as on ten. The second of them leads to the signed-off tile's ``cts.odb``. The mirroring pass run again on a finished ``cts.odb`` gave one result in six runs, so its outcome depends on the state it starts from as well; the source of the choice inside the tool was not looked into.

Fix
---

The mirroring pass is left out of the place and clock-tree stages of both levels (commit 4b004b6). It cut the tile's half-perimeter wire by 2.2% at the clock-tree stage. The tile and the top were rebuilt without it, and the figures in ``runs/signoff.csv`` come from those builds. The top's stages carried the same pass and were not checked for it separately; the top was rebuilt once.

Two clean builds without it
---------------------------

Two clean checkouts of commit 9f67b35, each with an empty build folder, ran ``make -f flow/flow.mk views`` side by side on 10 threads each, beside other runs (the first build's detailed route was killed once when the machine ran out of memory, and ``make`` carried on from its clock-tree database). Every stage database, the netlist and the views came out equal:

.. list-table::
   :header-rows: 1

   * - File
     - first build
     - second build
   * - ``1_2_yosys.v``
     - ``c3af07a1...``
     - ``c3af07a1...``
   * - ``scan.odb`` to ``scan_stitch.odb``
     - equal
     - equal
   * - ``cts.odb``
     - ``676a5962...``
     - ``676a5962...``
   * - ``route.odb``, ``final.odb``
     - ``e3e6ed77...``
     - ``e3e6ed77...``
   * - ``final.v``
     - ``3005cbaa...``
     - ``3005cbaa...``
   * - ``corr_tile_{slow,fast,typical}.lib``, ``corr_tile.lef``, ``insertion.txt``
     - equal
     - equal
   * - ``final.spef``
     - differs in its ``*DATE`` line only
     -
   * - ``final.gds``
     - differs in the 178 time stamps of its library and cell headers only
     -

Both builds give setup +129.0 ps at SS and hold +6.8 ps at FF at the final stage. The first build is the one signed off and used by the top.

A third build of the tile from synthesis, in another folder on the new machine (a copy of the clean checkout's tile folder whose copied stamps were not taken, for a reason not looked at, so every stage ran), gave a ``final.odb``, ``final.v``, LEF and slow and typical views equal byte for byte to those of the release build of commit bc67318 (see :doc:`array_eighth_pass`).

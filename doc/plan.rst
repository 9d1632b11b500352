Correlator array plan
=====================

``corr_array`` correlates 16 real sub-band streams of 4-bit samples in eight baseline tiles. Each tile (``corr_tile``) stores a 4,096-sample segment of two streams, replays it in ``R`` passes of ``LAGS`` lags, and folds the short lag sums into a 32-bit lag bank after every pass. The top deskews the lanes, routes any lane to any tile input, schedules the passes, and returns completed dumps on a 128-bit result port. The array runs at 1.0 GHz in ASAP7. Ports and registers are specified in the interface page, and the review of this plan is kept in the design review table.

The crossbar, blanking and sample-count conventions follow the ATNF Wideband Correlator description, sections 1.3.6, 2.3.3.4, 2.3.3.8 and 3.1.2: the crossbar register selects one input for one output and can reset every output to input 0, a blank stops the whole correlator for its period, and the dump ends with the number of samples that were correlated.

Samples and lanes
-----------------

A sample is a 4-bit two's complement number. Code 1000 (-8) is the stored blank marker, so a valid unblanked -8 is clipped to -7 at the deskew stage and counted in ``CLIP_COUNT``. Every later stage carries a blanked sample as code 1000.

Each lane has a 16-entry FIFO. An alignment (ALIGN with a copy) takes effect at the next segment boundary of the common sample count, or at once if no lane is in lock. It flushes every FIFO. Each enabled lane then discards as many of its samples as its skip count says, and stores the rest. Delivery stops until every enabled lane has finished skipping and holds a sample, and the enabled lanes are then in lock. A lane whose FIFO overflows during the alignment, because another lane is still skipping, is left out of lock and its bit in ``LANE_FAULT`` is set.

While at least one lane is in lock, the aligned strobe delivers one sample from every lane in the cycle in which every locked lane holds one. Lanes out of lock and disabled lanes deliver blanked samples. A locked lane falls out of lock when a sample arrives at its full FIFO, or when it is empty in stalled cycle W + 1, W being ``DESKEW_WINDOW``. Stalled cycle 1 is the first cycle in which the strobe waits for the lane, and stalled cycle W + 1 is the cycle after the lane has kept the strobe waiting for W consecutive cycles. An empty lane falls out earlier, in the first stalled cycle in which another locked lane's FIFO is full (16 samples), if that cycle comes first. The other lanes deliver in the cycle in which a lane falls out, and that lane delivers a blank, so with W = 0 the strobe never waits. The lane's FIFO is flushed, its samples are discarded until the next alignment, and its bit in ``LANE_FAULT`` is set.

Because every lane holds two samples after an alignment at one sample a cycle, a paused lane falls out in stalled cycle 15 when W is 14 or 15. No locked lane overflows at rates up to one sample a cycle.

The common sample count counts strobes from core reset. Sample ``s`` lies in segment ``floor(s / 3072)`` and the one before it when ``s mod 3072`` is below 1,024.

Crossbar
--------

Output ``o`` of the crossbar carries lane ``route[o]``. Output ``2t`` is the prompt input of tile ``t`` and output ``2t+1`` its delayed input. The ``CROSSBAR`` register follows section 2.3.3.4 of the reference: bits 3:0 name the output, bits 7:4 the input, and bit 15 sets every output to input 0.

Segments, passes and lags
-------------------------

Segment ``n`` of a tile holds samples ``3072n`` to ``3072n + 4095``, so consecutive segments share 1,024 samples. Each stream of a tile is kept in a circular buffer of 8,192 samples (512 words of 16 samples in two 256 x 64 memories), where sample ``s`` is at position ``s mod 8192``. Segment ``n`` starts at word ``192n mod 512``, which is one of eight slots (``n mod 8``).

Let ``x[j]`` be the prompt sample and ``y[j]`` the rotated delayed sample at ``3072n + j``. With lag offset ``o`` (0 to 1,024) and ``R`` passes, pass ``p`` (0 to ``R-1``) computes lags ``L = LAGS * p + k`` for ``k`` = 0 to ``LAGS-1``:

.. code-block:: text

   lag[L] += sum over steps i = 0 .. 3071 that are valid for pass p of  x[o + i] * y[L + i]

Step ``i`` is valid for pass ``p`` when ``x[o + i]`` is not blanked and none of ``y[LAGS * p + i]`` to ``y[LAGS * p + i + LAGS - 1]`` (the delay line at that step) is blanked. An invalid step adds nothing to any lag of the pass, and the valid-step count of the pass counts only valid steps. The count of a pass is thus the number of products in every one of its lags, and a blanked sample on either stream removes a whole step, as in the reference.

Every index stays inside the segment: ``o + i`` is at most 4,095, and ``L + i`` at most 4,094.

Fringe rotator
--------------

The delayed stream is rotated once, as it is written. For each strobe the tile keeps a 32-bit phase ``phi``. The rotated sample is ``clip(floor((d * C[phi[31:26]] + 4) / 8), -7, 7)`` for an unblanked ``d``, and a blank stays a blank. After each strobe (blanked, discarded or written alike) the phase advances by the rate: ``phi = phi + rate`` modulo 2^32. A phase load sets ``phi`` of its strobe to ``ROTATOR_PHASE``. At phase 0 the rotator passes every sample unchanged.

``C[i]`` is ``round(8 cos(2 pi i / 64))``, rounded half up:

.. code-block:: text

   i  0- 7:  8  8  8  8  7  7  7  6
   i  8-15:  6  5  4  4  3  2  2  1
   i 16-23:  0 -1 -2 -2 -3 -4 -4 -5
   i 24-31: -6 -6 -7 -7 -7 -8 -8 -8
   i 32-39: -8 -8 -8 -8 -7 -7 -7 -6
   i 40-47: -6 -5 -4 -4 -3 -2 -2 -1
   i 48-55:  0  1  2  2  3  4  4  5
   i 56-63:  6  6  7  7  7  8  8  8

Tile datapath
-------------

**Fill.** Each strobe is written into the prompt and delayed buffers as 16-sample words. A word is written only if all 16 of its samples came with ``smp_write`` high. A fill write that meets a replay read on the same memory waits in a two-word buffer, and the word is in memory at most 24 cycles after its last strobe.

**Replay.** A pass command names the pass, the segment slot, the lag offset and the first and last flags. The tile first preloads the ``LAGS``-tap delay line with ``y[LAGS * p]`` to ``y[LAGS * p + LAGS - 1]``, one 16-sample word a cycle. It then takes one step a cycle for 3,072 cycles. In each step the prompt sample ``x[o + i]`` goes to every lag, the delay line shifts by one, and ``y[LAGS * p + i + LAGS]`` enters at its far end. The prompt sample is registered in several copies, each driving at most 16 lags. The tile holds one command while another runs, so the next pass starts right after the last.

**Blank window.** A counter holds the number of steps until the last blanked sample leaves the delay line. It is loaded after the preload from the position of the last blank in the line, and reloaded with ``LAGS`` when a blank enters. A step is valid when the counter is zero and the prompt sample is not blanked.

**MAC array.** Each lag multiplies the 4-bit prompt and tap samples into a registered product and adds it to a 19-bit short sum when the step is valid. The largest short sum is 49 x 3,072 = 150,528, which fits in 19 signed bits.

**Shadow chain.** At the end of a pass the short sums and the pass's valid-step count move into a shadow register chain in one cycle, the short sums clear, and ``cmd_done`` pulses. The next pass runs while the fold drains the chain.

**Fold and banks.** The fold reads a 128-bit bank word (four 32-bit lags), adds four short sums, and writes it back, two cycles a word, so a pass folds in about 70 cycles. The passes of a dump's first segment write without reading, so a bank is never cleared. The valid-step count is folded the same way into the count of that pass. After the last fold of a ``cmd_last`` pass the banks swap if the other bank has been released, and ``dump_ready`` pulses. Otherwise the finished dump is discarded and ``dump_lost`` pulses. The next dump then overwrites the same bank.

**Read.** Words 0 to 255 of the read bank and the two count words are read on ``rd_addr`` with a fixed latency of 3 cycles.

**Gap monitor.** The tile measures the idle cycles between the last step of a pass and the first step of the next, when the next command was already held at the last step, and keeps the largest since reset in ``gap_max``.

Scheduler
---------

The scheduler keeps one state per tile: the active settings (``R``, lag offset, dump length, route, enable), the next segment to replay, the passes issued, and the segments integrated in the running dump.

A segment is complete 32 cycles after the strobe of its last sample. The scheduler issues the passes of the next complete, clean segment in order, and keeps at most two commands outstanding. The passes of a dump's first integrated segment carry ``cmd_first``, and the last pass of its last segment carries ``cmd_last``. A dump holds ``DUMP_LENGTH + 1`` integrated segments.

**Dump boundary.** When the last pass of a dump has been issued, or the tile is idle, the pending settings of the tile are applied. Without a switch (no change of route and no phase load) the next dump starts with the next segment. An idle tile that is enabled starts with segment ``floor(c / 3072)``, where ``c`` is the common count when its settings are applied, or with the segment after it when an alignment acted inside that segment. With a switch, the switch point is the next segment boundary ``3072j`` of the common count. The new route and the phase load take effect with sample ``3072j``, and the next dump starts with segment ``j``. The segment that spans the switch (``j - 1``) and any complete segments before it are in no dump.

**Over-rate fill.** While segment ``m`` is being replayed (from its first command to the ``cmd_done`` of its last pass), sample ``s`` goes to the tile with ``smp_write`` low if ``s >= 3072m + 8192``. Such a sample would overwrite segment ``m``. Every segment that contains a sample sent with ``smp_write`` low is dropped for that tile and counted in ``DROP_COUNT``. A segment whose first pass has started is always finished. The rotator phase keeps advancing over discarded samples.

**Alignment.** An alignment aborts every dump whose last pass has not been issued, which counts in ``LOST_COUNT`` if it had issued a pass. A dump whose last pass has been issued is finished and can be read. Every tile then starts its next dump with the first segment after the alignment point.

**Rate.** A new ``ROTATOR_RATE`` reaches every tile at the next segment boundary, with the phase continuous.

Readout
-------

The readout controller takes one request at a time and returns the dump with a fixed latency of six cycles:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - 0
     - Request accepted at the east edge
   * - 1
     - Request register
   * - 2
     - Word request register (``rd_valid`` of the tile, ``rd_addr``), broadcast along the spine
   * - 3
     - Tile port register drives the bank address
   * - 4
     - Bank read
   * - 5
     - Tile output register (``rd_data``)
   * - 6
     - East output register (``res_data``), after the OR-merge

Each tile drives zero on ``rd_data`` unless it was addressed. The two tiles of a column are ORed into one 128-bit bus, which is ORed again at each column on its way east, so the spine carries one return bus and every tile has the same latency. The info word comes from the controller through a delay of the same depth. The readout length follows the ``R`` stored with the completed dump. Under backpressure the controller stops issuing, discards the words in flight, and re-reads them from the first word not accepted, which is safe because bank reads do not change the bank. The release reaches the tile when the last word is accepted.

Error cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - Lane out of lock
     - Delivers blanked samples. ``LANE_FAULT`` bit set, ``LANE_LOCK`` bit clear, until the next alignment.
   * - Over-rate input
     - The fill gives way, and segments that lost samples are dropped and counted in ``DROP_COUNT``.
   * - Dump overrun
     - The finished dump is discarded, the unread one stays readable, and ``LOST_COUNT`` counts it.
   * - Request for a tile with nothing pending
     - Accepted, returns no words, sets ``EMPTY_REQUEST``.
   * - Valid sample of -8
     - Clipped to -7 and counted in ``CLIP_COUNT``.

Clocks, resets and crossings
----------------------------

``clk`` runs the datapath, the scheduler and the readout at 1.0 GHz. ``hclk`` runs the AHB-Lite slave and the staged settings at 500 MHz, asynchronous to ``clk``.

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer. ``hresetn`` is used directly, as AMBA releases it in step with ``hclk``. Functional flops use synchronous reset, because the kit's scan flops have none. Only the synchronizer flops use asynchronous reset.

Settings cross from ``hclk`` to ``clk`` as a held bundle with a request and acknowledge pair, each through a two-stage synchronizer. The staged registers do not change while a copy is in flight, which the wait states on writes ensure. Status crosses back the same way as a snapshot. The reload after a fabric reset reads the core's held copy under a request and acknowledge pair. Each domain's reset state is synchronized into the other, and both ends of every handshake clear while either domain is in reset. A core flag, cleared by core reset and set when a full copy arrives, decides whether a fabric reset reloads from the core or starts from reset values. While it is clear the core keeps its fetch request raised, so a fetch is never lost to a fabric reset.

Scan is muxed-D with the kit's scan flops. The tile has 10 chains of at most 800 flops. At the top, chain ``k`` of the two tiles of a column forms one top chain (40 chains), and the top's own flops form chains per clock domain. No chain ends on a synchronizer's first stage. Clock gates are the kit's integrated gate behind a wrapper. Their test enable is ``scan_en`` in the top, and ``scan_en`` or ``test_mode`` in the tile, so every tile flop is clocked in capture. The tester holds ``rst_n`` high through every scan load and unload. The MAC array, the shadow chain and the delay line are gated when they have no work.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Plan
   * - Tile outline
     - A rectangle of 1.3:1 with its short side on the spine edge, sized from the synthesized area (scan flops included) at 56% utilization, counting cells and macros over the core: 126.6 um along the spine by 164.7 um. Every port is on the spine edge. The short side keeps the spine, and the return bus along it, as short as the tiles allow.
   * - Tile macros
     - The two banks near the spine edge, facing the fold logic and the readout ports. The four sample memories at the far edge, beside the head of the delay line. Macro pins face the logic.
   * - Tile logic
     - The MAC array between the two groups of macros, as a band along the delay line, with the shadow chain beside it ending at the fold adder.
   * - Top outline
     - Two rows of four tiles. The lower row is mirrored about the x axis, so its ports face the spine too. Channels between tiles in a row are at most 10 um wide and hold no logic.
   * - Spine
     - About 60 um high between the rows, set by the horizontal tracks on M2, M4 and M6. The widest crossing is where the settings, rotator and status buses of the eight tiles meet the scheduler. A spine of 40 um (about 1,500 tracks at a 25% reserve) overflowed there in global routing with about 1,900 wires, and 60 um gives about 2,400 tracks at a 20% reserve. Deskew, crossbar and register file sit at the west end, the readout controller and output registers at the east end, and the scheduler in the middle.
   * - Ports
     - Streams, AHB-Lite, clocks, resets and scan enter on the west edge at the spine. Results leave on the east edge at the spine.
   * - Layers
     - Tile signals on M1 to M6, top signals on M1 to M7 (M7 runs vertically over the tiles), M8 and M9 for power only.

The sizes measured at each run are in the run records.

Power
-----

The tile grid uses the M1 rails with M5 and M6 straps, and its supply pins are the M6 straps. The top adds M7, M8 and M9 straps and reaches the tile pins with M7. The array is fed from the chip's flip-chip bumps, one every 50 um for each rail, each a 16 um pad that feeds the M9 straps under it along its whole length. The top's M7 straps repeat every 5.4 um and its M8 and M9 straps every 6.25 um, because the tiles draw their whole current through them. Static IR drop is shared between the levels: 1.0% inside the tile and 2.0% from the bumps to the tile pins, within the 3% per rail of the specification. Each ``fakeram_256x64`` counts 2 mW and each ``fakeram_256x128`` 3 mW at full load.

Clock tree
----------

``clk`` enters on the west edge at the spine. Its trunk runs along the middle of the spine as an H-tree: a chain of repeaters from the port to the middle of the four columns, a branch buffer midway between each pair of columns, and one buffer for each column that drives the ``clk`` pins of its two tiles on the spine edge, where the trunk meets the tile's own tree. Every tile is thus reached through the same buffers and wire lengths, and the trunk's nets are routed at twice the spacing. The top tree is balanced against the tile's insertion delay, taken from the tile's timing view, so that the port registers of the top and of every tile see the same mean arrival. The port budgets count from that arrival, so the integration notes give the array's insertion delay.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation
   * - ``LAGS`` = 96
     - The first synthesis of the tile at ``LAGS`` = 128 gave 55,379 cells, against the 26,000 planned. The accepted range is 96 to 128 lags, and 96 comes nearest, so a tile gives 96 lags a pass and up to 768 a dump.
   * - Top size
     - The first synthesis of the top gave 34,135 cells and about 8,400 flops, against the 15,000 cells first estimated. The settings are held twice (staged in the fabric domain and copied into the core), the status is snapshotted twice, and the lane FIFOs and the per-tile scheduler state hold the rest. The sign-off size bar is 1.5 times the 30,000 of the limits.
   * - Pass gap limit, 62 cycles
     - At 0.98/R samples a cycle, a segment of 3,072 new samples arrives every 3,072 R / 0.98 cycles. R passes of 3,072 + g cycles keep up if g is at most 3,072 / 0.98 - 3,072 = 62.7.
   * - Short sum, 19 bits
     - 7 x 7 x 3,072 = 150,528, below 2^18.
   * - Lag word, 32 bits
     - 49 x 3,072 x 8,192 = 1.23e9, below 2^31.
   * - Pass count, 25 bits
     - 3,072 x 8,192 = 25,165,824, below 2^25.
   * - Fill headroom
     - Replay of segment ``m`` starts when sample ``3072m + 4095`` is stored and writes may run to ``3072m + 8191``, so the fill can be 4,096 samples ahead, against 3,072 at the full rate.
   * - Readout latency, 6 cycles
     - Stages above, identical for every tile; the limit is 8.
   * - Setup uncertainty
     - 30 ps on ``clk``, 50 ps on ``hclk``; hold uncertainty 10 ps.
   * - Derate
     - 5% early and late on cells and nets, 10% on the memories, whose views are typical only.
   * - Port delays
     - Streams 0.40 ns, readout 0.45 ns, AHB-Lite 1.0 ns, each from the mean clock arrival at the port registers. ``hresetn`` takes the AHB-Lite 1.0 ns in both modes, because it is released in step with ``hclk`` and reaches only ``hclk`` flops.
   * - Tile port budget
     - 0.55 ns outside the tile on every input and output.

RTL freeze
----------

The RTL is frozen at commit 6f03821, the last commit that changed ``rtl/`` or ``models/``. The bench judges the readout outputs only after the core reset has had its four cycles, and it requires them low from the third clock edge of a core reset, which the reset synchronizer's asynchronous clear and the spine's reset flop give. It starts both resets high and asserts them 50 ps after time 0, so that the reset synchronizers' asynchronous clear sees a falling edge in simulation, as it sees the low level in silicon. Its fabric-reset test also holds the fabric in reset across a segment boundary and requires every ``SEGMENT`` read after the release to give the reset value or the new segment. It asserts a fabric reset in each ``hclk`` cycle from a COPY's data phase to five cycles after it, at four phases of ``hclk`` against ``clk``, and requires the register file to hold one of the two copies and the tiles to follow it. Its lane-fault test pauses one lane at one sample a cycle against every deskew window. Any later RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

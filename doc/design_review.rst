Design review
=============

The plan was reviewed from the requirements and the plan alone, with concrete cases worked through it step by step. This table keeps each finding, its severity, the change it caused and the test or run that covers it. Bench runs are named by their ``+test=`` plusarg. A finding whose test has not yet passed is marked open in the last column.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's memory models store ``wd_in | mem``. With ``R`` = 1 and a two-segment dump, a fold that writes 8 over 5 stores 13, and sample words go wrong once the buffer wraps at 8,192 samples.
     - high
     - The project's own overwrite models under the macros' names.
     - ``memory``, and every dump after the first segment in ``workload``
   * - R2
     - A crossbar change or phase load at an arbitrary sample leaves one segment with old and new data, because segments overlap by 1,024 samples.
     - medium
     - Route and phase take effect at a dump boundary, exactly at a segment boundary, and the segment that spans the switch is in no dump. Rate changes keep the phase continuous.
     - ``settings``
   * - R3
     - With a blank at samples 1,000 to 1,015, lag 0 has 3,056 products and lag 100 has 3,040, while the count says 3,056.
     - medium
     - A step counts only if the prompt sample and every sample in the delay line are unblanked, so the count equals the products at every lag (see S5).
     - ``blanking``
   * - R4
     - A 4-bit cosine peaks at 7/8, so at phase 0 a delayed 7 becomes 6.
     - medium
     - 5-bit cosine from -8 to +8, so phase 0 passes the sample unchanged.
     - ``rotator``
   * - R5
     - A 64-cycle pass gap falls behind 0.98/R samples a cycle by 1.3R cycles a segment.
     - low
     - The gap limit is 62 cycles, measured by the tile's gap monitor.
     - ``workload`` (``FIGURE pass_gap_cycles``)
   * - R6
     - A lane that loses five samples stays five samples early, with normal-looking dumps.
     - high
     - A lane that overflows or keeps the others waiting longer than the deskew window falls out of lock, delivers blanks and sets a sticky bit until the next alignment.
     - ``lane_fault``
   * - R7
     - Under long backpressure a bank swap at the next dump boundary mixes two dumps in one readout.
     - high
     - A dump stays locked with its bank and counts until its last word is accepted, the release reaches the tile on its own port, and the swap is decided at the last fold.
     - ``backpressure``
   * - R8
     - At ``R`` = 8 and 0.25 samples a cycle the fill overwrites the segment being replayed. The same happens at full rate with ``R`` = 2 or 4.
     - high
     - The fill gives way while a sample would overwrite the replayed segment, and every segment that lost samples is dropped and counted.
     - ``overrate``
   * - R9
     - After a reset of one domain the core's active settings and the register file disagree.
     - high
     - The core fetches a full copy after its reset, and a fabric reset reloads the register file from the core's copy, with wait states until then.
     - ``core_reset``, ``fabric_reset``
   * - R10
     - A synchronizer on ``hresetn`` loses a write in the first cycle after the reset.
     - high
     - ``hresetn`` is used directly, as AMBA releases it in step with ``hclk``.
     - ``fabric_reset``
   * - R11
     - At 113 x 147 um and 56% the tile cannot hold its logic.
     - medium
     - The outline comes from the synthesized area at 56%.
     - Tile floorplan run, utilization measured by ``scripts/check_floorplan.tcl``
   * - R12
     - Eight chains of 800 flops cannot hold the tile's flops.
     - medium
     - Ten chains of at most 800 flops.
     - Scan shift simulation and the chain check (open until chains are stitched)
   * - R13
     - 1,024 return wires do not fit through a 30 um spine.
     - high
     - The two tiles of a column share one bus, ORed again at each column. A spine of 40 um still overflowed in global routing where the settings and status buses meet the scheduler, so it is about 60 um high.
     - Top global route, recorded in the array routing run
   * - R14
     - The output budget would be eaten by clock insertion if it counted from the clock pin.
     - not a fault
     - Budgets count from the mean clock arrival at the port registers. The integration notes give the insertion delay.
     - Sign-off port-budget and clock checks at the top (open)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A second request for the same tile, accepted while its dump is still being delivered, mixes two dumps or delivers one twice.
     - high
     - ``res_pending[t]`` clears when a request for tile ``t`` is accepted and is set again only by a new dump. A request for a tile with nothing pending returns nothing and sets ``EMPTY_REQUEST``.
     - ``readout``, ``empty_request``
   * - S2
     - A lane's skip count, changed at one tile's dump boundary, shifts the stream of another tile in mid-dump.
     - high
     - Skip counts take effect only at an alignment, at a segment boundary of the common count, and an alignment aborts every running dump and counts it in ``LOST_COUNT``.
     - ``lane_fault``
   * - S3
     - If the core leaves reset before the fabric, each side waits for the other's settings and the first AHB access can hang.
     - high
     - A core flag, set when a full copy arrives, decides whether a fabric reset reloads from the core. While it is clear the core keeps its fetch request raised.
     - ``fabric_reset``
   * - S4
     - ``R`` changes at the moment a dump becomes readable, so the readout length uses the wrong ``R``.
     - high
     - ``R`` is stored with each completed dump and sets its readout length. The info word carries it.
     - ``settings``
   * - S5
     - Blanked delayed samples enter as zero but the count includes them, so normalized lags come out too small.
     - medium
     - A step is invalid for every lag and for the count when the delay line holds a blank, and each pass has its own count.
     - ``blanking``

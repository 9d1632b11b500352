Interface of the correlator array
=================================

This page specifies what you see at the ports and registers of ``corr_array`` and of its hardened tile ``corr_tile``. It is written so that a testbench can be built from it. The function behind the ports (segments, passes, blanking, rotation and dumps) is defined in the plan, and the numbers used here are repeated only where a check needs them.

All ``clk`` ports are sampled on the rising edge of ``clk``, and all AHB-Lite ports on the rising edge of ``hclk``. A "cycle" is a ``clk`` cycle unless stated otherwise.

Array ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer.
   * - ``lane_sample[63:0]``
     - in
     - ``clk``
     - Sample of lane ``l`` in bits ``4l+3:4l``, 4-bit two's complement.
   * - ``lane_valid[15:0]``
     - in
     - ``clk``
     - Lane ``l`` carries a sample in this cycle.
   * - ``lane_blank[15:0]``
     - in
     - ``clk``
     - The sample of lane ``l`` is blanked. Read only with ``lane_valid``.
   * - ``hclk``
     - in
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - ``hclk``
     - Fabric reset, active low, asserted asynchronously and released in step with ``hclk`` (AMBA rule), at most 1.0 ns after the ``hclk`` edge.
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - ``hclk``
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in; ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` out.
   * - ``res_req_valid``
     - in
     - ``clk``
     - Request for the completed dump of tile ``res_req_tile``.
   * - ``res_req_tile[2:0]``
     - in
     - ``clk``
     - Tile addressed by the request.
   * - ``res_req_ready``
     - out
     - ``clk``
     - The request is accepted in a cycle where ``res_req_valid`` and ``res_req_ready`` are both high.
   * - ``res_pending[7:0]``
     - out
     - ``clk``
     - Bit ``t`` is set while tile ``t`` holds a completed dump that has not been requested.
   * - ``res_valid``
     - out
     - ``clk``
     - ``res_data``, ``res_tile`` and ``res_last`` hold a result word.
   * - ``res_ready``
     - in
     - ``clk``
     - The word is accepted in a cycle where ``res_valid`` and ``res_ready`` are both high.
   * - ``res_data[127:0]``
     - out
     - ``clk``
     - Result word (see Dump format).
   * - ``res_tile[2:0]``
     - out
     - ``clk``
     - Tile that the word belongs to.
   * - ``res_last``
     - out
     - ``clk``
     - Last word of a dump.
   * - ``scan_en``
     - in
     - both
     - Scan shift enable. Held at 0 in functional mode. ``rst_n`` must be held high while it is 1.
   * - ``test_mode``
     - in
     - both
     - Test mode. Held at 0 in functional mode.
   * - ``scan_in[47:0]``
     - in
     - both
     - Scan chain inputs. Chains 0 to 39 run through the tiles, 40 to 45 through the top's ``clk`` flops and 46 to 47 through its ``hclk`` flops.
   * - ``scan_out[47:0]``
     - out
     - both
     - Scan chain outputs.

Input lanes
-----------

A lane delivers at most one sample a cycle. A sample with ``lane_blank`` high is a blanked sample. The code 1000 (-8) is reserved as the stored blank marker, so a valid unblanked sample of -8 is replaced by -7 and counted in ``CLIP_COUNT``. Each lane can run at its own instantaneous rate, since a 16-entry FIFO per lane absorbs the skew between lanes.

Readout port
------------

A request for tile ``t`` is accepted when ``res_req_valid`` and ``res_req_ready`` are high together. ``res_req_ready`` is low while the core is in reset and while a dump is being issued, except in the cycle in which the last word of that dump is issued. Dumps can therefore stream back to back.

When a request for tile ``t`` is accepted, ``res_pending[t]`` is cleared in the next cycle, and it is set again only when the tile completes a new dump. The request is judged against ``res_pending[t]`` as it is on the port in the cycle of acceptance. A request for a tile whose bit is low is accepted, returns no words and sets ``EMPTY_REQUEST`` in ``ARRAY_STATUS``.

Without backpressure, the first word of the dump is in the output register (``res_valid`` high) 6 cycles after the cycle of acceptance, for every tile, and the following words come one a cycle. If a request is accepted in cycle 0, the first word is on the port in cycle 6.

``res_valid``, ``res_data``, ``res_tile`` and ``res_last`` stay unchanged while ``res_valid`` is high and ``res_ready`` is low. Under backpressure the array stops issuing, discards the words that are in flight and reads them again from the first word that was not accepted. The words of a dump therefore reach the port exactly once each, in order, whatever the pattern of ``res_ready``. The bank and the counts of the dump stay locked until its last word is accepted.

Dump format
-----------

A dump of a tile running ``R`` passes holds ``R * LAGS`` lags and is returned as these words, in this order:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Word
     - Count
     - Contents
   * - lag words ``w``
     - ``R * LAGS / 4``
     - Lags ``4w`` to ``4w+3``, lag ``4w+j`` in bits ``32j+31:32j``, 32-bit two's complement.
   * - count words ``c``
     - ``ceil(R / 4)``
     - The valid-step count of pass ``4c+j`` in bits ``32j+31:32j``, zero for passes at or above ``R``.
   * - info word
     - 1
     - See below. ``res_last`` is high on this word.

.. list-table:: Info word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - Number of the first segment integrated into the dump, modulo 65,536.
   * - 31:16
     - Number of the last segment integrated into the dump, modulo 65,536.
   * - 45:32
     - Number of segments integrated (1 to 8,192).
   * - 47:46
     - Pass code of the dump (0, 1, 2, 3 for ``R`` = 1, 2, 4, 8).
   * - 58:48
     - Lag offset in force for the dump (``LAG_OFFSET`` limited to 1,024).
   * - 127:59
     - Zero.

With ``LAGS`` = 96 a dump is 26, 50, 98 or 195 words long for ``R`` = 1, 2, 4 or 8. The length always follows the ``R`` with which the dump was integrated, even if a new ``R`` has since taken effect.

Registers
---------

The AHB-Lite slave selects a register by ``ahb_haddr[11:2]`` and ignores ``ahb_haddr[1:0]``, and the offsets below are byte addresses. Every transfer gets an OKAY response (``ahb_hresp`` is always 0). Only word transfers (``ahb_hsize`` = 2) write. Other sizes read the whole word and write nothing. Unmapped addresses read as zero and ignore writes. ``ahb_hburst`` and ``ahb_hprot`` are not used.

``ahb_hreadyout`` is high except in three cases. A write of any size to a setting register or to ``COMMIT`` gets wait states while a copy of the settings is in flight. A write to ``COMMIT`` also gets wait states while the core is out of reset but has not yet seen the fabric out of reset. Any transfer gets wait states after a fabric reset until the register file has been cleared and reloaded (see Resets), and in the cycle after the reload. The slave accepts a transfer in the first ``hclk`` cycle after ``hresetn`` rises.

Setting registers are staged in the ``hclk`` domain. They reach the core only through a copy, which is started by writing ``COPY`` to ``COMMIT``. Status registers are snapshots of core state, renewed every few ``hclk`` cycles, so a read can be up to 20 ``hclk`` cycles older than the event.

.. list-table:: Array registers
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 
     - ``[7:0]`` LAGS, ``[15:8]`` lanes (16), ``[23:16]`` tiles (8).
   * - 0x004
     - ``COMMIT``
     - RW
     - 0
     - Write: ``[0]`` COPY starts a copy of all settings, ``[1]`` ALIGN realigns the lanes with this copy, ``[2]`` CLEAR clears the status counters and sticky bits with this copy. Read: ``[0]`` BUSY (a copy is in flight), ``[1]`` CORE_RESET (the core is in reset), ``[2]`` CORE_READY (the core holds a full copy of the settings).
   * - 0x008
     - ``LANE_ENABLE``
     - RW
     - 0
     - ``[15:0]`` lanes that take part in alignment. Takes effect at the next alignment.
   * - 0x00C
     - ``DESKEW_WINDOW``
     - RW
     - 4
     - ``[3:0]`` cycles that a locked lane may keep the others waiting. Takes effect at the next alignment.
   * - 0x010
     - ``CROSSBAR``
     - RW
     - 0
     - As in the ATNF Wideband Correlator description, section 2.3.3.4: a write sets output ``[3:0]`` to input ``[7:4]``, and with ``[15]`` set every output to input 0 instead. Reads return the last ``[7:0]`` written, and 0 after a fabric reset until it is written.
   * - 0x014
     - ``ROUTE_LOW``
     - RO
     - 0
     - Staged input of crossbar output ``o`` (0 to 7) in bits ``4o+3:4o``.
   * - 0x018
     - ``ROUTE_HIGH``
     - RO
     - 0
     - Staged input of crossbar output ``o`` (8 to 15) in bits ``4(o-8)+3:4(o-8)``.
   * - 0x020 to 0x02C
     - ``SKIP0`` to ``SKIP3``
     - RW
     - 0
     - Skip count of lane ``l`` in register ``l / 4``, bits ``8(l mod 4)+7:8(l mod 4)``. Takes effect at the next alignment.
   * - 0x040
     - ``LANE_LOCK``
     - RO
     - 0
     - ``[15:0]`` lane is in lock.
   * - 0x044
     - ``LANE_FAULT``
     - RO
     - 0
     - ``[15:0]`` lane fell out of lock since the last alignment or clear (sticky).
   * - 0x048
     - ``CLIP_COUNT``
     - RO
     - 0
     - ``[15:0]`` samples of -8 clipped to -7, all lanes, saturating.
   * - 0x04C
     - ``SEGMENT``
     - RO
     - 0
     - ``[15:0]`` the common sample count divided by 3,072, rounded down.
   * - 0x050
     - ``ARRAY_STATUS``
     - RO
     - 0
     - ``[0]`` EMPTY_REQUEST (sticky), ``[1]`` ALIGNING (an alignment is in progress).

Crossbar output ``2t`` feeds the prompt input of tile ``t`` and output ``2t+1`` its delayed input.

.. list-table:: Tile registers, at 0x100 + 0x20 * t for tile t
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``TILE_CONFIG``
     - RW
     - 0
     - ``[0]`` ENABLE, ``[2:1]`` PASSES (0, 1, 2, 3 for ``R`` = 1, 2, 4, 8), ``[3]`` PHASE_LOAD (cleared when the copy completes and by a fabric reset, and not restored by the reload), ``[26:16]`` LAG_OFFSET (0 to 1,024; larger values act as 1,024).
   * - 0x04
     - ``DUMP_LENGTH``
     - RW
     - 0
     - ``[12:0]`` segments per dump minus one.
   * - 0x08
     - ``ROTATOR_PHASE``
     - RW
     - 0
     - Phase loaded at the next switch of the tile when PHASE_LOAD is set with the copy.
   * - 0x0C
     - ``ROTATOR_RATE``
     - RW
     - 0
     - Phase step per delayed sample. Takes effect at the next segment boundary.
   * - 0x10
     - ``TILE_STATUS``
     - RO
     - 0
     - ``[7:0]`` GAP_MAX, the largest idle gap between passes since core reset, in cycles, saturating. ``[8]`` PENDING, as ``res_pending[t]``. ``[9]`` BUSY, a dump of the tile is under way and its passes are not all issued (waiting for segments included). It is clear while the tile is disabled or waits for a switch.
   * - 0x14
     - ``DROP_COUNT``
     - RO
     - 0
     - ``[15:0]`` segments dropped because the fill gave way, saturating.
   * - 0x18
     - ``LOST_COUNT``
     - RO
     - 0
     - ``[15:0]`` dumps lost by overrun or aborted by an alignment, saturating.

When settings take effect
-------------------------

A copy carries every staged setting into the core, where it waits as the pending copy. A later copy replaces the pending settings, but ALIGN, CLEAR and PHASE_LOAD of an earlier copy still act, and a phase load takes ``ROTATOR_PHASE`` of the copy that is applied. The scheduler applies the settings as follows:

- ``ROTATOR_RATE`` of every tile, at the next segment boundary of the common sample count, with the phase continuous.
- ``ENABLE``, ``PASSES``, ``LAG_OFFSET`` and ``DUMP_LENGTH`` of tile ``t``, at the tile's next dump boundary.
- The crossbar inputs of outputs ``2t`` and ``2t+1``, and ``ROTATOR_PHASE`` when PHASE_LOAD was set with the copy, at the tile's next dump boundary. Either one is a switch: it happens exactly at a segment boundary, and the segment that spans it is in no dump.
- ALIGN, CLEAR, ``LANE_ENABLE``, ``DESKEW_WINDOW`` and the skip counts, at the next segment boundary of the common sample count. An alignment aborts every dump whose last pass has not been issued. A dump whose last pass has been issued is finished and can be read.

The next segment boundary is the first multiple of 3,072 whose sample has not yet been delivered, so a count that stands on a boundary is at the next one.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AHB write to a setting while a copy is in flight
     - The write waits (``ahb_hreadyout`` low) until the copy is acknowledged, then takes effect. It belongs to the next copy.
   * - CLEAR in the same core cycle as a status event
     - The event wins: the counter reads 1 or the sticky bit stays set.
   * - CROSSBAR write with ``[15]`` and an output number
     - ``[15]`` wins, and every output is set to input 0.
   * - Readout request for tile ``t`` in the cycle in which ``t`` completes a dump
     - The request is judged against ``res_pending[t]`` on the port in that cycle, which does not yet show the new dump.
   * - Release of a dump in the cycle in which the tile decides a bank swap
     - The release counts first, so the swap takes place.
   * - Fill write against a replay read on one sample memory
     - The read goes first and the write waits in the tile. The order is not visible at the ports.
   * - Rate change and phase load in one copy
     - The rate applies at the next segment boundary, and the phase load at the tile's next switch, which loads the phase with the rate in force.

Resets
------

``rst_n`` must be held low for at least four ``clk`` cycles, with ``clk`` running, because the synchronous resets behind its synchronizer reach the tiles' registers through a further register stage. ``hresetn`` must be held low for at least one ``hclk`` cycle.

A core reset alone (``rst_n`` low) clears the datapath, the lane alignment, the scheduler, every pending dump and the status counters. ``res_req_ready`` and ``res_valid`` are low until the internal reset has ended. Lane samples are dropped. The staged settings in the register file are kept, and ``COMMIT`` reads CORE_RESET. After the reset the core fetches one full copy of the staged settings, and the scheduler stays idle until it has arrived. Lanes then stay out of lock until the next ALIGN.

A fabric reset alone (``hresetn`` low) holds the staged settings until the core has seen the reset, and then clears the register file. If the core holds a full copy of the settings, the register file is then reloaded from it. If the core does not hold one, or is itself in reset, the register file keeps its reset values and the core fetches a copy of them. A copy in flight at a fabric reset is either taken whole by the core before the core sees the reset, and then stands with the register file reloaded from it, or cancelled, and the core keeps the copy that it runs on. The register file and the core therefore always agree. A copy in flight at a core reset is cancelled at both ends.

Tile ports
----------

Every tile port is registered right behind the pin. Latencies below count from the cycle in which the port is driven.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Clock, and synchronous reset (active low) from the top's synchronizer.
   * - ``smp_valid``
     - in
     - A sample pair is delivered. The tile counts these strobes from reset, modulo 8,192, as its fill position, so the count equals the top's common sample count.
   * - ``smp_prompt[3:0]``, ``smp_prompt_blank``
     - in
     - Prompt sample and its blank flag.
   * - ``smp_delayed[3:0]``, ``smp_delayed_blank``
     - in
     - Delayed sample and its blank flag, rotated at fill time.
   * - ``smp_write``
     - in
     - The sample may be stored. A 16-sample word is written only if every one of its samples came with ``smp_write`` high.
   * - ``rot_load``
     - in
     - With ``smp_valid``: the delayed sample of this strobe is rotated with ``rot_phase``.
   * - ``rot_phase[31:0]``, ``rot_rate[31:0]``
     - in
     - Phase to load, and the phase step applied after each strobe (as sampled with it).
   * - ``cmd_valid``
     - in
     - Pass command. At most two commands are outstanding (issued, and their ``cmd_done`` not yet returned).
   * - ``cmd_pass[2:0]``, ``cmd_slot[2:0]``, ``cmd_offset[10:0]``
     - in
     - Pass number, segment slot (segment number modulo 8), lag offset.
   * - ``cmd_first``, ``cmd_last``
     - in
     - The pass belongs to the first segment of a dump (its fold overwrites), or is the last pass of a dump.
   * - ``cmd_done``
     - out
     - One-cycle pulse when a pass has ended and its short sums have moved to the shadow chain.
   * - ``rd_valid``, ``rd_addr[8:0]``
     - in
     - Read of word ``rd_addr`` of the completed dump: 0 to 255 are bank words, 256 and 257 the count words.
   * - ``rd_data[127:0]``
     - out
     - The word, 3 cycles after ``rd_valid``; zero in every cycle without a read.
   * - ``rd_release``
     - in
     - One-cycle pulse: the completed dump has been delivered and its bank is free.
   * - ``dump_ready``, ``dump_lost``
     - out
     - One-cycle pulses after the last fold of a ``cmd_last`` pass: the banks swapped and a new dump is readable, or the other bank was still locked and the finished dump was discarded.
   * - ``gap_max[7:0]``
     - out
     - Largest idle gap between passes since reset (see the plan), saturating.
   * - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 
     - Scan. Ten chains of at most 800 flops.

The word of 16 samples that holds sample ``s`` is in its sample memory at most 24 cycles after the strobe of the word's last sample. A command for a segment is therefore issued no earlier than 32 cycles after the strobe of the segment's last sample.

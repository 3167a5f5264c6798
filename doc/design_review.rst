Design review
=============

The plan was reviewed before design work by independent reads of the
requirements and the plan, each of which worked concrete cases through it.
Every finding below was shown with a failing case and then fixed in the
plan or the specification. The last column names the bench run (``+test=``)
or the flow run that covers the case. Runs are described in the
verification plan (*Waxwing-CMP verification*).

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Planes 9 to 5 coded with 1, 5, 17, 57 and 111 ones (191 in all).
       Extraction that cannot overlap reads, or rounds up per plane, takes
       131 to 142 cycles, so the input stalls three cycles a block and the
       rate falls to 31.3 pixels per cycle.
     - high
     - Reads overlap extraction through a read-ahead buffer. A coded word
       with ``n`` ones costs ``max(1, ceil(n/4))`` cycles and every other
       word one, so the side is held at most ``80 + floor((N-1)/4)``
       cycles, 127 at ``N`` = 191.
     - ``workload``: that block in every lane, ``input_stall_cycles`` = 0
   * - R2
     - Output held off with 66-word blocks. After three blocks the lane
       has 58 credits, the fourth block reserves slot 198 and its data
       wraps onto the first block's unread header.
     - high
     - The first data word of a block costs two credits (itself and the
       header slot), the header none.
     - ``backpressure``: credits run out mid-block; output compared
       bit-exact
   * - R3
     - Plane 7 coded with ones at pixels 3 and 40 and plane 6's first one
       at pixel 10: the stream holds runs 3, 36 and 10, and nothing marks
       the end of plane 7.
     - high
     - The header holds a verbatim bit and a 10-bit count of ones for
       every plane. The reference model has a decoder.
     - model round-trip tests on every case file; bench compares with the
       model bit for bit
   * - R4
     - Blocks of two words: 256 credits allow 128 complete blocks while
       the merger waits, more than any affordable queue of lengths.
     - medium
     - No length queue. Each FIFO counts complete blocks (0 to 128) and
       the merger reads the length from the header in the FIFO.
     - ``zeros``: all-zero blocks with the output held off for thousands
       of cycles
   * - R5
     - Blocks of 64 coded words plus header and padding are 33 beats, so
       four lanes need 132 beats per 128 cycles.
     - medium
     - Bits per pixel are counted on the output stream with header and
       padding, so 8 bits per pixel is a block of at most 32 beats.
     - ``workload``: 32-beat blocks on all lanes, ``pixels_per_cycle``
       at least 31.6
   * - R6
     - The coder works on block ``n`` while block ``n+2`` enters. A table
       copy at either boundary changes the threshold inside block ``n`` or
       the segment table inside block ``n+2``.
     - high
     - The copy is made at the input block boundary. Only the first
       requantizer stage reads the table, the selected fields travel with
       the pixel, the threshold is taken with the block's first beat, and
       the first block under new tables is flagged.
     - ``ring``: commits in mid-traffic at several offsets
   * - R7
     - A commit to lane 1 and a write to lane 1 on the next ring cycle:
       the write lands before or during the copy (a torn entry).
       ``ring_rst_n`` alone clears the shadow while ``clk`` still sees the
       request.
     - high
     - The shadow is frozen while request or acknowledge is high, and
       writes are dropped and flagged. ``ring_rst_n`` clears the request at
       once and the shadow two ring cycles later.
     - ``ring`` (write during a pending commit); ``reset_ring``
       (reset in each ring cycle of a handshake)
   * - R8
     - ``s_axis_tready`` is a register cleared by the same reset, so it is
       still high in the first cycle of reset and a beat is lost.
     - low
     - ``tready`` is cleared from the fan-out stage one cycle ahead of the
       lane's reset.
     - bench assertion on every stream; ``reset_main``
   * - R9
     - Four chained find-first-and-clear steps over 128 bits take about 36
       gate levels against about 17 in the period.
     - medium
     - Per-16-bit prefix counts are registered as each word enters the
       read-ahead buffer, and a rank counter selects four ranks a cycle.
     - placed timing of the lane at SS (runs table)

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Threshold 1023 and ``k`` = 6 in every plane from sparse blocks,
       then a block with about 512 ones in each plane: 10 x 512 x 7 bits
       is 280 words, more than the FIFO. The lane runs out of credits
       before its header, the merger waits for that header and all four
       lanes stop.
     - high
     - The hardware uses ``min(threshold, 326)``. At 326 the worst block
       (ten coded planes at ``k`` = 9) is 255 data words and a header,
       exactly the FIFO.
     - ``largest``; model test of the bound over every ``k``
   * - S2
     - Dense blocks fill both sides. The side is released on the read of
       a word with 125 ones, the transpose writes the next block into it
       at once, and the header of the block still in the extractor is
       built from the new block's counts.
     - high
     - The coder copies the block state (counts, threshold, flags) when
       it takes the side and carries the copy until the header is sent.
     - ``sides``
   * - S3
     - ``rst_n`` alone in mid-frame while the sources go on streaming.
       Lanes resume at different beats, frame ends fall inside blocks, and
       the merger mixes frames from then on.
     - high
     - After ``rst_n`` each lane discards input until a start of frame
       and holds it. The top starts all four lanes together on the same
       frame number, and a lane that is behind resynchronizes. The
       statistics restart at every frame.
     - ``reset_main``: sources continue through the reset
   * - S4
     - In dark frames only plane 0 has ones. After output backpressure
       the next block's plane 0 starts before the last runs of the
       previous block have reached the sums, so ``k`` is 7 where the
       decoder expects 8.
     - high
     - ``k`` of a plane is computed only after the previous update of that
       plane has landed.
     - ``stats``: single-plane blocks after backpressure at a ``k``
       boundary

Review of the changed plan
--------------------------

The specification added frame synchronization, the threshold clamp, the
copy of the block state, the statistics interlock, the header layout, the
ring protocol and the reset lengths. That change was reviewed in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Frame synchronization by a modular "behind" test. Lanes holding
       frames 5 and 133 are 128 apart, so neither is behind and all four
       wait for ever; skews of 129 to 255 frames start lanes on frames 256
       apart; holding 0, 100, 200 and 200 makes every lane drop, again and
       again.
     - high
     - The frame number of the lane whose start beat arrived last is the
       target, kept until all four lanes hold it. Lanes with another
       number drop and synchronize again.
     - ``reset_main``
   * - C2
     - The restart at a start-of-frame block cleared the sums at the
       block's start. A late update from the previous block (the end of
       the frame, plane 0 with 120 ones in its last word) lands after the
       clear, and plane 0 of the new frame is coded with a ``k`` that the
       decoder does not expect.
     - medium
     - When the coder takes a start-of-frame block, the sums and counts of
       every plane are cleared and the updates of the previous frame still
       in the pipeline are dropped, so the block codes every plane with
       ``k`` = 0.
     - ``stats``; ``escape`` (frame ends)
   * - C3
     - The block bound claimed that ``10c + 1`` bits at ``k`` = 9 is the
       largest plane for every ``k`` once ``c`` is 2 or more. At ``k`` = 0
       two escapes already take 36 bits.
     - medium
     - The bound is restated from the exact search over every ``k`` and
       count. The FIFO result holds: 3,261 bits at most per plane up to
       326 ones.
     - model test of the bound
   * - C4
     - A dead link holds the other three lanes at frame synchronization,
       and a source that stops in mid-block keeps a commit pending, with
       no register that shows either.
     - medium
     - Status bit 1 shows a lane waiting for frame synchronization and
       bit 2 a block in progress. Each is a ``clk`` register read through
       its own two-stage synchronizer on ``ring_clk``.
     - ``zeros`` (status sequence)
   * - C5
     - A copy "at once" with no block in progress, in the cycle in which a
       first beat enters the requantizer: that beat reads the old table
       and the rest of its block the new one.
     - medium
     - The copy is made only in a cycle in which no first beat enters the
       requantizer. The next block is the first under the new tables.
     - ``ring``: commits at several offsets, compared bit-exact
   * - C6
     - A minimum ``rst_n`` of 20 cycles was said to cover the synchronizer,
       the fan-out and four ring cycles, which add up to 21 or 22 cycles.
     - low
     - The minimum is 24 cycles, so the acknowledge stays low for more than
       four ring cycles.
     - ``reset_main`` at the minimum length
   * - C7
     - After ``rst_n`` alone the active tables are the defaults while a ring
       read still shows the committed shadow with no commit pending.
     - low
     - Status bit 3 is set by ``rst_n`` and cleared by the copy of a
       commit, so a ring read shows that the defaults are active whatever
       the shadow holds.
     - ``zeros`` (status sequence)

Review of the area recovery plan
--------------------------------

The plan to recover the lane's area by ordering the scan chains on the
built clock tree was reviewed against the records of release 1.0 before
the work began, for limits, mode changes and budgets. The runs named
below are recorded in *Scan order on the clock tree*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Two leaves with equal arrival at SS that split high in the tree.
       At FF the launching flop's clock to output must cover the SI hold
       time, the 8 ps uncertainty, the 10 ps repair margin and the 5%
       derate on both unshared branches, and little or nothing is left.
       SI arcs are checked in ``func`` as well.
     - high
     - Each step is chosen by an estimate of its derated FF hold slack on
       the built tree, fitted to OpenSTA's slack of the steps within one
       leaf, with 10 ps over the repair margin as its goal. Steps within a
       leaf or under one parent buffer come first. The stage's log gives
       the worst FF hold slack of each chain in both modes.
     - cts-11 log, ``scan steps func``: 67 scan inputs under the margin
       against 1,714; hold buffers on scan inputs 70 (cts-11), 98
       (grt-12) and 101 (eco-9), against 2,054, 2,297 and 2,411
   * - A2
     - A step from a register that launches a near-critical path adds SI
       wire to its output, and setup repair then spends on it what the
       hold buffer saved.
     - medium
     - Steps over 20 um are charged 4 um for each micrometre over, a
       run of flops behind such a step is moved where it costs less, and
       the cells that repair puts on chain nets are counted.
     - cts-11 log, ``longest step``: 23.9 to 87.2 um; grt-12 log,
       ``chain cells 6_grt``: 95 repair cells (7.9 um2) and 104 hold
       buffers (7.6 um2); eco-9 log, ``chain cells 8_eco``: 96 repair
       cells (8.0 um2) and 108 hold buffers (7.9 um2)
   * - A3
     - Ordering by arrival puts a chain's first flop far from
       ``scan_in``. Flat setup from ``scan_in[1]`` into lane 0 was the
       strip's worst path twice.
     - medium
     - Each chain starts at its flop nearest to ``scan_in`` and ends at
       its flop nearest to ``scan_out``.
     - cts-11 log, ``ends``: 2.1 to 56.6 um from the pins on the ``clk``
       chains (9.5 to 53.0 um in release 1.0); lane pin slack of the scan
       groups in both modes, read on the release run
   * - A4
     - The clock stage's two hold repairs insert about 2,800 buffers on
       the old SI nets before it saves, and an order made later leaves
       them in the area count.
     - high
     - The order is made inside the clock stage, after the leaves are
       moved and before the first hold repair.
     - cts-11 log, ``chain cells 5_cts_placed``: no hold buffer on a
       chain net when the order is made; the stage inserted 926 hold
       buffers against 2,864 in cts-4
   * - A5
     - The ECO added 2 to 40 um2 in earlier runs, more than the 26.3 um2
       to recover, so a gain read before it can vanish.
     - medium
     - A candidate goes to detailed route only at or below 9,558 um2 at
       global route and is accepted on its area after the ECO.
     - grt-12: 9,436 um2; eco-7: 9,441 um2 (51.15%); eco-9: 9,446 um2
       (51.17%)

Waxwing-CMP specification
=========================

Waxwing-CMP is the frame compressor of the detector back end. It takes the
calibrated pixels of a 4-megapixel detector, read at about 8 kHz, on four
input lanes and sends compressed blocks on one 256-bit stream to the DMA
engine. Each lane requantizes its pixels to 10-bit codes, transposes blocks
of 1024 pixels into ten bit planes and codes every plane as zero, verbatim
or Golomb-Rice runs. The top level buffers each lane's blocks in a FIFO and
merges them in frame order.

The design is implemented on ASAP7 with a main clock of 1.0625 GHz (941 ps)
at the SS corner (0.63 V, 100 C). It has two levels: the lane partition
``cmp_lane``, hardened and placed four times (``u_lane0`` to ``u_lane3``),
and the top ``waxwing_cmp``.

The ports, registers and stream formats are defined in the interface
document (*Waxwing-CMP interface*). This document defines the function, the
cycle counts and the implementation plan.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Notes
   * - ``clk``
     - clock
     - 941 ps
     - main clock, every pipeline unit
   * - ``ring_clk``
     - clock
     - 4 ns
     - configuration ring, asynchronous to ``clk``
   * - ``rst_n``
     - reset, active low
     - at least 24 ``clk`` cycles
     - main reset, asynchronous at the port
   * - ``ring_rst_n``
     - reset, active low
     - at least 8 ``ring_clk`` cycles
     - ring reset, asynchronous at the port
   * - ``func``
     - mode
     - ``scan_en`` = 0
     - both clocks at their own period
   * - ``shift``
     - mode
     - ``scan_en`` = 1
     - both clocks at 10 ns

Every control flip-flop has a synchronous reset, because the ASAP7 scan
flip-flops have no asynchronous reset. Data registers that a valid bit
qualifies have none. Each reset port enters a two-stage synchronizer
in its own clock at the top. The main reset then passes two registered
fan-out stages, so all lanes and the top leave reset in the same cycle.
Every lane and the top have their own register in each stage, so that
it can be placed beside the logic that it resets. The
first fan-out stage (``rst_early_n`` at the lane) clears the registered
ready and valid outputs one cycle ahead of the logic, so no stream transfer
is accepted in any cycle in which the logic behind it is in reset.

The sizing parameter ``ONES_PER_CYCLE`` in the lane package sets how many
coded ones the coder extracts per cycle. The plan value is 4 and the range
is 2 to 6.

Lane pipeline
-------------

Input and frame synchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane takes one beat of eight 16-bit pixels per cycle on its AXI4-Stream
input. Pixel ``j`` of a beat is ``tdata[16j+15:16j]``. The beat with the
start-of-frame bit ``tuser[0]`` opens a frame, whose number is
``tuser[8:1]``, and ``tlast`` closes it. A block is 128 beats (1024
pixels), so pixel ``i`` of a block is pixel ``i mod 8`` of beat
``i div 8``.

After ``rst_n`` every lane is in frame synchronization. It accepts and
discards beats until a beat with ``tuser[0]`` = 1 arrives, then holds that
beat in its input buffer with ``tready`` low and reports the frame number
to the top. When all four lanes hold a start beat, the top takes the frame
number of the lane whose start beat arrived last (the lowest lane number
among those that arrived in the same cycle) as the target. Every lane whose
number differs from the target drops its held beat and synchronizes again,
while the target is kept, until all four hold the target number. All four
lanes then start on that beat in the same cycle. After the start,
``tuser[0]`` is not read again until the next ``rst_n``. The rule needs no
comparison of frame numbers modulo 256, so it neither hangs nor cycles
while the sources keep streaming. It relies on the sources being less than
one frame apart when the reset ends; with sources two frames apart a
lane can keep dropping a frame that the others never reach. A source that
never sends a start of frame holds the other lanes until it does.

A frame of the full detector is 131,072 beats per lane (1024 blocks). When
``tlast`` arrives on a beat other than the last of a block, the block is
completed with fill pixels of code 0, which the lane generates itself
while ``tready`` stays low. The lane can take one beat after the ``tlast``
beat before ``tready`` falls, and that beat waits in its input buffer until
the fill is done. The block that holds the ``tlast`` beat is flagged as the
end of the frame, and the block after it as the start of the next frame.
At most two taken beats wait between a lane's port and its requantizer.

Requantizer
~~~~~~~~~~~

The active table has 16 segments, each with a threshold ``thr`` (16 bits),
a base ``base`` (16 bits), a step ``step`` (4 bits) and a base code
``code`` (10 bits), 46 bits in all. A pixel ``x`` is mapped as follows:

- The segment is the highest ``s`` in 1 to 15 with ``x >= thr[s]``, or 0 if
  there is none. The threshold of segment 0 is not used.
- ``d = x - base[s]`` if ``x >= base[s]``, else 0.
- The code is ``code[s] + (d >> step[s])``, saturated at 1023.

Fill pixels take code 0 regardless of the table. The requantizer has three
pipeline stages. Only the first reads the table, and the selected segment's
fields travel with the pixel, so a table copy never splits a pixel. The
density threshold and the frame flags of a block are taken at the same
stage as its first beat, so a block is coded with one table and one
threshold.

The default table (after ``rst_n`` for the active copy, after
``ring_rst_n`` for the shadow copy) has ``thr`` = 0 for segment 0 and
0xFFFF for segments 1 to 15, and ``base`` = 0, ``step`` = 6 and ``code`` =
0 for all segments, so a pixel maps to ``x >> 6``. The default density
threshold is 160.

Bit planes and the plane store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit ``p`` of a pixel's code is its bit in plane ``p`` (plane 9 is the most
significant). The transpose collects a group of 64 pixels (eight beats)
into ten 64-bit plane slices and writes them in five cycles, two per
cycle, one to each SRAM of the side being written. A plane word is 128
bits: the slices of plane ``p`` for groups ``2w`` and ``2w+1``, stored at
address ``8p + w`` of both SRAMs of the side. For an even group, even
planes go to SRAM 0 and odd planes to SRAM 1; an odd group is swapped. One
accumulator and one holding register are enough, because a group arrives
every eight cycles and drains in five.

Each side holds one block, 80 words in each of its two SRAMs, with the
block's state: the popcount of every plane (0 to 1024), the density
threshold, the frame number and the start, end and new-table flags. A side
is handed to the coder when the block's last group is written. The coder
copies the block state when it takes the side, and the side is released on
its last read. The copy is carried with the block until its header is sent,
so the transpose can start the next block in the released side while the
coder still codes the last word.

Plane coding
~~~~~~~~~~~~

The effective density threshold is ``T = min(threshold, 326)``. A plane
with popcount ``c`` is

- a zero plane if ``c`` = 0: nothing is sent,
- a verbatim plane if ``c > T``: its 1024 bits are sent in pixel order,
- a coded plane otherwise: one Rice code is sent for each one, in pixel
  order.

The code of a one is the run ``r`` of zeros before it in the same plane,
counted from the previous one or from the start of the plane (0 to 1023).
With the plane's parameter ``k``, the quotient is ``q = r >> k``. If ``q``
is at most 7 the code is ``q`` ones, a zero and the ``k`` low bits of ``r``
(``q + 1 + k`` bits). Otherwise the code is an escape: eight ones followed
by ``r`` as 10 bits (18 bits). Zeros after the last one of a plane are not
coded, since the header gives each coded plane's count.

Planes are sent from plane 9 down to plane 0. All fields, the low bits of
``r`` included, are sent least significant bit first.

Rice statistics
~~~~~~~~~~~~~~~

Each plane ``p`` has a run sum ``S[p]`` (16 bits) and a count ``N[p]``
(6 bits), both 0 after ``rst_n``.

- ``k`` of a coded plane is the smallest value in 0 to 9 for which
  ``N[p] << k >= S[p]``, or 9 if there is none.
- After the plane is coded, ``S[p]`` gains the sum of its runs and
  ``N[p]`` its count of ones. Both are then shifted right together, by
  the smallest amount that brings ``N[p]`` below 64.
- ``k`` of plane ``p`` is computed only after the update from plane ``p``
  of the previous block has landed, so the result does not depend on
  stalls or on how quickly the planes in between were skipped.
- When the coder takes a block flagged as the start of a frame,
  ``S[p]`` and ``N[p]`` of every plane are cleared and no update of the
  previous frame lands after that, so the block codes every plane with
  ``k`` = 0 and every frame can be decoded alone.

Zero and verbatim planes leave the statistics unchanged.

Block format
~~~~~~~~~~~~

A block is sent as lane words of 128 bits: the header word, then the data
words that carry the bit stream, padded with zero bits to a whole word and
with a zero word where needed to make the count of words even. Bit ``j`` of
the stream is bit ``j mod 128`` of data word ``j div 128``. A block whose
planes are all zero has one data word of zeros. A block is ``W`` words in
all, header included, and ``W/2`` beats of 256 bits on the output.

The header fields are listed in the interface document. The lane sends a
block's data words first and its header last, because the header is known
only at the end of the block. The top writes the header into the slot that
it reserved at the block's first data word.

Largest block
~~~~~~~~~~~~~

A coded plane of ``c`` ones is largest at ``k`` = 9 once ``c`` is large:
every code is then 10 bits and at most one run of the plane can reach 512
(11 bits), so the plane takes at most ``10c + 1`` bits. At small ``k``
sparse planes are dearer per one (at ``k`` = 0 every run of 8 or more is an
18-bit escape), but their total stays lower. Over every ``k`` and every
count up to 326 the largest coded plane is 3,261 bits, at ``k`` = 9 with 326
ones, and the reference model checks this by an exact search over the
shortest run for each code length. A verbatim plane takes 1024 bits. A
block therefore has at most 32,610 bits of data at ``T`` = 326, or 255 data
words, and with the header 256 words. This is exactly the lane FIFO, so the
hardware clamps the threshold to 326 and a larger register value cannot
make a block that the FIFO cannot hold. At 327 the worst block is 258
words.

Cycle counts
~~~~~~~~~~~~

The coder reads one plane word per cycle into a read-ahead buffer, so
reads overlap extraction. A word of a coded plane with ``n`` ones holds the
extractor for ``max(1, ceil(n / ONES_PER_CYCLE))`` cycles, every other word
one cycle, and zero planes none. The extractor never takes ones of two
planes in one cycle. With ``ONES_PER_CYCLE`` = 4, a block of ``N`` coded
ones holds its side for at most ``80 + floor((N - 1) / 4)`` cycles, 127 at
``N`` = 191. Since a new block arrives every 128 cycles, the lane keeps
pace while coded planes hold fewer than 192 ones, and denser blocks pull
``tready`` low.

Top level
---------

Lane FIFO and credits
~~~~~~~~~~~~~~~~~~~~~

Each lane has a FIFO of 256 lane words at the top: four two-port 128x64
SRAMs, written 128 bits at a time and read 256 bits (one output beat) at a
time. The bus from the lane's output register to the FIFO write is
pipelined and fixed at five cycles at most, the same for all four lanes.

The lane holds a credit count, 256 after reset. The first data word of a
block costs two credits (the word and the header slot), every other data
word one and the header none. Each pulse on ``credit_return`` gives back
two credits. The lane sends no word without the credits for it, so the
FIFO never overwrites an unread word. Each FIFO counts its complete blocks
(0 to 128): a block is complete when its header has been written.

Merger
~~~~~~

The merger sends whole blocks in frame order: one block of lane 0, then
one of lanes 1, 2 and 3, and again from lane 0. It starts a lane's block
only when that lane's FIFO holds a complete block, reads the length from
the header, and returns two credits to the lane for every row it reads.
It reads ahead so a change of lane leaves no idle cycle on the output. The
output stream has a register slice.

Output rate
~~~~~~~~~~~

Bits per pixel are counted on the output stream, header and padding
included. At 8 bits per pixel a block is at most 32 beats, and four lanes
at that size fill the 256-bit output exactly: 4 x 32 beats per 128 cycles.

Configuration ring
------------------

The ring carries 32-bit words with a valid bit on ``ring_clk`` from the
west pin through ``u_lane0``, ``u_lane1``, ``u_lane2`` and ``u_lane3`` to
the east pin, one register stage in each lane. A word addresses a lane by a
hop count that every lane decrements. Writes go to a shadow copy of the
tables in the ring domain. A commit word starts a four-phase request and
acknowledge between ``ring_clk`` and ``clk``. The lane copies the shadow
into the active tables between two input blocks, at once if no block is in
progress, and flags the first block coded under the new tables in its
header. The active tables are the only configuration that the pipeline
reads.

While a lane's request or acknowledge is high, its shadow is frozen:
writes and commits to that lane are dropped and flagged in the word that
leaves on the ring, and a status read shows the commit pending. The word
format, the register map and the commit protocol are in the interface
document.

Resets alone
------------

``rst_n`` alone clears the lane pipelines, the plane stores, the
statistics, the credits, the FIFOs and the merger, returns the active
tables to their defaults, and puts every lane into frame synchronization.
The ring domain keeps its state. A commit whose request is still high when
``rst_n`` ends is carried out again after it, so the active tables then
hold the shadow. The minimum length of 24 ``clk`` cycles (22.6 ns) keeps
the acknowledge low for more than four ``ring_clk`` cycles (16 ns) after the
synchronizer and the two fan-out stages, so the ring side of a commit
handshake always sees it low.

``ring_rst_n`` alone clears the ring valid bits and the request at once,
and the shadow tables two ring cycles later. The active tables keep their
values. A request caught by the reset commits whole tables or none,
because the shadow stays intact until the main side has seen the request
fall. The minimum length of 8 ``ring_clk`` cycles covers the synchronizer,
the two-cycle delay and the acknowledge falling on the main side.
``ring_rst_n`` reaches the ring logic through its two-stage synchronizer,
so the ring takes words again from the third ``ring_clk`` edge after the
pin rises, and a word that arrives earlier is lost.

Scan
----

Each lane has four scan chains, three on ``clk`` and one on ``ring_clk``,
and the top has one on ``clk``. The flip-flops of the synchronizers are left
out of the chains, so no chain ends on a synchronizer stage and the top's
chain holds no ``ring_clk`` flip-flop. In the ``shift`` mode both clocks run
at 10 ns with ``scan_en`` = 1.

Port budgets
------------

The top's port budgets are those of the targets (350 ps on the lane
inputs, 420 ps on the output, 1.8 ns on the ring). The lane's own budgets
follow from them and from the floorplan, and are derived in
*Waxwing-CMP budgets*.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ``ring_clk``
     - ``clk``
     - commit request
     - two-stage synchronizer
   * - ``ring_clk``
     - ``clk``
     - shadow tables and threshold
     - qualified by the synchronized request; stable while it is high
   * - ``clk``
     - ``ring_clk``
     - commit acknowledge
     - two-stage synchronizer
   * - ``clk``
     - ``ring_clk``
     - status bits 1 to 3
     - a two-stage synchronizer for each bit
   * - port
     - ``clk``
     - ``rst_n``
     - reset synchronizer
   * - port
     - ``ring_clk``
     - ``ring_rst_n``
     - reset synchronizer

Size
----

The plan estimated 26,000 cells for a lane and 11,000 for the top. The
measured counts are:

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized
     - Placed (final database)
   * - ``cmp_lane``, each of four
     - 26,000
     - 54,306 (rel4-lane)
     - 53,166 (rel4-lane)
   * - ``waxwing_cmp``, lanes left out
     - 11,000
     - 7,846 (signoff-top-11)
     - 11,896 (rel4-top)

Counts are standard cells, without the SRAMs and register files, from
the release 1.1 run. The synthesized counts include ABC's buffers, and
the top's is the netlist that signoff-top-11 reads. The placed counts are
the logic cells of the final database, as the partition checks count
them, so they include the clock tree and the hold buffers (1,297 in the
lane, 1,247 at the top).

The lane is about twice its estimate. Synthesized one by one at a coder
width of 4, on the RTL of the first synthesis (record *Synthesis*, Lane),
three units make most of the difference:

- the requantizer, 13,763 cells against 7,000,
- the plane coder, 15,599 against 5,000, with a read-ahead buffer of
  1,024 flops of plane words and 392 of prefix counts,
- the output register, 5,030 against 500, with queues of four data words
  and two headers (768 flops).

The top synthesizes under its estimate and is placed above it because of
its hold buffers.

The coder width moves the lane's count little: 52,879 cells at
``ONES_PER_CYCLE`` = 2 and 54,127 at 3 (synth-w2, synth-w3). The width
stays at 4, the smallest at which a block of 191 coded ones drains within
the 128 cycles of the next block (Cycle counts).

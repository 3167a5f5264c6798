Waxwing-CMP interface
=====================

This document gives what is seen at the ports and in the registers of
``waxwing_cmp`` and of its lane partition ``cmp_lane``. The function behind
them is in the specification (*Waxwing-CMP specification*).

Top-level ports
---------------

``K`` is 0 to 3. All stream ports are synchronous to ``clk``, the ring ports
to ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - main clock, 941 ps
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 4 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - main reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous
   * - ``sK_axis_tdata``
     - in
     - 128
     - eight pixels, pixel ``j`` in bits ``16j+15:16j``
   * - ``sK_axis_tvalid``
     - in
     - 1
     - beat valid
   * - ``sK_axis_tready``
     - out
     - 1
     - lane accepts the beat; registered, low while the lane is in reset
   * - ``sK_axis_tlast``
     - in
     - 1
     - last beat of a frame
   * - ``sK_axis_tuser``
     - in
     - 9
     - bit 0: start of frame; bits 8:1: frame number
   * - ``m_axis_tdata``
     - out
     - 256
     - output beat: lane word ``2b`` in bits 127:0, ``2b+1`` in 255:128
   * - ``m_axis_tvalid``
     - out
     - 1
     - beat valid; low while the top is in reset
   * - ``m_axis_tready``
     - in
     - 1
     - DMA engine accepts the beat
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a block
   * - ``m_axis_tuser``
     - out
     - 2
     - lane number of the block, constant over the block
   * - ``ring_in_valid``
     - in
     - 1
     - ring word valid (west edge)
   * - ``ring_in_data``
     - in
     - 32
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring word valid (east edge)
   * - ``ring_out_data``
     - out
     - 32
     - ring word, after all four lanes
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in function
   * - ``scan_in``
     - in
     - 17
     - chain inputs: ``4K+j`` is chain ``j`` of lane ``K``, 16 is the top's
   * - ``scan_out``
     - out
     - 17
     - chain outputs, numbered as ``scan_in``

Lane partition ports
--------------------

``cmp_lane`` has the same ``s_axis_`` stream (without the ``sK`` prefix),
the same ring ports and these:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``rst_n``
     - in
     - 1
     - synchronous reset of the ``clk`` logic, from the top's fan-out
   * - ``rst_early_n``
     - in
     - 1
     - the same reset one cycle earlier; clears ``s_axis_tready``
   * - ``ring_rst_n``
     - in
     - 1
     - synchronous reset of the ``ring_clk`` logic
   * - ``out_valid``
     - out
     - 1
     - lane word valid (registered)
   * - ``out_data``
     - out
     - 128
     - lane word
   * - ``out_header``
     - out
     - 1
     - the word is the header of the block whose data words were sent last
   * - ``credit_return``
     - in
     - 1
     - each cycle high returns two credits
   * - ``sync_hold``
     - out
     - 1
     - the lane holds a start-of-frame beat (frame synchronization)
   * - ``sync_frame``
     - out
     - 8
     - frame number of the held beat
   * - ``sync_go``
     - in
     - 1
     - start on the held beat
   * - ``sync_drop``
     - in
     - 1
     - drop the held beat and synchronize again
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``

``sync_go`` and ``sync_drop`` are one-cycle pulses. After either, the top
makes no new decision for four cycles, so the lane must lower
``sync_hold`` within three.

Output stream
-------------

Blocks follow each other on ``m_axis`` in frame order: one block of lane 0,
then lanes 1, 2 and 3, then lane 0 again. A block is ``W/2`` beats, where
``W`` is its count of lane words, header included. The header is lane word
0, in bits 127:0 of the block's first beat, and the bit stream starts in
bits 255:128 of that beat. ``m_axis_tlast`` marks the block's last beat.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 6:0
     - ``beats_m1``
     - beats in the block, header beat included, minus one (0 to 127)
   * - 7
     - ``sof``
     - first block of a frame; the statistics were restarted for it
   * - 8
     - ``eof``
     - the block holds the frame's ``tlast`` beat
   * - 9
     - ``new_tables``
     - first block coded under newly committed tables
   * - 19:10
     - ``verbatim``
     - bit ``10+p`` set: plane ``p`` is verbatim
   * - 119:20
     - ``count``
     - bits ``20+10p+9:20+10p``: count of ones of plane ``p`` if it is
       coded, else 0
   * - 127:120
     - ``frame``
     - frame number from ``tuser`` of the block's first beat

A plane that is neither verbatim nor coded is a zero plane. A decoder
finds the end of every plane from these fields and the ``k`` that it keeps
itself, as the specification gives.

Configuration ring
------------------

Ring word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:30
     - ``op``
     - 0 read, 1 write, 2 commit, 3 no operation
   * - 29:27
     - ``hop``
     - lanes to pass before the target; each lane decrements it modulo 8
   * - 26
     - ``dropped``
     - set by the target lane: the write or commit was dropped
   * - 25
     - ``pending``
     - set by the target lane: its commit is pending
   * - 24
     - ``done``
     - set by the target lane when it has taken the word
   * - 23:16
     - ``addr``
     - register address
   * - 15:0
     - ``data``
     - write data, or read data on the way out

A lane takes a word whose ``hop`` is 0 when it arrives, and passes every
word on with ``hop`` decremented, so the target's word leaves with ``hop``
= 7 and no later lane takes it. A word sent with ``hop`` = ``K`` reaches
lane ``K``, and leaves the east pin with ``hop`` = ``K - 4`` modulo 8. Each
lane adds one ``ring_clk`` cycle. The sender writes ``dropped``,
``pending`` and ``done`` as 0. The target lane sets ``done`` on every
read, write and commit that it takes, dropped ones included. ``dropped``
and ``pending`` give the state that the word found, so an accepted commit
word leaves with ``pending`` = 0. A word with ``op`` = 3 is passed on with
only its ``hop`` changed.

Register map
~~~~~~~~~~~~

Reads return the shadow copy. Writes and reads of unused addresses have no
effect and read 0, and the word is still marked done. Bits outside the
listed fields are ignored on a write and read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
   * - ``4s + 0`` (s = 0 to 15)
     - threshold of segment ``s``
     - 15:0
   * - ``4s + 1``
     - base of segment ``s``
     - 15:0
   * - ``4s + 2``
     - step and base code of segment ``s``
     - 13:10 step, 9:0 base code
   * - ``4s + 3``
     - unused
     -
   * - 0x40
     - density threshold (the hardware uses at most 326)
     - 9:0
   * - 0x41
     - status (read only)
     - 0: commit pending, 1: waiting for frame synchronization,
       2: block in progress, 3: active tables at their defaults

A read returns the status as it stands after the ``ring_clk`` edge at
which the target lane takes the word, and so does the ``pending`` flag of
every word. Bits 1 to 3 pass two-stage synchronizers, so a read shows them
as they were two to three ``ring_clk`` cycles before the edge at which the
word leaves the lane.

- Bit 1 is set from ``rst_n`` until the top starts the lane on its held
  start-of-frame beat (``sync_go``). A lane whose source has stopped holds
  it, and so does every lane that waits for that one.
- Bit 2 is set from the cycle after the first beat of a block enters the
  requantizer until the cycle after its last beat does. A source that stops
  in mid-block holds it, and a commit then stays pending.
- Bit 3 is set by ``rst_n`` and cleared by the copy of a commit. While it
  is set the lane codes with the default tables, whatever the shadow holds.

Commit protocol
~~~~~~~~~~~~~~~

A commit word raises the lane's request in the ring domain at the
``ring_clk`` edge after the lane takes the word. The main domain sees the
request through a two-stage synchronizer at the second ``clk`` edge after
that, copies the whole shadow (16 segments and the density threshold) into
the active tables in one ``clk`` cycle at the first block boundary from
then on (between two input blocks, as section Where requests meet gives),
and raises the acknowledge. The ring domain sees the acknowledge through a
two-stage synchronizer and lowers the request, and the main domain then
lowers the acknowledge. The commit is pending from the commit word until
the ring domain sees the acknowledge low. The first block whose first beat enters the requantizer
after the copy is the first coded under the new tables and carries
``new_tables``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to a lane whose commit is pending
     - Dropped; the word leaves with ``dropped`` = 1 and ``pending`` = 1.
       The shadow is unchanged.
   * - Commit to a lane whose commit is pending
     - Dropped and flagged as a write is; the pending commit goes on.
   * - Commit request meets an input block boundary
     - The copy is made in a cycle in which no block's first beat enters
       the requantizer, between one block's last beat and the next
       block's first beat, or at once when no block is in progress and no
       beat enters. No block uses two tables.
   * - First beat of a block in the cycle after the copy
     - That block is the first under the new tables and carries
       ``new_tables``.
   * - ``credit_return`` in the cycle a word is sent
     - Both count: the credit count gains two and loses the word's cost in
       the same cycle.
   * - Header write and a read of the same FIFO in one cycle
     - Allowed. The header goes to a slot of an incomplete block, which
       the merger never reads, so the order is free.
   * - Lane block completes in the cycle the merger wants that lane
     - The merger sees the new count one cycle later; no block is lost.
   * - ``ring_rst_n`` during a commit
     - The request falls at once and the shadow two ring cycles later; the
       active tables hold either the whole old or the whole new tables.
   * - ``rst_n`` during a commit
     - The active tables return to their defaults. If the request is still
       high after the reset, the copy is made again.

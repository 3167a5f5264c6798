Reference model
===============

The reference model is a Python description of one lane, the merger and a
decoder, exact to the bit. It follows the *Waxwing-CMP specification* and
the *Waxwing-CMP interface* and has no notion of cycles. The testbench
compares the output stream of the RTL with the stream that the model
computes from the same input beats, so every header field, padding bit and
Rice code must match.

The package is ``model/`` and needs only the Python 3.11 standard library.

What the model computes
-----------------------

A lane is modelled from the beat on which it starts after frame
synchronization:

- Every pixel is requantized with the active table, and the fill pixels
  after an early ``tlast`` take code 0.
- Every 128 beats, or a ``tlast``, close a block. The block after a
  ``tlast`` block is flagged as the start of a frame, and its statistics
  restart.
- Each plane is coded as zero, verbatim or Rice runs with the effective
  threshold ``min(threshold, 326)``. ``k`` comes from the run sums left by
  earlier blocks, which are updated after each coded plane.
- The bit stream is packed into 128-bit lane words, padded with zero bits
  and, where needed, one zero word so that the block, header included, is
  a whole number of output beats.

The merger takes the lanes' blocks in frame order and cuts each into
256-bit beats. The decoder reverses the lane coding with its own copy of
the statistics and rejects any block that breaks the format.

API
---

.. list-table::
   :header-rows: 1

   * - Name
     - Use
   * - ``Segment``
     - one table entry, fields ``thr``, ``base``, ``step`` and ``code``
   * - ``DEFAULT_TABLE``, ``DEFAULT_THRESHOLD``
     - tables after reset (``x >> 6``) and the density threshold 160
   * - ``THRESHOLD_MAX``
     - the clamp on the density threshold, 326
   * - ``requantize(x, table)``
     - code of one pixel
   * - ``LaneCoder``
     - statistics of one lane; ``code_block(codes, threshold, sof, eof,
       new_tables, frame)`` returns a block as lane words, header first,
       and ``reset()`` clears the statistics
   * - ``Lane(table, threshold)``
     - ``run(beats, commits)`` returns the blocks of a beat list
   * - ``frame_sync(beats_per_lane)``
     - the four beat lists cut at the common start-of-frame beat
   * - ``merge(blocks_per_lane)``
     - output beats ``(tdata, tlast, tuser)`` in frame order
   * - ``Decoder``
     - ``decode_block(words)`` returns the 1024 codes and the header
   * - ``parse_header(word)``
     - header fields as a dictionary
   * - ``ring_word(op, hop, addr, data)``, ``parse_ring_word(word)``
     - ring words as sent and as received
   * - ``table_writes(hop, table, threshold)``
     - the 49 ring writes that fill a lane's shadow copy
   * - ``worst_plane_bits(count, k)``
     - size of the largest coded plane of ``count`` ones at ``k``
   * - ``largest_block_words(threshold)``
     - size of the largest block in lane words, header included

A beat is a tuple ``(tdata, tlast, tuser)`` of integers, with ``tdata`` of
128 bits and ``tuser`` of 9 bits. ``Lane.run`` takes ``commits`` as a
dictionary from block index to ``(table, threshold)``. The block with that
index is the first under the new tables and carries ``new_tables``. The
table given to ``Lane()`` is used from the first block without the flag.

Use in the testbench
--------------------

The testbench does not run the model. The case generator in ``tests/``
calls it ahead of simulation and writes the input beats, the expected
blocks of every lane and the ring words of each run into ``tests/cases/``.
The testbench reads these files and compares the RTL output with them beat
by beat. The generator is committed with the files.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the following
reading:

- The count of words that is made even includes the header, so a block
  has an odd number of data words. An all-zero block is two words.
- ``merge`` ends at the first lane that has no next block, because the
  merger waits there. It sends the blocks of lower lanes in that round.
- Frame synchronization is modelled in rounds, each with one held start
  beat per lane. If no lane is behind another and the frame numbers still
  differ (a difference of exactly 128), the hardware would wait forever,
  so ``frame_sync`` raises an error.
- Beats after the last complete block are dropped, since the lane sends
  nothing for a block that has not ended.
- ``Lane.run`` requires start of frame on its first beat.

Largest block
-------------

``worst_plane_bits`` searches every mix of code lengths. Each code length
is represented by the shortest run that gives it, and a dynamic program
over the count of ones and the zeros left finds the largest total. The
result for every ``count`` and ``k`` is exact.

At ``k`` = 9 the worst plane is ``10c + 1`` bits for ``c`` up to 512.
Note that a low ``k`` is worse for small counts, because every run of 8
or more is an 18-bit escape at ``k`` = 0. A plane of 100 ones is at most
1,800 bits at ``k`` = 0 and 1,001 bits at ``k`` = 9. The ``k`` = 9 bound
holds for every ``k`` only from 195 ones up.

The block bound rests on the largest plane over every count up to the
threshold and every ``k``:

.. list-table::
   :header-rows: 1

   * - ``k``
     - 0
     - 3
     - 6
     - 8
     - 9
   * - largest plane of 326 ones (bits)
     - 1,807
     - 1,451
     - 2,295
     - 2,936
     - 3,261
   * - largest plane of up to 326 ones (bits)
     - 2,041
     - 1,451
     - 2,295
     - 2,936
     - 3,261

The largest over every ``k`` is therefore 3,261 bits, ten such planes are
255 data words, and with the header the block is 256 words. A threshold of
327 gives 258 words.

Statistics widths
-----------------

The model raises an error if a run sum leaves 16 bits. With at most 326
ones in a coded plane, the largest reachable run sum is 64,449 after the
update and 65,472 before the shift, so both fit 16 bits. The count reaches
389 before the shift (9 bits) and is shifted by at most 3.

Tests
-----

The unit tests run with ``python3 -m pytest -q tests/test_model.py``. They
cover the requantizer, the Rice codes and escapes (every run at every
``k`` read back), the header fields, padding, ``k`` and the statistics
update, the largest block, the merge order, frame synchronization and the
ring words. The round-trip tests code random beat lists with random tables,
thresholds and commits, decode them and compare the codes with the
requantized pixels. The same round trip runs on every
``tests/cases/*/lane*.hex`` file with the default tables. While no case
file exists, that test codes random beat lists instead and says so in its
name. A corrupted block must make the round trip fail.

The model does not cover cycle timing, stalls, credits, resets in
mid-traffic or ring words dropped during a pending commit. Those are
checked by the testbench alone.

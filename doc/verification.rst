Waxwing-CMP verification
========================

The top-level testbench ``tb/waxwing_cmp_tb.sv`` drives all four lane
inputs, the output ready and the configuration ring of ``waxwing_cmp`` and
compares every output beat, bit for bit, with streams that the reference
model computed ahead of the run. It was written from the specification and
the interface document (*Waxwing-CMP specification*, *Waxwing-CMP
interface*), not from the RTL. The design stands once as ``dut``, and the
bench sees only its ports. The lane partition is tested where it stands, as
``dut.u_lane0`` to ``dut.u_lane3``.

Each run reads one folder of ``tests/cases/``, written by
``tests/gen_cases.py`` from the model in ``model/``. The bench itself holds
no test data and no model. The one exception is the status sequence that
``zeros`` runs after its case has passed. It reads no folder and makes its
own all-zero frames, because it checks the status register and not the
output stream.

Running the bench
-----------------

The bench is built once with Verilator and run from the repository root,
once per run, with the run's name and the clock period::

   verilator --binary --timing -j 4 -Wno-fatal --top-module waxwing_cmp_tb \
       rtl/cmp_pkg.sv <the other rtl/*.sv> sim/*.sv tb/waxwing_cmp_tb.sv
   obj_dir/Vwaxwing_cmp_tb +test=workload +period_ns=0.941

The plusargs list of the sign-off configuration holds one ``+test=NAME``
entry for each run below. A run passes when its last line is ``BENCH PASS``.
``clk`` runs at ``+period_ns`` (a low phase of 470 ps and a high phase of
471 ps at 0.941 ns) and ``ring_clk`` at 4 ns, so the two clocks are not
related. Both resets are held from time 0 for 24 ``clk`` and 10 ``ring_clk``
cycles, except in ``reset_both``.

The case files are regenerated with ``python3 tests/gen_cases.py`` (all
runs) or ``python3 tests/gen_cases.py NAME``. The generator is seeded, so
the files repeat exactly. It takes about 25 seconds.

Runs
----

The twelve runs together take about 3.5 seconds of simulation on one core
with the RTL of this revision, ``zeros`` with its status sequence about
0.8 s.

.. list-table::
   :header-rows: 1
   :widths: 12 48 22 18

   * - Run
     - Stimulus
     - Checked beyond the output stream
     - Review findings
   * - ``workload``
     - 24 blocks per lane in one frame, default tables, sources that never
       pause and ``m_axis_tready`` always high. Most blocks are exactly 32
       beats (seven verbatim planes and sparse coded planes), some 20 to 28.
       Every lane carries the R1 block (planes 9 to 5 with 1, 5, 17, 57 and
       111 ones, spread so that extraction takes longest) and a block of
       191 coded ones that holds its side for exactly 127 cycles (a word
       with 125 ones, a word with 65, one single one and seven verbatim
       planes).
     - ``FIGURE input_stall_cycles`` and ``FIGURE pixels_per_cycle`` over
       cycles 512 to 2688
     - R1, R5
   * - ``dense``
     - 14 blocks per lane: the 127-cycle block with eight verbatim planes,
       192 coded ones, planes of 160 ones (coded) and 161 (verbatim),
       all-ones planes, words with 4, 5, 8, 9, 12, 13, 16, 17 and 128 ones,
       ten planes of 150 to 160 ones, all ten planes verbatim, single ones
       at pixels 0 and 1023.
     - input stalls of three cycles on every lane
     -
   * - ``backpressure``
     - 16 blocks per lane of 66 lane words, every sixth 82 words.
       ``m_axis_tready`` is low for cycles 300 to 1100, 1140 to 1700 and
       2200 to 2900, and toggles every 1 to 6 cycles from 1700 to 2190, so
       each lane runs out of credits inside a block.
     - input and output stalls of three cycles
     - R2
   * - ``zeros``
     - 140 all-zero blocks per lane (pixels below 64) in frames of 1 to 20
       blocks, some ending after beat 1, 64 or 127. ``m_axis_tready`` is low
       from cycle 50 to 17050, so every FIFO fills with 128 complete
       two-word blocks and the lanes stall. The merger then sends 512
       one-beat blocks back to back.

       Once this case has passed, the status sequence follows with no case
       folder. Both resets are asserted together, and the sources send
       all-zero frames of four blocks. Lanes 0 to 2 start while lane 3's
       source is idle, then lane 3 starts. Lane 1's source stops after 64
       beats of a block and a commit is sent to lane 1. Once the commit has
       read as pending for 48 ring cycles, the source finishes the block,
       pauses at the block boundary and resumes. All sources then stop,
       ``rst_n`` alone is asserted for 24 cycles with the ring running, and
       the sources start a new frame.
     - input and output stalls. In the status sequence, status reads of
       every lane (see below) and ``new_tables`` on exactly one block of
       lane 1 and on none of the other lanes.
     - R4
   * - ``largest``
     - The density threshold register is written to 1023 and committed in
       every lane before the sources start. Sparse blocks with runs of
       several hundred pixels drive ``k`` to 9 in every plane. Then comes a
       block with 326 ones and one run of at least 512 in every plane (256
       lane words, the whole FIFO) and, in the first frame, a block with 327
       ones per plane, which is verbatim at the clamp. The output is held off
       for 800 cycles around the first large block.
     - ring read-back of 1023; input stalls
     - S1
   * - ``escape``
     - Frames of 1 to 3 blocks numbered 254 to 5 across the wrap, ending on
       beats 1, 2, 64, 100, 127 and 128 of a block. One frame's first beat
       lacks the start bit, one frame has the start bit on a later beat and
       other frame numbers on later beats. Runs sit at the edges ``q`` = 7
       and 8 of each plane's ``k``, with escapes up to a run of 1023, runs of
       0 and ones at pixel 1023.
     -
     - C2 (frame ends)
   * - ``ring``
     - Seven frames of three light blocks per lane. Full tables are written
       by 49 ring words per lane and committed at 64, 121, 6 and 25 cycles
       into an input block. Each commit is followed on the next three ring
       cycles by a write, a commit and a status read to the same lane. Later
       a few entries are rewritten and committed at 126, 2 and 40 cycles
       into a block, and in lane 3 one ring cycle after lane 2. Reads of the
       registers and of unused addresses, a write to an unused address, a
       no-operation word and a word with a hop count of 5.
     - every ``ring_out`` word; dropped and pending on the three words after
       each commit; the shadow unchanged by the dropped write
     - R6, R7, C5
   * - ``reset_main``
     - Frames of two light blocks. Tables committed in traffic, then
       ``rst_n`` for 24 cycles three times with the sources streaming on:
       in the middle of a frame; when lane 0 is two beats before a frame
       start, the start beat then being offered in the first cycle after the
       reset; and with commit words that reach the lanes while the main
       logic is in reset. Lane 0 skips frame 255, so after the first reset
       it holds frame 0 while lanes 1 to 3 hold frame 255 in the same cycle.
     - reset rules below; every lane on the same frame after each reset;
       shadow read back after the reset; the copy made again after the
       third reset
     - R8, S3, C1, C6, C7
   * - ``reset_ring``
     - Frames of two light blocks and eight tables. Three trials with the
       sources paused at a frame end: ``ring_rst_n`` for 8 ring cycles
       reaches the lanes 0 to 12 ring cycles (all but 10) after a lane's
       commit word arrives, a different offset in each lane, so one commit
       arrives in the first ring cycle of the reset. Three trials with each
       source held on the last beat of a block, so the commit waits for the
       block boundary. The beat is released at an offset of -4 to 7
       ``clk`` cycles, where 0 ends the block at the first ``clk`` edge
       after the ring reset reaches the lanes, and lane 0 has offsets -1,
       0 and 1. A trial in traffic at 2, 9, 14 and 22 ring cycles, and a
       ring reset with nothing pending. A ring word is sent in the first
       ring cycle after each reset, and every shadow register of every lane
       is read back at the end.
     - whole old or whole new tables after every trial (the block after
       each held beat codes differently under every table, defaults
       included); status reads; every shadow register at its default after
       a ring reset
     - R7
   * - ``reset_both``
     - 64 cycles of random inputs on every port before the first reset of
       both domains at their minimum lengths. Tables committed in traffic,
       then both resets together in mid-frame while a second commit to every
       lane is pending, and again later with nothing pending. Before the
       second, lane 3's frame ends 8 beats late and skips a number, so its
       start beat arrives last with a number that the other lanes must
       resynchronize to.
     - default tables after both resets; ring access in the first ring
       cycle after; every lane on the same frame
     - C1
   * - ``stats``
     - Three verbatim blocks fill the FIFO, then blocks verbatim above plane
       ``p`` ending in a coded plane ``p`` alternate with blocks coded in
       plane ``p`` alone. Each of these moves ``k`` of plane ``p`` and most
       leave ``N << k`` equal to ``S``. The output is ready one cycle in five,
       so the lanes wait for credits inside blocks and the next block is
       coded right after the current one. The first frame ends on a block
       whose plane 0 has 120 of its ones in the last word, and the next frame
       opens on plane 0.
     - input and output stalls; the log lists the input beat of each long
       stall
     - S4, C2
   * - ``sides``
     - 12 dense blocks per lane whose last read word (plane 0 or 1, word 7)
       holds 100 to 128 ones, with counts that change from block to block,
       so the next block is written into the released side while the header
       of the current one is still to be built. Four all-zero blocks sit
       between them, and two open the second frame. The SRAMs of an all-zero
       block's side last read one of the dense words, so stale read data
       taken as a coded word would send codes.
     - input stalls
     - S2

R3 is covered by the bit-exact comparison in every run and by the model's
own round-trip tests. R9 is a timing finding and has no bench run.

Expected streams
----------------

For each lane the generator writes the beats that the model produces from
that lane's input, block after block. Where the RTL's timing decides
something that the model cannot know, the expected stream is split into
segments that start at frame starts, and a segment holds one alternative
for each possible outcome:

- A commit in traffic. The generator computes when the commit word reaches
  the lane from the ring schedule, adds two to four ``clk`` cycles for the
  synchronizer, and allows a lane's block to start between 0 and 20 cycles
  after the cycle of its first beat index. Every block that could be the
  first to enter after the copy gives one alternative (one or two in
  practice). The header's ``new_tables`` flag and the coded data select
  one.
- A ring reset during a commit handshake. The tables after it are either
  the old or the new ones, so both are alternatives. The alternatives of
  later segments carry a table tag, and the bench keeps only those that
  follow from the outcome it has seen.
- A main reset. The generator places each reset where only one frame
  start can follow it, and checks that every lane's first block after the
  reset carries the same frame number. The stream before a reset may end
  anywhere, since the blocks still in the pipeline are lost.

The bench compares each output beat with every live alternative of the
lane's current segment and drops those that differ. It fails when none is
left. The log names the alternative that completed each open segment.

The model keeps no timing, so it cannot say which of these outcomes is
right. Each alternative is itself a complete model result, and everything
in it (data, header, padding, ``tlast``) is checked exactly.

Checks
------

Output stream:

- Every beat equals the expected beat, ``tlast`` included.
- ``m_axis_tuser`` follows the lane order 0, 1, 2, 3 from the first block
  after each reset.
- An offered beat stays, with the same data, until it is taken (an
  assertion).
- After the last expected block no beat arrives for 256 cycles.

Resets. The bench samples ``rst_n`` at every ``clk`` edge. Because of the two
synchronizer and two fan-out stages, the logic behind the ports is in reset
at every edge at which ``rst_n`` was sampled low four edges earlier. At such
edges ``m_axis_tvalid`` and every ``sK_axis_tready`` must be low, so no
transfer is accepted while its logic is in reset. ``ring_out_valid`` must be
low at every ring edge at which ``ring_rst_n`` was sampled low three and four
edges earlier. After each main reset every lane with beats left must take
one within 16 cycles of its logic leaving reset, since a lane in frame
synchronization discards beats. Control outputs must not be unknown after
the first reset, which matters only under a four-state simulator. Every
reset event is at least the specified minimum (24 ``clk`` or 8
``ring_clk`` cycles).

Ring. Every word sent comes out on ``ring_out`` once and in order, with
``hop`` decreased by four. The target lane sets ``done``. ``dropped`` and
``pending`` are checked wherever the commit windows make them certain: the
three words after an accepted commit find it pending, and words sent 60 ring
cycles after it (16 with the sources paused) find it done. Read data follows
the register map and the shadow that the generator keeps. Two fields are not
checked: ``pending`` on the accepted commit word itself, and ``done`` on a
no-operation word. Words that are inside the ring when its logic is reset
may be lost. Status reads in the
case files check bit 0 and bits 15:4 only. Bits 3:1 cross from the main
domain, so in the case runs their value depends on the phase of the two
clocks, and they are checked in the status sequence instead.

Status register. In the status sequence of ``zeros`` the bench reads
address 0x41 of one lane in every ring cycle, in lane order, so each lane
is read every four ring cycles. The status bits cross from the main domain, so the bench waits for
a state to appear. A read sent at or after the ring cycle of the cause
must show it within 24 ring cycles, and a state that must stay is read for
48 ring cycles (24 after the main reset). Bit 0 is commit pending, bit 1
waiting for frame synchronization, bit 2 block in progress and bit 3
tables at their defaults.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Cause
     - Lanes
     - Bits 3:0
     - Seen after (ring cycles)
   * - both resets at time 0, sources idle
     - all
     - 1010
     - 6 to 9, then held
   * - lanes 0 to 2 hold their start beats, lane 3 idle
     - all
     - x01x, held
     -
   * - lane 3 starts
     - all
     - xx0x
     - 6 to 9
   * - blocks in progress
     - all
     - x1xx
     - 10
   * - lane 1 stopped in mid-block
     - 1
     - x1xx
     - 8
   * - commit word back from the ring
     - 1
     - 1101, held
     - 7 (bit 0)
   * - lane 1's block finished
     - 1
     - 0000, held
     - 5 (bit 2), 6 (bit 3), 9 (bit 0)
   * - lane 1 streaming after the commit
     - 1
     - 0x0x, held
     -
   * - other lanes streaming
     - 0, 2, 3
     - 1x0x, held
     -
   * - ``rst_n`` alone ends, sources idle
     - all
     - 1010
     - 5 to 8, then held
   * - sources start a new frame
     - all
     - xx0x
     - 5 to 8

The figures are those of this revision. The bench prints one line for
each row with the ring cycles of each lane.

Run. Every run has a watchdog in ``clk`` cycles. A run ends when all input
beats are taken, every lane has completed its expected stream, every ring
word is back and every event has happened.

Covers
------

Stalls of three or more cycles with the transfer that ends them are cover
properties on every input and on the output, written as in *SVA cover
property vs Covergroups*, section "Build it: temporal coverage in the
interfaces", with one hit per stall. Verilator records cover properties only
with ``--coverage-user``, so the bench counts the same sequences itself and
prints ``COVER`` lines. A run whose plan relies on a stall fails when its
cover is not hit (see the table above).

In the status sequence the read words that leave the ring are covered in
the same way for every lane: bits 3:1 at 101 (``status_waiting``), bit 1 clear
(``status_started``), bits 2 and 0 set (``status_held``), bit 3 clear
(``status_loaded``) and bit 3 set after it was seen clear
(``status_defaults_again``). The bench prints the counts as ``COVER
status`` lines. The sequence fails unless every lane hits the first two and
lane 1 hits all five, and also if lane 0, 2 or 3 reads bit 3 clear, since
no commit reaches them.

Case files
----------

All files are hexadecimal, one value a line, for ``$readmemh``, and begin
with a comment line that names the generator.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``laneK.hex``
     - input beats of lane K: ``{2'b0, tuser[8:0], tlast, tdata[127:0]}``
   * - ``expectK.hex``
     - expected beats of lane K: ``{3'b0, tlast, tdata[255:0]}``, the
       alternatives of every segment one after another
   * - ``planK.hex``
     - the segment count, then for each segment ``{reset[15:0],
       alternatives[15:0]}`` followed by ``{pre[7:0], post[7:0],
       beats[15:0]}`` for each alternative. ``reset`` is the main reset
       after which the segment starts (0 for none), ``pre`` and ``post``
       the table tags before and after (255 for any).
   * - ``ring.hex``
     - ring words: ``{ring cycles to wait before the word[15:0],
       word[31:0]}``
   * - ``ringout.hex``
     - for each ring word, ``{bits checked[31:0], expected word[31:0]}``
   * - ``events.hex``
     - the event count, then ``{kind[7:0], argument[23:0], time[31:0]}``:
       resets, ready levels and patterns, source gates, the measured
       window, covers that must be hit and the watchdog
   * - ``counts.hex``
     - input beats of lanes 0 to 3, expected beats of lanes 0 to 3, ring
       words

Cycle 0 of ``clk`` is the first edge at which the main logic is out of its
initial reset, and ring cycle 0 the same for ``ring_clk``. The generator
uses the same time base to place ring words against input blocks.

How the checkers were seen to fail
----------------------------------

Before the RTL was complete, the bench was run against a replay model of
the top that sent the expected streams, outside the repository. One fault at
a time was injected into it, and each made the run fail with the message of
the intended checker:

- a flipped data bit in one output beat;
- a wrong ``m_axis_tuser`` on one beat;
- ``sK_axis_tready`` cleared one cycle late in a reset;
- a flipped ``done`` bit in one ring word;
- the output stopped after 20 beats (watchdog);
- ``m_axis_tvalid`` withdrawn during a stall;
- the stall covers of ``dense`` and ``stats`` unhit, since the replay model
  never stalls its inputs.

A missing case file and a missing ``+period_ns`` also fail the run.

The status sequence was first built as a run of its own against copies of
the RTL outside the repository, each with one fault, and failed with these
first messages:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - RTL
     - First message
   * - before the status bits 1 to 3 existed (they read 0)
     - ``after the first reset: lane 0 status reads 0000 24 ring cycles
       on, expected 1010 under mask 1111``
   * - bit 1 stuck at 1
     - ``after the late source starts: lane 0 status reads 1110 24 ring
       cycles on, expected 0000 under mask 0010``
   * - bit 2 stuck at 0
     - ``blocks in progress: lane 0 status reads 1000 24 ring cycles on,
       expected 0100 under mask 0100``
   * - bit 3 not cleared by the copy
     - ``tables copied: lane 1 status reads 1000 24 ring cycles on,
       expected 0000 under mask 1000``
   * - bit 3 set only while ``ring_rst_n`` is also low
     - ``after the main reset alone: lane 1 status reads 0010 24 ring
       cycles on, expected 1010 under mask 1111``
   * - copy made without waiting for the block boundary
     - ``commit sent: lane 1 status reads 0100 24 ring cycles on, expected
       0001 under mask 0001``

Once the sequence had moved into ``zeros``, all twelve runs were run on
copies of the RTL outside the repository with one fault each. Every fault
failed exactly the runs below, and every other run passed.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - RTL
     - Runs that fail
     - First message
   * - status bit 2 reads 0
     - ``zeros``
     - ``blocks in progress: lane 0 status reads 1000 24 ring cycles on,
       expected 0100 under mask 0100``, after ``case zeros passed at
       cycle 18213``
   * - status bit 0 reads 0
     - ``zeros``, ``largest``, ``ring``
     - in ``zeros``, ``commit sent: lane 1 status reads 1100 24 ring cycles
       on, expected 0001 under mask 0001``
   * - status bit 4 reads 1
     - ``largest``, ``ring``, ``reset_main``, ``reset_ring``,
       ``reset_both``
     - in ``ring``, ``ring word 210 left as 2341001d, expected 23410001
       under mask fffffff1``
   * - one header bit flipped whenever the header queue is empty
     - all twelve
     - in ``zeros``, an output mismatch at cycle 17051, and the status
       sequence does not start
   * - ``head_empty`` of every coder stuck at 0
     - ``sides``
     - output mismatch, lane 0 at cycle 1391
   * - ``ring_reset_delay[1]`` of every lane stuck at 0
     - ``reset_ring``
     - output mismatch, lane 0 at cycle 5318

With the case files written before status bits 3:1 were masked, ``largest``,
``ring``, ``reset_main``, ``reset_ring`` and ``reset_both`` failed on the
correct RTL (for example ``ring word 210 left as 2341000d, expected
23410001 under mask ffffffff``).

The stimuli added against surviving mutants fail under those mutants in
the sign-off's own mutant builds, each with an output mismatch:
``reset_ring`` under top-level mutant 11 (lane 0 at cycle 5318, the block
after the first held beat) and ``sides`` under top-level mutant 29 (lane 2
at cycle 1393, the block after the first all-zero block). The read-back of
the shadow registers in ``reset_ring`` was run on a copy of the RTL outside
the repository in which the ring-reset default threshold of segment 10 was
0xFBFF, and failed on the ring words of that register.

Coverage and mutants
--------------------

The sign-off configurations of both levels run the twelve runs for line
and branch coverage and for mutants, the status sequence of ``zeros``
included. The lane is measured where it stands in the top. Results of this
revision:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught, all logic
     - Mutants caught, control logic
   * - ``cmp_lane``
     - 100%
     - 100%
     - 29 of 30
     - 20 of 20
   * - ``waxwing_cmp``
     - 100%
     - 100%
     - 30 of 30
     - 19 of 20

Mutants that survived an earlier revision of the bench and what answers
them:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Answer
   * - top 11
     - ``ring_reset_delay[1]`` of lane 0 stuck at 0, so the shadow is
       cleared in the first ring cycle of a ring reset instead of the third
     - Caught by ``reset_ring``. The held-beat trials make the copy land
       in the two ``clk`` cycles after the reset reaches the lane, in
       which the main side still sees the request. The mutant copies the
       default tables there, which neither outcome allows.
   * - top 29
     - ``head_empty`` of the lane 2 coder stuck at 0, so the empty token
       of an all-zero block is coded from stale read data
     - Caught by ``sides``, whose all-zero blocks follow words of 100 or
       more ones. Before, all-zero blocks came only in ``zeros``, whose
       SRAMs are never read, so the stale data held no ones.
   * - top 106
     - bit 7 of the rank counter of extraction lane 3 stuck at 0
     - Survives. The rank of lane 3 starts at 3 and gains 4 a cycle while
       more than 4 ones of the head word remain. A word holds at most 128
       ones, so the rank stops at 127 and the head is reloaded, and bit 7
       is never set. A copy of the RTL outside the repository with an
       assertion on this bit passed all twelve runs, in which ``dense`` and
       ``sides`` bring the rank to 127. No test can reach it.
   * - lane 20
     - default threshold of active segment 10 after ``rst_n`` is 0xFBFF
       instead of 0xFFFF
     - Survives. After ``rst_n`` every active segment has the same base,
       step and code, so the segment that a pixel selects does not change
       its code, and the first copy overwrites the threshold with the
       shadow's. The sign-off's proof found the mutant equivalent in one
       run and ran out of time in the next. A copy of the RTL with this
       change passed all twelve runs. No test can reach it.

Mutant 104 of the lane (the packer's header bit count loaded on every
chunk, not only the last) was proved equivalent by the sign-off and
replaced in the draw.

Known gaps
----------

- The candidate windows for a commit are wide enough for any synchronizer
  latency of two to four cycles and a block start up to 20 cycles late.
  A copy one block early or late within that window is accepted.
- The bench cannot see credits or FIFO contents. R2 and R4 are checked
  only through the output stream and through the run finishing.
- Whether the ``stats`` run codes two single-plane blocks back to back is
  read from the log (an input stall at block ``n`` means blocks ``n-1``
  and ``n-2`` were both held), not asserted.
- The phase between the two clocks is fixed by the bench. The held-beat
  trials of ``reset_ring`` place their release cycles from that phase and
  from the lane latency of this revision, in which the copy lands one
  ``clk`` edge after the held beat is taken. Offsets up to 1 give the new
  tables and 2 and above the old, as the log shows. If that latency moves by more than one
  cycle, lane 0's offsets leave the two-cycle window and the runs still
  pass, since both outcomes are allowed.
- A lane whose source never sends the target frame (open review item C4) is
  not tested, since the design then waits by specification.
- Scan is not exercised (``scan_en`` is 0).
- The status sequence checks only the 0x41 reads and the ``new_tables``
  flag. Its output blocks are all-zero and are not compared with the model.
  It does not reset the ring alone, stop a lane in frame synchronization
  after the start, or read the status during a reset. The reset and
  stream checks of the case runs are off while it runs.
- In the case runs, status bits 3:1 are not checked, as described under
  Ring above. The status sequence reads them at one phase of the two clocks.
- ``zeros`` is the longest run (about 20,300 cycles, of which the status
  sequence takes about 2,100), because the FIFO count of 128 blocks needs
  128 input blocks per lane.

Own checks
----------

Two short simulations in Icarus (``iverilog -g2012``) cover what the
sign-off does not: unknown values at the control outputs after reset, and
the scan chains of both levels. Each bench prints ``BENCH PASS`` only
when every check held, and its make target fails otherwise, also when the
simulator cannot build or run the bench. Neither runs in CI.

Four-state check
~~~~~~~~~~~~~~~~

``make xcheck`` simulates ``waxwing_cmp`` from its RTL with the models in
``sim/`` under ``tests/xcheck_tb.sv``, which sees only the ports. Every
variable starts at X. Both resets are low from time 0 for their minimum
lengths, every input is held at a known value, and inputs change on the
falling edge of their clock. Each lane then sends one frame of three
blocks (small pixels, full-range pixels and a nearly empty block), with a
gap on about one beat in eight, while ``m_axis_tready`` is low about one
cycle in four. The ring carries a write and a commit to lane 0, a status
read of lane 2 and a no-operation word.

The control outputs are every output except ``m_axis_tdata`` and
``ring_out_data``:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Checked at every falling edge from
   * - ``sK_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``scan_out``
     - ``clk`` edge 5. The first edge samples ``rst_n`` low, and the logic
       is in reset after the two synchronizer and two fan-out stages.
   * - ``ring_out_valid``
     - ``ring_clk`` edge 3, after the two synchronizer stages.

A bit that is X or Z fails the run. The run also fails unless all 12
blocks and all 4 ring words have come out within 3000 ``clk`` cycles, so
a design that stalls cannot pass.

``make test-xcheck`` builds the same bench with ``rtl/reset_sync.sv``
replaced by ``tests/cases/xcheck_fault.sv``, whose last fan-out output never
asserts, so the FIFOs, the merger and the frame synchronization are never
reset. The target passes only if the check fails and reports
``m_axis_tlast``. We also ran the bench once with the check starting at
``clk`` edge 4 instead of 5. It failed on ``m_axis_tlast`` and
``m_axis_tuser`` in cycle 4, so the start follows the reset path exactly.
The same trial for ``ring_out_valid`` at ``ring_clk`` edge 2 passed, so the
ring start has one edge of margin.

Scan shift
~~~~~~~~~~

Both levels are shifted with ``scan_en`` = 1, every other input at 0, and
``clk`` and ``ring_clk`` at 10 ns, in phase. The cells are the kit's
Verilog models, read from the platform. These models exist for RVT only,
so a copy of each netlist in ``build/flow/sims`` names every LVT and SLVT
cell by its RVT twin, which has the same function. The clock gate is the
kit's ``ICGx1`` model, and the SRAM and register file are the project's own
models in ``sim/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Bench
   * - ``make scan-shift-lane``
     - ``build/flow/cmp_lane/6_final.v``, as the lane's final stage wrote it
     - ``tests/scan_shift_tb.sv``
   * - ``make scan-shift-top``
     - written from ``build/flow/waxwing_cmp/6_final.odb``
     - ``tests/scan_shift_top_tb.sv``, with ``tests/cmp_lane_scan_stub.sv``
       for the lanes

``SCAN_STAGE=4_place`` runs both targets on the placed databases instead.
``tests/scan_netlist.tcl`` writes every netlist that the flow does not,
and like the final stage it leaves out the cells that have no signal pin
(taps and fillers).

Each chain gets its own pattern, runs of 1 to 32 equal bits, driven on
``scan_in`` at the falling edge while ``scan_out`` is sampled. A chain's
length is the smallest delay at which 384 output bits in a row equal the
pattern, true or inverted.

In the top netlist the four lanes are instances of the hardened
``cmp_lane``. The top bench replaces them by the stand-in module in
``tests/cmp_lane_scan_stub.sv``, in which chain ``j`` of lane ``K`` is
``4K+j+1`` plain flops that shift only while the lane's ``scan_en`` is
high. Top chain ``c`` (0 to 15) therefore crosses the top's own buffers
from ``scan_in[c]`` to the lane pin and back to ``scan_out[c]``, and must
show exactly ``c+1`` flops with a true output. The lane's own chains are
covered by the lane run.

A run fails when

- a chain shows no such delay within the bench's limit (11,616 cycles in
  the lane, 3,616 at the top);
- the output of a chain of ``SDFH`` cells is inverted while its length is
  even, or the reverse (every ``SDFHx1`` stage has only ``QN``, so each one
  inverts);
- the lane's four lengths do not add up to the number of ``SDFH`` cells in
  its netlist;
- top chain 16 does not hold exactly the number of ``SDFH`` cells in the
  top netlist;
- a top chain from 0 to 15 is not ``c+1`` flops long or is inverted.

We have not run either target on a final netlist yet, because neither
level had reached its final stage. The lane run below read a netlist that
``tests/scan_netlist.tcl`` wrote from the placed lane, in place of
``6_final.v``, and the top run read the placed top (``SCAN_STAGE=4_place``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
   * - lane 0
     - ``clk``
     - 2830
     - true
   * - lane 1
     - ``clk``
     - 2830
     - true
   * - lane 2
     - ``clk``
     - 2830
     - true
   * - lane 3
     - ``ring_clk``
     - 782
     - true
   * - top 0 to 15
     - ``clk``, ``ring_clk`` for 3, 7, 11, 15
     - 1 to 16, each ``c+1``
     - true
   * - top 16
     - ``clk``
     - 2323
     - inverted

The lane's chains hold all 9272 of its scan flops, and chain 16 all 2323
of the top's. The top's four synchronizer stages are plain ``DFFHQN``
cells and stay out of the chain.

The fault tests apply a case from ``tests/cases/`` to the database before
its netlist is written, and pass only if the run fails with the named line:

.. list-table::
   :header-rows: 1

   * - Target and case
     - Fault
     - Line required
   * - ``make test-scan-shift-lane``, ``scan_chain_skip.tcl``
     - ``SI`` of the 100th flop of lane chain 1 moved to the output of the
       98th, so the 99th drops out
     - ``FAIL chains hold``
   * - ``make test-scan-shift-top``, ``scan_top_skip.tcl``
     - the same on top chain 16
     - ``FAIL chain 16 holds``
   * - ``make test-scan-shift-top``, ``scan_top_lane_swap.tcl``
     - nets on ``scan_out[0]`` and ``scan_out[1]`` of ``u_lane2`` swapped
     - ``FAIL chain 8: pattern not seen``
   * - ``make test-scan-shift-top``, ``scan_top_lane_order.tcl``
     - ``u_lane1`` and ``u_lane2`` trade the nets on ``scan_in[0]`` and
       ``scan_out[0]``
     - ``FAIL chain 4: 9 flops``

A skipped flop leaves a chain that shifts correctly with one flop less
and the matching polarity, so only the count shows it::

   FAIL chains hold 9271 flops, the netlist has 9272 scan flops
   FAIL chain 16 holds 2322 flops, the netlist has 2323 scan flops

The swapped outputs failed chains 8 and 9 (pattern not seen), and the
traded lanes gave chain 4 nine flops and chain 8 five.

Results:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``make xcheck``
     - pass, 718 ``clk`` and 167 ``ring_clk`` cycles checked
     - 6 s
   * - ``make test-xcheck``
     - the check fails as intended, on ``m_axis_tlast`` and
       ``m_axis_tuser`` from cycle 5, with no block out
     - 12 s
   * - ``make scan-shift-lane``
     - pass, 9272 flops in 4 chains (placed lane)
     - 4 min
   * - ``make test-scan-shift-lane``
     - the check fails as intended, 9271 flops in the chains
     - 4 min
   * - ``make scan-shift-top``
     - pass, 2323 flops on chain 16 and 16 lane chains (placed top)
     - 22 s
   * - ``make test-scan-shift-top``
     - the check fails as intended on all three cases
     - 2 min

Flat timing, clock report and partition targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off times each level on its own, the top against the lane's
Liberty view, so paths inside a lane never meet the top's clock tree
there. Three scripts cover the targets that it does not measure. Each one
prints a table of measured figures against their limits and ends on a
single line, ``PASS`` or ``FAIL`` with the reason, and exits non-zero on
``FAIL``. A missing input file, a warning while a netlist, SPEF or SDC is
read, an unexpected report line or a tool error is a ``FAIL`` too.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
   * - ``make flat-timing``
     - ``tests/flat_timing.tcl`` (``sta``), one session for each mode
       (``func``, ``shift``) and corner (``ss``, ``ff``)
     - ``FLAT_LANE_NETLIST``, ``FLAT_LANE_SPEF``, ``FLAT_TOP_NETLIST``,
       ``FLAT_TOP_SPEF``, the SDCs of the mode in ``constraints/``, and
       the lane's Liberty view of the corner in ``FLAT_LANE_VIEWS``
   * - ``make clock-report``
     - ``tests/clock_report.tcl`` (``sta``), ``func`` at ``ss`` and ``ff``
     - the same, without the view
   * - ``make partition-checks``
     - ``tests/partition_checks.tcl`` (``openroad``, databases only)
     - ``PARTITION_LANE_DB``, ``PARTITION_TOP_DB``

The make variables default to the final files of both levels
(``6_final.v``, ``6_final.spef`` and ``6_final.odb`` under
``build/flow/cmp_lane`` and ``build/flow/waxwing_cmp``), and the views to
``build/flow/cmp_lane/views``. The logs go to ``build/flow/checks``. The
rules are in ``tests/checks.mk``, and each session runs on two threads
(``CHECK_THREADS``).

Flat design
^^^^^^^^^^^

Both scripts that time the strip load it the same way
(``tests/flat_design.tcl``):

- the kit's Liberty of the corner for the RVT, LVT and SLVT cells, read
  through ``flow/lib/kit.tcl``, and the Liberty of both SRAMs;
- the lane netlist and the top netlist, linked as ``waxwing_cmp``, with
  ``u_lane0`` to ``u_lane3`` as copies of ``cmp_lane``;
- one flat SPEF, which ``tests/flat_spef.py`` stitches from the top's
  SPEF and the lane's SPEF under each copy, and which is rebuilt when
  either file's content changes;
- the top's SDC of the mode with propagated clocks, so port budgets count
  from the tree's mean arrival as in the sign-off.

The top's SDC sees a lane only at its ports, so the exceptions inside the
lane (the commit handshake and the shadow-to-active copy) are read from
the lane's SDC of the same mode under each copy. Clocks, derates, loads and
port delays of that file belong to the lane's boundary and are left out.
Any other command in it stops the run, so a new kind of constraint in the
lane's SDC is never dropped without notice. The flat SPEF is read again
after the SDC because a port load set after the parasitics is timed wrongly
until the nets are annotated again. Every driver except a tie cell must
then be annotated, with all of its loads.

A net that crosses a lane's edge is split between the two files: the
top's part ends at the lane pin and the lane's part starts at its port.
Read as two files (``read_spef -path`` for each copy), OpenSTA gave each
driver only its own side's network, so a lane's output buffer saw 0.6 fF
instead of 14.8 fF and its top wire no delay at all. The stitcher joins
the two parts into one net at the lane pin, named after the top's net,
because OpenSTA finds a driver's parasitics through the highest net that
it connects to. It stops, naming the item, on a lane pin without a lane
net, a lane port on no top net, two top nets that meet inside a lane, a
unit it cannot convert or a section it does not read. The session checks
that the flat SPEF records the two input files by their checksums.

Flat timing judges the worst setup and hold slack of each session against
0 and prints the total negative slack and the worst endpoint beside them.

Lane pins
^^^^^^^^^

Each flat session also checks the boundary of every lane copy against the
limits in the lane's Liberty view of the session's corner
(``cmp_lane_ss.lib``, ``cmp_lane_ff.lib``). The view gives
``max_transition`` on each input pin and ``max_capacitance`` on each
output pin, and a limit on a bus holds for its bits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - slew behind a lane input pin
     - slew at each cell inside the lane on the pin's net, because OpenSTA
       gives a hierarchical pin no slew of its own; the cell with the
       largest excess over its limit stands for the pin
     - the slew that the lane's views session read at the same cell with
       the pin at its ``max_transition`` (written beside each view), so
       the lane's own wire from the pin counts in both
   * - top load on a lane output pin
     - the top's part of the net, which is the net's total in the top's own
       SPEF plus the Liberty capacitance of the top's cells on it, and the
       view capacitance of another lane's pin where the net goes on to that
       lane (the ring)
     - ``max_capacitance`` of the pin

The top's part is read from the top's SPEF, since the flat SPEF joins both
parts into one network. The session prints the ten worst pins of each
figure and fails on any pin over its limit. A missing view or list of
the lane's slews, a cell that the list does not name, or a lane pin
without its limit in the view, fails the session too. A lane output that
drives a top port directly would have a port load that the check does not
count, so the session stops on one. The design has none.

Clock report
^^^^^^^^^^^^

A sink is every register clock pin on ``clk`` and every clock pin of the 32
SRAMs (16 ``fakeram7_128x64`` in the lanes, 16 ``fakeregfile_128x64`` at
the top, both ``rclk`` and ``wclk``). The SRAM pins are added one by one
because OpenSTA counts only the register file's read clock as a register
clock. A sink's arrival is the late arrival of the rising edge from the
``clk`` port, derated and on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit at SS
   * - skew
     - latest minus earliest sink arrival over both levels
     - 100 ps
   * - insertion
     - latest sink arrival
     - 595 ps

The report also lists, without a limit:

- the arrival at each lane's tap (the first cells behind ``u_laneK/clk``,
  since a hierarchical pin has no arrival of its own), and the tap spread,
  which is the latest tap minus the earliest;
- the first and last sink inside each lane, and the lane's spread between
  them;
- the earliest and latest flop clock pin at the top and in each lane, SRAMs
  left out;
- every SRAM clock pin, and the earliest and latest sink by name.

The limits bind at SS. The FF session prints the same figures for
information.

Neither the lane's nor the top's SDCs set ``set_max_transition
-clock_path`` (``grep -rn set_max_transition constraints/`` finds
nothing), so no clock-path slew script of our own is needed. The
sign-off's clock check still holds every clock pin's slew to the kit's
limit.

Partition targets
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Check
     - Measured as
     - Limit
   * - ``partition_utilization`` lane
     - cells, taps and macros over the core, as the floorplan check counts
       them; fill and decap cells left out
     - 52%
   * - ``partition_utilization`` top region
     - the same between ``u_lane1`` and ``u_lane2``, channels included, as
       the top's placement counts it
     - reported only
   * - ``hold_buffer_area`` per level
     - area of the instances named ``hold<N>``, the name OpenROAD's hold
       repair gives its buffers, over the area of all logic cells
     - under 10%
   * - ``slvt_share``
     - SLVT cells (``*_ASAP7_75t_SL``) over logic cells, judged over the
       four lanes and the top together and reported per level
     - 25%
   * - ``channel_width``
     - gap between neighbouring outlines from west to east, where the top
       region is the span of its 16 register files
     - 10 um

Logic cells are every instance that is not a macro, a tap, an end cap, a
fill or a decap cell.

Fault tests
^^^^^^^^^^^

Each target has a test that must see its check fail on a planted fault
and name it.

.. list-table::
   :header-rows: 1

   * - Target
     - Planted fault
     - Required
   * - ``make test-flat-timing``
     - the lane's SPEF missing, then ``tests/cases/flat_timing_fault.sdc``
       (the function SDC with 5 ns more setup and hold uncertainty on
       ``clk``) at ``func`` and ``ss``
     - ``FAIL LANE_SPEF: ... does not exist``, then a ``FAIL`` line with a
       negative setup WNS and a negative hold WNS
   * - ``make test-flat-timing``
     - the lane's view missing, then ``tests/cases/flat_pin_fault.sdc``
       (300 fF of ``set_load`` on the top net into
       ``u_lane2/s_axis_tdata[77]``) with a copy of the SS view from which
       the limit of ``ring_rst_n`` is removed
     - ``FAIL LANE_VIEWS: ... does not exist``, then a ``FAIL`` line that
       names ``u_lane2/s_axis_tdata[77]`` as the worst slew and
       ``u_lane0/ring_rst_n`` as a pin without a limit
   * - ``make test-clock-report``
     - ``tests/cases/clock_report_fault.sdc``: 5 ns of source latency on
       ``clk``, every cell of ``u_lane2`` derated by 2.0 on the late side,
       and the driver and net of ``u_lane3``'s tap by 2.0
     - ``FAIL`` on skew and insertion, the latest sink inside ``u_lane2``,
       the tap spread ending at ``u_lane3``, the largest lane spread and
       the latest flop in ``u_lane2``, and flop rows for all five levels
   * - ``make test-partition-checks``
     - ``tests/cases/partition_faults.tcl``, edits in memory: two more
       SRAMs in the lane, a fifth of the lane's cells renamed as hold
       buffers, every third lane cell swapped to SLVT, ``u_lane3`` moved 3
       um east
     - each of the four named in the ``FAIL`` line

Results so far
^^^^^^^^^^^^^^

From ``make signoff`` in a clean checkout, on the final databases of runs
eco-top-3 and eco-3 with the flat SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, ``func`` at ``ss``
     - FAIL: setup -12.3 ps (TNS -23.6 ps), ``scan_in[1]`` to
       ``u_lane0/u_coder.buffer_word[740]/SI``, slowed by the slew of a
       long top wire into lane 0; hold +23.3 ps
   * - flat timing, ``func`` at ``ff``
     - pass: hold +5.3 ps, setup +175.4 ps
   * - flat timing, ``shift`` at ``ss`` and ``ff``
     - pass: setup +772.7 and +858.3 ps, hold +25.5 and +6.1 ps
   * - clock report at ``ss``
     - FAIL: skew 115.8 ps against 100 ps, insertion 496.4 ps
   * - partition checks
     - FAIL: lane utilization 52.03% against 52%; hold buffers 3.03% and
       8.51%, channels and SLVT pass
   * - scan shift, lane and top
     - pass on both final netlists
   * - four-state simulation
     - pass

``make test-flat-spef`` runs in CI. The fault tests of the other three
checks need final databases and are not part of ``make signoff``. Run by
hand on this build (``make test-flat-timing test-clock-report
test-partition-checks``), each check failed on every planted fault. A flat session takes about 280 s and
3.4 GB at two threads, and the stitcher 94 s for a flat SPEF of 475 MB.

The clock report's added figures and the lane pin check were run by hand
later on the same databases. At SS the taps arrive at 204.3 ps
(``u_lane0``), 223.3, 224.4 and 216.8 ps, a tap spread of 20.1 ps. Every
lane has the same spread of 49.1 ps from its first to its last sink,
since the four copies are one hardened block. The top's flops arrive
between 422.1 and 474.9 ps, while the earliest sink is a FIFO register
file's read clock at 380.6 ps, so the 115.8 ps of skew runs from the top's
register files to the lanes' SRAMs (496.4 ps). At FF the taps spread over
10.2 ps and each lane over 36.6 ps.

The views of this build carry no pin limits, so the lane pin check ran
against a copy of them with trial limits on every pin (``max_transition``
40 ps at SS and 28 ps at FF, ``max_capacitance`` 5 fF). These values only
exercise the check and are not the lane's budget.

.. list-table::
   :header-rows: 1

   * - Session
     - Lane input slew
     - Top load on lane outputs
   * - ``func`` at ``ss``
     - 172 of 740 pins over 40 ps, worst ``u_lane2/ring_in_data[12]``
       866.0 ps
     - 150 of 708 pins over 5 fF, worst ``u_lane1/ring_out_data[12]``
       73.3 fF (72.4 fF of it top wire)
   * - ``func`` at ``ff``
     - 155 of 740 pins over 28 ps, worst ``u_lane2/ring_in_data[12]``
       650.9 ps
     - 153 of 708 pins over 5 fF, the same worst pin

Most of the worst pins on both sides are on the ring bus from ``u_lane1``
to ``u_lane2``, which crosses the top region on top wires of up to 72 fF.
The ``shift`` sessions were not run with the lane pin check. The extended
``make test-flat-timing`` and ``make test-clock-report`` passed on the same
databases with the trial views, each check failing on its planted faults
as the table of fault tests requires.

What these checks do not cover:

- The four-state check starts every variable at X and never drives an
  input to X. It runs one reset of each domain, at time 0. Resets in
  traffic, one domain alone and other start states are left to the bench
  and to the sign-off's gate-level runs. X on the data buses is not
  checked, and neither is ``scan_en`` = 1.
- The scan runs use zero-delay models, so they show connectivity and order
  but no timing. Hold on the shift paths is a matter for static timing.
  With zero delays a race at a clock gate could only make a chain look
  shorter, which fails the count, never hide a fault.
- Flat timing checks setup and hold, and slew and load only at the lane
  pins. The slew at a lane input is read at the lane's first cells, after
  the lane's own wire from the pin, since the pin itself has no slew in
  OpenSTA. The top load counts the coupling capacitance of the top's
  wire as grounded.
- The capacitance side of the lane pin check has no planted fault of its
  own. It was seen to fail on the trial limits above.
- Capture (``scan_en`` = 0 between shifts) is not simulated, and no test
  patterns are generated.
- Chains that all pass cannot share a flop, so the count shows that every
  ``SDFH`` cell is on exactly one chain. It would not show a synchronizer's
  plain flop wired into a chain in place of a scan flop, because that flop
  inverts too. No structural trace of the chains is run.
- The top run checks the top's wiring to the lane pins, not the lanes.
  The stand-in's hold while ``scan_en`` is low was not tested by a planted
  fault.

Design review
=============

The architecture plan was reviewed against the requirements in two rounds, by reading. The first round's findings
(DR-1 to DR-12) are tracked with their states in the review table. The second round worked the link protocol, the input
crossing and the link clock gate through concrete cases. Each case that held for the plan is kept here with the fix and
the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test
   * - SR-1
     - A short input frame (``ilink_frame`` falls after word 12) left a tick half done. Lane 0 had written back axes 0
       to 7, lane 1 still waited for words 13 to 15, and only a word count crossed into ``clk``, so the sequencer could
       neither finish nor abort the tick. Waiting blocked the buffer and dropped every later frame; reusing the buffer
       mixed the next frame's words into the open tick. A soft reset released in mid-frame gave the same short frame.
     - high
     - ``link_rx`` zero-fills the missing words at one per link cycle, so the count still reaches 16, and sets the
       buffer's error flag before the last word is counted. ``tick_seq`` finishes that tick, releases the buffer and
       does not publish its output, so the next ``sync`` repeats the previous frame with the stale flag. After any
       reset ``link_rx`` waits for ``ilink_frame`` low before it accepts a frame.
     - ``test=link_errors`` (short frames of 13, 5 and 1 words, then clean frames) and ``test=resets`` (soft resets
       released in mid-frame)
   * - SR-2
     - The word count and the buffer index crossed through separate synchronizers. When the first word of frame N+1
       changed the index from 0 to 1 and the count from 16 to 1 on one edge, the core could see index 1 with count
       16 for one cycle and start the lanes on the words of frame N-1.
     - high
     - One free-running 5-bit Gray count of words written over both buffers crosses alone; bit 4 is the buffer and the
       count advances exactly 16 per accepted frame. The core sees only counts that existed.
     - ``test=link_errors`` and ``test=full``: every output frame equals the model's result for its own input frame;
       ``tick_seq`` asserts that every lane sample is read after its word has crossed
   * - SR-3
     - The link clock was woken only by ``ilink_frame``. A ``sync`` between frames found its synchronizer and the
       transmitter without a clock, so no output frame started and a short pulse was lost; a link soft reset between
       frames could not be released until the next frame, whose first words were then lost.
     - high
     - The synchronizers for ``sync``, the buffer toggles and the reset release run on the ungated link clock. The
       link gate opens for ``ilink_frame``, a synchronized ``sync`` edge, a new publish or a pending reset release, and
       stays open until the output frame ends.
     - ``test=link_errors`` (``sync`` between frames, link soft reset between frames followed by a frame)

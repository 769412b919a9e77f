Review table
============

Each finding of the design review of the architecture plan is restated here in the project's terms, with what the
design does now and the test or run that answers it. Bench runs are named by their plusargs (``test=full`` and so on,
see the verification chapter). A row stays open until its test or run passes; the state column names the run that
closed it. The runs are those of the README's figures (verif-1 is the bench, coverage and mutants run at commit
a4b8516; place-1 is ``make place`` at commit 1702346; power-1 the power runs on the first routed layout).

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 18 16

   * - Finding
     - What failed
     - What the design does now
     - Answered by
     - State
   * - DR-1
     - Tick latency counted after the input crossing and the sequencer's start came to about 78 cycles from the last
       sample at the pad, while the counter read 72.
     - One Gray-coded word count crosses into ``clk``; each lane starts when word 8L+5 has crossed, so every slot's
       sample is present at its issue cycle; root gates open on the first word. ``TICK_CYCLES`` counts from the first
       ``clk`` edge after the ``link_clk`` edge that captures word 15 (synchronized event plus the synchronizer depth)
       to the last write-back.
     - ``test=full``: ``FIGURE tick_cycles`` at 72 or fewer, and ``sync`` placed at that latency plus the output
       crossing bound yields a fresh frame at the ports, one placed earlier does not.
     - passes at the ports in ``test=full`` (verif-1); ``TICK_CYCLES`` reads 135 with the one lane that was built, so the 72-cycle goal of two lanes stays open
   * - DR-2
     - With one output buffer, an output frame overlapping the lanes' writes mixed two ticks and could tear a word.
     - Three output buffers (being written, newest complete, being sent); ownership passes by toggles in both
       directions; the transmitter locks one buffer for all 16 words and repeats it, with the stale flag, when nothing
       new is complete.
     - ``test=link_errors``: ``sync`` swept across the lanes' write window; every frame is one whole tick.
     - closed: ``test=link_errors`` passes (verif-1)
   * - DR-3
     - Input buffers had no release, so an overrun overwrote a pending frame without a trace.
     - The core returns a Gray-coded release count; ``link_rx`` takes a free buffer at frame start or drops the frame
       and counts it in ``CNT_DROPPED``. The minimum tick period is stated in the link chapter.
     - ``test=link_errors``: frames faster than the minimum tick period are dropped and counted, no pending frame
       changes.
     - closed: ``test=link_errors`` passes (verif-1)
   * - DR-4
     - ``spi_csn`` high reset the request toggle and created a phantom request, and a write could be lost when
       ``spi_csn`` rose before the core took it.
     - ``spi_csn`` resets only the shift register and bit counter; request and read-return words and toggles are on
       ``rst_n``; the request toggle flips on the edge that samples the last bit; the minimum ``spi_csn`` high time is
       stated.
     - ``test=spi``: back-to-back transfers at the minimum ``spi_csn`` high time, every write taken once.
     - closed: ``test=spi`` passes (verif-1)
   * - DR-5
     - A soft reset of one side of a crossing left a false event or a buffer-index mismatch, so every tick could filter
       the previous frame.
     - Every event carries its buffer index through the one word count; each soft reset resets both ends of every
       crossing it touches, released through each side's synchronizer.
     - ``test=resets``: each reset alone in mid-traffic and in each cycle of a crossing transfer, then clean frames.
     - closed: ``test=resets`` passes (verif-1)
   * - DR-6
     - MBIST could run on gated-off or busy macros, and enable writes or macro-backed reads could reach a macro under
       test.
     - MBIST starts only with no axis enabled and every unit idle, else it is refused with a status; it forces open the
       root gates of the units under test; enable writes are refused and macro-backed reads answer busy while it runs.
     - ``test=mbist``; ``test=mbist_busy`` (the start against a frame in the input crossing, and against an
       ``AXIS_ENABLE`` written between ticks, SR-5 of the design review)
     - closed: ``test=mbist`` and ``test=mbist_busy`` pass on the patched RTL of release 2.3 (the run table's
       bench-eco2-1)
   * - DR-7
     - After reset or MBIST only the lane contexts were cleared, so random power averages could seed notches at random
       frequencies.
     - Lane contexts, the track table and both power buffers are cleared after any core reset and after MBIST; the
       spectral unit restarts at a frame boundary; frames that arrive earlier are dropped and counted.
     - ``test=mbist`` and ``test=resets``: no seed or retire event after the clear without a tone; four-state run
       without unknown control outputs after reset.
     - closed: ``test=mbist`` and ``test=resets`` pass (verif-1), also in the four-state simulator
   * - DR-8
     - A 16-bit k0 = -cos(w0) could not place or adapt a notch at low frequency, and whole-bin seeds could be 49 Hz off.
     - The notch chapter states the coefficient representation, range and resolution, chosen with the bit-exact model;
       seeds interpolate the cosine table with the parabolic fraction.
     - Model tests of the lane and tracks; ``test=notch`` against the model's vectors; ``test=spectral``.
     - closed: model tests, ``test=notch`` and ``test=spectral`` pass (verif-1)
   * - DR-9
     - Idle and partial power could not meet their ratios with unit-level gating alone.
     - Root gates in one cluster beside the ``clk`` pad with an always-on group of a few tens of flops, the link tree
       gated at its pad, lanes opened only with an enabled axis, per-slot valid gating, pass-through outside the lanes.
     - Always-on count on the placed netlist; power of the three workloads on the final netlist.
     - always-on part met (70 clock pins in idle on clk, 17 on link_clk, backend-9); idle 20.2% of full load
       (20% allowed) and partial load 46.5% by the power check's figures, 39.7% with the SRAM macros priced by access
       (power-3); open, see the README
   * - DR-10
     - Full load was defined three ways, and IR drop was judged below the real peak.
     - Workload power is the frame average; the peak-current window is the lane burst that overlaps an FFT stage,
       marked by ``FIGURE`` lines; sign-off power and IR use it.
     - ``test=full`` marks the window; sign-off power and IR on the final layout.
     - closed: window marked by ``test=full``; 53.1 mW in it (power-3); sign-off power and IR drop at that window
       pass (VDD 0.41%, VSS 0.28% of the supply, signoff-6)
   * - DR-11
     - A 200 um lane band would be 75% full before the tree and repair.
     - The lane band is 460 um deep (sized from the netlist); the placement report gives its density.
     - Placement report: band densities.
     - closed: lane band 52.1% (place-1)
   * - DR-12
     - Lesser findings: ``spi_miso`` launch edge, unbounded SPI reads, peak search at the band edges and flat tops,
       bench length of a full frame, room for the transmitter.
     - ``spi_miso`` is launched on the rising edge with 60 ns to spare; reads take the macro port for one cycle; peaks
       are searched in bins 2 to 126 with b > a and b >= c; the lead-in fills the capture at the minimum tick period;
       the east macro row leaves a gap in front of the ``olink`` pads.
     - ``test=spi``, peak model tests, ``test=spectral``, floorplan.
     - closed: ``test=spi``, peak model tests and ``test=spectral`` pass (verif-1); the gap in front of the ``olink`` pads is in the floorplan

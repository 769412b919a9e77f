Registers
---------

The registers are 16 bits wide at 15-bit word addresses and are reached through the SPI frames of the control chapter.
Reserved bits read as 0 and ignore writes. Addresses that are not listed read as 0 and ignore writes. ``rst_n`` resets
every register to the value given. A core or link soft reset leaves the registers unchanged.

Access types: RW read and write; RO read only; WO write only, reads as 0; W1C write 1 to clear; WC any write clears.

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 9 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xA51C
     - chip identity
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x0000
     - bit 0 ``CORE_RESET``: writing 1 starts a core soft reset, reads 0. bit 1 ``LINK_RESET``: writing 1 starts a link
       soft reset, reads 0. bit 2 ``SPEC_RUN``: the spectral unit runs. bit 3 ``TRACK_SEED_EN``: the track unit may seed
       and retire notch sections
   * - 0x002
     - ``STATUS``
     - RO
     - see fields
     - bit 0 ``CORE_READY``, bit 1 ``CLEARING``, bit 2 ``MBIST_BUSY``, bit 3 ``MBIST_DONE`` (set at the end of a test,
       cleared by the next accepted start), bit 4 ``MBIST_REFUSED`` (set by a refused start, cleared by the next
       accepted start), bit 5 ``STALE`` (the last output frame repeated a result; cleared by ``rst_n`` and by a core or
       link soft reset), bit 6 ``LANES_BUSY``, bit 7 ``SPEC_BUSY``
   * - 0x003
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - bits 7:0 enable the matching bits of ``IRQ_STATUS``
   * - 0x004
     - ``IRQ_STATUS``
     - W1C
     - 0x0000
     - bit 0 ``MBIST_DONE``, bit 1 ``FRAME_DROPPED``, bit 2 ``FRAME_SHORT``, bit 3 ``FRAME_LONG``, bit 4
       ``OUTPUT_STALE``, bit 5 ``TRACK_EVENT``, bit 6 ``CLEAR_DONE``, bit 7 ``SPI_READ_LATE``
   * - 0x005
     - ``AXIS_ENABLE``
     - RW
     - 0x0000
     - bit i: axis i is filtered, else passed through. Takes effect at the next tick boundary, or within a few cycles
       when no tick runs; the spectral unit chooses the axis of its next frame from the written value
   * - 0x006
     - ``ADAPT_ENABLE``
     - RW
     - 0x0000
     - bit i: the sections of axis i adapt k0. Takes effect at the next tick boundary, or within a few cycles when no
       tick runs
   * - 0x010 + i
     - ``AXIS_CFG[i]``, i = 0 to 15
     - RW
     - 0x0000
     - bits 7:0 ``K1`` (bandwidth code), bits 11:8 ``STEP_SHIFT``. Takes effect at the next tick boundary, or within a
       few cycles when no tick runs
   * - 0x020
     - ``SPEC_CFG``
     - RW
     - 0x0003
     - bits 3:0 ``AVG_SHIFT``, averaging weight 2^-n; the power unit uses 0 as 1 and values above 8 as 8
   * - 0x021
     - ``PEAK_THRESHOLD``
     - RW
     - 0x0100
     - a bin is a peak candidate only if its averaged power is above this value
   * - 0x022
     - ``TRACK_CFG``
     - RW
     - 0x0410
     - bits 7:0 ``MATCH_WINDOW``, bits 15:8 ``RETIRE_FRAMES`` (units as in the track chapter)
   * - 0x030
     - ``TICK_CYCLES_LAST``
     - RO
     - 0x0000
     - latency of the last completed tick in ``clk`` cycles
   * - 0x031
     - ``TICK_CYCLES_MAX``
     - WC
     - 0x0000
     - largest tick latency since reset or the last write
   * - 0x040
     - ``CNT_DROPPED``
     - WC
     - 0x0000
     - input frames dropped: no free buffer, core not ready (from the start of the memory test to the end of the
       clear after a reset or the test), or a start during the zero fill of a short frame
   * - 0x041
     - ``CNT_SHORT``
     - WC
     - 0x0000
     - input frames shorter than 16 words
   * - 0x042
     - ``CNT_LONG``
     - WC
     - 0x0000
     - input frames longer than 16 words
   * - 0x043
     - ``CNT_STALE``
     - WC
     - 0x0000
     - output frames that repeated a result
   * - 0x044
     - ``CNT_TICKS``
     - WC
     - 0x0000
     - ticks completed. The tick of a short frame is counted: it runs on the zero-filled words and ends like any
       other, although its result is not published. A tick abandoned by a soft reset is not counted
   * - 0x050
     - ``MBIST_CONTROL``
     - WO
     - 0x0000
     - bit 0 ``START``: writing 1 requests the memory test
   * - 0x051
     - ``MBIST_RESULT``
     - RO
     - 0x0000
     - bit i: macro i failed the last test (0 lane 0 A, 1 lane 0 B, 2 lane 1 A, 3 lane 1 B, 4 FFT bank 0, 5 FFT bank 1,
       6 capture buffer 0, 7 capture buffer 1, 8 power buffer 0, 9 power buffer 1, 10 track table). Cleared by an
       accepted start. The built chip has one lane and 9 macros, so bits 2 and 3 stay 0
   * - 0x060
     - ``SEED_K0_HI``
     - RW
     - 0x0000
     - bits 7:0: bits 23:16 of the seed value (k0 = -cos(w0), Q1.23)
   * - 0x061
     - ``SEED_K0_LO``
     - RW
     - 0x0000
     - bits 15:0 of the seed value
   * - 0x062
     - ``SEED_CMD``
     - WO
     - 0x0000
     - bits 3:0 axis, bits 6:4 section, bit 8 ``RETIRE`` (else seed). The write issues the command with the current
       ``SEED_K0_HI`` and ``SEED_K0_LO``
   * - 0x800 + 128 axis + bin
     - ``POWER``
     - RO
     - memory
     - averaged power of ``bin`` (0 to 127) of ``axis``, from the power buffers
   * - 0x1000 + 4 (8 axis + track) + w
     - ``TRACK``
     - RO
     - memory
     - w = 0, 1, 2: bits 15:0, 31:16 and 47:32 of the track word; w = 3 reads as 0

The counters saturate at 0xFFFF.

Requests that meet
~~~~~~~~~~~~~~~~~~

Every SPI request is executed whole before the next is taken, so two SPI accesses never meet. The table gives the outcome
wherever an SPI access meets the hardware on one register or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - A write to ``AXIS_ENABLE``, ``ADAPT_ENABLE`` or ``AXIS_CFG`` while a tick runs
     - The tick finishes with the settings it started with. The new value takes effect at the tick boundary after it.
       With no tick running it takes effect within a few cycles
   * - A write to one of those registers in the cycle of a tick boundary
     - The update of that boundary takes the value before the write. The written value is taken at the next boundary,
       or within a few cycles if no tick runs after it
   * - A read of a lane setting after a write
     - Returns the written value, also before it takes effect
   * - A read of ``POWER`` or ``TRACK`` while the spectral or track unit works
     - The read takes the macro port for one cycle and the unit waits one cycle. The read returns within the bound of
       the control chapter, with ready 1
   * - A read of ``POWER`` or ``TRACK`` whose data is not back by edge 22 of its frame
     - The frame returns ready 0 and data 0, ``SPI_READ_LATE`` is raised, and the read completes in the core without
       effect
   * - A write to ``CNT_*`` or ``TICK_CYCLES_MAX`` in the cycle of an event
     - The register is cleared and the event of that cycle is counted (the counter reads 1, the maximum reads that
       tick's latency)
   * - A write of 1 to a bit of ``IRQ_STATUS`` in the cycle of its event
     - The bit stays set
   * - ``MBIST_CONTROL.START`` while an axis is enabled in effect, a unit is busy or a clear runs
     - The test does not start, ``STATUS.MBIST_REFUSED`` is set and ``MBIST_RESULT`` keeps its value
   * - A write to ``CONTROL``, ``AXIS_ENABLE``, ``ADAPT_ENABLE``, ``SEED_CMD`` or ``MBIST_CONTROL`` while the test runs
     - Ignored
   * - A read of ``POWER`` or ``TRACK`` while the test runs
     - Returns ready 0 and data 0 without a macro access; ``SPI_READ_LATE`` is not raised. A ``TRACK`` read with w = 3
       returns ready 1 and data 0
   * - Frames on the input link while the test runs
     - Dropped and counted in ``CNT_DROPPED``, like the frames that arrive during the clear after the test: the core
       reports not ready from the start of the test to the end of that clear (the link chapter, Where requests meet)
   * - A write to ``SEED_CMD`` while the previous command is still pending in the track unit
     - Ignored
   * - A write to ``CONTROL`` with ``CORE_RESET`` or ``LINK_RESET``
     - The reset pulse starts in the cycle after the write. The bits written to ``SPEC_RUN`` and ``TRACK_SEED_EN`` are
       stored at the same time

Registers with one lane and two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map is the same at both levels: every address, field, access type and reset value above, since the
register file has no lane parameter (RTL). No register gives the lane count; ``ID`` reads 0xA51C at both. The lane
count shows in ``TICK_CYCLES_LAST`` after one tick with ``AXIS_ENABLE`` = 0xFFFF: 134 or 135 with one lane, 70 or 71
with two. The bench tells the levels apart this way (the verification chapter, Running the testbench). The registers
whose values or timing differ:

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Register
     - One lane
     - Two lanes
     - Source and check
   * - ``STATUS`` bit 6 ``LANES_BUSY``
     - the one lane is busy
     - either lane is busy
     - RTL; the length of the busy time is not checked (One lane and two lanes)
   * - ``AXIS_ENABLE``, ``ADAPT_ENABLE``, ``AXIS_CFG[i]``
     - bit i or index i is axis i, in slot i of the one lane; 1 to 8 bits set in ``AXIS_ENABLE`` select the
       compact order
     - bit i or index i is axis i, in slot i mod 8 of lane i div 8; the number of set bits does not change the
       issue order
     - RTL; the effect on ``TICK_CYCLES_LAST`` is in One lane and two lanes
   * - ``TICK_CYCLES_LAST``, ``TICK_CYCLES_MAX``
     - 134 or 135 (full order), 67 + n (compact order); limit 136
     - 70 or 71 with an axis of 8 to 15 enabled, 51 or 52 with axes of 0 to 7 only; limit 72
     - as in One lane and two lanes; both saturate at 1023 at both levels
   * - ``MBIST_RESULT``
     - bits 2 and 3 stay 0 (lane 1 absent, 9 macros)
     - bits 2 and 3 report lane 1 context A and B (11 macros)
     - RTL and the control chapter, Memory test; reset 0x0000 at both. ``test=mbist`` reads 0 at both levels
       (bench-2l-1); a set bit 2 or 3 is not checked by a test
   * - ``SEED_CMD``
     - bits 3:0 axis x go to slot x
     - bits 3:0 axis x go to lane x div 8, slot x mod 8 (the track chapter, Lane requests)
     - the field is the same; the request waits up to the lane's burst (One lane and two lanes); RTL, not checked
   * - ``CNT_DROPPED``
     - frames dropped during the memory test (23,116 cycles) and under overrun
     - during the memory test (28,253 cycles) and under overrun, with shorter ticks
     - RTL; the count for the same traffic differs and is not compared between levels

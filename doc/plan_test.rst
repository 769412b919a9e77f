Production test: scan patterns and fault coverage
-------------------------------------------------

The chip is tested in production by full scan with four chains (Back end: Scan chains) and by the memory test
(Control: SPI, registers, memory test and wrappers: Memory test). This chapter sets out the scan test: the tester
protocol, the model of the chip that the pattern generator uses, the fault model, the classes that every fault ends
in and the coverage target. The pattern generator and fault simulator are the project's own (``tools/atpg``); the
checks of its patterns are independent of it and run the final netlist in the gate-level simulators.

Scope
~~~~~

- Single stuck-at faults, stuck-at-0 and stuck-at-1, at every pin of every standard cell of the final netlist (the
  netlist that sign-off and LVS read) and at every chip port. Pads and SRAM macros are not standard cells: their pins
  carry no faults; a pad passes its signal between the port and the core, and the faults of the port stand for it.
- No transition or path-delay faults: the test clock period of 40 ns is 4.7 times the functional period of 8.51 ns, so
  no at-speed pattern is generated.
- The SRAM macros are tested by the memory test, not by scan.

Tester protocol
~~~~~~~~~~~~~~~

``test_mode`` is 1 for the whole test. ``scan_en`` selects shift (1) or capture (0). The core tree takes ``clk``
straight from its pad; the link and SPI trees take it through the test clock multiplexers, whose other inputs,
``link_clk`` and ``spi_sclk``, are held low. The change of ``scan_en`` between shift and capture is not timed by the
constraints, which hold it constant in each mode: the cycle without a pulse on each side of a capture gives its tree
72 ns from the change to the next rising edge. ``make scan-en-arrival`` times it on a routed layout as a tester input:
on release 2.2's layouts it reaches its last pin 9.1 ns (one lane) and 12.4 ns (two lanes) after the change (design
review TR-8).

Timing, the constraints of the shift and capture modes: a tester cycle is 40 ns. Every input changes at 0 ns of the
cycle, 8 ns after the previous rising edge of ``clk``, and every output is strobed at 24 ns, 8 ns before the rising
edge, which comes at 32 ns; ``clk`` falls at 12 ns of the next cycle, so its high and low times are 20 ns each. A
cycle's inputs are therefore captured by the same cycle's rising edge, and its strobe reads the state left by the
previous edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Procedure
     - Cycles
   * - test setup
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 0 with ``clk`` low for two cycles, then ``rst_n`` 1 for one cycle;
       the other inputs at their shift values
   * - shift values
     - ``rst_n`` 1, ``spi_csn`` 1, every other functional input 0, ``link_clk`` and ``spi_sclk`` 0
   * - load and unload
     - one cycle with ``scan_en`` 1 and ``clk`` low, then as many shift cycles as the longest chain has flops, each
       with a ``clk`` pulse, a new bit at each ``scan_in`` and a strobe at each ``scan_out``. A shorter chain takes
       zeros first, which leave it before the load ends, and its strobes after its own length are not compared. The
       unload of one pattern is the load of the next
   * - clock capture
     - one cycle with ``scan_en`` 0 and ``clk`` low, in which the pattern's input values are applied, then one
       cycle with the same inputs, the outputs strobed and one ``clk`` pulse
   * - reset capture
     - one cycle with ``scan_en`` 0 and ``clk`` low, one cycle with ``rst_n`` 0, one with ``rst_n`` 1, ``clk`` low in
       all three; no output is strobed
   * - chain test
     - two loads without a capture between them: the first load's values are compared during the second load

The pattern set begins with the chain test, then the capture patterns. The generator writes them as a STIL view
(IEEE 1450) with the signals, the timing above, the four chains with their lengths and orders, the procedures and the
patterns (``make atpg``).

What the generator models
~~~~~~~~~~~~~~~~~~~~~~~~~

The generator reads the final netlist and takes each cell's function from the kit's Liberty, read in place. It builds
one frame of the chip in the test mode: the scan flops' states and the chip's inputs go in, the flops' next states and
the strobed outputs come out. Every value is 0, 1 or unknown (X).

- Scan flops (``sg13g2_sdfrbpq``): the next state is 0 while ``RESET_B`` is low; otherwise, if a rising edge
  reaches ``CLK``, the scan input ``SCD`` when ``SCE`` is 1 and ``D`` when it is 0; otherwise the state is kept. A
  fault at ``Q`` changes what the flop drives, not what it holds.
- Clock network: the cells from the ``clk`` port to every clock pin: buffers, inverters, the test clock multiplexers
  and the clock gates. A value in the clock network says whether the pulse of the cycle arrives, so an inverter passes
  the pulse like a buffer; the generator follows each path's polarity and stops with an error if a flop or a clock
  gate would see an odd number of inverters (the falling edge). A multiplexer passes the input that its select picks;
  with ``test_mode`` at 1 that is ``clk``. A clock gate (``sg13g2_slgcp_1``) passes the
  pulse when ``GATE`` or ``SCE`` is 1; its latch is open while ``clk`` is low, so at the rising edge it holds the
  enable computed from the state before the edge. ``SCE`` is ``scan_en``: in shift every gate is open, in capture
  every gate follows its enable. This covers the root gates, the register-level gates, the gate of the enable flops,
  the test clock gate and the gate of the synchronizers from the link domain, which runs on ``clk`` and opens unless
  its two flops show the link gate shut. A stuck-at fault on a clock net, at either value, stops the pulse below it.
  A clock net that reaches a logic input stops the generator with an error, since the frame would not describe it.
  Below a stuck clock net a lockup latch is taken as shut (unknown), although at one of the two stuck levels it
  stays open; that makes the model pessimistic for those faults, never optimistic, and the flops of the same net
  carry the fault's effect.
- Lockup latches (``sg13g2_dllrq_1``, enable ``GATE_N`` active low on the launching tree's clock, ``RESET_B`` on a
  tie-high cell): open while that clock is low, so at the rising edge they pass the value their scan flop held before
  the edge. In the zero-delay frame an always-open latch behaves as the working one; a latch that never opens keeps an
  unknown value; a cleared latch gives 0.
- Resets: of the scan flops' ``RESET_B`` pins, those of the registers with a reset (1,639 on one lane, 1,704 on two)
  follow ``rst_n`` in test mode through the test-mode multiplexers; the others (4,950 and 5,705) and the lockup
  latches' sit on tie-high cells, so their stuck-at-1 faults are tied. The tester holds ``rst_n`` high in shift and in
  the clock capture, and pulses it low in the reset capture, with ``clk`` low, so that the reset pins that follow
  ``rst_n`` and their network are tested at both values. A reset capture strobes no output, since the state changes
  within the cycle. Both kinds of capture are in the search: a fault is proven untestable only if neither finds a
  test.
- A clear that follows a flop: the frame takes every clear from the state before the edge. In the fault-free test mode
  every clear is a function of ``rst_n`` alone, which the generator checks by evaluating each clear's deciding gate on
  every assignment of its cone's inputs. A fault in that cone can make a clear follow a flop (for example a stuck input
  of the gate that passes ``rst_n`` in test mode and the soft reset flop in operation); the chip then clears within
  the cycle, after the edge, where the frame clears one edge later. Each fault of the cones is evaluated in the same
  way, and those that make a clear depend on a flop's state or on an unknown are not decided.
- SRAM macros: black boxes. Their outputs are X in every frame: in test mode the wrappers hold every macro enable low,
  so the outputs keep the data of the last functional read, which the tester does not know. Faults whose only path to
  an observation point is into a macro, or that can only be set through a macro output, are counted as the memory
  shadow. In release 2.1 the read data registers behind the macros captured X when their read flag was loaded as 1,
  and such bits were not compared; from release 2.2 they take the macro's input pins when the pattern loads the
  wrapper's memory test flag as 1 (Release 2.2), and otherwise hold, so no capture loads a macro's output.
- Synchronizers are scan flops like any other; in one capture cycle a synchronizer stage takes its input like any
  flop, so the frame needs no special case for them.
- Tie cells: their outputs are constants; ``test_mode`` is a constant 1 and the scan outputs' hold gates pass the
  chains' ends. Antenna diodes (``sg13g2_antennanp``) are standard cells with one pin and no function: their pin
  faults are in the list and end as untestable.

The shift mode is modelled by the same frame with ``scan_en`` at 1, cycle after cycle. The generator first finds the
values that the shift mode holds whatever the flops hold (``test_mode``, ``scan_en``, ``rst_n``, ``clk`` and the other
inputs at their shift values, and the gates they decide) and the shift network: every node from which a change can
reach a flop's next state or a scan output in shift. A fault outside it, or one that forces a node to its held value,
or one whose change dies at held nodes whose held value it does not alter, cannot change what the chains shift, from
any state. Every other fault (on the scan path, the scan enable tree, the clock and reset networks, the clock gates and
the lockup latches) is simulated through the test setup and the chain test, 64 faults at a time: first from an unknown
state, then, for those not detected so, once with every flop and latch starting at 0 and once at 1 (a flop whose clock
a fault stops keeps the value it had before the test, which the unknown start cannot compare). A fault counts as
detected by the chain test if the simulation from the unknown start detects it, or both known starts do.

Fault list
~~~~~~~~~~

One stuck-at-0 and one stuck-at-1 at every standard-cell pin and every chip port: the uncollapsed list. The
collapsed list joins faults that are equivalent: two faults on the pins of one combinational cell or clock gate whose
faulty cell functions are equal, and the fault at a driver's output with the fault at the input of its only load. Only
equivalence is used, never dominance. Coverage is counted on the uncollapsed list, each fault taking the class of its
equivalence class.

Classes
~~~~~~~

Every fault ends in exactly one class.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Class
     - Meaning
   * - detected, chain test
     - the chain test's simulation with the fault gives a compared ``scan_out`` bit opposite to the expected one, from
       the unknown start or from both known starts
   * - detected, capture
     - a capture pattern's simulation with the fault gives a compared bit, at a flop or an output, opposite to the
       expected one, and the fault does not change what the chains shift
   * - untestable
     - proven by a search that completed: no capture frame, clock or reset, detects the fault, and the fault cannot
       change what the chains shift, from any state (see above). Split into
       tied (the site holds the stuck value in every frame of the test mode) and blocked or redundant (no path can
       carry the fault's effect with ``test_mode`` at 1)
   * - memory shadow
     - the search completed without a test with the macros as black boxes, and finds one when the macros' outputs are
       free inputs and their inputs observed: the fault can only be set or seen through a macro; and no final pattern
       detects it in the last fault simulation
   * - not decided
     - the search gave up at its limit or could not follow an unknown faulty value, and no final pattern detects the
       fault in the last fault simulation; or the fault changes what the chains shift and the chain test does not
       detect it; or the fault can make a clear follow a flop. Counted as not detected, never as untestable

Fault coverage is detected over all faults; test coverage is detected over all faults less those proven untestable.
The memory shadow and not decided classes count as not detected in both.

Target: test coverage of at least 98% at each level. Where a class holds a chip below it, the results name the class,
its count and the design change that would raise it.

Pattern generator
~~~~~~~~~~~~~~~~~

- The chain test first: every fault that can change what the chains shift is simulated through it (What the generator
  models); the others go on to the capture patterns.
- Random patterns, in blocks of 64 simulated 64 at a time against every undetected fault (one pattern in eight a reset
  capture), until four blocks in a row each detect fewer than 8 faults (at most 256 blocks); then a deterministic
  search (PODEM) for each fault still undetected, with a limit of 100 backtracks and then 1,000 for the faults it gave
  up on, whose test is filled at random and fault-simulated against the rest; a search that ends without a test is
  run again with the macros' outputs free and their inputs observed, for the memory shadow. A block keeps only the
  patterns that detect a fault first, and a simulation from the last pattern to the first drops those that no
  longer do.
- A last fault simulation of every final pattern, in order, against every fault that no step detected and none
  proved untestable. The search stops simulating a fault once it gives up on it, so a pattern made later for another
  fault may detect it. A fault that the search gave up on, or of the memory shadow, that a pattern detects is counted
  as detected by capture, with the first pattern that detects it; the patterns themselves do not change. A fault that
  changes what the chains shift, or that can make a clear follow a flop, is simulated too but stays not decided: the
  frame does not describe that faulty machine (its loads, or its clears, are not the frame's), so a detection in the
  frame does not show one on the chip. The figures give both counts, by the class the faults had before.
- A fixed seed and a fixed thread count: a run repeats byte for byte.
- Outputs: the patterns, every fault with its class and the first pattern that detects it, the figures, and the STIL
  view.

Checks of the patterns
~~~~~~~~~~~~~~~~~~~~~~

The checks are separate from the generator and run the final netlist in the project's gate-level simulators:

- serially: the first patterns and patterns drawn by a fixed seed, from X, with the test setup, the loads and unloads
  through the ports at the tester's timing and every strobe compared with the STIL's expected value;
- by parallel load: every pattern, with the scan flops set, one capture, and the flops and outputs compared bit for
  bit with the generator's expected values;
- by fault injection: faults drawn by a fixed seed from those called detected, each of which must make a compare fail,
  and from those not detected, any of which that makes a compare fail is reported.

Each check is seen to fail once on a bad input: one expected bit flipped, two chains' orders swapped, and a fault
called detected that the simulation does not detect.

From release 2.2 the serial check also counts the patterns that use a macro's test-mode path (a read-data register
clocked in the capture whose unload is expected known) and fails below 16 of those it runs; the parallel check's SRAM
models keep what a pattern writes and count every write and read, any of which fails it, and its runs with the
outputs at 0 and at 1 must agree bit for bit. Their bad inputs add a copy of the netlist with one wrapper's test-mode
select tied to the function mode (its registers then load a macro's unknown output), one with a macro's enables tied
to 1, and the chain test alone against the count of 16.

Results
~~~~~~~

Runs atpg-1 and atpg-2l-1 (``make atpg`` at the release 2.1 commit, on release 1.1's and release 2.0's final
netlists, which that commit rebuilt byte for byte; seed 1). The tables are generated from each run's summary by
``tools/atpg/figures.py``. The generator of these runs had no last fault simulation (Pattern generator): their faults
not decided by the search and of the memory shadow include those that a final pattern detects, which the fault sample
found (two on each chip, the integration notes, Production test program). The last fault simulation, added after
these runs, replaces that weakness; no recorded run has been made with it.

One lane (``avs_chip``):

.. include:: atpg_figures.rst

Two lanes (``avs_chip_2l``):

.. include:: atpg_figures_2l.rst

Neither chip reaches the target of 98% test coverage: 97.28% on one lane and 97.34% on two. The class that holds
them below it is the memory shadow, 6,659 and 7,241 faults (2.17% and 2.02% of all faults). On one lane (two lanes)
they are: buffers, inverters and delay cells on the address, data and enable nets into the SRAM macros, mostly the
hold-fix delay cells, 4,016 (3,784); the tie cells at macro pins, 1,013 (1,341); the read-data registers' ``D`` pins,
which the macros' outputs drive, 864 (1,120), and their ``SCE`` pins stuck at 1, whose scan input would replace an
unknown, 432 (560); the clock gates of those registers, 240 (312); other logic, 94 (124). Counted as detected, they
would put the test coverage at 99.53% and 99.42%. The design change that would raise it is a test-mode path in each
SRAM wrapper: in test mode the read-data registers take a compacted copy of the macro's address, data and enables in
place of the macro's outputs, so that the input side is observed and the registers' inputs are set by the patterns.
The memory test covers the macros themselves; no run has simulated it against these faults.

The faults not decided are, on one lane (two lanes): 602 (984) that the search left at its limit of 1,000 backtracks
or whose faulty value stayed unknown, mostly in the enable logic of the clock control and the lane; 695 (962) that
change what the chains shift without the chain test detecting it, mostly the scan enable stuck at 0 of read-data
registers, which then load a macro's unknown output; and 106 (79) that can make a clear follow a flop (the reset
cones of ``rst_ctrl``). The untestable faults are mostly tied: the stuck-at-1 of the 4,950 (5,705) ``RESET_B`` pins
on tie-high cells, the tie cells, and the nets that ``test_mode`` holds, such as the deselected inputs of the test
clock multiplexers; 982 (1,093) are redundant or blocked, 40 (34) of them on antenna diodes.

The chain test detects 77,899 (87,069) faults: those on the scan path, the scan enable tree, the clock network and the
reset pins. Of the collapsed ones, 16,547 (18,923) are detected only from both known starts, mostly stuck clock
nets, whose flops keep their value from before the test.

Weaknesses found by the checks, by reasoning or in review, and left as they are in this release:

- A fault detected by the chain test from both known starts only (every flop and latch at 0, then at 1) is not
  proven for a start that mixes the two. For a stuck clock net, the compared bits follow the held value of one flop
  per chain, which makes the two starts enough; for other faults in that group no such argument was made.
- The rule on clears is conservative: any fault that can make a clear follow a flop is not decided, and the fault
  sample found one such fault (two lanes) that the chain test detects from X.
- A lockup latch below a stuck clock net is modelled shut, and the macros' outputs unknown: both can only keep a fault
  from being detected. A few faults of the memory shadow are detected with particular macro contents (the SRAM outputs
  at all 0 and at all 1 in the parallel check), which no pattern can rely on.
- All simulation is without delays: the shift and capture timing, and the lockup latches' hold, are judged by the
  timing sign-off of the test modes, not by these runs. No STIL reader other than the checks' own has read the view.

Release 2.2: a test-mode path at the SRAM macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory shadow holds both chips below the target (Results). Release 2.2 changes the SRAM wrappers by a functional
ECO on each level's released routed layout (Back end: the functional ECO of release 2.2). Two designs were compared
on release 2.1's fault lists before the RTL was written:

- (a) the macros active in capture: the wrappers hold the enables low only while ``scan_en`` is 1, and the generator
  models a write and a later read over two or more capture pulses, each macro's content unknown until a pattern
  writes it;
- (b) a test-mode path: in test mode each read-data register takes the macro's inputs as they reach its pins (after
  the hold delay cells), address and enables folded into the low bits of the write data, in place of the macro's
  outputs, and loads on every capture.

The count is structural (``tools/atpg/shadow_reach.py`` on the fault lists of runs atpg-1 and atpg-2l-1 and the
ECO's edits): it follows each fault of the memory shadow forward through buffers, inverters and delay cells to the
macro pins it feeds, and calls it reachable where a test can exist, not where one was found. For (a), a fault is
reachable when it feeds a macro input other than the delay settings and the built-in self-test pins (which test mode
keeps off), or sits on a read-data register or its clock gate; an address fault needs two writes and a read. For
(b), when it feeds a pin that the path taps, or sits on a read-data register's ``D`` or ``SCE`` pin or on its clock
gate.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Memory shadow of release 2.1, one lane (two lanes)
     - faults
     - (a) one lane
     - (b) one lane
     - (a) two lanes
     - (b) two lanes
   * - buffers, inverters and delay cells on the nets into the macros
     - 4,016 (3,784)
     - 2,998
     - 2,944
     - 2,720
     - 2,664
   * - tie cells at macro pins
     - 1,013 (1,341)
     - 568
     - 0
     - 764
     - 0
   * - read-data registers' ``D`` pins
     - 864 (1,120)
     - 864
     - 864
     - 1,120
     - 1,120
   * - read-data registers' ``SCE`` pins
     - 432 (560)
     - 432
     - 432
     - 560
     - 560
   * - clock gates of those registers
     - 240 (312)
     - 240
     - 240
     - 312
     - 312
   * - other logic
     - 94 (124)
     - 9
     - 5
     - 11
     - 5
   * - all
     - 6,659 (7,241)
     - 5,111
     - 4,485
     - 5,487
     - 4,661

Of the faults on buffers and delay cells, 764 (one lane) feed address pins, 2,180 write-data pins and 784 the
built-in self-test pins; the tie cells are the bit masks (432), the self-test bit masks (432), port A's unused write
data of the two-port macros (128), the delay settings and the unused enables. (b) moves the faults of the macros'
outputs from the registers' ``D`` pins to the inputs of the new select gates, where they stay in the memory shadow
(864 and 1,120): the net gain of (b) is about 3,620 faults on one lane and 3,540 on two, which would give a test
coverage of about 98.5% and 98.4%, against the 2,123 and 2,300 faults that 98% needs.

- Change to the layouts: (a) one gate for each wrapper's enables (9 and 11), with ``scan_en`` routed to them; (b) the
  cones of the read-data registers, 976 cells on one lane and 1,262 on two as synthesis writes them (a selecting
  AND-OR gate and an inverter for each register bit, exclusive ORs for the folded bits, an OR at each register clock
  gate's enable), and the buffers that repair adds (the ECO's change report).
- Functional paths touched: (a) the enables' path from the self-test flag of each wrapper; (b) the read path of every
  read-data register, the chip's binding path class: the macro's output now passes the select gate and the inverter
  before the register (their slack is in Back end: the functional ECO of release 2.2). No other functional path
  changes in either.
- Generator: (a) needs a sequential generator with a model of each macro over three capture pulses (write, read,
  capture of the read data) and five for an address (two writes and a read), and a pattern whose functional logic
  writes and then reads one address in consecutive cycles; the present generator models one frame, and no count of
  what (a) would reach can be made before such a generator exists. (b) needs no change: with ``test_mode`` at 1 the
  path is plain logic of one frame.

Chosen: (b), with the path taken when ``test_mode`` and the wrapper's memory test flag (``bist_en_q``, a scan flop
that a pattern loads) are both 1. Taken on ``test_mode`` alone, the path failed the chip testbench's test-mode run,
which runs a tick with ``test_mode`` at 1 and expects each notch section to take again the context word that its last
read left in the read-data register (design review TR-23); with the flag at 0, as it is outside the memory test, the
registers behave as in release 2.1. (a) is the smaller change to the layouts and leaves the read path as it is, which the comparison
prefers; (b) is chosen because its reach is decided by the present generator with margin over the target, while
(a)'s rests on a generator that does not exist. The price is a select gate on every read path, whose slack is shown,
and about 1,150 to 1,500 cells in each routed layout. Faults that (b) leaves in the memory shadow: the macros' outputs
at the select gates, the tie cells, the self-test pins and the enables, which test mode holds at 0.

Results of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

Runs atpg-eco1-1 and atpg-eco1-2l-1 (``make atpg`` on each level's ECO'd final netlist, seed 1, with the last fault
simulation; tables generated by ``tools/atpg/figures.py``). The tester program is release 2.1's: one capture pulse
a pattern and the same procedures, so the STIL view gains no procedure; what changes is that a pattern now sets the
wrappers' memory test flags and the read-data registers, and observes the taps.

One lane (``avs_chip``):

.. include:: atpg_figures_eco1.rst

Two lanes (``avs_chip_2l``):

.. include:: atpg_figures_eco1_2l.rst

The one-lane chip meets the target with 98.05% test coverage (95.11% fault coverage). The two-lane chip stays below
it at 97.88% (94.96%), 438 faults short of 98%. The class that holds it there is still the memory shadow, 5,962
faults (4,766 on one lane): the macro-output side of the new select gates (the inputs that carry the macro's output
and its select term, 1,847 and 1,513 faults), the buffers and delay cells on the memory test's pins and on the macro
clocks (1,400 and 1,278, of which 888 on two lanes feed the memory test's pins), the tie cells at macro pins (1,341
and 1,013), other cells of the ECO's cones whose only effect goes through a macro output (1,039 and 694), and the
read-data clock gates' enable and test enable stuck at the value that opens them (208 and 160). The next change is the
one that review case TR-12 names: folding the memory test's address and data flops into the test word would reach the
888 faults on the two-lane chip's memory test pins, twice the shortfall (a structural count by
``tools/atpg/shadow_reach.py``, not a run). The faults not decided are 1,627 on two lanes and 1,173 on one, by reason
in the tables; the last fault simulation counted 355 and 295 of the search's faults as detected.

Results of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

Runs atpg-eco2-1 and atpg-eco2-2l-1 (``make atpg`` on each level's final netlist of release 2.3's functional ECO,
seed 1, with the last fault simulation; tables generated by ``tools/atpg/figures.py``). The ECO (Back end: the
functional ECO of release 2.3) adds 56 cells on one lane and 62 on two and no flip-flop or clock gate: the chains,
their shift cycles and the tester program are release 2.2's, and the patterns were generated again on the new
netlists.

One lane (``avs_chip``):

.. include:: atpg_figures_eco2.rst

Two lanes (``avs_chip_2l``):

.. include:: atpg_figures_eco2_2l.rst

Against release 2.2 (runs atpg-eco1-1 and atpg-eco1-2l-1), uncollapsed:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - one lane, release 2.2
     - one lane, release 2.3
     - two lanes, release 2.2
     - two lanes, release 2.3
   * - faults
     - 313,622
     - 313,856
     - 368,542
     - 368,824
   * - detected (chain test and capture)
     - 298,297
     - 298,479
     - 349,966
     - 350,299
   * - untestable (tied, blocked or redundant)
     - 9,386
     - 9,392
     - 10,987
     - 10,993
   * - memory shadow
     - 4,766
     - 4,766
     - 5,962
     - 5,978
   * - not decided
     - 1,173
     - 1,219
     - 1,627
     - 1,554
   * - test coverage
     - 98.05%
     - 98.034%
     - 97.88%
     - 97.895%
   * - patterns
     - 3,127
     - 3,166
     - 3,321
     - 3,349
   * - tester time at 25 MHz
     - 206.6 ms
     - 209.1 ms
     - 246.6 ms
     - 248.7 ms

The one-lane chip still meets the target, with 98.034% test coverage (95.101% fault coverage): 104 detected faults
more than 98% needs. The two-lane chip stays below it at 97.895% (94.977%), 376 faults short of 98%, counted as
release 2.2's 438 were: the faults that would have to move to a detected class for the detected faults to reach 98%
of the faults less the untestable ones, rounded up. The class that holds it there is still the memory shadow, 5,978
faults (5,962 in release 2.2; 4,766 on one lane in both releases). The faults not decided are 1,219 on one lane and
1,554 on two, by reason in the tables: those of the shift (447 and 569) and of the clears (106 and 79) are as many as
in release 2.2, those of the search 666 and 906 (620 and 979 in release 2.2); the last fault simulation counted 245
and 383 of the search's faults as detected (295 and 355).

The checks of the patterns ran on the files of both runs and their final netlists, runs atpg-checks-eco2-1 and
atpg-checks-eco2-2l-1: the serial, parallel-load and fault sample checks and the check cases pass at both levels
(figures in the integration notes, Production test program). The two-lane fault sample found one fault not decided
for a change of the shift, the scan enable of a lane register stuck at 0, that the chain test detects from every cell
at 0 and at 1: the rule on the shift is conservative, and left this fault not decided although the chain test
detects it.

Not made again for release 2.3: the sorting of the memory shadow by cell group and the structural count by
``tools/atpg/shadow_reach.py`` of what the next change (review case TR-12) would reach, both of which were made on
release 2.2's fault lists (Results of release 2.2: the 888 faults on the two-lane chip's memory test pins). The fault
lists of the two releases were not compared fault by fault, so the 234 and 282 faults by which the lists grew, and
the 16 by which the two-lane chip's memory shadow grew, are not traced to cells.

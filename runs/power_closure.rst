Power closure: idle and partial-load ratios
============================================

The specification's limits: idle at most 20% of full load in standard cells, partial load at most 45% of full load in
the core with its SRAMs. The target of this work is idle at 19% or less, so that the next layout cannot flip it.
Every figure below is the sign-off command's power check on a window of the bench, run by tools/workload_power.py
(frame averages for full load); runs are named as in the run table.

Starting point: run power-3
---------------------------

Run power-3 is the power check on the layout of record (run backend-9, scripts at commit 7994997).

.. list-table::
   :header-rows: 1

   * - Ratio
     - Limit
     - power-3
   * - idle to full load, standard cells
     - 20%
     - 20.2% (0.617 of 3.053 mW): not met
   * - partial to full load, core with SRAMs
     - 45%
     - 46.5% (1.450 of 3.116 mW): not met

The 20 largest standard-cell instances of the idle window (power/instances.tsv of the idle run of power-3). The
output pads are larger still (the 16 ``olink_data`` pads 0.048 to 0.076 mW each, ``olink_frame`` 0.014 mW, the
``clk`` pad 0.012 mW), but pads are outside the idle ratio.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - mW
   * - clkbuf_root_gates_0
     - sg13g2_buf_4
     - 0.0146
   * - clkbuf_always_on_leaf_0
     - sg13g2_buf_2
     - 0.0106
   * - clkbuf_always_on_wait7285
     - sg13g2_buf_1
     - 0.0098
   * - clkbuf_always_on_leaf_3
     - sg13g2_buf_2
     - 0.0097
   * - clkbuf_always_on_leaf_2
     - sg13g2_buf_2
     - 0.0095
   * - clkbuf_always_on_leaf_1
     - sg13g2_buf_2
     - 0.0090
   * - clkbuf_always_on_leaf_5
     - sg13g2_buf_2
     - 0.0089
   * - clkbuf_always_on_leaf_6
     - sg13g2_buf_2
     - 0.0088
   * - clkbuf_always_on_leaf_4
     - sg13g2_buf_2
     - 0.0088
   * - clkbuf_root_gates_1
     - sg13g2_buf_4
     - 0.0063
   * - clkbuf_always_on_wait7281
     - sg13g2_dlygate4sd3_1
     - 0.0061
   * - clkbuf_always_on_wait7280
     - sg13g2_dlygate4sd3_1
     - 0.0060
   * - clkbuf_always_on_leaf_7
     - sg13g2_buf_2
     - 0.0059
   * - clkbuf_always_on
     - sg13g2_buf_4
     - 0.0054
   * - clkbuf_leaf_1__0847_
     - sg13g2_buf_8
     - 0.0053
   * - u_core.u_rst.cross_run_q$_DFF_PP0_
     - sg13g2_sdfrbpq_1
     - 0.0051
   * - u_core.u_clocks.capture_clk_on$_DFF_PN1_
     - sg13g2_sdfrbpq_1
     - 0.0050
   * - u_core.u_clocks.regs_clk_on$_DFF_PN1_
     - sg13g2_sdfrbpq_1
     - 0.0050
   * - u_core.u_clocks.lane_clk_on[0]$_DFF_PN1_
     - sg13g2_sdfrbpq_1
     - 0.0050
   * - u_core.u_rst.u_clk_release.stage_q[0]$_DFF_PN0_
     - sg13g2_sdfrbpq_1
     - 0.0050

Where idle goes
---------------

Idle (power-3) takes 0.617 mW of standard cells:

- 0.301 mW in 73 registers on free-running clocks: the 57 flops on ``clk`` that no gate stops (0.270 mW) and 16 on
  the free link clock (0.032 mW). None of them changes in idle; each takes about 5 uW on ``clk`` (2.2 uW on
  ``link_clk``) from the internal power of its clock pin alone. The kit's scan flop and its plain flop have the same
  clock-pin energy (about 0.021 pJ a cycle in the typical Liberty), so a cell swap does not help.
- 0.184 mW in the clock trees, of which about 0.12 mW is the free-running part at the ``clk`` pad: the always-on
  group's root buffer (``sg13g2_buf_4``, 5.4 uW) and its delay chain of 2 ``sg13g2_dlygate4sd3_1`` and 4
  ``sg13g2_buf_1`` (27.5 uW), its 8 leaf buffers (``sg13g2_buf_2``, 72 uW), and the two ``sg13g2_buf_4`` that drive
  the 9 root gates (8 gates, 14.6 uW, and the test clock gate alone, 6.3 uW). The free link tree takes about 0.025 mW
  (its four leaves are ``sg13g2_buf_8`` and ``sg13g2_buf_4``).
- 0.024 mW in the 16 root and register-level gates on the free clocks.
- 0.045 mW in the words of the input and output buffers (1,280 flops whose clock pins are gated): their data inputs
  see the link data and the pass-through data at every word of a frame.
- the rest, about 0.06 mW, in the tick sequencer's copy of the frame, the link units and wires.

Output buffer (``u_out_buffer``, 0.070 mW) and link receiver (``u_link_rx``, 0.059 mW): the one pass-through frame
per tick is not what costs. In ``u_out_buffer`` the 6 flops of the three release-toggle synchronizers and the 2 of the
publish acknowledge take 0.031 mW on the free ``clk``; the 768 word flops take 0.026 mW from their data inputs (the
pass-through data reaches the D pins of all 48 words at each of the 16 copy steps of a tick, their clocks are gated),
and the 48 word gates 0.003 mW. In ``u_link_rx`` the 6 flops of the three event-toggle synchronizers and the 3 flops of
the events last taken take 0.045 mW on the free ``clk``, and the 4 flops of the release-count and ready synchronizers
on the free link clock 0.013 mW; the receive logic itself runs only on the gated link clock.

The 57 free-running flops of ``clk``
------------------------------------

.. list-table::
   :header-rows: 1

   * - Unit and registers
     - Flops
     - Idle, power-3 (mW)
     - Must they see every edge?
   * - ``clock_ctrl``: the 8 root-gate enable flops
     - 8
     - 0.040
     - no: each loads its request, which changes a few times a tick; at an edge where no request differs from its
       flop every flop loads the value it holds
   * - ``rst_ctrl``: ``core_run_q``, ``cross_run_q``, ``link_request_q``
     - 3
     - 0.015
     - no: they change only around a soft reset (and at the release of the chip reset)
   * - ``rst_ctrl``: release synchronizer of ``clk``
     - 2
     - 0.010
     - no: after the release they hold 1; a gate opened by their own output would stop them, but it puts a clock
       gate into the reset synchronizer whose structure the sign-off's crossing check recognizes, which was not
       tried; they stay on the free clock here
   * - ``reg_file``: the 5 event delay flops and the late-read flop last taken
     - 6
     - 0.030
     - no: they change only at an event and the edge after it
   * - ``reg_file``: request and late-read synchronizers (toggles from the SPI clock)
     - 4
     - 0.020
     - yes: a first stage samples an asynchronous toggle
   * - ``link_rx``: the 3 event flops last taken
     - 3
     - 0.015
     - no: they change only at the edge that takes an event
   * - ``link_rx``: synchronizers of the 3 event toggles
     - 6
     - 0.030
     - yes, while the link clock runs (see below)
   * - ``link_tx``: stale event flop last taken
     - 1
     - 0.005
     - no, as for the receiver's events
   * - ``link_tx``: synchronizers of the stale toggle and the stale level
     - 4
     - 0.020
     - yes, while the link clock runs
   * - ``out_buffer``: synchronizers of the 3 release toggles and of the publish acknowledge
     - 8
     - 0.031
     - yes, while the link clock runs
   * - ``tick_seq``: synchronizer of the Gray word count (5 bits)
     - 10
     - 0.045
     - yes, while the link clock runs; its latency is part of the measured tick length
   * - ``irq_ctrl``: ``irq``
     - 1
     - 0.005
     - it drives the ``irq`` port (port skew within 0.5 ns, output setup 0.169 ns in the check of backend-9), so it stays
   * - core: ``clearing_q`` (clear-done detector)
     - 1
     - 0.005
     - no, but a gate at the core level would pull the sequencer's logic into the pad cluster of flow/cts.tcl,
       which takes the enable cone of a gate within its unit; left as it is

21 of the 57 change only at rare events and the edge after them. A flop that loads D at every edge behaves exactly as
one that loads D only at the edges after which D differs from its output, so these 21 can share a few gates whose
enable is "some flop of the group would change": the register values are the same at every edge as before, no
latency changes, and the tick length is untouched. The 32 synchronizer flops must sample their asynchronous inputs;
the inputs from the link domain change only while the link clock's gate is open, so they could stop between frames,
but only behind a gate that a synchronized copy of the link gate's enable opens, which changes how every crossing from
the link is sampled. That is not part of this change.

The always-on tree and its delay chain
--------------------------------------

flow/cts.tcl gives the always-on group a tree of its own at the ``clk`` pad and delays its root with a chain of delay
cells and buffers to the mean latency of the gated registers (2.66 ns at the slow corner in backend-9), because of the
sign-off's port skew. The chain cannot go by moving the port registers alone: in the capture mode every register that
``rst_n`` resets is a port register (2,148 of them in the check of backend-9, at most 1.2 ns from the mean), and every
free-running register is among them; without the chain the group stands about 2 ns before the mean at the slow
corner. In the functional mode ``irq`` is a port register (at most 0.5 ns from the mean) whose output setup had
0.169 ns left in the check of backend-9: it cannot be clocked much later, and a register-level gate in the always-on
group puts its registers 0.2 to 0.7 ns after the group (the tree builder balances the branch behind such a gate). A
shorter chain (about 1 ns, for the capture mode's 1.2 ns) would need ``irq`` behind a gated branch of its own with a
latency between 2.0 and 2.85 ns at the slow corner; that is not part of this change. What the gating below does to
the tree is to take 21 pins off the always-on group, so that it needs fewer leaf buffers.

The leaves on ``sg13g2_buf_1`` gave a clock slew of 180 ps against the 150 ps allowed when tried, so they stay on
``sg13g2_buf_2``; most of a leaf's power is the switching of its net (8.3 of 10.6 uW for leaf 0), which a smaller cell
does not change.

Attempt 1: run power-4
----------------------

Failing lines (power-3, runs/power.rst of backend-9)::

   idle to full, standard cells      at most 20%   20.2% (0.617 / 3.053 mW): not met
   partial to full, core with SRAMs  at most 45%   46.5% (1.450 / 3.116 mW): not met

Diagnosis: about half of idle is the registers and the tree that run on every edge of the free clocks, and 21 of the
57 free-running flops of ``clk`` change only at rare events (see above).

Fix (RTL; flow/cts.tcl unchanged): the 21 flops sit behind five clock gates of their own (``cg_cell``), each enabled
exactly when some flop of its group would change: ``u_enable_gate`` (the 8 root-gate enable flops of ``clock_ctrl``),
``u_run_gate`` (the 3 reset level flops of ``rst_ctrl``), ``u_event_gate`` (the 5 event delay flops and the late-read
flop of ``reg_file``), ``u_seen_gate`` (the 3 event flops of ``link_rx``) and ``u_stale_seen_gate`` (the stale event
flop of ``link_tx``). Register values are the same at every edge as before, so no latency or count changes; the bench
figure tick_cycles stays 135.

Layout: ``make final THREADS=4`` at commit 44591e6 (the RTL change; the flow scripts are those of 7994997), started
from a copy of the build of backend-9; every stage from synthesis on was redone. Power runs:
``tools/workload_power.py --out build/power_runs --jobs 2`` (script of commit 9af62c6); runs/power.rst was then written
from the same runs with ``--reuse --run power-4``. ``make power-reports POWER_RUN=power-4`` at commit 9ff0b2b ran all
six windows again into another folder and gave the same figures to the last digit. flow/cts.tcl now finds 45 always-on pins (61 before) and gives them
6 leaf buffers (8 before); its delay chain has 1 ``sg13g2_dlygate4sd3_1`` and 9 ``sg13g2_buf_1`` (2 and 4 before) for
the same target latency.

Other checks of the layout and RTL: ``--only crossings,structure`` (build/so_cross1) and ``--only rtl``
(build/so_rtl1) pass.

Checks of the layout, ``signoff run signoff/avs_chip.toml --only clocks,slack,electrical`` (build/so_check1): all
pass. Worst setup slack +0.389 ns (``irq`` output, func, slow corner; +0.169 ns in backend-9), worst hold +0.089 ns
(func, fast), clock slew 105.9 ps (at most 150), port skew 0.152 ns in the functional mode (``irq`` at 2.33 ns,
mean 2.481 ns, at most 0.5) and 0.700 ns in the capture mode (``late_seen_q`` behind the event gate at 3.185 ns,
mean 2.485 ns, at most 1.2).

Bench (``signoff run signoff/avs_chip.toml --only bench,coverage,mutants``, build/so_bench): bench 14 of 14 items
and coverage 12 of 12 items pass; mutants fail, 25 of 30 caught in the draw over all modules (at least 26; 18 of 20 in
control logic, which passes). See "Mutants" below.

.. list-table::
   :header-rows: 1

   * - Figure (power check, idle window unless named)
     - power-3 (backend-9)
     - power-4 (attempt 1)
   * - idle to full load, standard cells
     - 20.2% (0.617 / 3.053 mW)
     - 17.0% (0.494 / 2.904 mW)
   * - partial to full load, core with SRAMs
     - 46.5% (1.450 / 3.116 mW)
     - 44.2% (1.312 / 2.968 mW)
   * - registers on free-running clocks
     - 0.301 mW (73 flops)
     - 0.197 mW (52 flops)
   * - gates on free-running clocks (root, register-level and the new gates)
     - 0.024 mW (16)
     - 0.032 mW (21)
   * - free-running part of the ``clk`` tree (always-on group and root-gate buffers)
     - 0.125 mW
     - 0.110 mW
   * - all clock trees
     - 0.184 mW
     - 0.156 mW
   * - idle standard cells per tick
     - 6.2 nJ
     - 4.9 nJ

Both ratios are met by the power check's own figures on this layout, idle with 2 points to the 19% target and 3
points to the limit, partial load with 0.8 points to its limit. The full load fell by 0.149 mW, the idle by 0.123
mW; the gated flops alone took 0.105 mW on every load. No second attempt was made: the target is met, and each
further RTL change brings the risks of a new draw of mutants and a new layout.

Partial load and the SRAM pricing
---------------------------------

After this change the check's own partial figure (44.2%) meets the 45%, so the project's estimate does not have to
stand in. The pricing fault stays and is shown by two windows of the same full-load run (power-4, runs/power.rst):
the peak-current window (``peak_window_start_ns`` to ``peak_window_end_ns``, 1,166 ns, the lane burst of one tick)
and the 10 us tick just before that tick (``tick_window_start_ns`` to ``tick_window_end_ns``), which holds the lane
burst of the frame before, the same work. Both hold 512 accesses of the two lane context macros, counted from the duty
of their memory enables in the activity that the check used:

.. list-table::
   :header-rows: 1

   * - Window
     - Length (ns)
     - Lane macro accesses
     - Energy, power check (nJ)
     - Energy per access (pJ)
   * - peak
     - 1,166
     - 512
     - 14.57
     - 28.4
   * - tick
     - 10,000
     - 512
     - 0.60
     - 1.2
   * - full_ticks (7 ticks)
     - 70,000
     - 3,584
     - 4.15
     - 1.2

The same accesses give 24 times the energy in the short window. Priced at the peak window's 28.6 pJ per access (the
project's estimate, tools/workload_power.py), partial load is 37.9% of full load (1.666 of 4.398 mW).

Mutants
-------

``signoff run signoff/avs_chip.toml --only bench,coverage,mutants`` on commit 44591e6 (build/so_bench) and again
``--only mutants`` alone (build/so_mut2) give the same result: the draw over all modules catches 25 of 30 (at least 26
needed), the draw over control logic 18 of 20 (passes). The same command on the RTL of commit 7994997, run here for the
comparison, catches 27 of 30 and passes. The draws differ in three mutants:

.. list-table::
   :header-rows: 1

   * - Mutant
     - RTL of 7994997
     - RTL of 44591e6
   * - 19: ``rtl/in_buffer.sv:50: 'wr_word == 4'd0' stuck at 1, in the logic of u_core.u_in_buffer.error_flag``
     - proved equivalent by the check and redrawn (30: caught)
     - survived: the check's proof of it ends without a result
   * - 24 before: ``rtl/clock_ctrl.sv:52: u_core.u_clocks.regs_clk_on inverted``
     - caught
     - not drawn (the line changed)
   * - 28 now: ``rtl/clock_ctrl.sv:80: u_core.u_clocks.spec_clk_on is never reset``
     - not drawn
     - survived

Neither survivor can be caught by any input, by reasoning: after the first word of a frame written with an error (a
short end), every later word of that buffer is a zero-fill word with the error set, up to word 15, so an error flag
that follows the last word (mutant 19) equals one that is set and kept; and the spectral enable flop without its reset (mutant
28) loads its request at the first edge while the chip reset is low, because the enable gate is open then (the output
buffer's enable flop resets to 1 while its request is 0); that request is 1 during the reset (the clear after reset
is pending), so the flop holds the value that its reset would give before the reset ends. The other three survivors (3: the scan enable of a word gate stuck at 0; 15: the SPI bit counter's
stop at 63 compared on an inverted bit; 22: the peak divider loading its divisor at every edge) survived before too.
On that RTL the mutants check missed its bar by one. The bench then gained ``test=test_mode``, which catches survivor
3, and the RTL the fix of review case SR-5; on the RTL and bench of commit dafa1a4 (run so_fn-1) the check catches 26
of 30 over all modules and 19 of 20 in control logic and passes. The reasoning for each of the five survivors stands in
the verification chapter (Coverage and mutants). The design was not changed for a mutant.

On the integrated layout: run power-5
-------------------------------------

The register gates were merged with the floorplan's pin lines on tracks, the flow's timing that agrees with sign-off,
and the fix of SR-5 (commit dafa1a4; layout of run backend-12, ``make final`` with the flow's default of six threads).
The power check on its windows (``tools/workload_power.py --run power-5``, the sign-off configuration pointed at that
layout):

.. list-table::
   :header-rows: 1

   * - Ratio
     - Limit
     - power-3 (backend-9)
     - power-4 (attempt 1)
     - power-5 (backend-12)
   * - idle to full load, standard cells
     - 20%
     - 20.2%
     - 17.0%
     - 16.8% (0.488 of 2.905 mW)
   * - partial to full load, core with SRAMs
     - 45%
     - 46.5%
     - 44.2%
     - 44.2% (1.311 of 2.968 mW)

Idle takes 4.88 nJ of standard cells a tick on power-5, against 5.81 nJ at 20% of its full load (5.5 nJ at the 19%
target). With the macros priced by access (the project's estimate), partial load is 37.9% of full. The figures of the
layout of record are in runs/power.rst, which ``make signoff`` regenerates.

Open
----

- The synchronizers from the link domain (28 flops on the free ``clk``, 0.12 mW in idle) could stop between frames
  behind a gate that a synchronized copy of the link gate's enable opens; not done, as it changes how every crossing
  from the link is sampled.
- The delay chain of the always-on tree (29 uW in idle on power-4) could be about halved if ``irq`` had a gated
  branch of its own with its latency between 2.0 and 2.85 ns at the slow corner; not done.
- Partial load has 0.8 points to its limit by the power check's figures. The check's pricing of SRAM macros by
  average pin activity stays (see above); it no longer decides the partial-load ratio.

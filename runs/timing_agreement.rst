Agreement of the flow's timing with sign-off's
==============================================

The ECO stage of run backend-9 read the irq output port at -1.010 ns of setup slack at the slow corner, where the
sign-off command (run signoff-6, on the same layout) found +0.169 ns. An ECO that works on figures that disagree with
sign-off repairs the wrong paths. This record gives the cause, the changes to the flow's scripts, and the flow's and
sign-off's slack on the ten worst port paths and the ten worst register-to-register paths before and after them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Scripts
   * - timing-1
     - the flow's reading of the routed layout of run backend-9 (its ECO database and the SPEF of its last ECO round),
       per end, by ``flow/slack_dump.tcl``; compared with run signoff-6
     - stage scripts of 7994997 (before the changes)
   * - timing-2
     - the same layout, read by the changed scripts with the extraction afresh; compared with run signoff-6
     - 3e994a0
   * - timing-3
     - ``make final THREADS=4``: a new layout from the floorplan on
     - 3e994a0
   * - timing-4
     - ``signoff run signoff/avs_chip.toml --only slack,electrical -j 4`` on the layout of timing-3; then
       ``make timing-agreement`` against it
     - 6cbea6c (stage scripts as 3e994a0)
   * - timing-5
     - ``make final THREADS=4`` again, after gates' inputs were timed one by one
     - 4dc23e5
   * - timing-6
     - ``signoff run ... --only slack,electrical -j 4`` on the layout of timing-5; then ``make timing-agreement``
     - 4dc23e5

The flow's slack is that of the functional mode: setup from the slow scene, hold from the fast scene, one line for
each end and check. Port paths are those that end at an output port or start at an input port (output setup, and
recovery or setup from rst_n and the link inputs); register-to-register paths are setup and hold checks between
cells, macro pins included. The tables are printed by ``flow/timing_agreement.py`` (``--rst``, with ``--before`` for
the before-and-after tables).

The cause
---------

The irq path of timing-1 and of signoff-6, stage by stage, differs in two places:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Flow, timing-1
     - Sign-off, signoff-6
   * - ``clk`` port net: load on the board's driver
     - 1.864 pF
     - 0.244 pF (the clk pad's pin alone)
   * - ``clk (in)``: delay of the board's driver (set_driving_cell sg13g2_buf_8)
     - 1.070 ns
     - 0.152 ns
   * - clock at the irq register
     - 3.649 ns
     - 2.718 ns
   * - ``irq`` pad net: load on the pad
     - 11.62 pF
     - 10.00 pF (the SDC's set_load)
   * - delay of the irq pad (sg13g2_IOPadOut16mA)
     - 4.797 ns
     - 4.533 ns
   * - arrival at irq
     - 9.264 ns
     - 8.085 ns

The output delay of irq is 0 against clk, which the port takes at its edge, so the launch clock's lateness is not
won back: 0.92 ns of the 1.18 ns is the clk pad net, 0.26 ns the irq pad net. Both extra loads came from the router's
own extraction, which gave each of the 53 pad nets about 1.62 pF: the metal of the
pad's and the bond pad's pins (on clk's net 0.38 pF at the port, 0.93 pF at the pad pin and 0.31 pF at the bond
pad). Sign-off
extracts with OpenROAD's extractor, which extracts only nets with routed wires; a pad net has none, so it is timed by
the pins' capacitance alone.

The candidates named for the miss, and what was found:

- The output pad's timing table: the same view in both (the kit's ``sg13g2_io`` Liberty of each corner). The load on
  the pad pin differs (11.62 against 10.00 pF, the pad-net extraction); the load on the core pin is within 0.013 pF.
- set_load and set_output_delay as read: the same in both (10 pF pin load on every output, 0 ns against clk on
  irq, in sign-off's effective SDC and in the flow's SDC). The ``[[timing.port]]`` entry for irq (output 0 to 0 ns)
  matches that delay and plays no part in the timing.
- Extraction rules: the same file (the kit's OpenRCX rules, byte for byte). Extraction corner: sign-off reads the
  nominal extraction with the capacitance 12% higher at the slow corner and 12% lower at the fast one (the C_UNIT of
  its SPEF files: 1.12 PF, 1 PF, 0.88 PF); the flow read one nominal file for every scene.
- Derates: the SDC's 5% early and late on cells and nets in both; no others.
- Virtual clocks and their latency: the SDC has none; irq's output delay is on clk, and neither align_virtual_clocks
  nor set_signoff_aim is used in the flow.
- Propagated clocks: both propagate every clock.

Three more differences came to light on the way, each measured on the same layout against signoff-6:

- Liberty of the cells: the flow read the kit's ``sg13g2_stdcell`` views (revision 0.1.4); sign-off reads the flow
  platform's (revision 0.1.3), whose pin capacitance ranges are narrower and whose arcs are faster. With sign-off's
  own SPEF read into the flow's timer, the kit's views read the ten worst register-to-register paths 0.30 to 0.40 ns
  below sign-off's slack; the platform's views read every one of them within 1 ps, and irq at +0.169 ns.
- Via resistance: the database carried 2 ohms a cut on Via1 to Via4 (0.4 and 0.22 on the top vias), set by the
  platform's wire estimates (set_layer_rc -via); sign-off takes the technology LEF's 20 ohms (22 on Cont, 4 and 2.2
  on the top vias). The router's extraction summed 1.93 Mohm over all nets, sign-off's 8.22 Mohm.
- The router's extraction engine, with the kit's via resistance set, read 2.3% more capacitance in total than
  OpenROAD's (430.1 against 420.3 pF over the same nets); its older engines (set_extraction_version e6c046fa,
  164eeb49, 79f63564) 0.8%. With the pad nets dropped and the corner factors applied, that left the ten worst
  register-to-register paths 96 to 124 ps (main) or 64 to 73 ps (e6c046fa) below sign-off's slack.

These were measured with scratch copies of the stage scripts, which are not committed; the changes below are.

Fourth, found on the layout of timing-3: the router's timer takes the inputs of a gate that carry one signal as
switching together (set_joint_inputs 1, its default), sign-off's as switching one by one. At the squares of the power
unit, whose gates take one bit on both inputs, the flow read hold at the fast corner up to 56 ps below sign-off's,
and 374 ends under 1 ns of slack more than 10 ps below it.

The changes
-----------

- 86c5c57: the flow reads the platform's Liberty of cells and macros where it has one, else the kit's, and the kit's
  Liberty of the pads, as sign-off does (``flow/libraries.tcl``, ``flow/scenes.tcl``).
- 3e994a0: the detailed route and ECO stages extract with OpenROAD's extractor from the layout's DEF, with the LEF's
  via resistances (``flow/extract.tcl``, ``EXTRACTION`` in ``tools/flow.mk``, ``extract_for_scenes`` in
  ``flow/scenes.tcl``); each scene reads the nominal SPEF with its corner's capacitance factor, by
  ``read_spef -corner``. Pad nets are left unextracted, as sign-off leaves them. Each extraction takes about 20 s.
- 6cbea6c and 0a64111: ``flow/slack_dump.tcl`` and ``flow/timing_agreement.py``, run by ``make timing-agreement``
  (limit 50 ps on each listed path), with written cases in ``tests/cases/timing_agreement``
  (``make timing-agreement-cases``).
- 4dc23e5: the flow times a gate's inputs one by one (``set_joint_inputs 0`` in ``flow/libraries.tcl``).

No constraint, sign-off limit or sign-off setting was changed.

The check itself was seen to fail: on timing-1 against signoff-6 it exits 1 (20 listed paths more than 50 ps apart,
irq 1.179 ns), and on the written cases it fails figures apart, a missing end and unreadable inputs.

Before and after, on the layout of run backend-9
------------------------------------------------

Flow before: timing-1. Flow after: timing-2. Sign-off: signoff-6. Differences are flow minus sign-off; a negative one
means the flow reads the path worse than sign-off does.

Setup, slow corner: port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Check
     - Sign-off (ns)
     - Flow before (ns)
     - Before - sign-off (ns)
     - Flow after (ns)
     - After - sign-off (ns)
   * - ``irq``
     - ``u_core.u_irq.irq$_DFF_PN0_/Q``
     - output setup
     - 0.169
     - -1.010
     - -1.179
     - 0.169
     - 0.000
   * - ``u_core.u_track.track_event$_DFF_PN0_/RESET_B``
     - ``rst_n``
     - recovery
     - 0.383
     - -0.466
     - -0.849
     - 0.381
     - -0.002
   * - ``u_core.u_link_rx.event_seen_q[0]$_DFF_PN0_/RESET_B``
     - ``rst_n``
     - recovery
     - 0.458
     - -0.355
     - -0.812
     - 0.455
     - -0.003
   * - ``u_core.u_link_tx.stale_seen_q$_DFF_PN0_/RESET_B``
     - ``rst_n``
     - recovery
     - 0.700
     - -0.131
     - -0.831
     - 0.696
     - -0.004
   * - ``u_core.u_out_buffer.g_release_sync[2].u_sync.stage_q[1]$_DFF_PN0_/RESET_B``
     - ``rst_n``
     - recovery
     - 0.757
     - -0.083
     - -0.840
     - 0.755
     - -0.003
   * - ``u_core.u_track.state_q[1]$_DFFE_PN0P_/RESET_B``
     - ``rst_n``
     - recovery
     - 0.784
     - -0.060
     - -0.844
     - 0.782
     - -0.002
   * - ``u_core.u_track.state_q[2]$_DFFE_PN0P_/RESET_B``
     - ``rst_n``
     - recovery
     - 0.784
     - -0.060
     - -0.844
     - 0.783
     - -0.002
   * - ``u_core.u_track.clear_count_q[2]$_DFFE_PN0P_/RESET_B``
     - ``rst_n``
     - recovery
     - 0.786
     - -0.058
     - -0.844
     - 0.784
     - -0.002
   * - ``u_core.u_track.job_q[1]$_DFFE_PN0P_/RESET_B``
     - ``rst_n``
     - recovery
     - 1.052
     - 0.201
     - -0.851
     - 1.051
     - -0.002
   * - ``u_core.u_peak.peak_valid$_DFFE_PN0P_/RESET_B``
     - ``rst_n``
     - recovery
     - 1.053
     - 0.201
     - -0.852
     - 1.051
     - -0.002

Setup, slow corner: register-to-register paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Check
     - Sign-off (ns)
     - Flow before (ns)
     - Before - sign-off (ns)
     - Flow after (ns)
     - After - sign-off (ns)
   * - ``u_core.u_fft.u_butterfly.product_sum_q[32]$_DFFE_PP_/D``
     - ``u_core.u_fft.w_re_q[1]$_DFFE_PP_/Q``
     - setup
     - 0.942
     - 0.514
     - -0.428
     - 0.941
     - 0.000
   * - ``u_core.u_lane0.s_s5[17]$_DFFE_PP_/D``
     - ``u_core.u_lane0.exponent_s4[2]$_DFFE_PP_/Q``
     - setup
     - 1.085
     - 0.768
     - -0.317
     - 1.084
     - -0.001
   * - ``u_core.u_lane0.s_s5[22]$_DFFE_PP_/D``
     - ``u_core.u_lane0.exponent_s4[2]$_DFFE_PP_/Q``
     - setup
     - 1.093
     - 0.783
     - -0.310
     - 1.092
     - -0.001
   * - ``u_core.u_lane0.s_s5[20]$_DFFE_PP_/D``
     - ``u_core.u_lane0.exponent_s4[2]$_DFFE_PP_/Q``
     - setup
     - 1.114
     - 0.811
     - -0.303
     - 1.113
     - -0.001
   * - ``u_core.u_lane0.s_s5[23]$_DFFE_PP_/D``
     - ``u_core.u_lane0.exponent_s4[2]$_DFFE_PP_/Q``
     - setup
     - 1.128
     - 0.818
     - -0.310
     - 1.127
     - -0.001
   * - ``u_core.u_lane0.s_s5[19]$_DFFE_PP_/D``
     - ``u_core.u_lane0.exponent_s4[2]$_DFFE_PP_/Q``
     - setup
     - 1.129
     - 0.825
     - -0.304
     - 1.128
     - -0.001
   * - ``u_core.u_fft.u_butterfly.product_sum_q[31]$_DFFE_PP_/D``
     - ``u_core.u_fft.w_re_q[1]$_DFFE_PP_/Q``
     - setup
     - 1.156
     - 0.748
     - -0.408
     - 1.156
     - 0.000
   * - ``u_core.u_fft.u_butterfly.product_re_q[31]$_DFFE_PP_/D``
     - ``u_core.u_fft.b_re_q[2]$_DFFE_PP_/Q``
     - setup
     - 1.206
     - 0.819
     - -0.387
     - 1.205
     - -0.001
   * - ``u_core.u_fft.u_butterfly.rotated_re_q[32]$_DFFE_PP_/D``
     - ``u_core.u_fft.u_butterfly.product_im_q[2]$_DFFE_PP_/Q``
     - setup
     - 1.210
     - 0.876
     - -0.334
     - 1.209
     - -0.001
   * - ``u_core.u_fft.u_butterfly.product_re_q[32]$_DFFE_PP_/D``
     - ``u_core.u_fft.b_re_q[2]$_DFFE_PP_/Q``
     - setup
     - 1.211
     - 0.823
     - -0.388
     - 1.210
     - -0.001

Over all ends of the functional mode at the slow corner, the largest difference of timing-1 was 1,497 ps on port
paths and 477 ps on register-to-register paths (428 ps within 1 ns of the worst slack); of timing-2, 19 ps and
144 ps (4 ps and 1 ps within 1 ns of the worst). The worst setup slack was -1.010 ns in timing-1, +0.169 ns in
timing-2 and in signoff-6.

Hold, fast corner: port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Check
     - Sign-off (ns)
     - Flow before (ns)
     - Before - sign-off (ns)
     - Flow after (ns)
     - After - sign-off (ns)
   * - ``u_core.u_lane0.u_ctx_b.cmp_data_read_q$_DFF_P_/SCD``
     - ``scan_in[0]``
     - hold
     - 0.312
     - 0.347
     - +0.034
     - 0.312
     - 0.000
   * - ``u_core.u_tick_seq.g_count_sync[1].u_sync.stage_q[0]$_DFF_PN0_/SCD``
     - ``scan_in[2]``
     - hold
     - 0.498
     - 0.437
     - -0.061
     - 0.499
     - 0.000
   * - ``u_core.u_in_buffer.words[27].q[11]$_DFF_P_/D``
     - ``ilink_data[11]``
     - hold
     - 0.660
     - 0.616
     - -0.045
     - 0.661
     - +0.001
   * - ``u_core.u_in_buffer.words[26].q[11]$_DFF_P_/D``
     - ``ilink_data[11]``
     - hold
     - 0.664
     - 0.619
     - -0.045
     - 0.665
     - +0.001
   * - ``u_core.u_in_buffer.words[26].q[10]$_DFF_P_/D``
     - ``ilink_data[10]``
     - hold
     - 0.666
     - 0.605
     - -0.062
     - 0.667
     - +0.001
   * - ``u_core.u_in_buffer.words[6].q[12]$_DFF_P_/D``
     - ``ilink_data[12]``
     - hold
     - 0.666
     - 0.624
     - -0.042
     - 0.667
     - +0.001
   * - ``u_core.u_in_buffer.words[19].q[12]$_DFF_P_/D``
     - ``ilink_data[12]``
     - hold
     - 0.669
     - 0.628
     - -0.041
     - 0.670
     - +0.001
   * - ``u_core.u_in_buffer.words[13].q[12]$_DFF_P_/D``
     - ``ilink_data[12]``
     - hold
     - 0.670
     - 0.625
     - -0.045
     - 0.671
     - +0.001
   * - ``u_core.u_in_buffer.words[21].q[14]$_DFF_P_/D``
     - ``ilink_data[14]``
     - hold
     - 0.671
     - 0.629
     - -0.043
     - 0.672
     - +0.001
   * - ``u_core.u_in_buffer.words[21].q[12]$_DFF_P_/D``
     - ``ilink_data[12]``
     - hold
     - 0.672
     - 0.626
     - -0.046
     - 0.673
     - +0.001

Hold, fast corner: register-to-register paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Check
     - Sign-off (ns)
     - Flow before (ns)
     - Before - sign-off (ns)
     - Flow after (ns)
     - After - sign-off (ns)
   * - ``u_core.u_capture.u_buf0.u_sram/A_BIST_DIN[1]``
     - ``u_core.u_capture.u_buf0.bist_data_q$_DFF_P_/Q``
     - hold
     - 0.086
     - 0.090
     - +0.005
     - 0.086
     - 0.000
   * - ``u_core.u_capture.u_buf0.u_sram/A_BIST_DIN[2]``
     - ``u_core.u_capture.u_buf0.bist_data_q$_DFF_P_/Q``
     - hold
     - 0.086
     - 0.090
     - +0.005
     - 0.086
     - 0.000
   * - ``u_core.u_capture.u_buf0.u_sram/A_BIST_DIN[3]``
     - ``u_core.u_capture.u_buf0.bist_data_q$_DFF_P_/Q``
     - hold
     - 0.086
     - 0.090
     - +0.005
     - 0.086
     - 0.000
   * - ``u_core.u_capture.u_buf0.u_sram/A_BIST_DIN[4]``
     - ``u_core.u_capture.u_buf0.bist_data_q$_DFF_P_/Q``
     - hold
     - 0.086
     - 0.090
     - +0.004
     - 0.086
     - 0.000
   * - ``u_core.u_capture.u_buf0.u_sram/A_ADDR[1]``
     - ``u_core.u_capture.mem_addr[0][1]$_DFFE_PP_/Q``
     - hold
     - 0.091
     - 0.088
     - -0.003
     - 0.091
     - 0.000
   * - ``u_core.u_capture.u_buf0.u_sram/A_ADDR[4]``
     - ``u_core.u_capture.mem_addr[0][4]$_DFFE_PP_/Q``
     - hold
     - 0.093
     - 0.092
     - -0.001
     - 0.093
     - 0.000
   * - ``u_core.u_track.u_table.u_sram/A_ADDR[0]``
     - ``u_core.u_track.mem_addr_q[0]$_DFFE_PN0P_/Q``
     - hold
     - 0.094
     - 0.092
     - -0.001
     - 0.094
     - 0.000
   * - ``u_core.u_capture.u_buf0.u_sram/A_ADDR[0]``
     - ``u_core.u_capture.mem_addr[0][0]$_DFFE_PP_/Q``
     - hold
     - 0.094
     - 0.091
     - -0.003
     - 0.094
     - 0.000
   * - ``u_core.u_capture.u_buf0.u_sram/A_ADDR[6]``
     - ``u_core.u_capture.mem_addr[0][6]$_DFFE_PP_/Q``
     - hold
     - 0.095
     - 0.089
     - -0.006
     - 0.095
     - 0.000
   * - ``u_core.u_fft.u_bank1.u_sram/B_DIN[1]``
     - ``u_core.u_fft.bank_wdata[1][1]$_DFFE_PP_/Q``
     - hold
     - 0.096
     - 0.100
     - +0.003
     - 0.096
     - 0.000

At the fast corner, the largest hold difference over all ends was 458 ps on port paths (65 ps within 1 ns of the
worst) and 119 ps between registers in timing-1; 12 ps and 58 ps in timing-2. The 58 ps are at the power unit's
squares, the ends that set_joint_inputs 0 (4dc23e5) brought within 4 ps of sign-off on the layout of timing-3; on
this layout that was not measured. The worst hold slack was 0.088 ns in timing-1, 0.086 ns in timing-2 and in signoff-6.

The rebuilt layout
------------------

Timing-5 is ``make final THREADS=4`` at 4dc23e5 (10 minutes), from the floorplan on, since the Liberty views changed;
synthesis was not redone. Its ECO stage read setup at +0.233 ns (slow, functional mode) and hold at +0.087 ns (fast)
after its last round; its first round raised the fast corner's hold from +0.054 ns, and it stopped after the
second, which moved no worst slack.

Sign-off's slack and electrical checks on it (timing-6): both pass. Setup slack +0.2335 ns (functional mode, slow
corner, at irq), hold slack +0.0871 ns (functional mode, fast corner, at an SRAM data input); the shift and capture
modes have +17.28 ns of setup and +0.1007 ns of hold at their worst corners. The electrical check passes 28 of 28
items, the board's load at the 23 output pads held to their tables' range as the sign-off configuration lists them.

Flow: timing-5. Sign-off: timing-6.

Setup, slow corner: port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Check
     - Sign-off (ns)
     - Flow (ns)
     - Flow - sign-off (ns)
   * - ``irq``
     - ``u_core.u_irq.irq$_DFF_PN0_/Q``
     - output setup
     - 0.233
     - 0.233
     - -0.001
   * - ``u_core.u_lane0.dither[3]$_DFFE_PN0P_/RESET_B``
     - ``rst_n``
     - recovery
     - 0.347
     - 0.347
     - -0.001
   * - ``u_core.u_lane0.dither[5]$_DFFE_PN1P_/RESET_B``
     - ``rst_n``
     - recovery
     - 0.347
     - 0.347
     - -0.001
   * - ``u_core.u_lane0.dither[4]$_DFFE_PN0P_/RESET_B``
     - ``rst_n``
     - recovery
     - 0.348
     - 0.347
     - -0.001
   * - ``u_core.u_in_buffer.words[28].q[11]$_DFF_P_/D``
     - ``ilink_frame``
     - setup
     - 0.524
     - 0.524
     - -0.001
   * - ``u_core.u_in_buffer.words[31].q[11]$_DFF_P_/D``
     - ``ilink_frame``
     - setup
     - 0.554
     - 0.554
     - 0.000
   * - ``u_core.u_in_buffer.words[30].q[11]$_DFF_P_/D``
     - ``ilink_frame``
     - setup
     - 0.564
     - 0.563
     - -0.001
   * - ``u_core.u_in_buffer.words[6].q[11]$_DFF_P_/D``
     - ``ilink_frame``
     - setup
     - 0.565
     - 0.564
     - 0.000
   * - ``u_core.u_in_buffer.words[19].q[11]$_DFF_P_/D``
     - ``ilink_frame``
     - setup
     - 0.570
     - 0.570
     - -0.001
   * - ``u_core.u_in_buffer.words[0].q[11]$_DFF_P_/D``
     - ``ilink_frame``
     - setup
     - 0.573
     - 0.572
     - -0.001

Setup, slow corner: register-to-register paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Check
     - Sign-off (ns)
     - Flow (ns)
     - Flow - sign-off (ns)
   * - ``u_core.u_lane0.s_s5[20]$_DFFE_PP_/D``
     - ``u_core.u_lane0.exponent_s4[1]$_DFFE_PP_/Q``
     - setup
     - 1.038
     - 1.037
     - -0.001
   * - ``u_core.u_lane0.s_s5[22]$_DFFE_PP_/D``
     - ``u_core.u_lane0.exponent_s4[1]$_DFFE_PP_/Q``
     - setup
     - 1.077
     - 1.076
     - -0.001
   * - ``u_core.u_power.power_q[30]$_DFFE_PP_/D``
     - ``u_core.u_power.square_re_q[0]$_DFFE_PP_/Q``
     - setup
     - 1.095
     - 1.095
     - -0.001
   * - ``u_core.u_lane0.outer_product_s6[18]$_DFFE_PP_/D``
     - ``u_core.u_lane0.b_s5[1]$_DFFE_PP_/Q``
     - setup
     - 1.096
     - 1.095
     - 0.000
   * - ``u_core.u_lane0.s_s5[19]$_DFFE_PP_/D``
     - ``u_core.u_lane0.exponent_s4[1]$_DFFE_PP_/Q``
     - setup
     - 1.098
     - 1.097
     - -0.001
   * - ``u_core.u_lane0.s_s5[17]$_DFFE_PP_/D``
     - ``u_core.u_lane0.exponent_s4[1]$_DFFE_PP_/Q``
     - setup
     - 1.113
     - 1.112
     - -0.001
   * - ``u_core.u_power.power_q[31]$_DFFE_PP_/D``
     - ``u_core.u_power.square_re_q[0]$_DFFE_PP_/Q``
     - setup
     - 1.116
     - 1.116
     - -0.001
   * - ``u_core.u_fft.u_butterfly.rotated_re_q[32]$_DFFE_PP_/D``
     - ``u_core.u_fft.u_butterfly.product_sum_q[0]$_DFFE_PP_/Q``
     - setup
     - 1.118
     - 1.117
     - -0.001
   * - ``u_core.u_lane0.s_s5[23]$_DFFE_PP_/D``
     - ``u_core.u_lane0.exponent_s4[1]$_DFFE_PP_/Q``
     - setup
     - 1.124
     - 1.124
     - -0.001
   * - ``u_core.u_fft.u_butterfly.rotated_re_q[33]$_DFFE_PP_/D``
     - ``u_core.u_fft.u_butterfly.product_sum_q[0]$_DFFE_PP_/Q``
     - setup
     - 1.167
     - 1.166
     - -0.001

Hold, fast corner: port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Check
     - Sign-off (ns)
     - Flow (ns)
     - Flow - sign-off (ns)
   * - ``u_core.u_tick_seq.g_count_sync[0].u_sync.stage_q[0]$_DFF_PN0_/SCD``
     - ``scan_in[2]``
     - hold
     - 0.364
     - 0.364
     - 0.000
   * - ``u_core.u_capture.u_buf1.bist_data_q$_DFF_P_/SCD``
     - ``scan_in[3]``
     - hold
     - 0.424
     - 0.424
     - 0.000
   * - ``u_core.u_lane0.u_ctx_b.b_dout_q[1]$_DFFE_PP_/SCD``
     - ``scan_in[0]``
     - hold
     - 0.477
     - 0.477
     - 0.000
   * - ``u_core.u_peak.entry_c_q[3][12]$_DFFE_PP_/SCD``
     - ``scan_in[1]``
     - hold
     - 0.583
     - 0.583
     - 0.000
   * - ``u_core.u_in_buffer.words[25].q[15]$_DFF_P_/D``
     - ``ilink_data[15]``
     - hold
     - 0.657
     - 0.660
     - +0.003
   * - ``u_core.u_in_buffer.words[15].q[15]$_DFF_P_/D``
     - ``ilink_data[15]``
     - hold
     - 0.659
     - 0.662
     - +0.003
   * - ``u_core.u_in_buffer.words[26].q[15]$_DFF_P_/D``
     - ``ilink_data[15]``
     - hold
     - 0.661
     - 0.664
     - +0.003
   * - ``u_core.u_in_buffer.words[27].q[15]$_DFF_P_/D``
     - ``ilink_data[15]``
     - hold
     - 0.662
     - 0.666
     - +0.003
   * - ``u_core.u_in_buffer.words[12].q[15]$_DFF_P_/D``
     - ``ilink_data[15]``
     - hold
     - 0.673
     - 0.676
     - +0.003
   * - ``u_core.u_in_buffer.words[20].q[15]$_DFF_P_/D``
     - ``ilink_data[15]``
     - hold
     - 0.675
     - 0.677
     - +0.003

Hold, fast corner: register-to-register paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Check
     - Sign-off (ns)
     - Flow (ns)
     - Flow - sign-off (ns)
   * - ``u_core.u_capture.u_buf1.u_sram/A_DIN[21]``
     - ``u_core.u_capture.mem_din[21]$_DFFE_PP_/Q``
     - hold
     - 0.087
     - 0.087
     - 0.000
   * - ``u_core.u_capture.u_buf0.u_sram/A_BIST_ADDR[6]``
     - ``u_core.u_capture.u_buf0.bist_addr_q[6]$_DFF_P_/Q``
     - hold
     - 0.089
     - 0.089
     - 0.000
   * - ``u_core.u_lane0.u_ctx_a.u_sram/A_BIST_ADDR[4]``
     - ``u_core.u_lane0.u_ctx_a.bist_addr_q[4]$_DFF_P_/Q``
     - hold
     - 0.090
     - 0.090
     - 0.000
   * - ``u_core.u_lane0.u_ctx_a.u_sram/B_BIST_ADDR[4]``
     - ``u_core.u_lane0.u_ctx_a.bist_addr_q[4]$_DFF_P_/Q``
     - hold
     - 0.091
     - 0.091
     - 0.000
   * - ``u_core.u_capture.u_buf1.u_sram/A_DIN[24]``
     - ``u_core.u_capture.mem_din[24]$_DFFE_PP_/Q``
     - hold
     - 0.091
     - 0.091
     - 0.000
   * - ``u_core.u_fft.u_bank1.u_sram/B_ADDR[6]``
     - ``u_core.u_fft.bank_waddr[1][6]$_DFFE_PP_/Q``
     - hold
     - 0.093
     - 0.093
     - 0.000
   * - ``u_core.u_fft.u_bank1.u_sram/A_ADDR[6]``
     - ``u_core.u_fft.bank_raddr[1][6]$_DFFE_PP_/Q``
     - hold
     - 0.094
     - 0.094
     - 0.000
   * - ``u_core.u_track.u_table.u_sram/A_ADDR[3]``
     - ``u_core.u_track.mem_addr_q[3]$_DFFE_PN0P_/Q``
     - hold
     - 0.094
     - 0.095
     - 0.000
   * - ``u_core.u_lane0.u_ctx_a.u_sram/A_BIST_ADDR[0]``
     - ``u_core.u_lane0.u_ctx_a.bist_addr_q[0]$_DFF_P_/Q``
     - hold
     - 0.095
     - 0.095
     - 0.000
   * - ``u_core.u_fft.u_bank1.u_sram/A_BIST_ADDR[2]``
     - ``u_core.u_fft.u_bank1.bist_addr_q[2]$_DFF_P_/Q``
     - hold
     - 0.095
     - 0.095
     - 0.000

Over all ends, the largest setup difference was 18 ps on port paths and 232 ps between registers (1 ps within 1 ns
of the worst slack); the largest hold difference was 4 ps everywhere. ``make timing-agreement`` passed both sides.

The earlier rebuild, timing-3 (sign-off timing-4, setup +0.1589 ns, hold +0.0906 ns, both passing), had the same
agreement in setup; in hold it had the 56 ps at the power unit's squares, which set_joint_inputs 0 took to 4 ps on
the same layout before timing-5 was built.

What is left
------------

- Setup at the SRAMs' BIST enable pins (A_BIST_MEN, A_BIST_WEN, A_BIST_REN): on 12 ends, all with over 6.2 ns of
  slack, the flow reads up to 232 ps more slack than sign-off. With sign-off's own SPEF and views the flow's timer
  still read 144 ps more at such an end of backend-9's layout, so it is neither the extraction nor the views; the
  cause was not found. 134 ends differ by more than 10 ps, none with under 2.1 ns of slack.
- Only the functional mode was compared end by end. The shift and capture modes were compared by their worst slack
  alone: in timing-5 the flow read setup at +17.250 ns (sign-off +17.279) and hold at +0.101 ns at the fast corner
  (sign-off +0.1007) and +0.298 ns at the slow one (sign-off +0.2976).
- The flow's stages before routing time estimated wires with the platform's nominal values at every corner, and the
  database's via resistance of 2 ohms a cut; they were not brought to sign-off's corners, and were not compared.
- Synthesis still reads the kit's cell Liberty, not the platform's.

Eberbach-PIMD stall path and gated-flop report
==============================================

All datapath state of ``pimd`` moves on one global stall. The stall is the OR
of two flag registers in ``pimd_stall``, residual FIFO nearly full and report
FIFO nearly full, and it must reach every pipeline enable and every clock-gate
enable in the cycle after a flag is set. This report gives the slack of those
paths and of the two east ``tready`` inputs to their output stages, and the
share of flip-flops behind clock gates that the stall closes, against the
specification's limit of 85%.

Every figure comes from the final database of r09, the release run, which
is the same as r08's byte for byte. The paths were timed by
``scripts/stall_report.tcl`` and the share counted by
``scripts/gated_share.tcl`` with the slow and fast SPEF that ``make views``
extracts from that database (the kit's rules scaled by 1.12 and 0.88), the
functional constraints, propagated clocks and 5% derates. The summary lines
and the share come from r09's ``make signoff``; the path listings come from
a run of the same script with ``STALL_PATHS=1`` on r08's database.
You can repeat both on any build with::

    STALL_PATHS=1 openroad -no_init -exit scripts/stall_report.tcl
    openroad -no_init -exit scripts/gated_share.tcl

How the stall stays within one cycle
------------------------------------

A FIFO's flag is set when the FIFO will hold six or more words after the
edge, counting the word that enters at that edge and assuming that no word
leaves. The flag's next value is therefore computed from registers alone, and
``m_res_tready`` and ``m_rpt_tready`` do not enter it. The two words of
margin in each 8-word FIFO cover the word that is still in flight when the
stall takes effect.

From the flag registers the path is as short as the logic allows:

* ``stall`` is one OR gate of the two flags.
* Each register group's clock gate (``pimd_clock_gate``) has the enable
  ``~stall & group enable``, where the group enable comes from a register. The
  stall therefore passes one AND or NAND gate before the gate's ``GATE`` pin,
  and the placer's buffer tree is the rest of the path.
* The four SRAM enables and the few registers with a load enable take the same
  ``~stall`` term.

Every stage must freeze on the same edge. A stage that froze one edge later
than its neighbour would take a word that the next stage does not, and the
spacing of the bins, and with it the fixed residual latency of 6 cycles that
the downstream store counts on, would change with the stall pattern. For this
reason no register is placed on the stall's fan-out.

The east readies are handled the other way round. The output register must
know in the same cycle whether the east took its word, so ``m_res_tready`` and
``m_rpt_tready`` select between two outcomes that are both computed from
registers, through one level of logic in front of each output stage register
and FIFO pointer.

Slack
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 12 12 24

   * - from
     - to
     - endpoints
     - setup, slow (ns)
     - setup, fast (ns)
     - worst endpoint (slow)
   * - stall flags
     - clock-gate enables
     - 208
     - 0.943
     - 4.683
     - ``u_dwell.u_report_gate``
   * - stall flags
     - register inputs
     - 216
     - 0.714
     - 4.471
     - ``u_averager.error_entry[19]``
   * - stall flags
     - SRAM enables
     - 4
     - 1.666
     - 4.908
     - ``u_parser.u_table``, ``A_MEN``
   * - ``m_res_tready``
     - output stage
     - 44
     - 0.560
     - 2.559
     - ``u_averager.m_res_tdata[0]``
   * - ``m_rpt_tready``
     - output stage
     - 75
     - 0.371
     - 2.467
     - ``u_reporter.m_rpt_tdata[10]``

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 14 30

   * - from
     - to
     - hold, slow (ns)
     - hold, fast (ns)
     - worst endpoint (fast)
   * - stall flags
     - clock-gate enables
     - 1.277
     - 0.451
     - ``u_averager.u_stage6_gate``
   * - stall flags
     - register inputs
     - 0.456
     - 0.158
     - ``u_dwell.g_lane[0].u_lane.g_slot[2].slot_phase_low[9]``, ``SCD``
   * - stall flags
     - SRAM enables
     - 1.644
     - 0.564
     - ``u_dwell.u_integrators``, ``A_MEN``
   * - ``m_res_tready``
     - output stage
     - 0.443
     - 0.118
     - ``u_averager.fifo_count[0]``
   * - ``m_rpt_tready``
     - output stage
     - 0.365
     - 0.081
     - ``u_reporter.fifo_count[3]``

Every path is met at both corners. The closest is ``m_rpt_tready`` to the
report output register at the slow corner, followed by the stall to the
averager's error queue. The script's summary lines for the slow corner's
setup were:

.. code-block:: text

   stall_report: ok   slow setup stall flags              register inputs        216 endpoints, worst   0.714 ns at u_averager.error_entry[19]_reg/D
   stall_report: ok   slow setup stall flags              clock-gate enables     208 endpoints, worst   0.943 ns at u_dwell.u_report_gate.u_cell/GATE
   stall_report: ok   slow setup stall flags              SRAM inputs              4 endpoints, worst   1.666 ns at u_parser.u_table.u_macro/A_MEN
   stall_report: ok   slow setup m_res_tready             register inputs         44 endpoints, worst   0.560 ns at u_averager.m_res_tdata[0]_reg/D
   stall_report: ok   slow setup m_rpt_tready             register inputs         75 endpoints, worst   0.371 ns at u_reporter.m_rpt_tdata[10]_reg/D
   stall_report: PASSED

The worst stall path runs from ``u_stall.report_flag_reg`` through the OR gate,
the enable logic of the error queue and two buffer chains to one of the
queue's registers:

.. code-block:: text

   Startpoint: u_stall.report_flag_reg
   Endpoint: u_averager.error_entry[19]_reg
   Corner: func_slow
      2.87    2.87   clock network delay (propagated)
      0.36    3.23 v u_stall.report_flag_reg/Q (sg13g2_sdfrbpq_1)
      0.23    3.47 v _96093_/X (sg13g2_or2_2)
      0.23    3.70 v place23075/X (sg13g2_buf_4)
      ...
      0.12    8.37 ^ _54670_/Y (sg13g2_o21ai_1)
      0.00    8.37 ^ u_averager.error_entry[19]_reg/D (sg13g2_sdfrbpq_1)
      2.51    9.65   clock network delay (propagated)
     -0.20    9.45   clock uncertainty
     -0.37    9.08   library setup time
              0.71   slack (MET)

The worst path to a clock gate reaches the dwell unit's report gate with
0.94 ns to spare. Its capture clock arrives at 1.97 ns and the flag's at
2.87 ns, because the clock gates sit nearer the root of the tree than the
registers, which takes 0.90 ns from this path. The flags
stand at the east edge, next to the FIFOs that set them.

The worst ready path takes ``m_rpt_tready`` through its input buffer and
five buffers of fan-out to the report output register:

.. code-block:: text

   Startpoint: m_rpt_tready (input port clocked by clk)
   Endpoint: u_reporter.m_rpt_tdata[10]_reg
   Corner: func_slow
      2.86    2.86   clock network delay (propagated)
      3.20    6.06 v input external delay
      0.27    6.33 v input24011/X (sg13g2_buf_1)
      0.27    6.60 ^ _94900_/Y (sg13g2_nor2_2)
      ...
      0.12    8.83 ^ _95825_/Y (sg13g2_o21ai_1)
      2.62    9.76   clock network delay (propagated)
     -0.20    9.56   clock uncertainty
     -0.36    9.20   library setup time
              0.37   slack (MET)

The hold paths are short at the fast corner but all positive. The worst,
0.081 ns, runs from ``m_rpt_tready`` to the report FIFO's count.

Gated flip-flops
----------------

``scripts/gated_share.tcl`` found the stall in the enable cone of all 208
clock gates, and follows every flip-flop's clock back through the tree to its
gate:

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - behind stalled gates
     - share
   * - ``u_averager``
     - 1,962
     - 1,917
     - 97.7%
   * - ``u_dwell`` (without lanes)
     - 537
     - 536
     - 99.8%
   * - ``u_dwell.g_lane[0]`` to ``[3]``, each
     - 1,026
     - 1,026
     - 100.0%
   * - ``u_generator``
     - 1,170
     - 1,170
     - 100.0%
   * - ``u_parser``
     - 454
     - 453
     - 99.8%
   * - ``u_reporter``
     - 587
     - 512
     - 87.2%
   * - ``u_stall``
     - 11
     - 9
     - 81.8%
   * - ``u_reset_sync``
     - 2
     - 0
     - 0.0%
   * - whole block (limit 85%)
     - 8,827
     - 8,701
     - 98.6%

The whole block is well above the limit. The 126 flip-flops outside the
stalled gates are exactly those that must run during a stall: the two output
registers with their FIFO pointers and counts (44 in the averager and 75 in
the reporter), the three west ``tready`` registers (one each in the averager,
the dwell unit and the parser), the two stall flags and the two flip-flops of
the reset synchronizer. ``u_stall`` and ``u_reset_sync`` fall below 85% on
their own because they hold those flags and synchronizer flops. The FIFO words
themselves sit behind gates whose enable includes the stall, because no word
enters a FIFO while the block is stalled.

What was not reported
---------------------

The west ``tready`` registers are loaded from the next cycle's stall, which is
computed from the FIFO counts rather than from the flags, so those paths start
at other registers and are not in this report. They are timed with every
other path by the sign-off command, which met setup and hold at every corner
in both modes on r09.

Eberbach-PIMD stall path and gated-flop report
==============================================

All datapath state of ``pimd`` moves on one global stall. The stall is the OR
of two flag registers in ``pimd_stall``, residual FIFO nearly full and report
FIFO nearly full, and it must reach every pipeline enable and every clock-gate
enable in the cycle after a flag is set. This report gives the slack of those
paths and of the two east ``tready`` inputs to their output stages, and the
share of flip-flops behind clock gates that the stall closes, against the
specification's limit of 85%.

Every figure comes from the final database of r13, the release run of
release 1.1 (commit 195047c), whose clock tree is the one that the flow
builds itself. The paths were timed by
``scripts/stall_report.tcl`` and the share counted by
``scripts/gated_share.tcl`` with the slow and fast SPEF that ``make views``
extracts from that database (the kit's rules scaled by 1.12 and 0.88), the
functional constraints, propagated clocks and 5% derates. The summary lines
and the share come from r13's ``make signoff``. The path listings come from a
run of the same script with ``STALL_PATHS=1`` on that database.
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

The clock tree stage of the flow places copies of a clock gate at far groups
of its sinks (named ``clock_<gate>_copy_N``). A copy's enable is the same net
as its gate's, so the stall also reaches the ``GATE`` pin of every copy. In
r13 the tree holds 488 clock gates, the 208 of the RTL and 280 copies.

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
     - 488
     - 1.218
     - 4.842
     - ``u_dwell.u_report_gate``
   * - stall flags
     - register inputs
     - 216
     - 1.019
     - 4.638
     - ``u_parser.s_cfg_tready``
   * - stall flags
     - SRAM enables
     - 4
     - 1.654
     - 4.976
     - ``u_parser.u_table``, ``A_MEN``
   * - ``m_res_tready``
     - output stage
     - 44
     - 0.630
     - 2.566
     - ``u_averager.m_res_tdata[0]``
   * - ``m_rpt_tready``
     - output stage
     - 75
     - 0.290
     - 2.455
     - ``u_reporter.m_rpt_tdata[0]``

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
     - 1.821
     - 0.661
     - ``clock_u_dwell_u_report_gate_u_cell_copy_0``
   * - stall flags
     - register inputs
     - 0.425
     - 0.136
     - ``u_dwell.g_lane[0].u_lane.g_slot[2].slot_phase_low[9]``, ``SCD``
   * - stall flags
     - SRAM enables
     - 1.641
     - 0.561
     - ``u_dwell.u_integrators``, ``A_MEN``
   * - ``m_res_tready``
     - output stage
     - 0.522
     - 0.181
     - ``u_averager.fifo_count[2]``
   * - ``m_rpt_tready``
     - output stage
     - 0.380
     - 0.118
     - ``u_reporter.read_pointer[0]``

Every path is met at both corners. The closest is ``m_rpt_tready`` to the
report output register at the slow corner, followed by ``m_res_tready`` to the
residual output register. Of the stall paths, the one to the parser's
``s_cfg_tready`` register comes closest. The script's summary lines for the
slow corner's setup were:

.. code-block:: text

   stall_report: ok   slow setup stall flags              register inputs        216 endpoints, worst   1.019 ns at u_parser.s_cfg_tready_reg/D
   stall_report: ok   slow setup stall flags              clock-gate enables     488 endpoints, worst   1.218 ns at u_dwell.u_report_gate.u_cell/GATE
   stall_report: ok   slow setup stall flags              SRAM inputs              4 endpoints, worst   1.654 ns at u_parser.u_table.u_macro/A_MEN
   stall_report: ok   slow setup m_res_tready             register inputs         44 endpoints, worst   0.630 ns at u_averager.m_res_tdata[0]_reg/D
   stall_report: ok   slow setup m_rpt_tready             register inputs         75 endpoints, worst   0.290 ns at u_reporter.m_rpt_tdata[0]_reg/D
   stall_report: PASSED

The worst stall path runs from ``u_stall.report_flag_reg`` through the OR gate
and the parser's buffer bound to its ``s_cfg_tready`` register:

.. code-block:: text

   Startpoint: u_stall.report_flag_reg
   Endpoint: u_parser.s_cfg_tready_reg
   Corner: func_slow
      1.97    1.97   clock network delay (propagated)
      0.38    2.35 v u_stall.report_flag_reg/Q (sg13g2_sdfrbpq_1)
      0.23    2.58 v _96093_/X (sg13g2_or2_2)
      0.21    2.80 v place23075/X (sg13g2_buf_4)
      ...
      0.11    7.25 ^ _94328_/Y (sg13g2_nor2_1)
      0.00    7.25 ^ u_parser.s_cfg_tready_reg/D (sg13g2_sdfrbpq_1)
      1.61    8.75   clock network delay (propagated)
     -0.20    8.55   clock uncertainty
      0.05    8.61   clock reconvergence pessimism
     -0.34    8.27   library setup time
              1.02   slack (MET)

The worst path to a clock gate reaches the dwell unit's report gate with
1.22 ns to spare. Its capture clock arrives at 1.17 ns and the flag's at
1.97 ns, because the RTL's clock gates sit nearer the root of the tree than
the registers, which takes 0.80 ns from this path. The flags
stand at the east edge, next to the FIFOs that set them.

The worst ready path takes ``m_rpt_tready`` through its input buffer, four
gates and four placer buffers to the report output register:

.. code-block:: text

   Startpoint: m_rpt_tready (input port clocked by clk)
   Endpoint: u_reporter.m_rpt_tdata[0]_reg
   Corner: func_slow
      1.88    1.88   clock network delay (propagated)
      3.20    5.08 v input external delay
      0.27    5.36 v input24011/X (sg13g2_buf_1)
      0.28    5.63 ^ _94900_/Y (sg13g2_nor2_2)
      ...
      0.21    7.92 v _95983_/Y (sg13g2_o21ai_1)
      1.63    8.77   clock network delay (propagated)
     -0.20    8.57   clock uncertainty
      0.00    8.57   clock reconvergence pessimism
     -0.36    8.22   library setup time
              0.29   slack (MET)

The hold paths are short at the fast corner but all positive. The worst,
0.118 ns, runs from ``m_rpt_tready`` to the report FIFO's read pointer.

Gated flip-flops
----------------

``scripts/gated_share.tcl`` found the stall in the enable cone of all 488
clock gates, the copies included, and follows every flip-flop's clock back
through the tree to its gate:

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
at other registers and are not in this report. The flags still reach the
parser's ready through its buffer bound, and that path is listed above.
The paths from other registers are timed with every other path by the
sign-off command, which met setup and hold at every corner in both modes on
r13. Its tightest setup path at the slow corner (0.035 ns) ends at a copied
clock gate, from ``u_generator.ties_left[3]_reg`` to the ``GATE`` pin of
``clock_u_generator_u_pipeline_gate_u_cell_copy_2``.

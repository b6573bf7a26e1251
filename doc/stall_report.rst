Eberbach-PIMD stall path and gated-flop report
==============================================

All datapath state of ``pimd`` moves on one global stall. The stall is the OR
of two flag registers in ``pimd_stall``, residual FIFO nearly full and report
FIFO nearly full, and it must reach every pipeline enable and every clock-gate
enable in the cycle after a flag is set. This report gives the slack of those
paths and of the two east ``tready`` inputs to their output stages, and the
share of flip-flops behind clock gates that the stall closes, against the
specification's limit of 85%.

Every figure comes from the final database of r25, built in a fresh clone
whose build folder started empty, with its ECO and sign-off at commit
d3ff526. The flow built that layout at the
150 MHz grade (6.66 ns), with the clock tree that it builds itself, and the
same layout serves the 140 MHz grade. The paths were timed by
``scripts/stall_report.tcl`` and the share counted by
``scripts/gated_share.tcl`` with the slow and fast SPEF that ``make views``
extracts from that database (the kit's rules scaled by 1.12 and 0.88), the
functional constraints, propagated clocks and 5% derates. Both scripts take
the default grade's constraints (``flow/constraints/func_150.sdc``). The
summary lines and the share come from r25's ``make signoff``. The path
listings come from a run of the same script with ``STALL_PATHS=1`` on that
database. The figures at 7.14 ns come from one more run with
``PIMD_GRADE=140``, which reads ``flow/constraints/func.sdc`` and leaves the
database and parasitics as they are. You can repeat them on any build
with::

    STALL_PATHS=1 openroad -no_init -exit scripts/stall_report.tcl
    PIMD_GRADE=140 openroad -no_init -exit scripts/stall_report.tcl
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
r25 the tree holds 512 clock gates, the 210 of the RTL and 302 copies.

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

The setup figures depend on the grade and are given at both periods. The
hold figures are the same at both grades, because the layout and its clock
are the same.

.. list-table::
   :header-rows: 1
   :widths: 16 14 9 10 10 10 10 21

   * - from
     - to
     - endpoints
     - setup at 6.66 ns, slow (ns)
     - setup at 6.66 ns, fast (ns)
     - setup at 7.14 ns, slow (ns)
     - setup at 7.14 ns, fast (ns)
     - worst endpoint (slow)
   * - stall flags
     - clock-gate enables
     - 512
     - 0.429
     - 4.285
     - 0.909
     - 4.765
     - ``clock_u_generator_u_pipeline_gate_u_cell_copy_21``
   * - stall flags
     - register inputs
     - 217
     - 0.483
     - 4.214
     - 0.963
     - 4.694
     - ``u_averager.error_entry[49]``
   * - stall flags
     - SRAM enables
     - 4
     - 1.527
     - 4.638
     - 2.007
     - 5.118
     - ``u_parser.u_table``, ``A_MEN``
   * - ``m_res_tready``
     - output stage
     - 44
     - 0.312
     - 2.133
     - 0.792
     - 2.613
     - ``u_averager.m_res_tdata[4]``
   * - ``m_rpt_tready``
     - output stage
     - 75
     - 0.218
     - 2.084
     - 0.698
     - 2.564
     - ``u_reporter.m_rpt_tdata[15]``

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
     - 1.947
     - 0.683
     - ``u_averager.u_stage6_gate``
   * - stall flags
     - register inputs
     - 0.325
     - 0.106
     - ``u_stall.residual_flag``, ``SCD``
   * - stall flags
     - SRAM enables
     - 2.179
     - 0.741
     - ``u_generator.u_list``, ``A_MEN``
   * - ``m_res_tready``
     - output stage
     - 0.354
     - 0.122
     - ``u_averager.fifo_count[3]``
   * - ``m_rpt_tready``
     - output stage
     - 0.402
     - 0.143
     - ``u_reporter.fifo_count[3]``

Every path is met at both corners and at both grades. Each setup figure at
7.14 ns is 0.480 ns above the one at 6.66 ns, the difference of the periods,
and the worst endpoints are the same. At 6.66 ns the closest path is
``m_rpt_tready`` to the report output register at the slow corner, followed
by ``m_res_tready`` to the residual output register. Of the stall paths, the
one to a copy of the generator's pipeline gate comes closest. The script's
summary lines for the slow corner's setup at 6.66 ns were:

.. code-block:: text

   stall_report: ok   slow setup stall flags              clock-gate enables     512 endpoints, worst   0.429 ns at clock_u_generator_u_pipeline_gate_u_cell_copy_21/GATE
   stall_report: ok   slow setup stall flags              register inputs        217 endpoints, worst   0.483 ns at u_averager.error_entry[49]_reg/D
   stall_report: ok   slow setup stall flags              SRAM inputs              4 endpoints, worst   1.527 ns at u_parser.u_table.u_macro/A_MEN
   stall_report: ok   slow setup m_res_tready             register inputs         44 endpoints, worst   0.312 ns at u_averager.m_res_tdata[4]_reg/D
   stall_report: ok   slow setup m_rpt_tready             register inputs         75 endpoints, worst   0.218 ns at u_reporter.m_rpt_tdata[15]_reg/D
   stall_report: PASSED

At 6.66 ns the worst stall path runs from ``u_stall.residual_flag_reg``
through the OR gate, a chain of five placer buffers, the gate's enable logic
and the repair buffers of its fanout to a copy of the generator's pipeline
gate:

.. code-block:: text

   Startpoint: u_stall.residual_flag_reg
   Endpoint: clock_u_generator_u_pipeline_gate_u_cell_copy_21
   Corner: func_slow
      2.14    2.14   clock network delay (propagated)
      0.42    2.56 ^ u_stall.residual_flag_reg/Q (sg13g2_sdfrbpq_1)
      0.49    3.05 ^ _96646_/X (sg13g2_or2_2)
      0.61    3.67 ^ place23023/X (sg13g2_buf_2)
      ...
      0.25    7.07 v load_slew25776/X (sg13g2_buf_4)
      0.01    7.09 v clock_u_generator_u_pipeline_gate_u_cell_copy_21/GATE (sg13g2_slgcp_1)
      1.21    7.87   clock network delay (propagated)
     -0.20    7.67   clock uncertainty
      0.05    7.72   clock reconvergence pessimism
     -0.20    7.52   library setup time
              0.43   slack (MET)

The gate copy's clock arrives at 1.21 ns and the flag's at 2.14 ns, because
the clock gates and their copies sit nearer the root of the tree than the
registers, which takes 0.93 ns from this path. The flags stand at the east
edge, next to the FIFOs that set them.

The worst ready path takes ``m_rpt_tready`` through a hold buffer, its input
buffer, a NOR gate, four placer buffers and two gates to the report output
register:

.. code-block:: text

   Startpoint: m_rpt_tready (input port clocked by clk)
   Endpoint: u_reporter.m_rpt_tdata[15]_reg
   Corner: func_slow
      2.03    2.03   clock network delay (propagated)
      3.20    5.23 v input external delay
      0.09    5.32 v hold26821/X (sg13g2_buf_1)
      0.27    5.60 v input25461/X (sg13g2_buf_1)
      0.32    5.91 ^ _95453_/Y (sg13g2_nor2_2)
      ...
      0.11    7.63 ^ _96301_/Y (sg13g2_o21ai_1)
      1.74    8.40   clock network delay (propagated)
     -0.20    8.20   clock uncertainty
      0.00    8.20   clock reconvergence pessimism
     -0.35    7.85   library setup time
              0.22   slack (MET)

The hold paths are short at the fast corner but all positive. The worst
runs from the report flag to the residual flag's scan input.

Gated flip-flops
----------------

``scripts/gated_share.tcl`` found the stall in the enable cone of all 512
clock gates, the copies included, and follows every flip-flop's clock back
through the tree to its gate:

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - behind stalled gates
     - share
   * - ``u_averager``
     - 1,976
     - 1,931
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
     - 522
     - 521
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
     - 8,909
     - 8,783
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
parser's ready through its buffer bound, and those paths are among the
register inputs above.
The paths from other registers are timed with every other path by the
sign-off command, which met setup and hold at every corner in both modes on
r25, at both grades. Its tightest setup path at the slow corner runs from
``u_averager.stage3_forward[7]_reg`` to ``u_averager.newer_word[30]_reg``
inside the averager, with 0.062 ns at 6.66 ns and 0.542 ns at 7.14 ns.

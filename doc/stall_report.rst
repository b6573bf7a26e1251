Eberbach-PIMD stall path and gated-flop report
==============================================

All datapath state of ``pimd`` moves on one global stall. The stall is the OR
of two flag registers in ``pimd_stall``, residual FIFO nearly full and report
FIFO nearly full, and it must reach every pipeline enable and every clock-gate
enable in the cycle after a flag is set. This report gives the slack of those
paths and of the two east ``tready`` inputs to their output stages, and the
share of flip-flops behind clock gates that the stall closes, against the
specification's limit of 85%.

Every figure comes from the final database of r16, one ``make signoff``
from a fresh clone, whose sign-off ran at commit 756afa2. The flow built that layout at the
150 MHz grade (6.66 ns), with the clock tree that it builds itself, and the
same layout serves the 140 MHz grade. The paths were timed by
``scripts/stall_report.tcl`` and the share counted by
``scripts/gated_share.tcl`` with the slow and fast SPEF that ``make views``
extracts from that database (the kit's rules scaled by 1.12 and 0.88), the
functional constraints, propagated clocks and 5% derates. Both scripts take
the default grade's constraints (``flow/constraints/func_150.sdc``). The
summary lines and the share come from r16's ``make signoff``. The path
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
r16 the tree holds 483 clock gates, the 208 of the RTL and 275 copies.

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
     - 483
     - 0.828
     - 4.393
     - 1.308
     - 4.873
     - ``clock_u_parser_u_settings_gate_u_cell_copy_0``
   * - stall flags
     - register inputs
     - 216
     - 0.323
     - 4.164
     - 0.803
     - 4.644
     - ``u_parser.s_cfg_tready``
   * - stall flags
     - SRAM enables
     - 4
     - 1.821
     - 4.731
     - 2.301
     - 5.211
     - ``u_parser.u_table``, ``A_MEN``
   * - ``m_res_tready``
     - output stage
     - 44
     - 0.300
     - 2.095
     - 0.780
     - 2.575
     - ``u_averager.m_res_tdata[7]``
   * - ``m_rpt_tready``
     - output stage
     - 75
     - 0.296
     - 2.126
     - 0.776
     - 2.606
     - ``u_reporter.m_rpt_tdata[12]``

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
     - 2.103
     - 0.766
     - ``u_dwell.g_lane[0].u_lane.u_sincos.u_gate``
   * - stall flags
     - register inputs
     - 0.425
     - 0.159
     - ``u_dwell.g_lane[0].u_lane.g_slot[2].slot_phase_low[3]``, ``SCD``
   * - stall flags
     - SRAM enables
     - 1.901
     - 0.649
     - ``u_dwell.u_integrators``, ``A_MEN``
   * - ``m_res_tready``
     - output stage
     - 0.427
     - 0.147
     - ``u_averager.fifo_count[1]``
   * - ``m_rpt_tready``
     - output stage
     - 0.443
     - 0.143
     - ``u_reporter.fifo_count[1]``

Every path is met at both corners and at both grades. Each setup figure at
7.14 ns is 0.480 ns above the one at 6.66 ns, the difference of the periods,
and the worst endpoints are the same. At 6.66 ns the closest path is
``m_rpt_tready`` to the report output register at the slow corner, followed
closely by ``m_res_tready`` to the residual output register. Of the stall
paths, the one to the parser's ``s_cfg_tready`` register comes closest. The
script's summary lines for the slow corner's setup at 6.66 ns were:

.. code-block:: text

   stall_report: ok   slow setup stall flags              register inputs        216 endpoints, worst   0.323 ns at u_parser.s_cfg_tready_reg/D
   stall_report: ok   slow setup stall flags              clock-gate enables     483 endpoints, worst   0.828 ns at clock_u_parser_u_settings_gate_u_cell_copy_0/GATE
   stall_report: ok   slow setup stall flags              SRAM inputs              4 endpoints, worst   1.821 ns at u_parser.u_table.u_macro/A_MEN
   stall_report: ok   slow setup m_res_tready             register inputs         44 endpoints, worst   0.300 ns at u_averager.m_res_tdata[7]_reg/D
   stall_report: ok   slow setup m_rpt_tready             register inputs         75 endpoints, worst   0.296 ns at u_reporter.m_rpt_tdata[12]_reg/D
   stall_report: PASSED

At 6.66 ns the worst stall path runs from ``u_stall.residual_flag_reg``
through the OR gate, the stall's buffer tree and the parser's buffer bound
to its ``s_cfg_tready`` register:

.. code-block:: text

   Startpoint: u_stall.residual_flag_reg
   Endpoint: u_parser.s_cfg_tready_reg
   Corner: func_slow
      1.80    1.80   clock network delay (propagated)
      0.38    2.18 v u_stall.residual_flag_reg/Q (sg13g2_sdfrbpq_1)
      0.51    2.69 v _96915_/X (sg13g2_or2_2)
      0.36    3.05 v place21943/X (sg13g2_buf_4)
      0.54    3.59 v fanout24306/X (sg13g2_buf_2)
      ...
      0.13    7.42 ^ _95150_/Y (sg13g2_nor2_1)
      0.00    7.42 ^ u_parser.s_cfg_tready_reg/D (sg13g2_sdfrbpq_1)
      1.57    8.23   clock network delay (propagated)
     -0.20    8.03   clock uncertainty
      0.05    8.09   clock reconvergence pessimism
     -0.34    7.74   library setup time
              0.32   slack (MET)

The worst path to a clock gate ends at a copy of the parser's settings gate.
Its capture clock arrives at 1.10 ns and the flag's at 1.80 ns, because the
clock gates and their copies sit nearer the root of the tree than the
registers, which takes 0.70 ns from this path. The flags stand at the east
edge, next to the FIFOs that set them.

The worst ready path takes ``m_rpt_tready`` through its input buffer, four
gates and three placer buffers to the report output register:

.. code-block:: text

   Startpoint: m_rpt_tready (input port clocked by clk)
   Endpoint: u_reporter.m_rpt_tdata[12]_reg
   Corner: func_slow
      1.89    1.89   clock network delay (propagated)
      3.20    5.09 ^ input external delay
      0.32    5.41 ^ input22866/X (sg13g2_buf_1)
      0.21    5.63 v _95722_/Y (sg13g2_nor2_2)
      ...
      0.11    7.50 ^ _96613_/Y (sg13g2_nand2_1)
      1.67    8.33   clock network delay (propagated)
     -0.20    8.13   clock uncertainty
      0.00    8.13   clock reconvergence pessimism
     -0.33    7.80   library setup time
              0.30   slack (MET)

The hold paths are short at the fast corner but all positive. The worst
runs from ``m_rpt_tready`` to the count of the report FIFO.

Gated flip-flops
----------------

``scripts/gated_share.tcl`` found the stall in the enable cone of all 483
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
     - 8,841
     - 8,715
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
r16, at both grades. Its tightest setup path at the slow corner runs from
``u_averager.stage3_forward[5]_reg`` to ``u_averager.newer_word[63]_reg``
inside the averager, with 0.018 ns at 6.66 ns and 0.498 ns at 7.14 ns.

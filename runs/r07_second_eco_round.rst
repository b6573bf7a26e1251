r07: a second ECO round on r06
===============================

Tree: the database of r06 after its first ECO round, taken through the
second round of ``flow/eco.tcl`` of commit c4bdb8f (``ECO_ROUND=2``), then
``flow/finish.tcl`` and ``flow/views.tcl``, each run by hand with OpenROAD,
and the whole sign-off run with ``--record``. The bench cases were those of
commit 1e5df79, which adds stimulus only. A complete ``make signoff`` of the
two-round flow from a clean checkout has not been made yet.

The second round started from the first round's extraction and changed
1,770 nets, mostly with hold buffers on the candidate list's inputs. It
buffered one more SRAM output. The router ended with 0 markers and 0
antenna faults.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (one round)
     - r07 (two rounds)
   * - func slow setup, own extraction (ns)
     - -0.031
     - +0.017
   * - fast hold, own extraction (ns)
     - -0.038
     - +0.013
   * - sign-off ``slack``
     - 35 of 42 items
     - 42 of 42 items
   * - sign-off ``electrical``
     - A_DOUT[13] of the integrators, 69.65 fF
     - A_DOUT[20] of the carrier table, 64.74 fF
   * - sign-off ``clocks``
     - 10 of 10 items
     - 10 of 10 items

The remaining electrical miss is the one the ECO could not see: its own
extraction read this load just under 64 fF. It stands in ``signoff/pending``.

The project's own checks on the r07 database:

.. code-block:: text

   scan_sim: PASS 8 chains shifted 2224 cycles, lengths 1104 1104 1104 1104 1104 1104 1104 1097
   xsim: PASS 7 outputs known for 800 cycles after reset (rtl)
   gated_share: 8701 of 8827 flip-flops behind stalled clock gates, 98.6%
   clock_skew: FAIL func_slow skew 0.836 ns, limit 0.6 ns
   clock_skew: ok   func_fast skew 0.382 ns, limit 0.6 ns
   utilization: ok   start 53.00% of a 2203734 um2 core (54442 cells, 837993 um2, macros 330031 um2), target 53%
   utilization: place   63.40%, 67566 cells, 1067061 um2 of cells
   utilization: cts     71.80%, 74521 cells, 1252324 um2 of cells
   utilization: route   71.89%, 74593 cells, 1254130 um2 of cells
   utilization: final   72.16%, 75362 cells, 1260186 um2 of cells
   stall_report: ok   setup stall flags              clock-gate enables     208 endpoints, worst   0.275 ns at u_averager.u_error_gate.u_cell/GATE
   stall_report: ok   setup m_rpt_tready             register inputs         75 endpoints, worst   0.260 ns at u_reporter.m_rpt_tdata[15]_reg/D
   stall_report: PASSED

The slow-corner skew runs from 2.505 ns (``u_parser.threshold[4]_reg``) to
3.341 ns (``u_averager.s_spec_tready_reg``), which the ECO gave its own clock
buffer to meet the clock-pin slew limit. The SRAM clock pins arrive at 2.968
to 3.302 ns for the same reason. In r04, before those buffers, skew was
0.557 ns. The skew miss stands in ``signoff/pending``.

The sign-off run passed 27 checks, among them DRC with the kit's main and
extra rules (67 minutes; density not checked), LVS, gate-level simulation,
equivalence, IR drop and power (76.247 mW), and wrote ``runs/signoff.csv``
for the ``record`` check of later runs::

    figures: synth_cells=57882 die_area_um2=2.2705e+06 core_area_um2=2.2037e+06 cell_area_um2=1.2602e+06 wire_length_um=3.2603e+06 power_mw=76.247 period_ns=7.14 setup_slack_ns=0.026712 hold_slack_ns=0.010928
    SIGNOFF FAIL pimd (not signed off): 27 passed; failed: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record

The mutants check ran with the bench of commit 1e5df79 and caught 25 of 30
(see ``signoff/pending``).

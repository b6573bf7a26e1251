r15: the 150 MHz grade as a variant, to global route
=====================================================

Tree: a fresh clone at commit 48e5267 with an empty build folder, then
``make GRADE=150 cts`` and ``make GRADE=150 route`` (the variant's own
folder, ``build/pimd_150``). The flow is release 1.1's with the averager's
new update and its eight select copies. Synthesis, placement, the timing
repairs and the port budgets take the grade's 6.66 ns clock from
``flow/constraints/func_150.sdc``.

The run was stopped in detailed routing once global routing had met the
route stage's floor, because run r16 repeats it from the same inputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - synthesis
     - 143
     -
     -
     - 58,307 cells (r13: 57,882), 8,841 flip-flops (8,827)
   * - placement
     - 649
     - +0.203 (ideal clock)
     - before repair
     - r13 at 7.14 ns: +0.003
   * - tree and cts
     - 9 and 1,630
     - +0.091
     - +0.090
     - tree-stage skew 0.204 ns after the tails pass, 711 hold buffers,
       utilization 65%
   * - global route
     - 66 for the routing
     - -0.432, +0.035 after repair
     - +0.065
     - no overflow (Metal2 62%, Metal3 61%)

The former failing classes at the cts stage, slow corner with placement
parasitics, as ``scripts/grade_timing.tcl`` prints them with
``GRADE_SLACK_MAX=0.6``. r15's own databases were not kept, so the script
was run on the cts database of run r20, which rebuilt commit c2b3c79 at the
same grade from the same RTL, with flow settings that differ only in how the
grade and the build folder are chosen, and left its cts stage at the same
+0.091 ns setup and +0.090 ns hold:

.. code-block:: text

   grade_timing: func_slow setup WNS 0.091 ns, TNS 0.0 ns, 641 endpoints below 0.600 ns; func_fast hold WNS 0.079 ns
   grade_timing: class                  endpoints    TNS ns  worst ns  worst endpoint
   grade_timing: averager                     264    101.77     0.140  u_averager.updated_word[16]_reg/D from u_averager.stage3_forward[5]_reg/Q
   grade_timing: clock_gate_enable             29      8.18     0.091  clock_u_generator_u_pipeline_gate_u_cell_copy_0/GATE from u_generator.ties_left[4]_reg/Q
   grade_timing: input_port                    68     29.40     0.099  u_reporter.m_rpt_tdata[12]_reg/D from m_rpt_tready
   grade_timing: u_dwell                      102     44.73     0.292  u_dwell.entry[2]_reg/D from u_generator.u_list.u_macro/A_DOUT[2]
   grade_timing: u_generator                  176     81.60     0.284  u_generator.data_frequency[1]_reg/D from u_parser.u_table.u_macro/A_DOUT[1]
   grade_timing: u_parser                       2      0.74     0.296  u_parser.s_cfg_tready_reg/D from u_stall.residual_flag_reg/Q

The "TNS ns" column sums the listed endpoints' positive slack here, since
none fails. The hold figure is the script's own, from placement parasitics,
beside the stage report's +0.090 ns.

The averager now starts its worst path at one of the eight select copies
(``stage3_forward[5]``), and the new update leaves it at +0.140 ns. The
clock-gate enables, the ``m_rpt_tready`` paths and the parser met timing
through the flow's own repairs at 6.66 ns, which size up the
single-strength buffers that the 7.14 ns run had left in them. No RTL
change was made for these classes.

Global routing read 0.52 ns worse than the tree stage, as the kit's notes
lead one to expect, and its repair brought setup back to +0.035 ns with no
overflow, above the route stage's floor of -0.5 ns. That decided the
switch of the default build to the 150 MHz grade in run r16.

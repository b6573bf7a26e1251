r25: the parser's error registers, laid out and signed off at both grades
=========================================================================

Tree: a fresh clone of the repository at commit 67bbe96 with an empty build
folder, linked as ``build``, then ``make signoff``. Once r24 had shown the
slew violation, the run was stopped in its first ECO round, and the same
tree was moved to commit 83619d7, which changes the ECO stage, and to
d3ff526, which changes only ``scripts/utilization.tcl`` and records. ``make
signoff`` then ran again in it. Synthesis, placement, the tree and routing
kept the stamps of the first start, since their inputs are the same at all
three commits, and the ECO stage and everything after it ran at d3ff526.
The layout has release 2.0's outline, pins and pin order. The stages up to
routing gave the same databases as r22's, byte for byte.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 66
     - 58,261 cells, 846,140 um2 of standard cells
   * - placement
     - 495
     - setup +0.125 ns with ideal clocks
   * - tree and cts
     - 6 and 796
     - setup -0.107 ns, hold +0.086 ns
   * - route
     - 2,077
     - +0.050 ns after repair at global route, no overflow, 0 router
       markers
   * - ECO round 1
     - 1,081
     - from -0.270 ns to -0.176 ns, ``fanout25828`` upsized to
       ``sg13g2_buf_4``; 17 hold buffers, 195 nets routed again
   * - ECO round 2
     - 603
     - -0.099 ns, ``fanout26950`` upsized to ``sg13g2_buf_4``, 20 nets
   * - ECO round 3
     - 514
     - +0.057 ns, hold +0.051 ns, no slew or capacitance violation, 36 nets
   * - finish, views
     - 19, 141
     - views: slow corner setup +0.057 ns, fast corner hold +0.061 ns

The second round found a new slew violation that the first round's
``repair_design`` had made in lane 2, a ``sg13g2_buf_1`` for the scan
enable's fanout, and upsized its driver. The third round, aimed 0.15 ns
high, met setup with the rerouted nets.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/pimd.toml --record`` and
``signoff run signoff/pimd_150.toml --record`` side by side on the final
database, then the own checks:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 238 s        (pimd_150: 140 s)
   PASS  electrical   19 of 19 items passed, 236 s
   PASS  clocks       10 of 10 items passed, 461 s
   PASS  gatesim      18 of 18 items passed, 860 s
   PASS  lvs          11 of 11 items passed, 884 s
   PASS  ir           2 of 2 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 1724 s
   PASS  drc          3 of 3 items passed, 2423 s
   SIGNOFF PASS pimd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pimd_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan_shift PASS
   four_state PASS
   gated_share PASS
   clock_skew PASS
   utilization PASS
   stall_paths PASS
   views PASS

``record`` is not applicable, because ``--record`` wrote both
configurations' figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - r20, release 2.0, at 140 MHz
     - r25 at 140 MHz
     - r25 at 150 MHz
   * - setup, hold (every corner, both modes)
     - +0.498, +0.058 ns
     - +0.542, +0.053 ns
     - +0.062, +0.053 ns
   * - worst setup path (slow corner)
     - ``u_averager.stage3_forward[5]_reg`` to ``newer_word[63]_reg``
     - ``u_averager.stage3_forward[7]_reg`` to ``newer_word[30]_reg``
     - the same
   * - power on the workload, clock network
     - 47.46, 10.68 mW
     - 47.84, 11.04 mW
     - 51.29, 11.83 mW
   * - IR drop VDD, VSS
     - 0.564, 0.771 mV
     - 0.582, 0.516 mV
     - 0.624, 0.553 mV
   * - clock skew, port skew, clock-pin slew
     - 0.328 ns, 0.180 ns, 131.3 ps
     - 0.322 ns, 0.171 ns, 128.6 ps
     - the same
   * - cells after synthesis, placed, flip-flops
     - 58,307, 68,126, 8,841
     - 58,261, 68,194, 8,909
     - the same
   * - mutants, draw ``all`` and control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20
     - the same
   * - coverage, lines and branches
     - 99.0%, 98.5%
     - 99.2%, 98.6%
     - the same
   * - wire length
     - 3,154,433 um
     - 3,147,411 um
     - the same

The control draw leaves 90, 93 and 96 alive. 90 and 93 were alive in r20's
draw too, where 96 was set aside by rule and redrawn. The equivalence proofs
of 90 and 96 pass, and that of 93 is undecided (see the README's proof
table).

Own checks
----------

.. code-block:: text

   clock_skew: ok   func_slow skew 0.328 ns, limit 0.6 ns, margin 0.272 ns
   clock_skew: meets the tree's target of 0.45 ns at the slow corner, by 0.122 ns
   clock_skew: ok   func_fast skew 0.138 ns, limit 0.6 ns, margin 0.462 ns
   stall_report: ok   slow setup stall flags              clock-gate enables     512 endpoints, worst   0.429 ns at clock_u_generator_u_pipeline_gate_u_cell_copy_21/GATE
   stall_report: ok   slow setup stall flags              register inputs        217 endpoints, worst   0.483 ns at u_averager.error_entry[49]_reg/D
   stall_report: ok   slow setup m_res_tready             register inputs         44 endpoints, worst   0.312 ns at u_averager.m_res_tdata[4]_reg/D
   stall_report: ok   slow setup m_rpt_tready             register inputs         75 endpoints, worst   0.218 ns at u_reporter.m_rpt_tdata[15]_reg/D
   gated_share: 8783 of 8909 flip-flops behind stalled clock gates, 98.6%
   utilization: ok   start 53.37% of a 2203734 um2 core (54708 cells, 846125 um2, macros 330031 um2), target 53%
   utilization: final   64.93%, 68194 cells, 1100800 um2 of cells
   scan_sim: shifting 2244 cycles with scan_en high

The stall reaches every pipeline and clock-gate enable in the cycle after a
flag is set, with 0.429 ns to spare at 6.66 ns on the slow corner (r20:
0.323 ns to the register inputs, 0.828 ns to the gates).

Release 2.1
-----------

Commit d2b3347 adds r25's record to ``runs/signoff.csv``. In r25's tree at
that commit, ``signoff run signoff/pimd.toml --release -j 6`` and ``signoff
run signoff/pimd_150.toml --release -j 6`` ran side by side, each with a
folder of its own, against the committed record:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pimd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pimd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Then ``make signoff`` ran in the same tree at d2b3347. Every stage was
current, so only the sign-off stage ran:

.. code-block:: text

   SIGNOFF PASS pimd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pimd_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan_shift PASS
   four_state PASS
   gated_share PASS
   clock_skew PASS
   utilization PASS
   stall_paths PASS
   views PASS
   signoff: every miss is listed

``--record`` rewrote ``runs/signoff.csv`` unchanged, so release 2.1 is
commit d2b3347.

r16: release 2.0, one layout at the 150 MHz grade signed off at both grades
===========================================================================

Tree: a fresh clone of the repository at commit 29a4b13 with an empty build
folder, linked as ``build``, then ``make signoff SIGNOFF_JOBS=6``. Before
the flow reached its sign-off stage, the tree was fast-forwarded to commit
756afa2. The two commits between change documents and empty
``signoff/pending``, and no input of any flow stage, so every stage kept its
stamp. The flow is r15's (the default build is now the 150 MHz grade), so
synthesis, placement, the tree and the cts stage repeated r15's databases.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, scan
     - 147, 11, 4
     - 58,307 cells, 841,900 um2 of standard cells
   * - placement
     - 746
     - setup +0.203 ns with ideal clocks
   * - tree and cts
     - 12 and 1,705
     - setup +0.091 ns, hold +0.090 ns (placement estimate)
   * - route
     - 3,519
     - global route -0.432 ns, +0.035 ns after repair, no overflow; 0
       router markers
   * - ECO rounds
     - 1,815 and 796
     - round 1 from the routed extraction at -0.371 ns (31 endpoints, the
       averager and the copied gates' enables) to +0.038 ns, 27 clock leaves
       upsized for slew; round 2 +0.014 ns, hold +0.050 ns (flow's
       extraction)
   * - finish, views
     - 24, 204
     - views: slow corner setup +0.014 ns, fast corner hold +0.053 ns

Own checks on the final database
--------------------------------

The own scripts were run on r16's final database as soon as its views were
written, beside the sign-off command, and again by ``make signoff`` after
it. They take the default grade's constraints (6.66 ns).

.. code-block:: text

   clock_skew: func_slow insertion 1.736 to 2.076 ns, mean 1.921 ns
   clock_skew: ok   func_slow skew 0.340 ns, limit 0.6 ns, margin 0.260 ns
   clock_skew: meets the tree's target of 0.45 ns at the slow corner, by 0.110 ns
   clock_skew: ok   func_fast skew 0.112 ns, limit 0.6 ns, margin 0.488 ns
   stall_report: ok   slow setup stall flags  register inputs     216 endpoints, worst   0.323 ns at u_parser.s_cfg_tready_reg/D
   stall_report: ok   slow setup stall flags  clock-gate enables  483 endpoints, worst   0.828 ns at clock_u_parser_u_settings_gate_u_cell_copy_0/GATE
   stall_report: ok   slow setup stall flags  SRAM inputs           4 endpoints, worst   1.821 ns at u_parser.u_table.u_macro/A_MEN
   stall_report: ok   slow setup m_res_tready register inputs      44 endpoints, worst   0.300 ns at u_averager.m_res_tdata[7]_reg/D
   stall_report: ok   slow setup m_rpt_tready register inputs      75 endpoints, worst   0.296 ns at u_reporter.m_rpt_tdata[12]_reg/D
   cell_classes: clock_tree      3309 cells      39165.6 um2
   cell_classes: hold             718 cells       5211.0 um2
   cell_classes: tie             1483 cells      10763.0 um2
   cell_classes: total          68126 cells    1093700.4 um2 (without fill and SRAMs)
   utilization: final   64.61%, 68126 cells, 1093700 um2 of cells
   gated_share: 8715 of 8841 flip-flops behind stalled clock gates, 98.6%

The stall still reaches every pipeline and clock-gate enable in the cycle
after a flag is set, with 0.323 ns to spare at 6.66 ns on the slow corner.

Sign-off command in make signoff
--------------------------------

``signoff run signoff/pimd.toml -j 6 --record`` and ``signoff run
signoff/pimd_150.toml -j 6 --record`` ran side by side on the same final
database. Both passed every check that applies:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 324 s        (pimd_150: 381 s)
   PASS  clocks       10 of 10 items passed, 768 s
   PASS  power        3 of 3 items passed, 759 s
   PASS  ir           2 of 2 items passed, 898 s
   PASS  lvs          11 of 11 items passed, 1206 s
   PASS  gatesim      16 of 16 items passed, 1404 s
   PASS  mutants      2 of 2 items passed, 2476 s
   PASS  drc          3 of 3 items passed, 3497 s
   SIGNOFF PASS pimd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pimd_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the figures of both
configurations to ``runs/signoff.csv`` (rows ``pimd`` and ``pimd_150``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - r13, release 1.1 (140 MHz build)
     - r16 at 140 MHz
     - r16 at 150 MHz
   * - setup, hold (every corner, both modes)
     - +0.035, +0.064 ns
     - +0.498, +0.058 ns
     - +0.018, +0.058 ns
   * - worst setup path (slow corner)
     - a copied gate's enable
     - ``u_averager.stage3_forward[5]_reg`` to ``newer_word[63]_reg``
     - the same
   * - power on the workload, clock network
     - 47.483, 10.50 mW
     - 47.46, 10.68 mW
     - 50.88, 11.45 mW
   * - IR drop VSS, VDD (the items ``drop/VSS`` and ``drop/VDD``; r13's
       pair in the same order as the others, not read again)
     - 0.753, 0.551 mV
     - 0.771, 0.564 mV
     - 0.827, 0.605 mV
   * - clock skew, port skew, clock-pin slew
     - 0.318 ns, 0.176 ns, 128.4 ps
     - 0.328 ns, 0.180 ns, 131.3 ps
     - the same
   * - mutants, draw ``all`` and control
     - 25 of 30 (open), 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - passed
     - 99.0%, 98.5%
     - the same
   * - wire length
     - 3,190,810 um
     - 3,154,433 um
     - the same

The setup margin at 150 MHz is thin (0.018 ns), on the averager's update
path, which the ECO's second round brought from +0.038 ns (its own
extraction after the first round) to +0.014 ns in the flow's terms. The
sign-off command's figure lies within 4 ps of the flow's.

Release runs
------------

After ``make signoff`` had written ``runs/signoff.csv``, ``signoff run
signoff/pimd.toml --release -j 6`` and ``signoff run signoff/pimd_150.toml
--release -j 6`` ran side by side in the same tree, each with a folder of
its own:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pimd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pimd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clock tree report of ``make signoff`` read the 140 MHz run's activity
with the 150 MHz period, so its estimate of 10.966 mW mixes the grades. The
script now takes the activity of its build's grade. Run on r16's database
afterwards, it gave 11.466 mW at 150 MHz and 10.695 mW with
``PIMD_GRADE=140``, within 0.02 mW of the sign-off command's 11.45 and
10.68 mW.

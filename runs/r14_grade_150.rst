r14: release 1.1 timed at the 150 MHz grade
============================================

Tree: r13's build of release 1.1 (commit 195047c, an empty build folder,
``make signoff``). Commit a7db2e7 changes only documents and records, none
of the flow's inputs, so its databases are the same files as r13's. The
rebuild from a7db2e7 itself was not run.

``scripts/grade_timing.tcl`` opened four of r13's databases with the
150 MHz grade's constraints (``flow/constraints/func_150.sdc``: the
functional constraints with a 6.66 ns period, the same derates and
uncertainty, and the same port budgets in ns except the scan ports', which
are 40% of the period), and sorted the failing endpoints of the slow
corner by class. Run as ``env PIMD_GRADE=150 PIMD_BUILD=<r13 build>
GRADE_DB=... GRADE_PARASITICS=... openroad -no_init -exit
scripts/grade_timing.tcl``.

.. list-table::
   :header-rows: 1

   * - database
     - clock, parasitics
     - WNS (ns)
     - TNS (ns)
     - failing
   * - ``place.odb``
     - ideal, placement estimate
     - -0.464
     - -34.9
     - 107
   * - ``cts.odb``
     - propagated, placement estimate
     - -0.411
     - -35.5
     - 151
   * - ``global_route.odb``
     - propagated, global routes (routed again)
     - -0.814
     - -102.9
     - 359
   * - ``final.odb``
     - propagated, r13's extraction
     - -0.449
     - -36.6
     - 185

Hold at the fast corner stays at +0.054 ns (tree stage) and +0.066 ns
(extracted), since the period does not enter it.

Classes
-------

.. list-table::
   :header-rows: 1

   * - class
     - place
     - cts
     - global route
     - final
   * - averager update
     - 107, -0.464
     - 111, -0.411
     - 208, -0.814
     - 131, -0.448
   * - clock-gate enables
     - 0
     - 24, -0.400
     - 30, -0.538
     - 30, -0.449
   * - from input ports (``m_rpt_tready``)
     - 0
     - 15, -0.148
     - 44, -0.389
     - 13, -0.190
   * - ``u_parser``
     - 0
     - 1, -0.008
     - 1, -0.060
     - 1, -0.002
   * - ``u_generator`` (``remaining_c``)
     - 0
     - 0
     - 72, -0.395
     - 6, -0.115
   * - ``u_dwell`` (slot phase)
     - 0
     - 0
     - 4, -0.207
     - 4, -0.157

Each cell gives the failing endpoints and the worst slack in ns. The worst
path of each class at the tree stage (placement estimate):

.. list-table::
   :header-rows: 1

   * - class
     - path
     - launch clock (ns)
     - capture clock (ns)
     - data cells (buffers, their delay)
     - wire (ns)
   * - averager
     - ``stage3_forward[0]_reg`` to ``newer_word[63]_reg``
     - 2.029
     - 1.784
     - 43 (12, 1.86 ns)
     - 0.150
   * - clock-gate enables
     - ``u_generator.ties_left[2]_reg`` to
       ``clock_u_generator_u_pipeline_gate_u_cell_copy_27/GATE``
     - 1.991
     - 1.225
     - 26 (6, 1.89 ns)
     - 0.078
   * - input ports
     - ``m_rpt_tready`` to ``u_reporter.m_rpt_tdata[7]_reg``
     - 1.966 (reference register)
     - 1.724
     - 10 (5, 1.73 ns)
     - 0.045
   * - ``u_parser``
     - ``u_stall.report_flag_reg`` to ``u_parser.s_cfg_tready_reg``
     - 2.055
     - 1.748
     - 19 (6, 1.73 ns)
     - 0.541

Causes
------

The averager's worst path starts at ``stage3_forward[0]_reg``, which drove
all 128 select loads through six buffers (1.06 ns) before the subtract,
shift and add. The RTL writes eight copies of each select, one a byte, but
synthesis had cut the replicated vector down to its bit 0. The arithmetic
itself (33-bit subtract, a shift by up to 15, a 32-bit add, in series) took
about 4.9 ns.

The clock-gate enables of ``u_pipeline_gate`` and its copies at far sink
groups come out of about 3.3 ns of write-pass logic (``ties_left`` through
``ties_remain``, ``more_writes`` and ``hold`` into ``advance``) and then a
chain of four single-strength buffers across the die (1.47 ns, slews to
0.33 ns). The gate's clock pin also arrives 0.77 ns before the launching
register's, as for any gate ahead of its leaves.

The ``m_rpt_tready`` paths run through the input buffer and an inverter
with fanouts of seven, each followed by single-strength buffers (1.73 ns of
buffers in a 10-cell path). At 7.14 ns none of these paths failed, so the
repairs had no reason to size them up.

The ``u_generator`` and ``u_dwell`` classes fail only on the routed
database and at global route, by up to 0.4 ns there, through weak cells
with slews to 0.74 ns (a ``nor4_2`` driving seven loads).

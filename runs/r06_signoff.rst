r06: first make signoff from a clean checkout
=============================================

Tree: commit 8e61abb, checked out fresh into an empty build folder and taken
through every stage by make. The stage scripts up to routing were run at
commit 1056800, whose stage inputs are identical to 8e61abb's, and the ECO,
finish, views and ``make signoff`` at 8e61abb. The RTL is that of commit
6a6f4d6, with the averager's report limits summed once a spectrum and its
operand selects copied per byte.

Synthesis gave 57,882 cells (3,438 of them ABC buffers), 8,827 flip-flops and
208 clock gates. OpenROAD counts 838,008 um2 of standard cells, so the core
at 53% and aspect 1.6 is 1,880.64 x 1,171.80 um, arrangement A.

.. list-table::
   :header-rows: 1

   * - stage
     - func slow setup (ns)
     - hold (ns)
     - parasitics
   * - placement
     - +0.002
     - -0.462 (before repair)
     - placement estimate, ideal clocks
   * - clock tree, repaired
     - +0.040
     - +0.084
     - placement estimate
   * - global route
     - -0.614
     - -0.017
     - global-route estimate
   * - global route, repaired
     - -0.315
     - +0.050 fast
     - global-route estimate
   * - routed, before the ECO
     - -0.063
     - -0.027 fast
     - own extraction
   * - after the ECO's first round
     - -0.031
     - -0.049 slow, -0.038 fast
     - own extraction
   * - sign-off
     - -0.021
     - -0.052 slow, -0.040 fast
     - the command's extraction

Routing ended with no overflow, 0 router markers and 0 antenna faults. The
ECO split two clock nets of 16 sinks, gave 59 registers and the four SRAMs a
clock buffer of their own, and buffered five SRAM outputs.

The ECO's repair estimates the 2,034 nets it changes from placement, and
once they were routed and extracted timing had moved again::

    FAIL  slack        35 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.020537 ns (at least 0), u_averager.stage3_forward[0]_reg/Q to u_averager.newer_word[24]_reg/D; 7 of 18114 endpoints miss
            fail hold/func/slow_1p08V_125C: -0.051526 ns (at least 0), u_generator.candidate_indices[0]_reg/Q to u_generator.u_list.u_macro/A_DIN[46]; 10 of 18114 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.040451 ns (at least 0), u_dwell.list_read_address[0]_reg/Q to u_generator.u_list.u_macro/A_ADDR[0]; 23 of 18114 endpoints miss
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dwell.u_integrators.u_macro/A_DOUT[13] 69.65 fF (at most 64)

The hold misses are at the candidate list's inputs, whose clock the ECO had
delayed with its own buffer. The fix is a second ECO round that repairs from
the first round's extraction (commit c4bdb8f), tried in run r07.

The clock-pin slew and the fanout faults of r05 are gone (``clocks`` passed
10 of 10 items). The mutants check missed its first bar for the first time::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The averager's new select copies moved the draw, which brought two new
survivors (``pimd_generator.sv:168``, a visit state bit stuck in the pair
visit, and ``pimd_parser.sv:250``, the error code's condition stuck at 1)
while one old survivor left the draw.

Every other check of the command passed: design, bench, coverage, size,
structure, equivalence, RTL match, gate-level simulation (24 items),
crossings, placement, macros, grid, routing, antenna, parasitics, corners,
sdc, constrained, exceptions, clocks, power (76.196 mW on the workload), IR
drop, goals and DRC with the kit's main and extra rules (77 minutes; density
not checked). LVS passed with the SRAMs as black boxes. The ``record`` check
could not run, because ``runs/signoff.csv`` was first written by r07::

    figures: synth_cells=57882 die_area_um2=2.2705e+06 core_area_um2=2.2037e+06 cell_area_um2=1.2577e+06 wire_length_um=3.2558e+06 power_mw=76.196 period_ns=7.14 setup_slack_ns=-0.020537 hold_slack_ns=-0.051526
    SIGNOFF FAIL pimd (not signed off): 26 passed; failed: mutants, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The project's own checks in the same ``make signoff``:

.. code-block:: text

   scan_shift PASS
   four_state PASS
   gated_share PASS
   clock_skew FAIL
   utilization PASS
   stall_paths PASS
   signoff: FAILED, 2 open items are not listed

The skew check read 0.836 ns at the slow corner against 0.6 ns, from the
ECO's own clock buffers (see r07). ``make signoff`` therefore failed, as it
must while misses are not listed in ``signoff/pending``.

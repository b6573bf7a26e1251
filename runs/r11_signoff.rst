r11: make signoff from a clean checkout at 91374f8 (the t8 tree)
================================================================

Tree: a fresh clone of the repository at commit 91374f8 with an empty build
folder, linked as ``build``, then ``make signoff SIGNOFF_JOBS=7``. This is
the flow of r10 with the ECO's clock-leaf upsizing of r10b (commit ba6e364),
built from nothing. It ran beside r12 and r13 on the same machine, so its
stage times are longer than alone. Its purpose: a full sign-off of the t8
tree as a fallback for release 1.1, while the tail pass (trial t10,
``runs/r10_clock_tree.rst``) went through r12 and r13.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, scan
     - 137, 9, 5
     - 57,882 cells (as r09)
   * - placement
     - 701
     - as r09
   * - tree, cts
     - 9, 1,393
     - setup +0.069 ns, hold +0.074 ns (placement estimate, as r10)
   * - route
     - 2,906
     - 0 router markers
   * - ECO rounds
     - 1,068 and 1,094
     - setup +0.031 ns, hold +0.061 ns fast (flow's extraction)
   * - finish, views
     - 34, 227
     -

Sign-off command in make signoff
--------------------------------

``signoff run signoff/pimd.toml -j 7 --record``: ``SIGNOFF OPEN``, 28 checks
passed, mutants open (listed in ``signoff/pending``, unchanged: 25 of 30
caught, 18 of 20 in control logic). ``make signoff`` then reported "every
miss is listed" and exited 0. Clocks passed (10 of 10, clock-pin slew
127.8 ps at the typical corner), DRC with the extra rules 3 of 3 in 4,364 s,
LVS 11 of 11, gate-level simulation 16 of 16.

Figures (report of the sign-off command): setup +0.058 ns, hold +0.064 ns;
power on the workload 47.404 mW, 10.432 mW of it in the clock network;
sign-off clock skew 0.457 ns, port skew 0.329 ns, latency 1.830 ns at the
slow corner; IR drop 0.74 mV (0.062%); utilisation 64.71%; cell area
1,096,090 um2; 68,365 cells placed. These are the figures of r10b's partial
run, repeated.

Own checks: scan shift, four-state, gated share, clock skew, utilization,
stall paths and views all PASS.

Clock skew (``scripts/clock_skew.tcl``, extracted wires): 0.473 ns at the
slow corner, insertion 1.596 to 2.069 ns, earliest
``u_averager.s_spec_tready_reg``, latest ``u_averager.g_mask[12]``
registers; 0.180 ns at the fast corner. It misses the tree's target of
0.45 ns by 0.023 ns.

Cell classes (``scripts/cell_classes.tcl``): clock tree 3,311 cells, hold
612, tie 1,488.

Tree report: 3,519 clock cells (15 x16, 50 x8, 640 x4, 743 x2, 1,583 x1,
488 gates), clock power estimate 10.418 mW.

``runs/signoff.csv`` as written by this run was not committed; r13's
replaced it.

r20: release 2.0 rebuilt at commit c2b3c79, with its release runs
==================================================================

Tree: a fresh clone of the repository at commit c2b3c79 with an empty build
folder, linked as ``build``, then ``make signoff``, all at that one commit.
Commit c2b3c79 holds r16's record in ``runs/signoff.csv``, and its flow
inputs are those of commit 756afa2, on which release 2.0 was first marked.
That commit's ``runs/signoff.csv`` still held r13's figures and no row of
the 150 MHz configuration, so a release run from it fails its record check.
Release 2.0 is therefore commit c2b3c79.

Flow
----

Every stage repeated r16's figures at the flow's 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result (r16 the same)
   * - synthesis
     - 57
     - 58,307 cells
   * - placement
     - 303
     - setup +0.203 ns with ideal clocks
   * - tree and cts
     - 4 and 797
     - setup +0.091 ns, hold +0.090 ns
   * - route
     - 1,849
     - +0.035 ns after repair at global route, hold +0.065 ns
   * - ECO rounds
     - 1,079 and 527
     - -0.371 ns to +0.038 ns, then +0.014 ns, hold +0.050 ns
   * - views
     - 144
     - slow corner setup +0.014 ns, fast corner hold +0.053 ns

Sign-off
--------

``make signoff`` ran ``signoff run signoff/pimd.toml --record`` and
``signoff run signoff/pimd_150.toml --record`` side by side, then the own
checks:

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

The figures equal r16's: setup +0.49779 ns at 7.14 ns and +0.01779 ns at
6.66 ns, hold +0.058075 ns, 47.460 mW and 50.879 mW on the workload, IR drop
0.771 mV and 0.827 mV, 58,307 cells after synthesis and 68,126 placed. The
``--record`` runs rewrote ``runs/signoff.csv`` byte for byte as committed.

Release runs
------------

After ``make signoff``, ``signoff run signoff/pimd.toml --release -j 6`` and
``signoff run signoff/pimd_150.toml --release -j 6`` ran side by side in
the same tree, each with a folder of its own, against the committed
``runs/signoff.csv`` (``git status`` showed the tree clean):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pimd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pimd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.0 is signed off at commit c2b3c79, which holds the record that its
release runs compare against, and its ``make signoff`` ran at that one
commit.

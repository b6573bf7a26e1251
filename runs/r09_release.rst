r09: release 1.0, make signoff and the release run
===================================================

Tree: a fresh clone of the repository with an empty build folder, linked as
``build``. ``make views`` took it from synthesis to the hand-off views at
commit d6996de. The clone was then moved, with no stage running and no local
change, to commit 0994fe6, and ``make signoff`` ran there with
``SIGNOFF_JOBS=8``. Between the two commits only documents, proofs,
``signoff/pending`` and the bench figures of ``runs/signoff.csv`` changed,
none of them an input of a flow stage, so make found every stage's inputs
unchanged and ran the sign-off command and the own checks. Release 1.0 is
commit 0994fe6.

The flow repeated r08 exactly at 8 threads: synthesis, placement, tree,
route and ECO reports and ``final.odb`` are the same files, byte for byte,
as r08's (compared with ``cmp``). The GDS and SPEF differ only in what they
write of the date. The layout picture ``runs/route.png`` was made from
r08's ``final.png``, which is the same file as r09's.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 94
     - 57,882 cells
   * - placement
     - 674
     - setup +0.003 ns (estimate)
   * - clock tree
     - 659
     - setup -0.021 ns, hold +0.018 ns fast
   * - route
     - 4,353
     - no overflow, 0 router markers, 0 antenna faults
   * - ECO round 1
     - 1,050
     - setup +0.067 ns, hold +0.022 ns fast (own extraction)
   * - ECO round 2
     - 996
     - setup +0.067 ns, hold +0.050 ns fast (own extraction)
   * - finish and views
     - 23 and 241
     - views at slow: setup 0.067 ns, hold 0.149 ns; fast: hold 0.052 ns

Sign-off command in make signoff
--------------------------------

``signoff run signoff/pimd.toml -j 8 --record``: ``SIGNOFF OPEN``, 28
checks passed, mutants open (listed in ``signoff/pending``), record not
compared because the run wrote it. ``make signoff`` then reported "every
miss is listed" and exited 0.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4669 s
   PASS  lvs          11 of 11 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN pimd (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.076 ns, hold +0.056 ns (worst over both modes and three
corners); IR drop VDD 0.803 mV (0.067%), VSS 0.925 mV (0.077%); power on
the workload 71.945 mW (clock 34.72, flip-flops 19.76, combinational 9.71,
SRAMs 7.76); bench 432,791 cycles on the workload, 28.5 s for the eight
runs; lines 99.0%, branches 98.5%; mutants 25 of 30 and 18 of 20;
utilisation 71.97%; 74,823 cells placed. The power is lower than r08's
75.624 mW on the same layout because the workload is now the eight-run
bench's, whose activity differs; ``--record`` wrote 71.945 to
``runs/signoff.csv``.

Own checks, all PASS: scan shift (8 chains, 2,224 cycles), four-state,
gated share 98.6% (8,701 of 8,827), clock skew 0.557 ns slow (margin
0.043 ns) and 0.230 ns fast, utilization, stall paths (worst setup 0.371 ns
at ``m_rpt_tready``), views (216 of 216 pins on their edge and layer; the
models within 17 ps of flat clock-to-output at slow). Cell classes: 74,823
final cells, clock tree 3,687, reset tree 867, hold 2,703, SRAM input delay
258, SRAM output buffers 198, antenna diodes 33.

Release runs
------------

The first ``signoff run signoff/pimd.toml --release -j 7`` ran beside the
sign-off of ``make signoff``, with the ``runs/signoff.csv`` of commit
0994fe6. It gave ``SIGNOFF FAIL``: 28 checks passed, and two failed, mutants
(25 of 30, as above) and record (``power_mw`` 71.945 against the recorded
75.624 of r08, outside 1.51). The recorded power was r08's, measured with
the twelve-run bench's workload.

The second release run, ``-j 14``, ran in the same clone after ``make
signoff`` had written its record to ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1170 s
   PASS  record       19 of 19 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 485 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL pimd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release an open item fails, so the listed mutants row turns the
verdict from ``SIGNOFF OPEN`` to ``SIGNOFF FAIL``. Every other check passed,
the record among them.

The DRC of a release of over 10,000 cells leaves out the kit's extra rules;
the DRC of ``make signoff`` above ran them and passed.

What is open
------------

* The mutants check misses its first bar, 25 of 30 against 26 (see the
  README's open items and ``signoff/pending``). The design is not signed
  off, and release 1.0 goes out from this routed database with that item
  open.

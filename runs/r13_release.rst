r13: release 1.1, make signoff and the release run
==================================================

Tree: a fresh clone of the repository at commit 195047c with an empty build
folder, linked as ``build``, then ``make signoff SIGNOFF_JOBS=7``, started
at the beginning of a session. r11 and r12 ran beside it on the same
machine, so the stage times are longer than alone. Release 1.1 is commit
195047c.

Every stage up to routing produced the same database, byte for byte, as
r12's (``cmp`` on ``synth.v`` and on the floorplan, placement, tree, cts and
route databases), and so did the ECO: ``final.odb`` and every hand-off view
(LEF, netlist, both Liberty models and both SDC files) are r12's files.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, scan
     - 130, 7, 3
     - 57,882 cells
   * - placement
     - 801
     - as r09
   * - tree
     - 10
     - 3,311 tree cells, 1,488 tie cells
   * - cts (sizing, tail pass, repair)
     - 1,535
     - setup +0.069 ns, hold +0.075 ns fast (placement estimate)
   * - route
     - 3,335
     - global route -0.701 ns, -0.332 ns after repair; 0 router markers
   * - ECO rounds
     - 1,542 and 1,033
     - 21 clock leaves upsized for slew in round 1; setup +0.031 ns, hold +0.055 ns fast (flow's extraction)
   * - finish, views
     - 30, 299
     -

Sign-off command in make signoff
--------------------------------

``signoff run signoff/pimd.toml -j 7 --record``: ``SIGNOFF OPEN``, 28 checks
passed, mutants open (listed in ``signoff/pending``, 25 of 30 caught and 18
of 20 in control logic, as at release 1.0).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 300 s
   PASS  slack        42 of 42 items passed, 315 s
   PASS  clocks       10 of 10 items passed, 588 s
   PASS  power        3 of 3 items passed, 1133 s
   PASS  gatesim      16 of 16 items passed, 1204 s
   PASS  lvs          11 of 11 items passed, 1261 s
   PASS  ir           2 of 2 items passed, 1327 s
   OPEN  mutants      1 of 2 items passed, 1719 s
   PASS  drc          3 of 3 items passed, 3571 s
   SIGNOFF OPEN pimd (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` then reported "every miss is listed" and exited 0, and
``--record`` wrote ``runs/signoff.csv``. Own checks: scan shift, four-state,
gated share, clock skew, utilization, stall paths and views all PASS.

Figures against release 1.0 and r11
-----------------------------------

.. list-table::
   :header-rows: 1

   * - figure (source)
     - r09, release 1.0
     - r11 (t8 tree)
     - r13, release 1.1
     - target
   * - clock network power on the workload (sign-off command)
     - 34.72 mW
     - 10.43 mW
     - 10.50 mW
     - at most 20 mW
   * - total power on the workload (sign-off command)
     - 71.945 mW
     - 47.404 mW
     - 47.483 mW
     - reported
   * - skew over all sinks, slow corner (``scripts/clock_skew.tcl``)
     - 0.557 ns
     - 0.473 ns
     - 0.331 ns
     - at most 0.45 ns
   * - skew, fast corner
     - 0.230 ns
     - 0.180 ns
     - 0.109 ns
     -
   * - skew by group SRAM, west, east, rest, slow
     - not reported
     - 0.161, 0.398, 0.275, 0.464 ns
     - 0.052, 0.229, 0.216, 0.331 ns
     -
   * - skew by group, fast
     - not reported
     - 0.060, 0.150, 0.109, 0.176 ns
     - 0.041, 0.087, 0.088, 0.109 ns
     -
   * - insertion, slow corner
     - 2.602 to 3.159 ns
     - 1.596 to 2.069 ns
     - 1.749 to 2.080 ns
     - latest at most 2.2 ns
   * - clock skew and port skew (sign-off command)
     - not recorded
     - 0.457, 0.329 ns
     - 0.318, 0.176 ns
     -
   * - clock-pin slew, typical (sign-off command)
     - passed
     - 127.8 ps
     - 128.4 ps
     - at most 150 ps
   * - tie cells (``scripts/cell_classes.tcl``)
     - 5,670
     - 1,488
     - 1,488
     -
   * - hold buffers (``scripts/cell_classes.tcl``)
     - 2,703
     - 612
     - 781
     -
   * - clock tree cells and area without gates (``scripts/cell_classes.tcl``)
     - 3,552 buffers, 155,088 um2
     - 3,311, 38,015 um2
     - 3,311, 38,714 um2
     -
   * - setup, hold (sign-off command, every corner, both modes)
     - +0.076, +0.056 ns
     - +0.058, +0.064 ns
     - +0.035, +0.064 ns
     - 0 ns or better
   * - IR drop VDD, VSS
     - 0.803, 0.925 mV
     - 0.740 mV (VDD)
     - 0.753, 0.551 mV
     - at most 3%
   * - cell area, utilisation
     - 1,256,100 um2, 71.97%
     - 1,096,090 um2, 64.71%
     - 1,098,039 um2, 64.80%
     -
   * - wire length
     - 3,278,890 um
     - 3,189,419 um
     - 3,190,810 um
     -

Every check that passed in r09 passed again: slack, clocks, electrical, DRC
with the extra rules (3 of 3), LVS (11 of 11), gate-level simulation (16 of
16), IR drop, the die area goal and every own check.

The tree
--------

The tree report of the final database (``scripts/clock_tree_report.tcl``):

.. code-block:: text

   clock_tree_report: 3519 clock cells, 45129.6 um2
   clock_tree_report: cells sg13g2_buf_16       15
   clock_tree_report: cells sg13g2_buf_8        56
   clock_tree_report: cells sg13g2_buf_4       633
   clock_tree_report: cells sg13g2_buf_2       738
   clock_tree_report: cells sg13g2_slgcp_1     488
   clock_tree_report: cells sg13g2_buf_1      1498
   clock_tree_report: cells sg13g2_dlygate4sd1_1    86
   clock_tree_report: cells sg13g2_dlygate4sd2_1     5
   clock_tree_report: 8831 sinks behind 9 clock cells
   clock_tree_report: clock power estimate 10.502 mW (internal 4.718, switching 5.784, leakage 0.0008) at the typical corner

The 488 gates are the RTL's 208 and 280 copies. One more "sink behind 6
clock cells" is an antenna diode that routing put on a clock net. The
clock wires are in ``runs/r13_clock.png`` and the routed block in
``runs/r13_route.png``, both from this run's ``finish`` stage.

The routed skew came out 0.13 ns above the tree stage's 0.199 ns (r10's
tree: 0.03 ns). The earliest sink is now ``u_averager.stage3_limit[10]_reg``
at 1.749 ns and the latest ``u_generator.candidate_frequency[1][24]_reg`` at
2.080 ns. The ECO's slew guard made 21 leaves faster after routing, and the
tail pass judged the tree on estimated wires. It was not traced further,
since the figure meets its target.

Hold buffers
------------

The 781 hold buffers, by what they feed (counted on the final database by
an analysis script, not committed, that follows each one's output through
buffers to its end points): 247 scan data inputs only, 172 functional data
inputs only, 175 logic only, 101 functional data and logic, 3 to mixed ends,
and 83 SRAM inputs. r10 had 612 (270, 275, 42 to logic, 24 to SRAMs),
and r09 2,703, 1,546 of them on scan data alone. Their number follows the
spread of clock arrivals between neighbouring flip-flops, which r09's tree
of 16 to 27 clock cells per sink made wide. r13 has 169 more than r10,
most of them on SRAM inputs and logic, where the tail pass moved the
arrivals of light branches. That split was counted and not traced path by
path.

The release run
---------------

``signoff run signoff/pimd.toml --release -j 6`` ran after ``make signoff``
had written its record, in r12's tree at the same commit, whose final
database and views are this run's files (see above). It took 1,712 s. It was
not repeated in this run's own tree, to land within the session.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1452 s
   PASS  gatesim      16 of 16 items passed, 1468 s
   PASS  rtl          6 of 6 items passed, 1503 s
   PASS  ir           2 of 2 items passed, 1524 s
   FAIL  mutants      1 of 2 items passed, 1696 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL pimd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every check but mutants passed, the record check against the figures that
``make signoff`` wrote included. A release allows nothing open, so the
mutants miss (listed in ``signoff/pending``) fails it, as at release 1.0.

Not run or left open
--------------------

- The mutants check is open as at release 1.0 (25 of 30, 18 of 20 in
  control logic), listed in ``signoff/pending``.
- The skew figures at the tree stage rest on estimated wires and are not
  the sign-off figures; those above come from the extracted wires.

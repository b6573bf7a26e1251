r10: the clock tree rebuilt for power, skew and insertion
=========================================================

Goal: at the same outline, frequency and function as release 1.0 (commit
0994fe6, run r09), cut the clock network's power on the workload to 20 mW or
less, the slow-corner skew over all sinks to 0.45 ns or less and the latest
slow-corner insertion to 2.2 ns or less, and share tie cells, with nothing
that passes in r09 failing.

Causes found in r09's tree
--------------------------

Read from r09's ``final.odb`` with ``scripts/clock_tree_report.tcl`` (new; it
walks the tree from the clock pin and estimates the clock network's power at
the typical corner from the sign-off run's workload activity of each gate's
output) and from r09's ``logs/cts.log``. The script's estimate for r09,
34.709 mW, is within 0.01 mW of the sign-off command's clock_power_mw
(34.719 mW), so it served to judge trees before routing.

- Buffer size. The tree builder printed "Root buffer is sg13g2_buf_16",
  "Sink buffer is sg13g2_buf_16" and "Characterization buffer is
  sg13g2_buf_16". Its source (TechChar, read in a public copy of the
  OpenROAD repository) takes as characterization buffer the listed buffer
  with the largest output max_capacitance, here sg13g2_buf_16 (4.8 pF against
  1.2 and 2.4 pF), and builds its wire segments from it; no sink buffer was
  named, and the inferred one was also sg13g2_buf_16. Of the 3,459 buffers in
  r09's tree, 3,313 are sg13g2_buf_16; the 146 sg13g2_buf_8 are the flow's own
  buffers for far sinks (the chains and halfway buffers), not the builder's.
- Depth. With a buffer every 100 um (``-distance_between_buffers 100``) and
  the builder's latency matching between the 208 gated trees and the free
  one, every sink sits behind 16 to 27 clock cells (8,257 of 8,831 behind 20
  to 22). Power by level, at the typical corner on the workload: levels 1-10,
  1.21 mW; 11-15, 2.06; 16-18, 4.77; 19, 3.35; 20, 6.81; 21, 7.29; 22, 6.31;
  23-27, 2.91 mW. Internal power of the sg13g2_buf_16 cells alone is 23.1 mW
  of the 34.7 (sign-off's per-instance table).
- Wire (half perimeter of each clock net's pins): 147,591 um on inner nets,
  195,008 um on nets into sinks, 3,323 um on gate outputs, 589 um from the
  pin.
- Gates against their sinks (placed database of r09, before the tree): the
  208 gates drive 8,701 of the 8,831 sinks; the distance from a gate to the
  centre of its sinks is 166 um at the median, 328 um at the 90th percentile
  and 1,046 um at most (``u_averager.u_count_gate``). 92 gates have sinks
  spread over more than 300 um (5,754 sinks), 22 over more than 500 um (2,565
  sinks), 9 over more than 800 um; the widest is
  ``u_generator.u_pipeline_gate`` (648 sinks over 1,787 x 295 um). The
  builder hung each gate's tree from the gate's own place, so such groups got
  long branches and the latency matching above.

The tree now (flow/tree.tcl, flow/clock_tree.tcl, flow/clock_balance.tcl)
--------------------------------------------------------------------------

The tree builder is no longer used. The tree stage (``make tree``, new,
between placement and ``cts``) builds the tree level by level from the sinks:

- every register and SRAM clock pin hangs on a leaf buffer that drives at
  most 8 sinks within a 60 um box;
- the leaves of a gated clock are split into groups of at most 8 within a
  250 um box; each group gets the gate or a copy of it at the group's centre
  (208 gates, 280 copies, 488 in all), and beside it one driver buffer, so
  that the weak sg13g2_slgcp_1 always drives one short net; a copy takes the
  gate's own enable, test enable and clock;
- the free registers' and SRAMs' leaves (each SRAM with a leaf of its own)
  hang the same way on 15 drivers, each fed by a buffer in a gate's place;
- above the gates, buffers of at most 8 loads join the 503 gate-level cells
  in three levels to one root, and three sg13g2_buf_16 repeaters run 670 um
  from the clock pin on the south edge to it.

Every sink then has 9 clock cells above it (130 free sinks have 8: buffer,
driver and leaf in place of gate, driver and leaf, counted the same). The
``cts`` stage, in a session of its own, sizes each buffer by its load (12 fF
per unit of drive, 8 fF above the gates), then resizes, level by level from
the root, those whose slow-corner output arrival lies more than 0.03 ns from
their level's median; drivers and leaves stay within sg13g2_buf_1 to _4,
whose input capacitances differ little. The kit's fanout limit of 8 holds by
construction, and no buffer is added after the tree stage. The tie cells are
shared at the tree stage: one tie cell drives up to 8 tied pins within a
40 um box from its centre (5,670 tie cells become 1,488: 1,333 tie-high for
4,998 pins, 155 tie-low for 672 pins).

Trials at the tree stage
------------------------

Each on r09's placed database (the same as a fresh placement at 8 threads),
judged by ``scripts/clock_skew.tcl`` and ``scripts/clock_tree_report.tcl``
with parasitics estimated from placement. Power is the estimate at the
typical corner on r09's workload activity. Trials t1 to t7 and t9 ran earlier
states of the same files, which were not committed one by one; t8 is the
committed flow.

.. list-table::
   :header-rows: 1

   * - trial
     - structure and sizing
     - clock cells by size
     - skew slow / fast (ns)
     - insertion, slow (ns)
     - power (mW)
   * - r09
     - tree builder, sg13g2_buf_16, buffer every 100 um
     - 3,313 x16, 146 x8, 208 gates
     - 0.557 / 0.230 (routed)
     - 2.602 to 3.159 (routed)
     - 34.71
   * - t1
     - gates at their sinks and copied; leaves x2 (x4 for 8 sinks); gates drive the leaves
     - 12 x16, 64 x8, 149 x4, 2,303 x2, 488 gates
     - 0.977 / 0.448
     - 1.545 to 2.522
     - 10.32
   * - t2
     - t1 with a driver beside each gate; all buffers resized by arrival in the building session
     - 446 x16, 549 x8, 381 x4, 655 x2, 985 x1
     - 1.164 / 0.558
     - 1.621 to 2.786
     - 14.12
   * - t3
     - sized by load, 20 fF per unit; free groups resized by arrival
     - 4 x16, 10 x8, 100 x4, 339 x2, 2,563 x1
     - 0.740 / 0.360
     - 1.666 to 2.405
     - 9.26
   * - t4
     - 12 fF per unit; drivers and leaves resized by arrival (x1 to x4)
     - 8 x16, 22 x8, 783 x4, 630 x2, 1,573 x1
     - 1.058 / 0.465
     - 1.519 to 2.577
     - 10.10
   * - t7
     - t4 with parasitics estimated again before each round
     - 8 x16, 26 x8, 1,024 x4, 461 x2, 1,497 x1
     - 0.810 / 0.386
     - 1.519 to 2.329
     - 9.99
   * - t8
     - free registers on a driver and a gate-level buffer; levels above the gates at 8 fF per unit and balanced by arrival
     - 15 x16, 50 x8, 640 x4, 716 x2, 1,610 x1
     - 0.442 / 0.242
     - 1.709 to 2.150
     - 10.41
   * - t9
     - t8 with drivers and leaves allowed x8
     - 15 x16, 382 x8, 292 x4, 744 x2, 1,598 x1
     - 0.488 / 0.237
     - 1.709 to 2.197
     - 10.98
   * - t10
     - t8's sized tree with a last pass on the sinks' own arrivals: leaf or driver one step where a leaf's sinks lie over 0.10 ns from the sinks' median, delay cells below x1, x8 above x4 (commit 6ea34bd)
     - 15 x16, 56 x8, 633 x4, 717 x2, 1,519 x1, 86 delay sd1, 5 delay sd2
     - 0.199 / 0.164
     - 1.902 to 2.101
     - 10.50

What the trials showed:

- t1: the gate's delay ran from 0.155 to 0.703 ns at the slow corner, set by
  how many leaves and how much wire the one weak gate drove; hence a driver
  beside each gate.
- t2 to t6: resizing through the database (``swapMaster``) left the timer
  with the old cell, and a net whose driver ``replace_cell`` resized lost its
  estimated parasitics until they were estimated again, so the arrivals that
  the balancing read were up to 0.6 ns early and the balancing worsened the
  tree. t5 (``replace_cell``) and t6 (sizing in a session of its own, now the
  ``cts`` stage) repeated t4 exactly; t7 estimates parasitics before each
  round.
- t7: the leaves could not make up for 0.3 ns of spread above them, and the
  free registers, one stage shorter, were the earliest sinks; t8 balances
  the levels above the gates and gives the free registers the gates' depth.
- t9: letting leaves and drivers take sg13g2_buf_8 loaded the level above
  and oscillated; it was dropped.

- t10 (after r10, below): the tails that t8 left, a free register alone on
  its leaf, driver and gate-level buffer at 1.709 ns and the gates whose
  four-fold driver spreads eight leaves over 300 um or more at 2.150 ns, were
  pulled to within 0.10 ns of the sinks' median in three rounds (48 drivers
  and 33 leaves resized in the first). The pass ran on t8's sized database
  with ``balance_tails`` alone (trial t10q); the tree report then counted 91
  delay cells, after ``scripts/clock_tree_report.tcl`` had first walked past
  them as sinks (fixed in commit 1e9ec40).

t8 met all three figures at the tree stage (skew 0.442 ns against 0.45,
latest insertion 2.150 ns against 2.2, 10.4 mW against 20), and the full flow
went on with it.

Run r10: the full flow with t8's tree
-------------------------------------

A clone at commit 0ba4168 (flow inputs as at daf9db9), with a build folder
that held r09's synthesis, floorplan, scan and placement (the same inputs,
so make kept them), ran ``make views`` at 8 threads and then ``make signoff``
with ``SIGNOFF_JOBS=12``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s), r10
     - r09
     - result, r10
   * - tree
     - 11
     - (in cts)
     - 3,311 clock cells, 1,488 tie cells
   * - cts (sizing and repair)
     - 1,332
     - 659
     - setup +0.069 ns, hold +0.074 ns (placement estimate)
   * - route
     - 2,729
     - 4,353
     - global route -0.661 ns, -0.339 ns after repair (r09: -0.569, -0.168); 0 router markers, 0 antenna faults
   * - ECO rounds
     - 1,115 and 1,009
     - 1,050 and 996
     - setup +0.045 ns, hold +0.067 ns (flow's extraction)

The sign-off command (``make signoff``) gave ``SIGNOFF FAIL``: 27 checks
passed, mutants open (listed, as in r09), and clocks failed on the
clock-pin slew at the typical corner, 167.81 ps against 150 ps at 20 of
8,827 pins (the generator's ``remaining_c`` and ``index_c`` registers, whose
leaves the tree stage had made ``sg13g2_buf_1`` from an estimate of their
wire; 0.270 ns at the slow corner on the extracted wires). Everything else
that passed in r09 passed: slack 42 of 42 (setup +0.056 ns, hold +0.072 ns),
electrical 19 of 19, DRC with the extra rules 3 of 3 (4,375 s), LVS 11 of
11, IR (0.74 mV, 0.062%), gate-level simulation 16 of 16, equivalence, and
every own check (scan shift, four-state, gated share with 488 of 488 gates
on the stall, clock skew, utilization 64.71% at the end against 71.97%,
stall paths, views).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r10
     - r09
   * - clock network power on the workload (sign-off command)
     - at most 20 mW
     - 10.42 mW
     - 34.72 mW
   * - total power on the workload
     - reported
     - 47.39 mW
     - 71.95 mW
   * - skew over all sinks, slow corner (``scripts/clock_skew.tcl``)
     - at most 0.45 ns
     - 0.474 ns (missed by 0.024 ns)
     - 0.557 ns
   * - skew, fast corner
     - reported
     - 0.180 ns
     - 0.230 ns
   * - latest insertion, slow corner
     - at most 2.2 ns
     - 2.069 ns (1.596 to 2.069)
     - 3.159 ns
   * - skew by group, slow: SRAMs, west, east, rest
     - reported
     - 0.160, 0.398, 0.275, 0.464 ns
     - 
   * - skew by group, fast: SRAMs, west, east, rest
     - reported
     - 0.060, 0.150, 0.109, 0.176 ns
     - 
   * - tie cells (``scripts/cell_classes.tcl``)
     - fewer
     - 1,488 (10,799 um2)
     - 5,670 (41,151 um2)
   * - hold buffers
     - reported
     - 612 (4,442 um2)
     - 2,703
   * - clock tree cells
     - reported
     - 3,311 and 208 gates (37,966 um2 without the gates)
     - 3,687 (155,088 um2)
   * - cell area (sign-off command's cell_area_um2)
     - reported
     - 1.0961e6 um2
     - 1.2561e6 um2

The hold buffers follow the tree: in r09, 1,546 of the 2,703 fed only scan
data inputs (shift-mode hold between chain neighbours on branches whose
latencies differed by up to 0.56 ns) and 223 the SRAMs; in r10, 270 feed scan
data inputs, 275 functional data inputs (170 of them alone, 104 with other
logic), 42 other logic and 24 the SRAMs, beside the 258 delay cells that the
SRAM inputs are budgeted.

The slow-corner skew came out 0.032 ns above the tree stage's estimate
(0.442 ns); the latest sinks are the averager's mask registers
(``g_mask[12]``), the earliest the free west port registers.

Run r10b: the ECO fix for the clock-pin slew
--------------------------------------------

The ECO stage now upsizes, on the extracted wires, each clock leaf whose
sinks' slow-corner slew exceeds 0.20 ns (about 125 ps at the typical corner,
by r10's ratio of 1.61), with no cell added. A clone at commit ba6e364, with
r10's database up to routing, ran ``make views``: the first round upsized 27
leaves from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, the second none; the ECO
ended at setup +0.047 ns, hold +0.061 ns (flow's extraction). (A first try
at b493c4a stopped with EST-0104 in repair_design, because the resized cells
left the extracted parasitics inconsistent; they are now read again.)

Then ``signoff run signoff/pimd.toml --only clocks,slack,electrical,power``
on r10b's final database (in a folder of its own) gave ``SIGNOFF PARTIAL``
with all four passing: clocks 10 of 10 (clock-pin slew 127.8 ps at the
typical corner, skew 0.457 ns by the command's own measure, port skew
0.329 ns), slack 42 of 42 (setup +0.058 ns, hold +0.064 ns), electrical 19 of
19, power 47.40 mW with 10.43 mW in the clock network. ``scripts/clock_skew.tcl``
on r10b: 0.473 ns slow (insertion 1.596 to 2.069 ns; SRAMs 0.161, west
0.398, east 0.275, rest 0.464 ns) and 0.180 ns fast (0.060, 0.150, 0.109,
0.176 ns). The other checks were not run on r10b: its layout differs from
r10's only in the 27 resized leaves and what the second ECO round and
legalization moved, and r10 passed them, but that is not a sign-off of r10b.

Tree report of r10b's final database (``scripts/clock_tree_report.tcl``, on
the workload activity of the partial sign-off run above; wire is the half
perimeter of each net's pins; the one sink behind 6 cells is an antenna
diode that routing put on a clock net)::

    3519 clock cells, 44431.0 um2
    cells sg13g2_buf_16 15, sg13g2_buf_8 50, sg13g2_buf_4 640, sg13g2_buf_2 743,
          sg13g2_buf_1 1583, sg13g2_slgcp_1 488
    levels 1-4: trunk and root, sg13g2_buf_16 | 5: 5 x16, 3 x8 | 6: 6 x16, 30 x8, 27 x4, 1 x2
    level 7: 488 gates, 15 x1 | 8 (drivers): 17 x8, 279 x4, 135 x2, 72 x1
    level 9 (leaves): 334 x4, 607 x2, 1,496 x1
    8831 sinks behind 9 clock cells
    wire: port 18 um, inner 114,171 um, gate output 5,585 um, leaf 121,516 um
    power by level (mW): 1-4 0.233, 5 0.494, 6 1.726, 7 1.830 (gates 1.793),
          8 1.690, 9 4.444; estimate 10.418 mW at the typical corner
          (sign-off command: 10.432 mW)

The clock tree's wires are in ``runs/r10_clock.png`` (r10's final database,
drawn with the command that ``flow/finish.tcl`` now runs) and the routed
block in ``runs/r10_route.png``.

Afterwards
----------

The skew at the slow corner of r10 and r10b, 0.473 ns against the target of
0.45 ns, was the t8 structure's. The tail pass of trial t10 went through the
full flow in r12 and r13: 0.331 ns at the slow corner and 0.109 ns at the
fast one on the extracted wires, and release 1.1 (``runs/r13_release.rst``).
r11 repeated r10b's figures from a clean checkout of the t8 flow
(``runs/r11_signoff.rst``).

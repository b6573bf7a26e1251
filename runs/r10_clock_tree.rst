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

t8 met all three figures at the tree stage (skew 0.442 ns against 0.45,
latest insertion 2.150 ns against 2.2, 10.4 mW against 20), and the full flow
went on with it.

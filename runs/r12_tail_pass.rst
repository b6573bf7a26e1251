r12: the tail pass through the flow, and the ECO stop (RSZ-0074)
================================================================

Tree: a fresh clone at commit 1e9ec40 with an empty build folder, then
``make signoff SIGNOFF_JOBS=7``. The flow is r11's with the cts stage's last
pass on the sinks' own arrivals (trial t10 in ``runs/r10_clock_tree.rst``)
and the tree report counting the delay cells.

The tree stage and the cts stage repeated trial t10 exactly (placement is
the same as r09's). The tails pass log:

.. code-block:: text

   clock_tree: tails round 1, sinks 8831, median 2.001 ns, 1.709 to 2.150 ns, spread 0.441 ns
   clock_tree: tails round 1, 48 drivers and 33 leaves resized
   clock_tree: tails round 2, sinks 8831, median 2.002 ns, 1.818 to 2.101 ns, spread 0.283 ns
   clock_tree: tails round 3, sinks 8831, median 2.002 ns, 1.901 to 2.101 ns, spread 0.201 ns
   clock_tree: tails round 4, sinks 8831, median 2.002 ns, 1.902 to 2.101 ns, spread 0.199 ns
   clock_tree: tails round 4, 0 drivers and 0 leaves resized

The cts stage ended at setup +0.069 ns and hold +0.075 ns (placement
estimate), and routing as r11 with 0 router markers (global route setup
-0.701 ns, -0.332 ns after repair).

The ECO stop
------------

The first ECO round stopped in setup repair:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove CloneMove
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.024 | ...
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout24331/X' and net 'net24321' at grid (968400, 961200): found route to 1 pins, expected 2

``net24321`` is a net of the stall's fanout to the clock gates' enables.
Its driver ``fanout24331`` and one of its two loads (``fanout24329``) sit
in the same routing cell, and the worst endpoint was a copied gate's
``GATE`` pin behind it. The first move in the sequence is buffer removal,
which joins a buffer's input and output nets, so the joined net has to be
built from the global routes of two nets. The stop most likely came from
that move: with buffer removal left out, the same round on the same
database ran through. The resizer's code was not read to confirm it. r10
and r11 removed one buffer in their first round without error.

Fix (commit 195047c): setup repair in the ECO no longer removes buffers
(``-skip_buffer_removal``). Sizing, pin swaps and cloning remain. The clone
was then moved to 195047c and ``make signoff SIGNOFF_JOBS=4`` went on from
the ECO stage, since no earlier stage's inputs changed. Its first round
resized 4 cells and swapped pins on 7 (setup -0.024 to +0.054 ns in the
round's own estimate) and inserted 4 hold buffers.

Sign-off in this tree
---------------------

``make signoff`` at 195047c gave ``SIGNOFF OPEN``: 28 checks passed, mutants
open (listed), every own check passed, "every miss is listed". Its final
database and views are the same files, byte for byte, as r13's (the clean
release run at the same commit, compared with ``cmp``), so its figures are
r13's and are given there. ``signoff run signoff/pimd.toml --release`` then
ran in this tree, after ``make signoff`` had written its record; its
result is in ``runs/r13_release.rst``.

Not run: the ECO's first round with buffer removal left in, on another
route, to show whether the stop is particular to this net.

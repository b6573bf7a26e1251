r22: the parser's error registers, stopped after the ECO at -0.089 ns
=====================================================================

Tree: a fresh clone of the repository at commit e2f422a with an empty build
folder, linked as ``build``, then ``make signoff``. The RTL differs from
release 2.0 in the parser alone (commit 7533d03, two packet error report
registers), so every stage ran again on the release's outline, pins and
pin order. The run was stopped in its sign-off stage, because the final
database missed setup at 6.66 ns.

A trial of the same RTL at commit 169688d had been started before the bench
run ``error_backlog`` was added. It was stopped in its cts stage, because r22
repeats its stages from the same flow inputs.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
     - r20 (release 2.0 rebuilt)
   * - synthesis
     - 70
     - 58,261 cells, parser 1,954 cells and 522 flip-flops
     - 58,307 cells, parser 1,824 and 454
   * - placement
     - 484
     - setup +0.125 ns with ideal clocks
     - +0.203 ns
   * - tree and cts
     - 7 and 963
     - setup -0.107 ns (TNS -0.494 ns), hold +0.086 ns, 753 hold buffers
     - +0.091 ns, +0.090 ns
   * - route
     - 1,534
     - global route -0.658 ns, +0.050 ns after repair, no overflow
       (Metal2 63%, Metal3 60%), 0 router markers
     - -0.432 ns, +0.035 ns
   * - ECO round 1
     - 730
     - from the routed extraction at -0.270 ns to -0.176 ns (TNS
       -0.786 ns), hold +0.051 ns
     - -0.371 ns to +0.038 ns
   * - ECO round 2
     - 659
     - -0.089 ns (TNS -0.240 ns), hold +0.051 ns
     - +0.014 ns

The cts stage's own setup repair met +0.077 ns, and the 753 hold buffers
that followed cost it 0.18 ns, which global routing's repair recovered.

Cause
-----

The failing paths at the end of round 1 are the averager's update, from one
select copy into the write-back words (slow corner, round 1's extraction):

.. code-block:: text

   probe: -0.176 u_averager.newer_word[31]_reg/D from u_averager.stage3_forward[7]_reg/Q
   probe: -0.151 u_averager.updated_word[31]_reg/D from u_averager.stage3_forward[7]_reg/Q
   probe: -0.145 u_averager.newer_word[30]_reg/D from u_averager.stage3_forward[7]_reg/Q
   probe: -0.116 u_averager.newer_word[29]_reg/D from u_averager.stage3_forward[7]_reg/Q
   probe: -0.095 u_averager.newer_word[28]_reg/D from u_averager.stage3_forward[7]_reg/Q

The worst path runs through single-strength NAND gates with large loads,
among them a ``sg13g2_nand3_1`` with four loads and 0.827 ns of slew
(0.722 ns of delay) and two ``sg13g2_buf_1`` from placement repair that
drive 40 fF each. Each ECO round repairs these paths and then judges the
nets it changed by their placement estimate, since their routes are
destroyed and made again. Round 1 claimed +0.052 ns and measured -0.176 ns
once rerouted, and round 2 claimed +0.054 ns and measured -0.089 ns. Each
round therefore gained only about 0.09 ns.

Fix
---

Commit 67bbe96 lets make run up to three more ECO rounds, each from the
previous round's extraction, while ``scripts/eco_met.awk`` finds a scene of
the round's slack report below 0 ns, and aims rounds three on at 0.15 ns,
which covers the 0.143 ns that round 2's rerouted nets lost. The first two
rounds are unchanged. Run r24 tries the fix on r22's stages, and run r25
rebuilds it from an empty build folder.

Not checked
-----------

The sign-off command and the own checks were not run to the end on r22's
final database.

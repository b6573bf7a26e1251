Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written, by working concrete cases through it. Findings R1 to R10 come from
the first review and S1 to S6 from the second. Each of them held for the
plan, its fix is now part of the specification, and a testbench run or a
flow run covers it. V1 came up in verification after the RTL freeze. V2 to
V4 came from a review of release 1.1, which read every unit of the RTL
against the interface and the specification and found three port-visible
statements that the RTL does not bear out. The documents were corrected and
no RTL change followed from them. The rows of V1 to V4 say what was run and what no
bench run checks. V5 and W1 to W5 came from a reading of release 2.0. V5 is
an RTL fault of the parser, and W1 to W5 are faults of the flow and of the
records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The averages memory is single-port. With the odd bin's write a fixed
       number of cycles after it, some bin spacings put a write on the edge
       that reads the next word, and an access is lost.
     - high
     - The new word waits in a write-back queue and is written in the
       first cycle without a read. A read of a waiting word takes it from
       the queue.
     - bench run ``bin_spacing``
   * - R2
     - A registered east ``tready`` cannot tell the output register whether
       its word was taken at this edge, so a word is lost or sent twice.
     - high
     - Both east ``tready`` inputs drive their output stage's load enable
       through one level of logic. The stall flags use registered state only.
     - bench run ``backpressure``; ``doc/stall_report.rst`` (r07: setup
       slack 0.260 ns from ``m_rpt_tready`` and 0.963 ns from
       ``m_res_tready`` at the slow corner)
   * - R3
     - The lanes run at exactly the sample rate and never catch up. A
       channelizer with a backlog could deliver two samples in one round.
     - high
     - ``s_smp_tready`` follows the slot counter, at most one sample a
       round. The east FIFOs absorb short hold-offs without a stall.
     - bench run ``backpressure``; hold-off and stall cost stated in
       ``doc/integration.rst``
   * - R4
     - If a carrier write restarts the walk, steady tracking updates every
       21,900 cycles stop every walk of 127,000 cycles, and no list is ever
       published.
     - high
     - A walk is never restarted. Table packets wait for the walk to publish
       (see S1), and the next walk starts after a short batch.
     - bench run ``carrier_updates``
   * - R5
     - A min-heap on the single-port list needs about 8 million cycles when
       the carriers come in rising level order.
     - medium
     - Selection in three passes over the walk, at most 383,024 cycles at 64
       carriers whatever the levels and order.
     - bench run ``workload`` (``FIGURE refresh_cycles``)
   * - R6
     - With two carriers the list holds a few products, yet the sweep would
       report the stale contents of the other slots. At ``LANES`` = 5 the last
       dwell runs past slot 127.
     - high
     - Each half keeps its count. Slots at or above it are marked empty at
       prefetch and write no integrator and send no report.
     - bench runs ``list_counts`` (0 to 12 carriers) and ``workload`` (64)
   * - R7
     - A swap at the sweep boundary while dwell 0 of the next sweep was
       already prefetched from the old list mixes one list's sums into the
       other's bank.
     - medium
     - The swap is decided at the prefetch of a period's first dwell, and
       each dwell carries its half and slot base through integration.
       Integrators are zeroed when reported.
     - bench run ``swap_positions``
   * - R8
     - Two units meet on one single-port memory in the same cycle and one
       gets the other's word.
     - medium
     - The dwell prefetch wins over the generator's list writes, which wait.
       Parser writes and generator reads of the carrier table can no longer
       meet (see S1).
     - bench run ``carrier_updates``
   * - R9
     - Clocking the SRAMs early leaves too little of the skew budget for the
       registers and misses hold on about 300 SRAM inputs.
     - medium
     - No deliberate SRAM clock offset. Skew 0.6 ns over all sinks, with one
       delay cell budgeted on each register-driven SRAM input.
     - routed timing at both corners in both modes, met in run r07; skew
       script, 0.836 ns in run r07 and still open
   * - R10
     - At ``LANES`` = 4 the core may be narrower than arrangement A allows.
     - medium
     - Arrangement A down to a 1,610 um core, arrangement B below it.
     - first synthesis run record; floorplan check
   * - S1
     - A table packet that lands between the histogram passes and the write
       pass makes the write pass use an old cutoff with new levels, so the
       published list is not the 128 strongest of any table.
     - high
     - Table packets (carrier writes and deletes, band limits, fifth-order
       penalty) wait with ``s_cfg_tready`` low until the walk publishes, at
       most one walk. Waiting packets are then applied as a batch before the
       next walk.
     - bench run ``carrier_updates``
   * - S2
     - Products wrapped to 32 bits before the band test, so a product at
       +30 MHz appears at -5 MHz and passes a band of +-15 MHz.
     - high
     - Products are formed as 35-bit signed values and compared with
       sign-extended band limits before the low 32 bits are kept.
     - bench run ``swap_positions``; model test
   * - S3
     - An integrator report gave only a slot number, which cannot tell the
       receiver which product was measured.
     - medium
     - A candidate report with half, slot, form, strength and frequency word
       is sent for every candidate when its list is first used. Integrator
       reports carry the half, the slot and the period tag.
     - bench run ``swap_positions``
   * - S4
     - With a few carriers a walk lasts tens of cycles, so a second walk
       could overwrite the published half before the swap, or the half in
       use.
     - high
     - The generator starts no walk while its published list waits for the
       swap.
     - bench run ``list_counts``
   * - S5
     - With fast walks the list could swap every sweep, leaving each
       integrator with a single dwell and an unknown integration length.
     - medium
     - The setting ``sweeps_per_list`` gives the integration period. Swaps
       happen only at period starts, and every integrator covers exactly
       that many dwells before it is reported.
     - bench run ``swap_positions``
   * - S6
     - The fifth-order form 3fc - fa - fb of a triple was never formed.
     - medium
     - It is formed at every triple visit as form 7 and ranked like the
       others.
     - bench run ``swap_positions``; model test
   * - V1
     - The averager's ``lost_write_back`` assertion never fires in any bench
       run. If the older write-back entry could wait for a free cycle, a
       newly completed word would push it out and its write would be lost.
     - low
     - None needed, the older entry never waits. It fills only when an early
       ``tlast`` on an even bin is followed at once by bin 0, and the
       one-cycle ``s_spec_tready`` bubble after the spectrum error gives it
       a free cycle at once. The specification now says so.
     - proof ``averager_older_wait``, passed in 93 s at commit 9ab8869, and
       its bad input, which shows the older entry filling (``make
       proofs-test``); bench run ``malformed``,
       which fills the older entry once and never lets it wait (counted by
       a probe bound into the averager in an own run, not kept)
   * - V2
     - With three carriers, ``sweeps_per_list`` = 16 and a list in use,
       list B is published just after a swap decision and waits about 128
       dwells. Carrier write C follows 100 cycles later and is applied at
       once, but its walk cannot start while B waits. C's list is first used
       about (2 S D + 1) x 4,096 = 1,052,672 cycles after C, against the
       530,466 that the specification gave. A packet held during a
       64-carrier walk waits longer still.
     - medium
     - None in the RTL. The specification now gives its bound only for a
       packet that finds no walk running and no list waiting, and a second
       bound, ``3 V + 2,000 + ((k + 1) S D + 1) x 4,096``, for the other
       case (1,435,696 cycles at 64 carriers and ``S`` = 16, against
       911,472).
     - bench run ``carrier_updates``, where ``check_refresh`` times packets
       held during a walk and packets applied while a list waits, but only
       at ``S`` = 1 and against the bench's own looser bound,
       ``2 (3 V + 2,000) + (2 S D + 3) x 4,096`` (119,912 cycles there,
       against the new 90,676). No bench run times the case at ``S`` = 16.
       The bound was confirmed by reading the RTL and by a short simulation
       outside the bench (not committed): 1,052,564 cycles for the case
       above, and 1,434,090 for a packet held during a 64-carrier walk at
       ``S`` = 16.
   * - V3
     - The interface and the integration notes said that each east stream
       absorbs a hold-off of at least six words beyond its output register
       without a stall. The flag counts the entering word, so with
       ``m_res_tready`` low and bins back to back, residual 1 waits in the
       output register, residuals 2 to 7 enter the FIFO, and the edge that
       takes residual 7 sets the flag and stalls the block.
     - low
     - None in the RTL. Both documents now say five words, and that the
       sixth word in the FIFO stalls the block.
     - No bench run checks that five words pass without a stall or that the
       sixth stalls. Confirmed by reading the RTL and by a short simulation
       outside the bench (not committed): on each stream, six back-to-back
       words with the east held off left five in the FIFO and no stall, and
       a seventh raised the stall.
   * - V4
     - The interface said that a held table packet waits with
       ``s_cfg_tready`` low. With the held ``tlast`` word alone in the
       parser's input buffer and ``s_cfg_tvalid`` low, ``s_cfg_tready``
       reads 1, 0, 1, 0 for the whole walk (up to 383,024 cycles), and stays
       low only once one more word has been taken.
     - low
     - None in the RTL, since this is legal AXI4-Stream behaviour.
       ``s_cfg_tready`` is computed as if a word arrived whenever it is
       high, which keeps ``s_cfg_tvalid`` out of its path. The interface now
       says so, and that at most one word after the held ``tlast`` word is
       accepted.
     - No bench run checks the pattern. Confirmed by reading the RTL and by
       a short simulation outside the bench (not committed): during a
       24-carrier walk ``s_cfg_tready`` alternated for 10,000 cycles after
       the held word, and after one more word stayed low for the rest of the
       hold.
   * - V5
     - With ``m_rpt_tready`` high in one cycle of 35 and a threshold report
       for every bin, a one-word malformed packet is followed by a mask map
       for group 0. The mask map's ``tlast`` word is accepted 175 edges
       before bin 24, but bin 24 still gets the old mask class. The parser
       consumed no buffered word while an error report waited for the
       report stream, so every packet behind a malformed one took effect
       only once the report had left. An ``avg_shift`` setting behind a
       malformed packet between spectra missed the next bin 0 in the same
       way.
     - high
     - Two packet error reports wait in registers of their own, each with
       its code and header, while the parser goes on applying the packets
       behind them. A third malformed packet waits at the buffer head, and
       ``s_cfg_tready`` is low while two reports wait, so no later
       packet's ``tlast`` word is accepted behind it. An assertion in the
       parser checks that no word is taken while two reports wait.
     - bench run ``error_backlog``, which fails on the RTL before the fix
   * - W1
     - ``make GRADE=140`` built a 140 MHz layout in ``build/pimd_140``, but
       both sign-off configurations, ``scripts/signoff.sh`` and the
       floorplan check read ``build/pimd``. On a fresh clone ``make signoff
       GRADE=140`` failed for missing files, and beside a default build both
       verdicts judged the 150 MHz layout.
     - medium
     - The variant is removed. The flow builds one layout at the 150 MHz
       grade, which both configurations sign off.
     - the ``Makefile`` and ``flow/settings.tcl`` name one build folder and
       one grade
   * - W2
     - The README and commit 48e5267 said that the averager's new update was
       proved equal to the old one for all 2^68 inputs and that an
       induction proved the unit, but no committed file held either proof.
     - medium
     - The update's miter is a proof in ``tests/proofs/``, run by ``make
       proofs``, with a bad input in ``tests/cases/proofs/`` that ``make
       proofs-test`` shows failing (see the README's proof table).
     - ``make proof-averager_update``
   * - W3
     - Release 2.0 was marked on commit 756afa2, whose ``runs/signoff.csv``
       held r13's figures and no row of the 150 MHz configuration. A
       release run from a clean checkout of that commit failed its record
       check.
     - medium
     - Release 2.0 is commit c2b3c79, which holds r16's record. Run r20
       rebuilt that commit from a fresh clone, repeated r16's figures, and
       ran both release runs there against the committed record. The
       README states the rule that a release's commit holds the record
       that its release runs compare against, and that its ``make
       signoff`` runs at that one commit.
     - run r20
   * - W4
     - The functional budget of ``scan_en``, ``scan_in`` and ``scan_out``
       is 40% of the period, 2.856 ns at 140 MHz and 2.664 ns at 150 MHz,
       but the README, the specification, the integration notes and r14
       said that every port budget was the same in nanoseconds at both
       grades. A chip at 140 MHz that followed them would keep 2.664 ns on
       the scan ports.
     - low
     - Each of them now names the scan ports as the exception, and the
       integration notes give a 140 MHz chip the 2.856 ns budget.
     - reading the four documents against ``flow/constraints/func.sdc``
   * - W5
     - The per-class lines of r15's record came from no committed script.
       ``scripts/grade_timing.tcl`` printed only failing endpoints.
     - low
     - ``scripts/grade_timing.tcl`` takes a slack limit
       (``GRADE_SLACK_MAX``), and r15's record quotes what it prints.
     - run r15's record

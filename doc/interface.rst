Eberbach-PIMD interface
=======================

This document gives everything that is seen at the ports of ``pimd``: the
streams, the configuration packets and settings, the report words, and the
outcome wherever two requests meet on one memory or resource. You can verify
the block from it and from the number formats in the specification.

All ports are synchronous to ``clk`` (140 MHz, 7.14 ns, or 150 MHz, 6.66 ns,
at the faster grade). Every stream is
AXI4-Stream: a word moves on a rising edge at which ``tvalid`` and ``tready``
are both high. Every output is driven from a register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - edge
     - meaning
   * - ``clk``
     - in
     - south
     - functional clock, 140 MHz (150 MHz at the faster grade); 25 MHz in
       scan shift
   * - ``rst_n``
     - in
     - south
     - reset, active low, asserted asynchronously, released through two flip-flops
   * - ``scan_en``
     - in
     - south
     - scan shift enable; held at 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - south
     - scan chain inputs (unused in the RTL)
   * - ``scan_out[7:0]``
     - out
     - south
     - scan chain outputs (tied low in the RTL, rewired by the flow)
   * - ``s_cfg_tvalid``, ``s_cfg_tdata[31:0]``, ``s_cfg_tlast``
     - in
     - west
     - configuration packets from the payload controller
   * - ``s_cfg_tready``
     - out
     - west
     - configuration word accepted
   * - ``s_smp_tvalid``, ``s_smp_tdata[23:0]``
     - in
     - west
     - complex sample, Q in [23:12] and I in [11:0], two's complement
   * - ``s_smp_tready``
     - out
     - west
     - sample accepted
   * - ``s_spec_tvalid``, ``s_spec_tdata[31:0]``, ``s_spec_tlast``
     - in
     - west
     - power spectrum bin, unsigned; ``tlast`` marks bin 511
   * - ``s_spec_tready``
     - out
     - west
     - bin accepted
   * - ``m_rpt_tvalid``, ``m_rpt_tdata[63:0]``
     - out
     - east
     - report word
   * - ``m_rpt_tready``
     - in
     - east
     - report word taken
   * - ``m_res_tvalid``, ``m_res_tdata[31:0]``, ``m_res_tlast``
     - out
     - east
     - residual of one bin, unsigned; ``tlast`` on the last bin of a spectrum
   * - ``m_res_tready``
     - in
     - east
     - residual taken

Reset
-----

``rst_n`` must be held low for at least 2 cycles of ``clk``. Its assertion
clears every control register at once. After ``rst_n`` rises, the internal
reset is released on the second rising edge, and the block then writes zeros
to every word of its four memories, which takes 256 cycles. From the assertion
of ``rst_n`` until that clear has finished:

* ``s_cfg_tready``, ``s_smp_tready`` and ``s_spec_tready`` are low, so no
  word is accepted;
* ``m_rpt_tvalid`` and ``m_res_tvalid`` are low;
* every setting returns to its reset value, the carrier table is empty and
  both candidate list halves hold no candidate.

A word offered in the first cycle after ``rst_n`` rises waits. Each
``tready`` first rises no later than 300 cycles after ``rst_n`` rises. A word
that was in flight inside the block when reset was asserted is lost, and a
partly received configuration packet is discarded without a report.

Reset ``pimd`` together with the sources of its west streams. The block
cannot tell the rest of a packet or spectrum begun before the reset from a
new one, so after a reset of ``pimd`` alone the controller must start with a
packet header and the channelizer with bin 0. Residuals in flight are lost,
so the spectrum cut by the reset ends without ``m_res_tlast``.

Sample stream
-------------

The block takes at most one sample every four cycles. ``s_smp_tready`` is high
in one cycle of each four-cycle round and low in the other three, and it is
low in every cycle in which the block is stalled. A channelizer that runs
late simply delivers its sample in a later round; the round in between mixes
nothing. A channelizer with a backlog is held off by ``s_smp_tready`` and
never delivers two samples in one round.

Samples are counted from 0 after each reset. Sample ``n`` belongs to dwell
``n / 1024`` (integer division) and has index ``n mod 1024`` within it.
Dwells follow each other with no gap in sample count, whatever the timing of
the samples.

Spectrum stream
---------------

A spectrum is 512 bins, bin 0 first, and ``s_spec_tlast`` marks bin 511.
``s_spec_tready`` is low while the block is stalled, and also while a report
from the dwell unit, the parser or a spectrum error waits for the report FIFO
(see `Report arbitration`_). After each spectrum error ``s_spec_tready`` is
also low for one cycle without a stall, which gives the write-back of the
cut spectrum's last word a free cycle. It is the second cycle after the edge
that accepts the bin that ends the spectrum, or later by any stall cycles
between. Bins may arrive in consecutive cycles or with any gaps.

A malformed spectrum is handled as follows, and each case sends one error
report:

* ``tlast`` on bin ``k`` below 511 (early): the spectrum ends at bin ``k``.
  Bins ``k+1`` to 511 keep their averages and send no residual. The residual
  of bin ``k`` carries ``m_res_tlast``. The next word is bin 0.
* no ``tlast`` on bin 511 (late): bin 511 ends the spectrum and its residual
  carries ``m_res_tlast``. Every further word up to and including the next
  word with ``tlast`` is accepted and dropped, with no residual. The word
  after it is bin 0.

Spectra are counted from 0 after reset; the count advances at the end of each
spectrum, early and late ones included.

Residual stream
---------------

Every accepted bin that is not dropped gives exactly one residual, in bin
order. Without stalls, the residual of a bin accepted at rising edge ``t`` is
valid on ``m_res_tdata`` from edge ``t + 6``, so ``m_res_tvalid`` rises six
cycles after the handshake. The latency is the same for every bin, whatever
the spacing of the bins, and the downstream store can align residuals by
count.

Configuration packets
---------------------

A packet is a run of 32-bit words ending with ``s_cfg_tlast``. The first word
is the header; its bits [31:28] give the type.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - type
     - packet
     - words
     - header fields and payload
   * - 1
     - setting
     - 2
     - header [7:0] setting address; word 1 the value
   * - 2
     - carrier write
     - 3
     - header [5:0] carrier index; word 1 frequency word; word 2 [7:0] level
   * - 3
     - carrier delete
     - 1
     - header [5:0] carrier index
   * - 4
     - mask map
     - 2
     - header [3:0] group ``g``; word 1 bits [2k+1:2k] give the mask class of
       bin pair ``16 g + k``, for k from 0 to 15

Header bits that the table does not name are ignored. A packet takes effect
when its ``tlast`` word is accepted and the packet has exactly the stated
length. Any other packet is dropped whole and sends one error report:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - code
     - cause
   * - 1
     - unknown type (0, or 5 to 15)
   * - 2
     - ``tlast`` before the stated length
   * - 3
     - no ``tlast`` at the stated length; the words after it are dropped up
       to and including the next ``tlast``
   * - 4
     - setting packet with an unknown address
   * - 5
     - setting packet with a value out of range

A carrier write sets the carrier valid and stores its frequency word and
level. A carrier delete clears it. Up to 64 carriers are tracked, at indices
0 to 63.

Two packet error reports can wait for the report stream while the packets
behind them are applied. A third malformed packet waits in the parser's
two-word input buffer until one of the two reports has left.

``s_cfg_tready`` is low in reset and the memory clear, in stall cycles, and
while two packet error reports wait. While a packet held by a walk is in the
input buffer, it follows the rule under When settings take effect. Otherwise
it is high, and words are taken back to back.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 16 40

   * - address
     - setting
     - bits used
     - reset value
     - effect
   * - 0x00
     - ``band_lo``
     - [31:0] signed
     - 0x80000000
     - lowest product frequency word listed; table setting
   * - 0x01
     - ``band_hi``
     - [31:0] signed
     - 0x7FFFFFFF
     - highest product frequency word listed; table setting
   * - 0x02
     - ``avg_shift``
     - [3:0]
     - 4
     - exponential average shift
   * - 0x03
     - ``threshold``
     - [31:0]
     - 0xFFFFFFFF
     - residual above which a threshold report is sent
   * - 0x04 to 0x07
     - ``mask_level[0..3]``
     - [31:0]
     - 0
     - mask level of mask classes 0 to 3
   * - 0x08
     - ``sweeps_per_list``
     - [7:0], 1 to 255
     - 16
     - sweeps in one integration period; 0 is out of range (code 5)
   * - 0x09
     - ``order5_penalty``
     - [10:0]
     - 0
     - subtracted from the strength of every fifth-order product; table
       setting

Bits above those used are ignored. Addresses 0x0A to 0xFF are unknown (code 4).
After reset every bin pair of the mask map is in class 0.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

* Table packets are carrier writes, carrier deletes and the table settings
  ``band_lo``, ``band_hi`` and ``order5_penalty``. They change what the
  candidate generator reads, so they are applied only while no walk is
  running. A table packet that completes during a walk is held in the
  parser's two-word input buffer until the walk has published its list, so
  at most one word after the held ``tlast`` word is accepted. While the held
  word is alone in the buffer and ``s_cfg_tvalid`` is low, ``s_cfg_tready``
  is high in every second cycle (1, 0, 1, 0) for the whole walk. It is
  computed as if a word arrived whenever it is high, because that keeps
  ``s_cfg_tvalid`` out of the ``s_cfg_tready`` path. Once one more word has
  been taken, ``s_cfg_tready`` stays low until the packet is applied. A held
  packet waits at most 384,000 cycles (one walk of 64 carriers). A published
  list therefore always comes from one consistent carrier table and band. A
  malformed packet is not held by a walk. Its error is raised as soon as the
  packets ahead of it have been applied and fewer than two error reports
  wait.
* ``avg_shift``, ``threshold`` and ``mask_level`` are copied to the averager
  when bin 0 of a spectrum is accepted. A spectrum in progress keeps the
  values that it started with. A setting whose ``tlast`` word is accepted at
  the same edge as bin 0 applies from the next spectrum.
* A mask map packet applies to every bin accepted at an edge after the edge
  at which its ``tlast`` word is accepted. A bin accepted at the same edge
  uses the old map.
* ``sweeps_per_list`` is taken at the start of each integration period, when
  the period's first dwell is prefetched, during the dwell before it. The
  swap is decided and ``sweeps_per_list`` is read in the cycle after the edge
  that accepts the first sample of the dwell before the period. A setting
  whose ``tlast`` word is accepted before that edge counts for the period,
  and a later one from the following period.

Report stream
-------------

Each report is one 64-bit word. Bits [63:60] give its type. Fields that the
table does not name are 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - type
     - report
     - fields
   * - 1
     - integrator
     - [59] list half, [58:52] slot, [51:48] period tag, [47:0] integrator
   * - 2
     - candidate
     - [59] list half, [58:52] slot, [51:48] period tag, [47:45] product form,
       [42:32] strength, [31:0] product frequency word
   * - 3
     - threshold
     - [59:51] bin, [47:32] spectrum count (mod 65536), [31:0] residual
   * - 4
     - packet error
     - [59:56] code, [31:0] the dropped packet's header word
   * - 5
     - spectrum error
     - [59:56] code (6 early, 7 late), [47:32] spectrum count (mod 65536),
       [8:0] last bin of the spectrum

The period tag is the integration period's number modulo 16, counted from 0
after reset. The spectrum count in a threshold or spectrum error report is
the number of the spectrum that the bin belongs to. If a packet breaks several
rules, the lowest code applies. A candidate report is sent once for every listed candidate when
its list is first used, in the period in which it is first prefetched. An
integrator report is sent for every listed candidate at the end of every
integration period, once its last dwell has been added. A threshold report is
sent for every bin whose residual is greater than ``threshold``.

A threshold report for a bin accepted at edge ``t`` enters the report
stream's output register, or its FIFO, at edge ``t + 5``. The latency of the
other reports is free, within the arbitration and period rules.

Integration periods
-------------------

A sweep is ``D = ceil(128 / (4 LANES))`` dwells, so every candidate slot is
measured once a sweep. An integration period is ``sweeps_per_list`` sweeps.
Periods follow each other from sample 0, and each starts with a sweep's
first dwell.

The list in use changes only at the start of a period, and only to a list
that has been published. While the list in use is empty, as it is after
reset, each period lasts one sweep whatever ``sweeps_per_list`` says, so a
newly published list is taken at the next sweep. Within a period every dwell uses the same list half,
and each slot is integrated over exactly ``S`` dwells.

Report arbitration
------------------

The report FIFO takes at most one word a cycle. The averager's threshold
reports come first, because the averager has a fixed latency and cannot wait.
The dwell unit comes second, then spectrum errors, then packet errors. A
source that loses holds its word. While the dwell unit, a spectrum error or a
packet error waits, ``s_spec_tready`` is low, so that the averager leaves a
free cycle within seven cycles. Reports of one type leave in the order of
their source: integrator and candidate reports by period and then slot,
threshold reports by spectrum and bin, and errors by arrival. The order
between types is free.

East hold-off and the stall
---------------------------

The residual and report outputs each have an output register and an 8-word
FIFO behind it. When a FIFO is empty, its output register is loaded directly,
so the FIFO adds no latency. A FIFO's stall flag is set at the edge after
which the FIFO would hold six or more words if the east took no word at that
edge, and the block is stalled from that edge on. While stalled, every
pipeline, every walk and every west ``tready`` stop for exactly as many
cycles as the stall lasts, and the FIFOs and output registers keep draining.

Each stream therefore absorbs an east hold-off of five words beyond the word
in its output register without a stall. For example, with ``m_res_tready``
low and bins back to back, residual 1 waits in the output register and
residuals 2 to 6 in the FIFO. The edge that takes residual 7 into the FIFO
sets the flag, and the block stalls. Each stall cycle delays the
channelizer's sample stream by one cycle for good, because the lanes run at
exactly the sample rate.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - parser writes and generator reads, carrier table
     - never meet: the parser writes only while no walk runs, and a table
       packet waits for the walk to publish
   * - dwell prefetch and generator list writes, candidate list
     - the prefetch wins; the generator holds its write and its walk for that
       cycle
   * - list swap and dwells
     - the swap is decided once a period, at the prefetch of the period's
       first dwell; each dwell keeps its half and slot base from prefetch
       through integration
   * - a published list and the half in use
     - the generator starts no new walk while its published list waits, so
       it never writes a half that is in use or waiting
   * - mask map write during a spectrum
     - applies to bins accepted after its ``tlast``
   * - averager settings during a spectrum
     - apply from the next spectrum's bin 0
   * - table setting or carrier packet during a walk
     - held until the walk publishes its list
   * - two reports in one cycle
     - averager, then dwell unit, then spectrum error, then packet error
   * - read of an averages word still waiting for write-back
     - takes the waiting word

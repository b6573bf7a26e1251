Eberbach-PIMD specification
===========================

Eberbach-PIMD finds passive-intermodulation products and spurs in the
transponder that the RF front end currently selects. It predicts where the
third- and fifth-order products of the tracked carriers fall, measures the
energy at the 128 strongest of them by coherent mixing, and averages the
channelizer's power spectrum to report residual energy that no known carrier
explains. The block is ``pimd``, one flat IHP SG13G2 block clocked by ``clk``
at 140 MHz (7.14 ns), with four SRAM macros. The same layout also runs at a
150 MHz grade (6.66 ns), which takes 37.5 MS/s and so covers a 36 MHz
transponder. Function, cycle counts and ports are the same at both grades,
and so is every port budget in nanoseconds but that of the scan ports, which
is 40% of the period.

The ports, packets, settings and report words are given in the interface
document. This document gives the function behind them, the number formats,
the memories, the pipelines, and the clocking, reset, test and floorplan
rules. The reference model in ``model/`` follows it bit for bit.

Data flow
---------

Configuration packets enter the packet parser, which writes settings and the
carrier table. The candidate generator walks the carrier table, forms the
product frequencies and writes the 128 strongest into one half of the
candidate list. The dwell unit loads candidates from the list into the
extractor lanes, which mix every sample with four candidates each and sum the
results over a dwell of 1,024 samples. At each dwell boundary the dwell unit
squares the sums and adds them into the integrators. The spectrum averager
updates a long average for each bin, subtracts the carriers' mask and sends
the residual east. The reporter merges integrator, candidate, threshold and
error reports into the report stream.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - unit
     - module
     - memory
   * - packet parser
     - ``pimd_parser``
     - carrier table, 64 x 64
   * - candidate generator
     - ``pimd_generator``
     - candidate list, 256 x 64 (two halves of 128)
   * - extractor lanes
     - ``pimd_lane`` (``LANES`` copies), ``pimd_sincos``
     - none
   * - dwell unit
     - ``pimd_dwell``
     - integrators, 256 x 64 (one bank a list half)
   * - spectrum averager
     - ``pimd_averager``
     - averages, 256 x 64 (two bins a word)
   * - reporter
     - ``pimd_reporter``
     - none
   * - stall and glue
     - ``pimd``, ``pimd_stall``, ``pimd_clock_gate``, ``pimd_reset_sync``,
       ``pimd_sram_64x64``, ``pimd_sram_256x64``
     - none

``LANES`` is a parameter of ``pimd``. Its default is 4, chosen at the first
synthesis as the value whose cell count lies nearest 32,000 (see the run
records). The sweep of 128 candidates takes ``D = ceil(128 / (4 LANES))``
dwells of 4,096 cycles, which is 32,768 cycles at ``LANES`` = 4.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - format
   * - sample I and Q
     - 12-bit two's complement
   * - frequency word
     - 32-bit two's complement, in units of the sample rate (35 MS/s at
       140 MHz, 37.5 MS/s at 150 MHz) times 2^-32
   * - carrier level
     - 8-bit unsigned, larger is stronger (a logarithmic scale)
   * - product strength
     - 11-bit unsigned
   * - phase
     - 32-bit unsigned, wrapping
   * - sine and cosine
     - 10-bit two's complement, from -511 to 511
   * - lane sum
     - 32-bit two's complement
   * - integrator
     - 48-bit unsigned, saturating at 2^48 - 1
   * - spectrum bin, average, residual, mask level, threshold
     - 32-bit unsigned

Candidate generator
-------------------

Products
~~~~~~~~

The generator visits every pair of valid carriers and every triple, and forms
four products at each visit. Frequencies are sign-extended to 35 bits before
they are combined, so no product wraps. A product is kept only if
``band_lo <= P <= band_hi``, with both limits sign-extended, and its low 32
bits are then its frequency word.

.. list-table::
   :header-rows: 1
   :widths: 10 14 28 14 34

   * - form
     - visit
     - product
     - order
     - strength before the penalty
   * - 0
     - pair
     - 2 fa - fb
     - 3
     - 2 La + Lb
   * - 1
     - pair
     - 2 fb - fa
     - 3
     - La + 2 Lb
   * - 2
     - pair
     - 3 fa - 2 fb
     - 5
     - 3 La + 2 Lb
   * - 3
     - pair
     - 3 fb - 2 fa
     - 5
     - 2 La + 3 Lb
   * - 4
     - triple
     - fa + fb - fc
     - 3
     - La + Lb + Lc
   * - 5
     - triple
     - 2 fa + fb - 2 fc
     - 5
     - 2 La + Lb + 2 Lc
   * - 6
     - triple
     - fa + 2 fb - 2 fc
     - 5
     - La + 2 Lb + 2 Lc
   * - 7
     - triple
     - 3 fc - fa - fb
     - 5
     - La + Lb + 3 Lc

``La``, ``Lb`` and ``Lc`` are the carriers' levels. The strength of a
fifth-order product is reduced by ``order5_penalty`` and stops at 0. The
largest strength is 5 x 255 = 1,275, so 11 bits hold it.

Walk order
~~~~~~~~~~

Let the valid carriers in rising index order be ``v0 < v1 < ... < v(n-1)``.
A walk takes ``a`` in that order, then every ``b`` after ``a``. For each pair
it makes the pair visit (forms 0 to 3), then a triple visit (forms 4 to 7)
for each ``c`` in rising order with ``c`` neither ``a`` nor ``b``. Within a
visit the products come in form order. With ``n`` valid carriers a walk makes
``V = n (n - 1) / 2 x (n - 1)`` visits, one a cycle, which is 127,008 at
``n`` = 64.

Selection
~~~~~~~~~

The list holds the 128 strongest in-band products of the walk, and ties at
the cutoff are broken by walk order. The selection runs in three passes over
the same walk, so its time does not depend on the carriers' levels or order:

1. A histogram of strength bits [10:5] (64 bins, 8-bit counters that stop at
   255) over every in-band product. The bins are then read from 63 down. The
   first bin ``B1`` at which the running count reaches 128 is the coarse
   cutoff, and ``C1`` is the count above it. Because no strength exceeds
   1,275, bins 40 to 63 stay empty, and the hardware keeps only bins 0 to
   39.
2. A histogram of strength bits [4:0] (32 bins) over the in-band products
   whose bits [10:5] equal ``B1``. Reading down from ``C1`` gives the cutoff
   ``T = {B1, B2}`` at which the running count reaches 128, and the count
   ``C2`` of products stronger than ``T``.
3. The write pass writes every in-band product stronger than ``T``, and the
   first ``128 - C2`` products equal to ``T`` in walk order, into slots 0
   upwards of the building half.

If the walk has fewer than 128 in-band products, every one of them is
written, and the list count is that number. Otherwise it is 128.

A list entry is one 64-bit word:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:0]
     - product frequency word
   * - [42:32]
     - strength
   * - [45:43]
     - form
   * - [51:46]
     - carrier index a
   * - [57:52]
     - carrier index b
   * - [63:58]
     - carrier index c (0 for a pair)

The write pass is the only pass that writes the list. A product whose write
meets a dwell prefetch waits a cycle, and the walk waits with it.

Walks, publishing and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between walks the generator is idle and its window is open: table packets are
applied at once, and each marks the table changed. A walk starts when all of
these hold:

* the table has changed since the last walk started;
* no published list is waiting for the dwell unit to take it;
* either 64 cycles have passed since the last table packet was applied, or
  4,096 cycles have passed since the table was first marked changed.

Both counts start two cycles after the edge that accepts the packet's
``tlast`` word, or, for a packet held by a walk, two cycles after the walk
publishes its list. Stall cycles are not counted. A table packet whose
``tlast`` word is accepted no more than 64 cycles after the previous one's
counts start, and no more than 4,096 cycles after the first one's, joins the
walk.

The walk then runs its three passes with the window closed, writes the
building half, and publishes it with its count. The generator then waits for
the dwell unit to swap to the published half before it can start the next
walk, so it never writes a half that is in use or waiting. After reset half
0 is in use and half 1 is the building half, and both are empty.

A walk of ``n`` carriers takes at most ``3 V + 2,000`` cycles from its start
to its publication, without stalls, which is at most 383,024 cycles at
``n`` = 64 (a walk with 64 carriers written in rising level order takes no
longer than any other). A table packet that completes during a walk waits at
most that long.

How soon the list built from the last of a batch of table packets is first
used depends on what the generator is doing when that packet arrives. In the
bounds below ``S`` is ``sweeps_per_list``. They assume a sample in every
round, so that a dwell takes 4,096 cycles, and every stall cycle adds one
cycle to them. A list is first used when the first sample of its first dwell
is accepted.

* If no walk runs and no published list waits, the walk starts after the
  64 quiet cycles, and its list is first used at most
  ``64 + 3 V + 2,000 + (S D + 1) x 4,096`` cycles after the packet.
* If a walk runs or a published list waits, the packet's walk cannot start
  until that list has been taken, which can be a whole period of ``S D``
  dwells after its publication. The packet's list is then first used at most
  ``3 V + 2,000 + ((k + 1) S D + 1) x 4,096`` cycles after the packet, where
  ``k = ceil((64 + 3 V + 2,000) / (4,096 S D))`` is the number of periods
  that the new walk can span, and 1 whenever a walk fits into one period.
  The bound adds the rest of the running walk, one period for the waiting
  list, ``k`` periods for the new walk and one dwell, and ``V`` is taken for
  the larger of the old and the new table.

At ``n`` = 64 and ``S`` = 16 the first bound is 911,472 cycles and the second
1,435,696. At ``S`` = 1 they are 419,952 and 813,104 cycles.

Extractor lanes
---------------

Lane ``l`` holds slots ``4 l`` to ``4 l + 3`` of the current dwell. For each
sample it processes its four slots in turn, one a cycle. Slot ``k`` of the
dwell keeps a frequency word ``f``, a phase ``p`` and two sums. At the start
of every dwell ``p`` is 0 and the sums are 0. For the sample with index
``i`` within the dwell:

* ``p`` is ``i f`` modulo 2^32;
* ``s = sin(p)`` and ``c = cos(p)`` come from the table below;
* ``sum_i += I c + Q s`` and ``sum_q += Q c - I s``.

The products and sums are exact: ``2048 x 511 x 2 x 1024`` is below 2^31, so
no sum overflows 32 bits. After the dwell's last sample the sums move to hold
registers, where the dwell unit reads them while the next dwell runs. The
next dwell's frequency words are loaded into the lanes before its first
sample, from the dwell unit's prefetch.

Sine and cosine
~~~~~~~~~~~~~~~

``pimd_sincos`` holds the 256 magnitudes
``M[j] = round(511 sin(2 pi (j + 0.5) / 1024))``, rounded to the nearest
integer, with ``j`` from 0 to 255. The quadrant is ``q = p[31:30]`` and the
index is ``j = p[29:22]``; ``j' = 255 - j``.

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - M[j]
     - M[j']
   * - 1
     - M[j']
     - -M[j]
   * - 2
     - -M[j]
     - -M[j']
   * - 3
     - -M[j']
     - M[j]

Dwell unit
----------

The dwell unit runs three jobs: it prefetches each dwell's candidates, it
integrates each dwell's sums, and it swaps the list.

Prefetch. During dwell ``d`` it reads the entries for dwell ``d + 1`` from
the list half in use, slots ``j D4`` to ``j D4 + D4 - 1`` where ``D4`` is
``4 LANES`` and ``j`` is ``(d + 1) mod D``, and loads their frequency words
into the lanes. A slot at or above the half's count is marked empty, gets the
frequency word 0, and writes no integrator and sends no report. When dwell
``d + 1`` starts a sweep, the period position advances; when it starts a
period, ``sweeps_per_list`` is taken for that period and the swap is decided.
Both happen in the cycle after the edge that accepts the first sample of
dwell ``d``, and a setting whose ``tlast`` word is accepted before that edge
counts for the period.
A period whose list is empty ends after one sweep. If a published list is
waiting, the half in use changes to it, the generator
is told, and the whole of the new list is reported by candidate reports as
its slots are prefetched during the period's first sweep. The half, the slot
base, and whether the dwell is in its period's first and last sweep, travel
with the dwell from prefetch to integration.

Integration. At the end of dwell ``d``, for every slot that is not empty:

* ``I16 = sum_i[31:16]`` and ``Q16 = sum_q[31:16]``, as signed values;
* ``P = I16^2 + Q16^2``, an unsigned 31-bit value;
* ``A`` is the integrator at address ``{half, slot}``;
* ``A' = min(A + P, 2^48 - 1)``.

If the dwell is in the last sweep of its period, an integrator report with
``A'`` is sent and 0 is written back; otherwise ``A'`` is written back. Every
integrator therefore starts a period at 0 and covers exactly ``S`` dwells.

The prefetch reads of the list win over the generator's writes. The dwell
unit finishes a dwell's integration and prefetch well within the 4,096
cycles of the next dwell. A dwell's integration and its integrator reports
need no further samples.

Spectrum averager
-----------------

For each accepted bin ``x`` with average ``a`` (both 32-bit unsigned):

* ``d = x - a`` as a 33-bit two's complement value;
* ``a' = a + (d >>> avg_shift)``, an arithmetic right shift;
* ``r = a' - mask_level[m]`` if that is positive, else 0, where ``m`` is the
  mask class of the bin pair ``bin / 2``;
* ``r`` is the residual, and a threshold report is sent if
  ``r > threshold``.

``a'`` always lies between ``a`` and ``x``, so it fits 32 bits. Averages have
no fraction bits, so under a constant input ``x`` an average settles up to
``2^avg_shift - 1`` below ``x`` and stays there.

Bin ``2k`` lies in bits [31:0] and bin ``2k + 1`` in bits [63:32] of word
``k`` of the averages memory. A word is read at its even bin. After its odd
bin, or after an even bin that ends a spectrum, the new word enters a
write-back queue of two entries and is written in the first cycle with no read.
A read of a word still waiting for write-back takes the newest waiting copy.

With bins in consecutive cycles every word waits in the newer entry for one
cycle, because the next even bin reads in the cycle in which the word could
first be written. The older entry fills when two even bins read in adjacent
cycles, which happens only when a spectrum that ends on an even bin (an early
``tlast``) is followed at once by bin 0 of the next spectrum. The newer word
is then still waiting when the next word completes. The spectrum error takes
``s_spec_tready`` low for one cycle, so the cycle after bin 0 has no read,
and the older entry is written in the cycle in which it fills. The older
entry therefore never waits, and the averager's ``lost_write_back``
assertion, which fires when a word would push a waiting older entry out,
cannot fire. Of the bench runs only ``malformed`` fills the older entry, once.
The proof ``averager_older_wait`` (``make proof-averager_older_wait``) shows
that the older entry never waits for any input sequence, with the report stall
flag, ``hold_spectrum`` and the error grant left free. Its bad input shows
that the older entry does fill, about 270 cycles after reset.

The pipeline has seven registers: input, SRAM read, read data, average
update, mask and threshold, transport, and output. The residual of a bin
accepted at edge ``t`` is on the east port from edge ``t + 6``.

Reporter and outputs
--------------------

Each east stream has an output register and an 8-word FIFO. The output
register loads when it is empty or when the east takes its word in that
cycle; ``m_res_tready`` and ``m_rpt_tready`` drive those load enables through
one level of logic, because a registered ``tready`` cannot tell whether the
word was taken at this edge. The stall flags are computed from registered
state only.
When a FIFO is empty and the output register can load, a new word goes
straight to the output register.

Global stall
------------

The stall is the OR of two registered flags, residual FIFO nearly full and
report FIFO nearly full. A flag is set when its FIFO will hold six or more
words after the edge, counting the word that enters at that edge and
assuming that no word leaves. The stall reaches every pipeline enable, every
clock-gate enable and every memory enable in the next cycle, so a stalled
pipeline keeps its exact spacing and the residual latency stays fixed. The
west ``tready`` registers are computed from the next cycle's stall. The
FIFOs, output registers, stall flags and ``tready`` registers are the only
registers that run during a stall.

The FIFOs never overflow: once a flag is set no new word enters, and the
two words of margin cover the word in flight when the stall takes effect.

Reset and memory clear
----------------------

``rst_n`` is asserted asynchronously and released through ``pimd_reset_sync``,
two flip-flops. Every control register has an asynchronous reset from the
synchronized reset. The memories are not reset; after release the block
writes zeros to all 256 words (64 in the carrier table) in 256 cycles, and
every ``tready`` stays low until that has finished. The minimum reset pulse
is 2 cycles of ``clk``, which covers the synchronizer; the asynchronous
assertion itself needs no clock.

Clocking
--------

There is one clock, ``clk``, entering at the middle of the south edge. Every
register group sits behind a ``pimd_clock_gate`` (``sg13g2_slgcp_1``) whose
enable is ``not stall`` and the group's own enable, with the test enable on
``scan_en``. At least 85% of the flip-flops sit behind gates that the stall
closes. Every gate is also open while the reset is asserted, so that each
register takes its reset value at a clock edge as well; a simulation that
starts with the reset already low sees no reset edge. The only ungated
flip-flops are the two east FIFOs, the output
registers, the stall flags, the west ``tready`` registers and the reset
synchronizer.

The clock tree is balanced to a skew of 0.6 ns over all sinks, the SRAM clock
pins included, with no deliberate offset. Read data leaves an SRAM 5.2 ns
after its clock at the slow corner, so every ``A_DOUT`` pin goes straight into
a flip-flop, with no logic. SRAM address, data and control pins need 0.85 to
1.05 ns of hold at the slow corner; one delay cell on each register-driven
SRAM input is budgeted for it.

Ports and budgets
-----------------

Every output port comes straight from a register, and so does every input
port but these: ``m_res_tready`` and ``m_rpt_tready`` (the output stage's
load enable), ``s_cfg_tvalid`` (the parser's input buffer load logic, into
its word count and a clock-gate enable), ``s_cfg_tdata`` and ``s_cfg_tlast``
(the multiplexer with the buffer's spare word) and ``s_smp_tvalid`` (an AND
with ``s_smp_tready``). The budgets are
the specification's limits:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - ports
     - input delay (max)
     - output delay (max)
   * - sample and spectrum streams
     - 2.9 ns
     - ``tready`` 3.2 ns
   * - configuration packets
     - 3.6 ns
     - ``tready`` 3.2 ns
   * - report stream
     - ``tready`` 3.2 ns
     - 2.9 ns
   * - residual stream
     - ``tready`` 3.2 ns
     - 3.6 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of the period
     - 40% of the period

Minimum delays are 0. Inputs are driven by ``sg13g2_buf_4`` (``clk`` by
``sg13g2_buf_8``) and outputs carry 20 fF. The setup uncertainty is 0.2 ns
and the hold uncertainty 50 ps, with 5% on-chip variation on cells and nets.
Setup is met at the slow corner (1.08 V, 125 C) and hold at the fast corner
(1.32 V, -40 C) as well.

Scan
----

The flow replaces every flip-flop but the two reset synchronizer flops by
``sg13g2_sdfrbpq_1`` and stitches them into eight chains by placement, from
``scan_in[i]`` to ``scan_out[i]``. Shift runs at 25 MHz with ``scan_en``
high; ``rst_n`` is held high during test. The clock gates pass the clock
while ``scan_en`` is high.

Floorplan
---------

The core is sized from the synthesized netlist (standard cells and macros,
before scan) at 53% utilization, with an aspect ratio of 1.6 and the long side
west to east. The run records give the synthesized area and the resulting
core.

The two SRAM rows sit along the north and south core edges, pins facing the
core, which keeps the west-to-east band free for the sample broadcast, the
residual bus and the stall.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - place
     - orientation
   * - carrier table
     - ``u_parser.u_table``
     - north-west corner
     - R0 (pins facing south)
   * - candidate list
     - ``u_generator.u_list``
     - north-east corner
     - R0
   * - averages
     - ``u_averager.u_averages``
     - south-west corner
     - MX (pins facing north)
   * - integrators
     - ``u_dwell.u_integrators``
     - south-east corner
     - MX

Each 256 x 64 macro is 784.48 x 118.78 um and the 64 x 64 macro is
784.48 x 64.36 um. Arrangement A puts both macros of a row flush with the
west and east core edges, which needs a core at least
2 x 784.48 + 40 = 1,609 um wide, rounded to 1,610 um, to leave a 40 um
channel between the south macros for ``clk``, ``rst_n`` and the scan pins.
Below that width arrangement B is used: the west macro of each row stays in
its corner and the east macro moves inward by the west macro's height plus a
60 um channel.

Pins are placed by edge: on the west, from north to south, configuration,
sample, spectrum; on the east, report then residual; on the south, in the
channel, ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``.

Power grid and layers
---------------------

Signals route on Metal1 to Metal5. The grid has the Metal1 rails, horizontal
Metal5 stripes that also cross the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), and vertical TopMetal1 stripes that carry the
block's supply pins. TopMetal2 belongs to the chip and stays empty. The static
drop on each rail stays within 3% of 1.2 V.

Internal interfaces
-------------------

Units talk through the signals below. Every unit also takes ``clk``,
``rst_n`` (the synchronized reset), ``scan_en``, ``stall``, ``stall_next``,
``clearing``, ``clearing_next`` and ``clear_address[7:0]`` from
``pimd_stall``. ``stall_next`` and ``clearing_next`` are the values that
``stall`` and ``clearing`` take at the next edge, for the west ``tready``
registers. While ``clearing`` is high, each unit that owns a memory writes 0
at ``clear_address``. A report source's ``valid`` and word come from
registers and stay until the reporter's ``grant``; a word moves only at an
edge with ``stall`` low.

.. list-table::
   :header-rows: 1
   :widths: 18 18 36 28

   * - from
     - to
     - signals
     - meaning
   * - parser
     - generator
     - ``carrier_valid[63:0]``, ``band_lo[31:0]``, ``band_hi[31:0]``,
       ``order5_penalty[10:0]``, ``table_changed``
     - table state; ``table_changed`` is high for one cycle when a table
       packet is applied
   * - generator
     - parser
     - ``window_open``, ``table_read``, ``table_read_address[5:0]``
     - table packets are applied only while ``window_open`` is high; the
       generator reads the carrier table through the parser's port
   * - parser
     - generator
     - ``table_read_data[63:0]``
     - the macro's ``A_DOUT``, valid in the cycle after the read edge
   * - parser
     - averager
     - ``avg_shift[3:0]``, ``threshold[31:0]``, ``mask_levels[127:0]``,
       ``mask_write``, ``mask_group[3:0]``, ``mask_data[31:0]``
     - averager settings and mask map writes
   * - parser
     - dwell
     - ``sweeps_per_list[7:0]``
     - taken at each period start
   * - dwell
     - generator
     - ``list_read``, ``list_read_address[7:0]``, ``swap``
     - prefetch reads, which win over the generator's writes; ``swap`` is
       high for one cycle when the dwell unit takes the published list
   * - generator
     - dwell
     - ``list_read_data[63:0]``, ``published``, ``published_half``,
       ``published_count[7:0]``
     - read data as above; a published list waits while ``published`` is high
   * - dwell, averager, parser
     - reporter
     - ``dwell_valid``, ``dwell_report[63:0]``, ``threshold_valid``,
       ``threshold_report[63:0]``, ``spectrum_error_valid``,
       ``spectrum_error_report[63:0]``, ``packet_error_valid``,
       ``packet_error_report[63:0]``
     - report words; a threshold report is taken in the cycle it is valid,
       and the parser keeps a second packet error report behind the one that
       it offers
   * - reporter
     - dwell, averager, parser
     - ``dwell_grant``, ``spectrum_error_grant``, ``packet_error_grant``,
       ``hold_spectrum``
     - the word is taken at this edge; ``hold_spectrum`` is high while a
       lower-priority report waits
   * - averager, reporter
     - stall
     - ``residual_flag_next``, ``report_flag_next``
     - the D inputs of the two stall flags

The carrier table word holds the frequency word in [31:0] and the level in
[39:32]; the valid bits are registers in the parser. The lanes are
instantiated inside ``pimd_dwell``, which also owns the sample input register,
the slot counter and ``s_smp_tready``.

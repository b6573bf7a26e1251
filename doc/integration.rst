Eberbach-PIMD integration notes
===============================

``pimd`` is delivered to the monitor chip as one hard block: a flat IHP
SG13G2 layout of 1,900.80 x 1,194.48 um with four SRAM macros, clocked by
``clk`` at 140 MHz or, at the faster grade, 150 MHz. Both grades are the same
layout. The port budgets below are the same in nanoseconds at both grades,
except the functional-mode budget of the scan ports, which is 40% of the
period. Signals inside the block use Metal1 to Metal5, the supply
comes in on TopMetal1, and TopMetal2 is left to the chip. These notes give you
what you need to place, supply, clock and time the block. The ports and their
behaviour are specified in the interface document, which you should read
alongside.

The block is signed off at both grades. Run r25 gave ``SIGNOFF PASS`` with
``signoff/pimd.toml`` at 7.14 ns and with ``signoff/pimd_150.toml`` at
6.66 ns, both on the one layout that the flow built at the 150 MHz grade,
and every check of the project's scripts in ``make signoff`` passed. That run
was built in a fresh clone whose build folder started empty, with its flow
stages up to routing at commit 67bbe96 and its ECO, views and sign-off at
commit d3ff526 (see the run's record). Every figure below names the run
that produced it, and all of them come from r25. Where a
figure depends on the grade, it is given for both grades or its grade is
named. The project's scripts take the default grade's constraints
(``flow/constraints/func_150.sdc``). The views were written by the ``views``
stage of this repository. The pin map and the port timing table are
generated files, so after a new run you rebuild them with
``make views-doc RUN=<run>`` and replace the other figures from that run's
reports.

Placement and pins
------------------

The block has pins on three edges. The channelizer and configuration streams
with their ``tready`` outputs are on the west edge, the report and residual
streams with their ``tready`` inputs are on the east edge, and ``clk``,
``rst_n`` and the scan ports are on the south edge, in the channel between
the two south SRAMs. The north edge has no pins. West and east pins are on
Metal3 and south pins on Metal2. Place the block with its long side west to
east (orientation R0), so that its west pins face the channelizer.

The abstract covers the whole block with obstructions on Metal1 to Metal5 and
TopMetal1, so your router reaches the pins only from outside the block edge.
Every signal pin carries the gate area (inputs) or the diffusion area
(outputs) that its net reaches inside the block, as ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA``, so your antenna check can count the block's side of each
net.

.. include:: pin_map.rst

Supply
------

The block's supply pins are vertical TopMetal1 stripes over the full core
height. ``VSS`` and ``VDD`` alternate every 37.8 um, and each net repeats at
a pitch of 75.6 um (see the supply table in the pin map). The chip grid must
connect to every stripe from TopMetal2, with horizontal TopMetal2 stripes and
TopVia2 where they cross. TopMetal2 holds no shape of the block, so the whole
layer over the block is yours. TopMetal1 over the block belongs to the block.
If your own TopMetal1 stripes are vertical, place the block at an x position
that continues the 75.6 um pattern, which keeps your TopMetal2 straps regular.

The static IR drop limit is 3% of 1.2 V (36 mV) on each rail, for the block
and the chip together, because their drops add. The sign-off command solved
the block's grid with ideal supplies on all of its TopMetal1 stripes and the
workload's power at each grade's period. The drop is larger at 6.66 ns,
where the block draws more power, so the share left for the chip is counted
from that grade:

.. list-table::
   :header-rows: 1

   * - rail
     - block's worst drop, 7.14 ns
     - block's worst drop, 6.66 ns
     - share of 1.2 V, 6.66 ns
     - left for the chip, to the block's stripes
     - run
   * - ``VDD``
     - 0.582 mV
     - 0.624 mV
     - 0.052%
     - 35.38 mV (2.95%)
     - r25
   * - ``VSS``
     - 0.516 mV
     - 0.553 mV
     - 0.046%
     - 35.45 mV (2.95%)
     - r25

Your grid therefore must keep the drop from the supply to every one of the
block's stripes within 35.38 mV on ``VDD`` and 35.45 mV on ``VSS``.

Power
-----

On the testbench's sustained workload (typical corner, 1.2 V and 25 C,
functional mode), the block draws 47.838 mW at 7.14 ns and 51.285 mW at
6.66 ns (r25). The same workload runs at both periods, and its power rises
with the clock rate. Glitch power is left out, because the activity comes
from a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - part
     - power at 7.14 ns (mW, r25)
     - power at 6.66 ns (mW, r25)
   * - clock network
     - 11.04
     - 11.83
   * - flip-flops
     - 19.58
     - 21.00
   * - combinational logic
     - 9.46
     - 10.14
   * - SRAM macros
     - 7.76
     - 8.32
   * - total
     - 47.84 (internal 34.10, switching 13.72, leakage 0.01)
     - 51.29 (internal 36.56, switching 14.71, leakage 0.01)

Clock
-----

``clk`` enters at the middle of the south edge and drives the block's own
tree of 3,641 clock cells (r25). The tree contains 512 clock gates
(``sg13g2_slgcp_1``), which are the 210 gates of the RTL and 302 copies of
them placed at the groups of sinks that they drive. Port budgets are
counted from the mean clock arrival at the block's registers, so you should
treat ``clk`` as a sink whose insertion delay is that mean and balance your
registers that talk to the block against it.

.. list-table::
   :header-rows: 1

   * - figure
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
     - run, source
   * - mean arrival at the registers
     - 1.899 ns
     - 0.799 ns
     - r25, sign-off command
   * - insertion, earliest to latest sink
     - 1.831 to 2.160 ns
     - 0.752 to 0.890 ns
     - r25, ``scripts/clock_skew.tcl``
   * - skew over all sinks, SRAMs included (limit 0.6 ns)
     - 0.328 ns
     - 0.138 ns
     - r25, ``scripts/clock_skew.tcl``
   * - skew over the port registers (limit 0.5 ns)
     - 0.147 ns
     - 0.061 ns
     - r25, sign-off command
   * - clock tree path in the timing model, min to max
     - 1.714 to 2.027 ns
     - 0.706 to 0.837 ns
     - r25, ``pimd_<corner>.lib``

The tree is built by the flow's own tree stage. Each leaf buffer drives at
most 8 sinks within 60 um, and each clock gate, or a copy of it, is placed at
its group of sinks together with a driver. The buffers are sized by their
load and arrival. A last pass on the sinks' arrivals then moves a leaf or its
driver by one size, and the kit's delay cells serve as the weakest sizes. The
ECO adds no clock buffer and only upsizes the leaves whose sinks see a high
slew. In r25 the skew over all sinks and the skew over the port registers
both met their limits. The clock figures do not depend on the grade, and the
sign-off command gave the same ones at 7.14 ns and at 6.66 ns.

Port budgets
------------

The budgets below are counted from the mean clock arrival at the block's
registers. An input budget is the time your logic may take after the clock
edge before the data reaches the block's pin. An output budget is the time
your logic needs after the block's pin before your capturing edge. Setup
uncertainty is 0.2 ns and hold uncertainty 50 ps, with 5% on-chip variation
on cells and nets. Minimum delays are 0 ns everywhere.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - functional mode (7.14 or 6.66 ns)
     - shift mode (40 ns)
   * - ``s_smp_*``, ``s_spec_*`` inputs
     - 2.9 ns
     - 16 ns
   * - ``s_cfg_*`` inputs
     - 3.6 ns
     - 16 ns
   * - ``m_rpt_tready``, ``m_res_tready``
     - 3.2 ns
     - 16 ns
   * - ``s_smp_tready``, ``s_spec_tready``, ``s_cfg_tready``
     - 3.2 ns
     - 16 ns
   * - ``m_rpt_*`` outputs
     - 2.9 ns
     - 16 ns
   * - ``m_res_*`` outputs
     - 3.6 ns
     - 16 ns
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 2.856 or 2.664 ns (40%)
     - 16 ns (40%)

For these budgets, your side must provide the following:

* Each input is driven no weaker than ``sg13g2_buf_4``, and ``clk`` no weaker
  than ``sg13g2_buf_8``.
* Each output sees at most 20 fF of load.
* ``scan_en`` is held at 0 in functional mode. The functional constraints and
  the equivalence check assume it.

Most inputs go straight into a register. These do not:

* ``m_rpt_tready`` and ``m_res_tready`` each drive their output stage's load
  enable through one level of logic at the east edge;
* ``s_cfg_tvalid`` passes the parser's input buffer load logic into its word
  count and a clock-gate enable;
* ``s_cfg_tdata`` and ``s_cfg_tlast`` pass the multiplexer that chooses
  between them and the buffer's spare word;
* ``s_smp_tvalid`` passes an AND with ``s_smp_tready``.

The port timing table below shows the longer setup that these inputs need.
Of the two east inputs, ``m_rpt_tready`` is the closer to its budget. It
leaves 0.244 ns of setup slack at the slow corner at 6.66 ns, and 0.724 ns at
7.14 ns, against its 3.2 ns budget (r25, sign-off command). The stall path
report times the same path with the SPEF of the views and finds 0.218 ns and
0.698 ns.

The table below gives the block's side of each interface at the block's pins,
relative to the clock edge at ``clk``, with 5% derates and without
uncertainty. A setup figure is how long before the edge the data must be
stable, and a negative one means that the data may arrive after the edge. A
hold figure is how long after the edge the data must stay. The output
figures are the latest and earliest arrival of a new value after the edge,
with 20 fF on the pin. It is written from the flat timing of the block at
6.66 ns by ``scripts/port_timing.tcl`` (r25). Every figure is counted from
the clock edge, so the table holds at both grades.

.. include:: port_timing.rst

East hold-off and stalls
~~~~~~~~~~~~~~~~~~~~~~~~

The residual and report outputs each have an output register and an 8-word
FIFO behind it. Each stream absorbs an east hold-off of five words, in
addition to the word in its output register, without a stall. A sixth word
entering the FIFO stalls the whole block, and each stall cycle delays the
channelizer's sample stream by one cycle for good, because the lanes run at
exactly the sample rate. Without stalls a residual leaves east 6 cycles after
its bin is taken on the west, and that latency is the same for every bin.

Reset
-----

``rst_n`` is active low. Its assertion clears every control register at once
and needs no clock. Its release passes through a two-flop synchronizer, so
``rst_n`` must stay low for at least 2 cycles of ``clk``. After release the
block writes zeros to its four memories in 256 cycles, and every ``tready``
stays low until that has finished. Each ``tready`` first rises no later than
300 cycles after ``rst_n`` rises. Reset the block together with the sources
of its west streams, because after a reset of ``pimd`` alone the rest of a
packet or spectrum begun before it would be taken as a new one (see the
interface document, Reset). ``rst_n`` may come from an asynchronous
source. Inside the block its path to the synchronizer is held to 3.5 ns
without clock latency (recovery slack 3.14 ns at the slow corner at both
grades, r25). Hold ``rst_n`` high during test.

Scan
----

Every flip-flop but the two of the reset synchronizer is a scan flip-flop
(``sg13g2_sdfrbpq_1``). They form eight chains, from ``scan_in[i]`` to
``scan_out[i]``, stitched by placement. While ``scan_en`` is high every
chain shifts and every clock gate passes the clock, because ``scan_en`` drives
the gates' test enable (``SCE``). Shift at 25 MHz with ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - chains
     - length (flip-flops)
     - run
   * - 0 to 6
     - 1,114 each
     - r25
   * - 7
     - 1,109
     - r25

The order of the flip-flops in each chain is that of the netlist
``pimd.v``. No scan DEF is written, and ``scripts/scan_shift.tcl`` traces
the chains in the database. On r25, a pattern of 2,244 cycles was shifted
through all eight chains in a simulation of the netlist (``make scan-sim``).

SRAM settings
-------------

The four SRAMs are the kit's ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (carrier
table) and ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (candidate list, integrators
and averages). Their settings are fixed in the RTL wrappers:

.. list-table::
   :header-rows: 1

   * - pins
     - tied to
     - reason
   * - ``A_BIST_EN`` and every other ``A_BIST_*`` input
     - 0
     - BIST is not used, so the functional pins always control the macro
   * - ``A_BM[63:0]``
     - all 1
     - every write is a whole word
   * - ``A_DLY``
     - 1
     - the setting of the internal timing adjustment that the kit's macro
       documentation recommends

SRAM contents are not reset. The block clears them after each reset, as
described above. The chip has no access to the macros other than through the
block's function.

Views
-----

``make views`` builds every view from ``build/pimd/final.odb``. Each
corner's timing model and each mode's constraints are written in an OpenROAD
session of its own. The files are in ``build/pimd/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``../final.gds``
     - layout, written by ``make finish``
   * - ``pimd.lef``
     - abstract with pins, antenna areas, supply stripes and obstructions
   * - ``pimd_slow.lib``, ``pimd_fast.lib``
     - timing models at 1.08 V and 125 C, and at 1.32 V and -40 C, functional
       mode
   * - ``pimd.v``
     - netlist without filler cells
   * - ``pimd_slow.spef``, ``pimd_fast.spef``
     - parasitics, the kit's extraction rules scaled by 1.12 and 0.88
   * - ``pimd_func.sdc``, ``pimd_shift.sdc``
     - the block's constraints by mode, with their drivers and loads

The functional constraints and models are written at the 150 MHz grade
(6.66 ns). For a chip at 140 MHz, set the period to 7.14 ns and the input and
output delays of ``scan_en``, ``scan_in`` and ``scan_out`` to 2.856 ns, 40%
of that period. Every other budget stays as it is.

``make views-check`` holds these views to the pin plan and to flat timing,
and ``make views-check-test`` shows that check failing on seven bad inputs.
The check holds every pin to its edge and layer from ``flow/settings.tcl``,
the obstructions on Metal1 to Metal5 to the whole block, the supply pins to
TopMetal1 at their stated pitch and TopMetal2 to nothing. It holds each
model's setup and hold figures at every input to flat timing at the same
corner within 5 ps, and its clock-to-output figures within 40 ps at 20 fF.
Clock-to-output needs the larger tolerance because the model gives each
output the table of its driving cell, which leaves out the resistance of the
wire to the pin under the load. On r25 the largest clock-to-output
difference was 14.8 ps at the slow corner and 5.0 ps at the fast corner, with
the model early.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

The models are written by OpenSTA's ``write_timing_model``, which sets the
derates aside, so they describe the block without on-chip variation. Your
own 5% derate on cell delays scales the models' clock-to-output arcs, but it
does not scale their setup and hold arcs. Each output also has a single
clock-to-output arc, which stands for both its earliest and its latest
arrival. Add the following margins when you time the block by its models, or
time its ports flat with ``pimd.v`` and the corner's SPEF instead:

.. list-table::
   :header-rows: 1

   * - what the model leaves out (r25, worst port)
     - slow
     - fast
   * - setup, on inputs (``m_rpt_tready``)
     - 0.204 ns
     - 0.081 ns
   * - hold, on inputs (``s_cfg_tvalid``)
     - 0.137 ns
     - 0.055 ns
   * - earliest output before the model's arc, for your hold checks
     - 0.153 ns (``s_smp_tready``)
     - 0.062 ns (``scan_out[0]``)

The models cover the functional mode only, with ``scan_en`` at 0, so they
have no arc on ``scan_en``. Time the shift mode from ``pimd_shift.sdc`` with
the netlist. ``VDD`` and ``VSS`` appear in the models as plain input pins
without arcs.

What was not checked on the block
---------------------------------

* DRC ran with the kit's main and extra rules but not with its density rules
  (r25), because the sign-off command does not run them. Fill was inserted
  by ``make finish``, but the block's metal density is not verified, so you
  should run the density rules on the chip with the block in place.
* The insides of the SRAM macros were not checked by DRC or LVS. The
  sign-off command treats the kit's macros as black boxes and checks only
  their edges and that their layout matches the kit's own GDS.
* Each loaded SRAM output drives one buffer placed under its pin. The largest
  SRAM output load is 9.931 fF, at
  ``u_dwell.u_integrators.u_macro/A_DOUT[2]``, against the 64 fF limit at
  the slow corner (r25).
* ``make views-check`` reads the abstract, not the GDS, for the layers used.
  The sign-off command found no net above TopMetal1 in the layout (r25).

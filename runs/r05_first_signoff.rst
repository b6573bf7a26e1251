r05: first sign-off run, on the previous RTL
============================================

Tree: the RTL of commit defa0ce, taken to the routed database with the
stage scripts of commit 315a0c6, then through a working copy of the ECO
stage that commit 7f55f0e later added (without its SRAM output buffers,
with 11% parasitic scaling and a 0.02 ns hold margin), ``flow/finish.tcl``
and ``flow/views.tcl``. The sign-off command ran on that database from a
separate checkout, so its ``lock`` check had nothing to compare and printed
N/A. The run was made to find every remaining miss before the RTL of r06
reached the same stage.

Routing
-------

The first try stopped in repair under incremental global routing::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (51, 43) usage=65534 limit=3400

The edge's usage had underflowed on the clock tree's non-default-rule nets.
``flow/route.tcl`` now takes those rules off before global routing, and the
second try routed with no overflow, 0 router markers and 0 antenna faults.

The first ECO try stopped in detailed routing with twelve errors such as::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(328.8, 1113) end=(329.04, 1115.1), layer Metal2 on net net5606

Extraction in the same session had rewritten the router's patch shapes. The
ECO stage now extracts in a session of its own (``flow/extract.tcl``).

Timing
------

.. list-table::
   :header-rows: 1

   * - step
     - func slow setup (ns)
     - fast hold (ns)
     - parasitics
   * - global route, after repair
     - -0.208
     - +0.051
     - global-route estimate
   * - routed, before the ECO
     - -0.023
     - -0.011
     - own extraction, scaled 1.11 and 0.89
   * - after the ECO
     - +0.019
     - +0.019
     - own extraction, scaled 1.11 and 0.89
   * - sign-off
     - +0.009
     - -0.011
     - the command's extraction

The sign-off command scales these rules' capacitance by 1.12 and 0.88
(its ``corners`` note), which explains most of the 0.03 ns between the two
hold figures. The ECO now scales by 12% and repairs hold with a 0.05 ns
margin.

Sign-off findings
-----------------

The command's own lines for the checks that failed::

    FAIL  electrical   13 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_dwell.u_integrators.u_macro/A_DOUT[6] 83.24 fF (at most 64)
    FAIL  slack        40 of 42 items passed
            fail hold/func/fast_1p32V_m40C: -0.011026 ns (at least 0), u_parser.header[25]_reg/Q to u_parser.s_cfg_tready_reg/SCD
    FAIL  clocks       8 of 10 items passed
            fail slew/func/typ_1p20V_25C: 304.32 ps (at most 150), u_averager.s_spec_tready_reg/CLK; 3 of 8727 pins over

Each has a fix in the ECO stage, in effect from r06:

* Repair does not buffer nets driven by a macro, so each SRAM output still
  over its limit gets a buffer beside the macro pin.
* The three stream ``tready`` registers hang, with one report register, on a
  single buffer in the middle of the die. Each register more than 300 um
  from its clock buffer now gets a buffer of its own beside it.
* Two small gated clock nets drove 16 sinks from one buffer, over the kit's
  fanout limit of 8, and are now split.

Passed in this run: design, bench, size, structure, equivalence, RTL match,
gate-level simulation (24 items), crossings, placement, macros, grid,
routing, antenna, parasitics, corners, sdc, constrained, exceptions,
coverage, power (74.838 mW on the workload), IR drop, mutants, goals and
DRC with the kit's main and extra rules (76 minutes; density not checked).
The ``record`` check could not run, since ``runs/signoff.csv`` did not exist
yet::

    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pimd (not signed off): 25 passed; failed: slack, clocks, electrical, record

Runs
====

Each row is one run of the flow on the committed tree named in its record.
Slack is in ns at the slow corner in functional mode, with 5% derates and
0.2 ns setup uncertainty, and with ideal clocks before the clock tree. Hold is
the worst hold slack at the fast corner. Area is the standard-cell area after
synthesis as OpenROAD counts it from the cell outlines, without the
330,031 um2 of the four macros. ``runs/signoff.csv`` holds the main figures
of r25 at both grades, written by ``signoff run signoff/pimd.toml --record``
and ``signoff run signoff/pimd_150.toml --record`` in ``make signoff``, which
the ``record`` check of later runs compares against. From r14 on, slack is
given at the 150 MHz grade's 6.66 ns unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 804,806
   * - `r02 <r02_first_placement.rst>`_
     - detailed placement
     - +0.009
     - 0.000
     - -0.203
     - not routed
     - not routed
     - 804,806
   * - `r03 <r03_clean_checkout.rst>`_
     - detailed placement
     - +0.002
     - 0.000
     - -0.198
     - not routed
     - not routed
     - 827,786
   * - `r04 <r04_first_route.rst>`_
     - views (uncommitted RTL)
     - -0.393
     - -1.381
     - +0.006
     - 0
     - 0 (router)
     - not recorded
   * - `r05 <r05_first_signoff.rst>`_
     - sign-off (previous RTL)
     - +0.009
     - 0.000
     - -0.011
     - 0
     - 0 (sign-off)
     - not recorded
   * - `r06 <r06_signoff.rst>`_
     - make signoff
     - -0.021
     - -0.068
     - -0.040
     - 0
     - see record
     - 838,008
   * - `r07 <r07_second_eco_round.rst>`_
     - second ECO round on r06
     - +0.027
     - 0.000
     - +0.011
     - 0
     - see record
     - 838,008
   * - `r08 <r08_signoff.rst>`_
     - make signoff
     - +0.076
     - 0.000
     - +0.056
     - 0
     - see record
     - 838,008
   * - `r09 <r09_release.rst>`_
     - make signoff and release runs, release 1.0
     - +0.076
     - 0.000
     - +0.056
     - 0
     - see record
     - 838,008
   * - `r10 <r10_clock_tree.rst>`_
     - make signoff with the flow's own clock tree; clocks failed on slew
     - +0.056
     - 0.000
     - +0.072
     - 0
     - 0 markers
     - 838,008
   * - `r10b <r10_clock_tree.rst>`_
     - r10 from routing with the ECO's clock-leaf upsizing; part of the sign-off checks
     - see record
     - see record
     - see record
     - 0
     - not run
     - 838,008
   * - `r11 <r11_signoff.rst>`_
     - make signoff from a clean checkout with the t8 tree
     - +0.058
     - 0.000
     - +0.064
     - 0
     - 0 markers
     - 838,008
   * - `r12 <r12_tail_pass.rst>`_
     - the tail pass; ECO stopped by RSZ-0074, then make signoff after the fix
     - +0.035
     - 0.000
     - +0.064
     - 0
     - 0 markers
     - 838,008
   * - `r13 <r13_release.rst>`_
     - make signoff and release run, release 1.1
     - +0.035
     - 0.000
     - +0.064
     - 0
     - 0 markers
     - 838,008
   * - `r14 <r14_grade_150.rst>`_
     - release 1.1's databases timed at 6.66 ns (no new build)
     - -0.449
     - -36.6
     - +0.066
     - 0
     - as r13
     - 838,008
   * - `r15 <r15_grade_150_trial.rst>`_
     - the 150 MHz grade as a variant, to global route (stopped in detailed routing)
     - +0.035 (global route)
     - 0.000
     - +0.065
     - 0
     - not routed
     - 841,900
   * - `r16 <r16_release.rst>`_
     - make signoff at the 150 MHz grade, release 2.0
     - +0.018 (6.66 ns), +0.498 (7.14 ns)
     - 0.000
     - +0.058
     - 0
     - 0 markers
     - 841,900
   * - `r20 <r20_release_2_0.rst>`_
     - make signoff and release runs at commit c2b3c79, release 2.0 rebuilt
     - +0.018 (6.66 ns), +0.498 (7.14 ns)
     - 0.000
     - +0.058
     - 0
     - 0 markers
     - 841,900
   * - `r22 <r22_parser_errors.rst>`_
     - the parser's error registers, to the ECO's second round (stopped in sign-off)
     - -0.089 (flow's extraction)
     - -0.240
     - +0.051
     - 0
     - 0 router markers
     - 846,140
   * - `r24 <r24_eco_rounds.rst>`_
     - r22's stages with a third ECO round; sign-off failed on slew (9 scan enable pins)
     - +0.021 (flow's extraction)
     - 0.000
     - +0.051
     - 0
     - 0 markers
     - 846,140
   * - `r25 <r25_parser_layout.rst>`_
     - make signoff with the parser's error registers, three ECO rounds
     - +0.062 (6.66 ns), +0.542 (7.14 ns)
     - 0.000
     - +0.053
     - 0
     - 0 markers
     - 846,140
   * - `r25 <r25_parser_layout.rst>`_ (release 2.1)
     - release runs and make signoff again at commit d2b3347, every stage current
     - +0.062 (6.66 ns), +0.542 (7.14 ns)
     - 0.000
     - +0.053
     - 0
     - 0 markers
     - 846,140

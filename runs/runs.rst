Runs
====

One row per run that decided something. Slacks are at the slow corner in mode
func, before the clock tree with ideal clocks unless the row says otherwise.
Hold before the tree is shown for reference only. Area is the standard-cell
area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - place-1
     - 06eed9c
     - detailed placement
     - -2.067
     - -15.48
     - -0.610
     - not run
     - not run
     - 1,029,600
   * - place-2
     - fda00df
     - detailed placement, trial global route
     - -0.346 (-1.36 at global route)
     - -3.71
     - -0.654
     - 0
     - not run
     - not recorded
   * - place-3
     - 0c138b6
     - detailed placement
     - +0.160
     - 0.00
     - -0.638
     - not run
     - not run
     - not recorded
   * - cts-1
     - d73360a
     - clock tree, repair
     - -1.260
     - -15.77
     - 0.009 (fast)
     - not run
     - not run
     - 1,096,241
   * - route-1
     - d73360a
     - global route, stopped in repair
     - -2.272
     - -202.11
     - -0.061 (fast)
     - 0
     - not run
     - 1,096,241
   * - route-2
     - ebe0500
     - global route, stopped at the gate
     - -0.301
     - -4.71
     - -0.038 (fast)
     - 0
     - not run
     - 1,088,860
   * - route-3
     - 6377609 (RTL 2fcfabd)
     - GDS and a complete sign-off run, no ECO
     - -0.356 (sign-off)
     - -0.356 (sign-off)
     - -0.191 (sign-off, fast)
     - 0
     - 0
     - 1,092,654
   * - release-1
     - c9a539d (RTL 9f6fe64)
     - GDS and a complete sign-off run, from a clean checkout
     - +0.310 (flow; sign-off met)
     - 0.00
     - +0.075 (flow, fast; sign-off met)
     - 0
     - 0
     - 1,194,335
   * - clock-1
     - c9a539d (release-1 databases)
     - analysis of the clock trees, tree stage against extraction
     - not rebuilt
     - not rebuilt
     - not rebuilt
     - not run
     - not run
     - not rebuilt
   * - release-2
     - fc990e2, 58d7232 from the shift ECO on (RTL 9f6fe64)
     - GDS and a complete sign-off run with the release bars, from a clean checkout
     - func +0.247, shift +26.194 (sign-off)
     - 0.00
     - func +0.113 slow, +0.052 fast; shift +0.114 slow, +0.052 fast (sign-off)
     - 0
     - 0
     - 1,187,600
   * - repeat-2
     - a570cfd (release 1.0)
     - GDS from a clean checkout, to compare with 1.1
     - +0.247 (flow's final report)
     - 0.00
     - +0.113 slow, +0.052 fast
     - 0
     - not run
     - 1,187,600
   * - record-3, first build
     - b60777f
     - detailed routing, stopped with 6 Metal2 spacing violations at the clock pins
     - +0.001 at global route
     - 0.00
     - +0.066 slow, +0.011 fast at global route
     - 0
     - 6 (router)
     - not recorded
   * - record-3
     - 2aaed03 (views and checks of 3791001)
     - GDS, views and own checks from a clean checkout; sign-off with ``--record`` without its faults check and record
     - +0.148 (``make worst-path``)
     - 0.00
     - +0.179 slow, +0.048 fast
     - 0
     - 0 (router and sign-off DRC)
     - 1,185,680
   * - record-4, first ECO
     - 7c52efc's tree stage, trim at the SRAM clock buffer
     - GDS, stopped after the final stage
     - +0.005 (flow's final report)
     - 0.00
     - +0.088 slow, +0.050 fast
     - 0
     - 0 (router)
     - not recorded
   * - record-4
     - 7c52efc (resumed at the clock tree from record-3's placement)
     - GDS, views, own checks and ``make record``
     - +0.119 (sign-off slack, record run)
     - 0.00
     - +0.050 (sign-off slack, record run)
     - 0
     - 0 (router); sign-off DRC not run
     - 1,185,330
   * - release-3
     - ab96a1c (release 1.1; flow of 7c52efc, RTL 9f6fe64)
     - GDS, views, own checks and a complete sign-off run with the release bars, from a clean checkout
     - func +0.107, shift +25.766 (sign-off)
     - 0.00
     - func +0.092 slow, +0.050 fast; shift +0.092 slow, +0.050 fast (sign-off)
     - 0
     - 0
     - 1,185,311
   * - dev-5
     - d925d84
     - global route; func ECO stopped (GRT-0703)
     - +0.062 (after global route repair)
     - 0.00
     - +0.003
     - not recorded
     - not run
     - not recorded
   * - dev-6
     - 168e212 to placement, e6ec42e tree stage, 459cb84 from routing (flow of release 1.2)
     - GDS, views and ``make record``'s checks (record-5)
     - +0.662 (sign-off slack, record run)
     - 0.00
     - +0.048 fast (sign-off slack, record run)
     - 0
     - 0 (router); sign-off DRC passed on the build
     - 1,237,400
   * - repeat-3
     - ab96a1c (release 1.1) on this session's machine
     - GDS, then sign-off's power and slack checks
     - +0.119 (sign-off slack)
     - 0.00
     - +0.050 (sign-off slack)
     - 0
     - 0 (router)
     - not recorded
   * - release-4
     - cb703fd (release 1.2; flow of 459cb84, RTL 9f6fe64)
     - GDS, views, own checks and a complete sign-off run with the release bars, from a clean checkout; every stage equal to dev-6's
     - func +0.662, shift +25.688 (sign-off)
     - 0.00
     - func +0.168 slow, +0.048 fast; shift +0.168 slow, +0.048 fast (sign-off)
     - 0
     - 0
     - 1,237,404
   * - dev-7
     - 10c31b3 to c046811, then ac2f842 to 2ceec7f for the tree stage
     - placement; the tree stage stopped in ``clear_branches`` (three fixes)
     - -0.225 with the reset arcs alone, +0.008 with the same-reset paths false (after placement repair)
     - -0.85, then 0.00
     - -0.643 (before the tree)
     - not run
     - not run
     - not recorded
   * - rel5
     - 2ceec7f, from a clean clone with an empty build folder
     - GDS, views, ``make record``'s checks (record-6), own checks and a complete sign-off run
     - +0.634 (sign-off slack, record run)
     - 0.00
     - +0.048 fast (sign-off slack, record run)
     - 0
     - 0 (router); sign-off DRC passed on the build
     - 1,233,670
   * - release-5
     - f0f6d2d (release 1.3): stages through routing of rel5 (2ceec7f), the ECO onward at 3c93094
     - GDS, views, ``make record``'s checks (record-7), own checks and a complete sign-off run with the release bars
     - func +0.619, shift +22.071 (sign-off)
     - 0.00
     - func +0.129 slow, +0.050 fast; shift +0.129 slow, +0.050 fast (sign-off)
     - 0
     - 0
     - 1,233,816
   * - release-6
     - f0f6d2d (release 1.3), from a clean clone with an empty build folder
     - GDS, views, own checks and a complete sign-off run with the release bars, from one ``make signoff``; every stage's output equals release-5's
     - func +0.619, shift +22.071 (sign-off)
     - 0.00
     - func +0.129 slow, +0.050 fast; shift +0.129 slow, +0.050 fast (sign-off)
     - 0
     - 0
     - 1,233,816
   * - antenna-1
     - 7b50892 from routing (``flow/droute.tcl`` before ``nearest_diode`` was factored out), 89e7d2a to the tree stage
     - GDS, views, ``check-antennas-gds`` and ``make record``'s checks (record-8)
     - +0.643 (sign-off slack, record run)
     - 0.00
     - +0.042 fast (sign-off slack, record run)
     - 0
     - 0 (router); sign-off DRC not run
     - 1,240,469
   * - sram-clock-1
     - f6c11b6 from the SRAM clock rounds, on antenna-1's func ECO database
     - GDS and ``check-clock-tree`` on the final database (clk skew 0.232 ns at slow)
     - +0.351 (stage final)
     - 0.00
     - +0.050 fast (stage final)
     - 0
     - 0 (router); sign-off DRC not run
     - not measured
   * - release-8
     - f6c11b6, every stage from an empty folder
     - complete sign-off run, SIGNOFF PASS, every own check
     - +0.644 (sign-off slack)
     - 0.00
     - +0.047 fast (sign-off slack)
     - 0
     - 0 (590 rules)
     - 1,240,507

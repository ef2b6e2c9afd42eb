release-3: release 1.1 from a clean checkout
============================================

``make signoff`` ran in a fresh clone of commit ab96a1c with an empty build
folder, 8 threads (12 in detailed routing), not resumed: every stage ran from
synthesis. Commit ab96a1c holds the RTL frozen at 9f6fe64, the flow of
7c52efc, the scan check of 2202b36 and the ``runs/signoff.csv`` that
``make record`` wrote on run record-4. The run started at 01:10 and ended at
04:15 (3 h 6 min): the final database after 2 h 8 min, the views after
2 h 12 min, then the complete ``signoff run --release`` with the own checks
beside it. It gave SIGNOFF PASS with nothing open, and every own check
passed. The clone's ``runs/signoff.csv`` was left as committed, so the record
check compared the run with the committed record.

.. image:: routed_ab96a1c.png

The picture is the final database of this run (``make picture``, Metal2 to
TopMetal1).

Against record-4
----------------

The synthesized netlist and the placed database (``6_place.odb``) came out
byte for byte equal to record-4's, whose stages up to placement came from
record-3. The tree stage did not: with the same inputs and thread count, its
legalization mirrored 30,093 instances where record-4's mirrored 30,094, and
the databases differ from there on (global routing's usage differed by a
few tracks in 448,984, and the func ECO rerouted 307 nets where record-4
rerouted 317). So the
stages from the clock tree on do not repeat bit for bit at a pinned thread
count, and the README's claim that a run repeats exactly holds only through
placement. The figures moved within the record check's bounds::

    Stage global_route, corner slow: setup WNS 0.019 ns TNS 0.00 ns, hold WNS 0.124 ns TNS 0.00 ns
    Stage eco_before, corner slow: setup WNS 0.270 ns TNS 0.00 ns, hold WNS -0.002 ns TNS -0.00 ns
    Stage eco_before, corner fast: setup WNS 2.817 ns TNS 0.00 ns, hold WNS -0.038 ns TNS -0.13 ns
    SRAM clock u_estimator.u_coefficients.u_macro/A_CLK: sram_clock_relay_0_delay18871 added, +0.020 ns at slow, -0.031 ns at fast
    SRAM clock u_frame_buffer.g_bank\[1\].u_sram.u_macro/A_CLK: sram_clock_relay_7_delay18872 added, -0.065 ns at slow, -0.044 ns at fast
    SRAM clock trim: 2 buffers added
    ECO: 307 nets to route again, 357 signal nets without wires
    Stage shift_eco_before, corner fast: setup WNS 28.240 ns TNS 0.00 ns, hold WNS 0.030 ns TNS 0.00 ns
    Stage shift_eco, corner fast: setup WNS 28.239 ns TNS 0.00 ns, hold WNS 0.050 ns TNS 0.00 ns
    Stage final, corner slow: setup WNS 0.107 ns TNS 0.00 ns, hold WNS 0.092 ns TNS 0.00 ns
    Stage final, corner fast: setup WNS 2.814 ns TNS 0.00 ns, hold WNS 0.050 ns TNS 0.00 ns

The stage lines up to global route equal record-4's. The trim added the
same two buffers as in record-4, on the same two read clocks.

Worst path
----------

``make worst-path`` on the final database gives the same worst setup path as
record-4, bank 1's ``A_DOUT[61]`` into ``capture[189]``, 0.012 ns shorter of
slack (ns, slow corner, mode func)::

                                          record-4   release-3
    bank 1 A_CLK (launch clock)            1.922      1.926
    SRAM clock to A_DOUT[61]               6.881      6.881
    two wire buffers to the NAND           0.329      0.336
    sg13g2_nand2_2 (0.374 ns output slew)  0.227      0.232
    sg13g2_buf_2, o21ai_1 and their wires  0.419      0.419
    data arrival                           9.778      9.790
    capture clock at capture[189]         10.418     10.418
    slack                                 +0.119     +0.107

The capture clock is the same to the picosecond. The launch pin is 4 ps later,
and the net of the second wire buffer carries 0.053 pF where record-4's
carried 0.047, which slows that buffer and the NAND behind it by 8 ps. The
SRAM's read takes 79% of the period. Run record record-3 compares this path
with 1.0's.

Clock trees
-----------

``make check-clock-tree`` on the final database (corner extraction)::

    Clock clk at slow: 8041 registers, min 1.862 max 2.297 mean 1.923 ns, skew 0.435 ns; 10 SRAM clock pins, min 1.915 max 2.101 mean 1.953 ns
    Clock axi_aclk at slow: 106 registers, min 1.972 max 1.998 mean 1.979 ns, skew 0.025 ns
    Clock clk at fast: 8041 registers, min 0.807 max 1.086 mean 0.844 ns, skew 0.279 ns; 10 SRAM clock pins, min 0.833 max 0.915 mean 0.853 ns
    Clock axi_aclk at fast: 106 registers, min 0.885 max 0.901 mean 0.889 ns, skew 0.016 ns
    CLOCK-TREE PASS at slow: 10 SRAM clock pins within 0.10 ns of their registers, trees 0.057 ns apart
    CLOCK-TREE PASS at fast: 10 SRAM clock pins within 0.10 ns of their registers, trees 0.045 ns apart

The worst SRAM pins are the coefficient SRAM's read clock, +0.056 ns at slow,
and bank 1's, -0.049 ns at slow and -0.037 ns at fast. The latest ``clk``
register (2.297 ns at slow) hangs on the late level-5 branch round the
two-port stack that run record record-4 describes, which this run has too.

Sign-off
--------

The complete release run, ``signoff run signoff/geneva_evm.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  slack        42 of 42 items passed, 183 s
    PASS  gatesim      24 of 24 items passed, 544 s
    PASS  power        4 of 4 items passed, 677 s
    PASS  routing      6 of 6 items passed, 837 s
    PASS  mutants      2 of 2 items passed, 953 s
    PASS  ir           2 of 2 items passed, 981 s
    PASS  lvs          11 of 11 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 1358 s
    PASS  rtl          6 of 6 items passed, 1554 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 1012 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS geneva_evm: 31 passed; not applicable: frozen, rebuilt, levels

The lines left out above are the other 18 checks, each a PASS: design, size,
placement, structure, antenna, grid, parasitics, electrical, corners, bench,
crossings, equiv, macros, exceptions, clocks, constrained, sdc and coverage. The record check compared this run's figures with the
committed ``runs/signoff.csv`` of record-4 and passed all 22 items.

.. list-table::
   :header-rows: 1

   * - figure
     - release-2 (1.0)
     - record-4 (committed record)
     - release-3 (1.1)
   * - setup, worst over modes and corners
     - +0.247 ns
     - +0.119 ns
     - +0.107 ns
   * - hold, worst over modes and corners
     - +0.052 ns
     - +0.050 ns
     - +0.050 ns
   * - setup, mode shift, slow
     - +26.194 ns
     - +25.855 ns (shift ECO's report)
     - +25.766 ns
   * - hold by corner, func: slow, typical, fast
     - +0.113, +0.077, +0.052 ns
     - not recorded by corner
     - +0.092, +0.070, +0.050 ns
   * - power, workload frame
     - 73.4 mW
     - 72.97 mW
     - 72.97 mW
   * - static IR drop on VDD
     - 0.68% (8.2 mV)
     - 0.71% (8.6 mV)
     - 0.71% (8.6 mV)
   * - standard-cell area
     - 1,187,600 um2
     - 1,185,330 um2
     - 1,185,311 um2
   * - wire length
     - 3.387 m
     - 3.351 m
     - 3.350 m
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
     - not run, clean, 0, 0
     - 0, clean, 0, 0
   * - SRAM clock pins, worst at slow / fast
     - +0.059 / +0.024 ns
     - +0.063 / -0.037 ns
     - +0.056 / -0.037 ns
   * - trees apart, slow / fast
     - 0.057 / 0.045 ns
     - 0.056 / 0.045 ns
     - 0.057 / 0.045 ns

Own checks
----------

All ran in the same ``make signoff`` except ``check-floorplan``, which
``make signoff`` does not run and which ran on this build after it.

.. list-table::
   :header-rows: 1

   * - own check
     - release-3
   * - ``check-floorplan``
     - passes, 8 chains of 1,017 to 1,018 flops, one clock crossing, scan wire
       199.0 mm at placement
   * - ``check-reset-x``
     - passes, no unknown control output in 3,867 cycles
   * - ``check-scan-shift``
     - passes, 8 chains of 1,017 to 1,018 cells from the chain description,
       11,198 shifts, then 4 pulses of each clock port alone, 513 s
   * - ``check-clock-tree``, tree database
     - passes, trees 0.031 ns apart at slow and 0.003 ns at fast
   * - ``check-clock-tree``, final database
     - passes at both corners (above)
   * - ``check-fanout``
     - passes, 24 loads at most
   * - ``clone-report``
     - passes, 54 clone groups
   * - ``check-views``
     - passes, model arcs within 0.0010 ns of the block's (limit 0.005 ns),
       LEF 2,292.48 x 1,534.68 um with 237 pins, 392 s
   * - ``perf-report``
     - passes, 25 frames in 12 runs, 108,270 results at a latency of 10
       cycles, workload frame 14,528 cycles, 72.97 mW (run record
       perf-release-3)

Against the block's own derated timing the slow model's arcs are short by up
to 0.237 ns and the fast model's by up to 0.097 ns (integration notes, Views).

The hand-off LEF places the pin groups where the integration notes give them:
samples on the west edge at y 634.62 to 645.54 um, results on the east edge at
y 1,083.60 to 1,116.36 um, the register port group on the south edge at
x 617.76 to 672.00 um with ``axi_aclk`` at 670.08 and ``clk`` at 671.04 um,
and the scan group at x 588.96 to 597.12 um.

Not done in this run
--------------------

- A mend of the late ``clk`` tree branch round the two-port stack. The ECO
  trims the SRAM pins to the registers on it, which still clock up to
  0.37 ns after the tree's mean at slow.
- A repeat of the tree stage and later stages bit for bit: the same inputs at
  the same thread count gave a one-instance difference in the tree stage's
  legalization (above), whose cause was not traced.

release-6: sign-off of release 1.3
==================================

Release 1.3 is commit f0f6d2d. Run release-6 is the sign-off run that the
requirements define: ``make signoff`` in a fresh clone of f0f6d2d with an
empty build folder, 8 threads (12 in detailed routing), with ``../shared``
beside the clone so that the lock check runs. No stage came from another
build.

Build
-----

``make signoff`` started at 06:49 and built every stage from synthesis to the
hand-off views by 08:10 (81 min; by the outputs' times: synthesis to the power
grid 2 min, global placement 6, placement repair 2, clock tree 14, global
route 7, detailed route and extraction 20, func ECO 16, shift ECO 11, finish
and GDS 2, views 2), then the clone report's reference build (9 min) and
the complete sign-off run with the own checks beside it (28 min, ``-j 10``).
It ended at 08:47 with status 0, 118 min in all.

Each stage's output was compared with the builds of release-5 (rel5 through
routing, made at 2ceec7f; rel6 from the func ECO on, made at 3c93094), whose
flow inputs equal f0f6d2d's apart from comment lines of the mode SDCs:

- equal byte for byte: ``1_synth.v``, every database from the floorplan to
  ``9_final.odb``, ``9_final.v``, and the views' LEF, netlist, both Liberty
  models, both mode SDCs and the scan chain description;
- equal apart from the ``*DATE`` line: every SPEF (routed, func ECO, final,
  both corners, and the views' copies) and ``9_final.def``;
- equal apart from the dates of its 338 BGNLIB and BGNSTR records: the GDS.

``make picture`` on this build drew ``routed_f0f6d2d.png`` byte for byte as
committed.

Stages
------

From the stage logs::

    Stage place,  slow: setup WNS +0.008 ns, hold WNS -0.643 ns (before the tree)
    Stage cts_tree, slow: setup WNS -0.063 ns, TNS -0.12 ns
    Stage cts,    slow: setup WNS +0.159 ns, hold WNS +0.041 ns; fast hold +0.046 ns
    Stage global_route, slow: setup WNS +0.012 ns, hold WNS +0.104 ns
    Stage eco_before, slow: setup WNS +0.544 ns, hold +0.041 ns; fast hold +0.002 ns
    Stage final,  slow: setup WNS +0.424 ns, hold +0.129 ns; fast hold +0.050 ns

Sign-off
--------

The complete ``signoff run signoff/geneva_evm.toml --release`` gave SIGNOFF
PASS with nothing open: 31 checks passed, ``frozen``, ``rebuilt`` and
``levels`` not applicable. ``lock`` passed with the limits and the testbench
equal to their locked copies. The record check compared the run with the
committed ``runs/signoff.csv`` (record-7) and passed 22 of 22; the faults
check passed 14 of 14. Its ``report.json`` equals release-5's in every
figure and item apart from the RTL simulation time (6.37 s; release-5:
6.16 s), the order in which the faults check lists its faults, the GDS's
hash (dates) and the count of locked files (2; release-5: 1). Figures::

    setup            func +0.619 ns (slow), shift +22.071 ns
    hold             +0.050 ns (fast, both modes)
    recovery         +5.079 ns (func, slow), removal +0.319 ns (func, fast)
    power            83.07 mW on the workload frame, clock network 32.36 mW
    IR drop          VDD 0.52% (6.28 mV), VSS 0.06% (0.76 mV)
    DRC              590 rules, 0 violations
    LVS              75,310 nets, 194,479 instances, 237 ports, clean
    routing          0 opens of 74,898 signal nets, 0 shorts, 0 violations
    cells            63,249 (limit 93,000), cell area 1,233,816 um2
    wire length      3.452 m
    mutants          96.7% (29 of 30), control 95% (19 of 20)
    coverage         99.19% of lines, 98.78% of branches

Own checks
----------

Every own check passed, and each one's log equals release-5's byte for byte
(``check-floorplan``, ``check-clock-tree`` on the tree stage's and the final
database at both corners, ``check-fanout``, ``clone-report``,
``check-reset-slack`` in both modes at both corners, and the views' logs);
``check-reset-x``, ``check-scan-shift`` and ``check-views`` print only their
result lines::

    FLOORPLAN CHECK PASSED
    RESET-X PASS: no unknown control output in 3867 checked cycles after both
      resets, a core reset alone and an AXI reset alone
    SCAN-SHIFT PASS: 8 chains of 1022 to 1023 cells, 10 loads and a last one
      of alternating bits in 11253 shifts, every cell and scan_out as
      described, each clock pulsed alone, the last load unloaded in 1023 shifts
    CLOCK-TREE PASS (tree stage) slow: trees 0.040 ns apart, clk skew 0.231 ns
    CLOCK-TREE PASS (tree stage) fast: trees 0.006 ns apart, clk skew 0.140 ns
    FANOUT PASS: the highest 24
    CLONE-REPORT PASS: 54 clone groups in all three databases
    VIEWS PASS: LEF and both models agree with the final database within 0.005 ns
    RESET-SLACK PASS in mode func and shift, at slow and fast
    CLOCK-TREE PASS (final) slow: trees 0.026 ns apart, clk skew 0.234 ns
    CLOCK-TREE PASS (final) fast: trees 0.014 ns apart, clk skew 0.151 ns
    PERF-REPORT PASS: frames 25 in 12 runs, results 108270, latency 10 cycles,
      power 83.07 mW

The performance report equals run record perf-release-5, which therefore
stands for this run too; the reset-assertion and clock-tree figures are
those in run record release-5.

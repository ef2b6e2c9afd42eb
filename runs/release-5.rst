release-5: release 1.3
=======================

Release 1.3 is commit f0f6d2d: the frame sums read whole (RTL 9d36081), the
reset-assertion paths timed (10c31b3, c046811), the tree-stage and ECO fixes
(ac2f842, fbb4ac6, 2ceec7f, 3c93094) and the record that ``make record``'s
checks wrote on build rel6 (record-7).

How it was built
----------------

Two builds, each in a fresh clone with its own build folder, 8 threads
(12 in detailed routing):

- rel5: commit 2ceec7f, empty build folder, ``make views`` from synthesis to
  the views in 1 h 14 min, then ``make record`` (record-6), the own checks and
  a complete ``signoff run --release`` (``-j 4``). Sign-off gave SIGNOFF PASS
  (30 passed; ``lock`` not applicable there, since the clone had no lock beside
  it). One own check failed: ``check-clock-tree`` on the final database found
  the coefficient SRAM's write clock ``B_CLK`` 0.133 ns before its launch
  registers at slow (limit 0.10 ns). The func ECO had seen it 0.102 ns early at
  slow but 0.039 ns at fast, and added a buffer only when both corners were
  early beyond the allowance. Commit 3c93094 makes it either corner.
- rel6: commit 3c93094. Its folder took rel5's stages from synthesis through
  routing (built at 2ceec7f), and ``make views`` ran the func ECO, the shift
  ECO, finish and the views anew. The two commits' stage inputs up to routing
  differ only in comment lines of the mode SDCs (21df11a), so the hash records
  of those stages were written anew for the new SDC text and the databases
  touched after them; ``make`` then started at the ECO (25 min to the views).
  ``make record`` on it wrote record-7, committed as f0f6d2d, and ``make
  signoff`` ran in the same folder at f0f6d2d, resumed, with the clone
  reference rebuilt for the new SDC text.

So 1.3 was not built from one command in an empty folder at its commit, as
1.2 was. The stages through routing come from an empty folder at 2ceec7f, and
every stage after from 3c93094, which f0f6d2d equals in every flow input.

.. image:: routed_f0f6d2d.png

The picture is the final database of rel6 (``flow/picture.py``, as ``make
picture`` draws it, Metal2 to TopMetal1).

Stages
------

From the stage logs of rel5 (through routing) and rel6 (from the ECO)::

    Stage place,  slow: setup WNS +0.008 ns, hold WNS -0.643 ns (before the tree)
    Stage cts_tree, slow: setup WNS -0.063 ns, TNS -0.12 ns
    Stage cts,    slow: setup WNS +0.159 ns, hold WNS +0.041 ns; fast hold +0.046 ns
    Stage global_route, slow: setup WNS +0.012 ns, hold WNS +0.104 ns
    detailed route: 0 violations, 0 antenna violations
    Stage eco_before, slow: setup WNS +0.544 ns, hold +0.041 ns; fast hold +0.002 ns
    Stage final,  slow: setup WNS +0.424 ns, hold +0.129 ns; fast hold +0.050 ns

The flow's own final figure (+0.424 ns) is below sign-off's (+0.619 ns)
because the flow frees ``scan_en`` and ``test_mode`` and so also times the
reset pins' recovery through the synchronizer bypass, which only mode shift
sets.

Clock tree: the leaf balance added 95 buffers at the tree stage (87 of 1,144
``clk`` leaves more than 0.20 ns early; 1.2: 805 on 828) and 836 in the func
ECO on extracted wires (1.2: 840), 931 in all (1.2: 1,645). The ECO routed
10,003 nets again (1.2: 5,835) and its SRAM clock trim added four buffers
(coefficient ``B_CLK``, sums-high ``B_CLK``, sums-low ``A_CLK`` and
``B_CLK``).

``make check-clock-tree``::

    tree stage  slow: clk skew 0.231 ns, trees 0.040 ns apart
    tree stage  fast: clk skew 0.140 ns, trees 0.006 ns apart
    final       slow: clk skew 0.234 ns (at most 0.30), trees 0.026 ns apart,
                      worst SRAM pin sums-high A_CLK -0.079 ns
    final       fast: clk skew 0.151 ns, trees 0.014 ns apart,
                      worst SRAM pin bank 1 A_CLK -0.051 ns

Capture registers sit 14 to 27 um from their SRAM's pins, mean and largest,
at placement and on the final database.

Reset assertion
---------------

``make check-reset-slack`` on the final database with its extracted wires
(ns; setup at slow, hold at fast)::

    mode func                          setup     hold
    core reset -> axi_aclk registers   +2.584   +0.755
    core reset -> SRAM pins            +1.205   +0.695
    core reset -> ports                +0.695   +0.832   (setup: scan_out[3])
    AXI reset  -> clk registers        +1.255   +0.548
    AXI reset  -> ports                +4.950   +0.482
    AXI reset  -> synchronizer flop    +15.543  +0.484   (u_axi_reset.stage[0]/SCD)
    mode shift
    core reset -> axi_aclk registers   +23.526  +0.914
    core reset -> SRAM pins            +22.028  +0.811
    core reset -> ports                +15.986  +0.991
    AXI reset  -> clk registers        +22.150  +0.702
    AXI reset  -> ports                +15.849  +0.636
    AXI reset  -> synchronizer flop    +27.535  +0.545

    assertion before the next edge (least margin, 0.26 ns taken off)
    func, core reset: 8,069 registers, 5.442 ns at slow, 7.150 ns at fast
    func, AXI reset:    104 registers, 14.622 ns at slow, 16.140 ns at fast
    shift: 26.384 / 26.821 ns at slow, 28.278 / 28.578 ns at fast

Beside them, sign-off's slack check on the same database: setup in mode func
+0.619 ns at slow (bin lane, ``u_rotate.u_real.partial[43]`` to
``clone_rotated_q[75]``), hold +0.050 ns at fast; mode shift setup +22.071 ns,
now a reset path (``rst_n`` to the sums-high SRAM's ``A_ADDR[4]``), hold
+0.050 ns; recovery +5.079 ns and removal +0.319 ns (func, slow and fast).
Port paths and paths between the clocks are in those figures, as in 1.2; the
worst path between the clocks launched by a reset is the core reset into
``s_axil_rdata[17]``, +2.584 ns against the inter-clock budget.

Sign-off
--------

``make signoff`` in rel6 at f0f6d2d ran from 05:05 to 05:37 (31 min, the
views and the clone reference already built) with ``../shared`` beside the
clone. The complete ``signoff run signoff/geneva_evm.toml --release`` gave
SIGNOFF PASS with nothing open: 31 checks passed, ``frozen``, ``rebuilt`` and
``levels`` not applicable. The record check compared the run with the
committed ``runs/signoff.csv`` (record-7) and passed 22 of 22; the faults
check passed 14 of 14, the two new faults among them. Figures::

    setup            func +0.619 ns (slow), shift +22.071 ns
    hold             +0.050 ns (fast, both modes)
    power            83.07 mW on the workload frame, clock network 32.36 mW
    IR drop          VDD 0.52% (6.28 mV), VSS 0.06% (0.76 mV)
    DRC              590 rules, 0 violations
    LVS              75,310 nets, 194,479 instances, 237 ports, clean
    routing          0 opens of 74,898 signal nets, 0 shorts, 0 violations
    cells            63,249 (limit 93,000), cell area 1,233,816 um2
    wire length      3.452 m
    mutants          96.7% (29 of 30), control 95% (19 of 20)
    coverage         99.19% of lines, 98.78% of branches

The performance report of the run is the run record perf-release-5.

Own checks
----------

Every own check passed in the run (``make signoff`` runs them beside
sign-off): ``check-floorplan`` (utilization 56.1%, capture 14 to 27 um),
``check-reset-x``, ``check-scan-shift`` (8 chains of 1,022 to 1,023 cells),
``check-clock-tree`` on the tree stage's and the final database,
``check-fanout`` (24 loads at most), ``clone-report`` (54 groups),
``check-views`` (within 0.005 ns), ``check-reset-slack`` and
``perf-report``.

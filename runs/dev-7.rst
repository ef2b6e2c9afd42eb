dev-7: the 1.3 changes to the tree stage
========================================

Build dev-7 ran ``make views`` in a clone of ``/work/main`` with its own build
folder, 8 threads, to lay out the two changes of issue 24 once: the frame sums
read whole (RTL, commit 9d36081) and the reset-assertion paths timed (preset
and clear arcs enabled in both mode SDCs, 10c31b3). It never got past the tree
stage; what it showed went into the flow and the constraints before the
release build (run record release-5) started from an empty folder.

Synthesis
---------

63,258 cells and 907,555 um2 (``reports/synth_stat.txt``), against 63,035
cells at 1.2: the two 20-bit ``read_low`` registers of the frame sums and
their read multiplexers.

Reset-assertion paths at the tree stage
---------------------------------------

With only the arcs enabled (commit 10c31b3), placement read -0.225 ns of
setup at slow (``Stage place``), and the tree stage before its repair
-0.515 ns, TNS -56.85 ns (``Stage cts_tree``). The worst path, from
``reports/cts_tree_setup.txt``, ns at slow in mode func::

    clock clk, propagated                    2.331
    u_core_reset.stage[1] CLK to Q           0.455   2.786
    test-mode mux                            0.322   3.108
    reset buffer tree, 6 buffers             1.792   4.900
    u_bin_lane.u_difference_i.a[3] RESET_B to Q
                                             0.412   5.312
    error datapath                           5.342  10.654  clone_error_q[38]/D
    required (8.696 + 2.050 - 0.260 - setup)        10.139
    slack                                           -0.515

A reset's assertion reaches the Q of the flops it clears about 2.5 ns after
their clock-to-Q, so every datapath that starts at such a flop lost that much.
The endpoint, like every register that such a path reaches in the reset's own
clock, is cleared by the same reset and is in reset from before the next edge
until the release, so it takes nothing from the path. Commit c046811 sets
those paths false in both modes and checks the premise (``check-reset-slack``);
the paths into the other clock's registers, the ports and the SRAM pins stay
timed. With that, placement read +0.008 ns at slow.

Tree stage stops
----------------

Three tree-stage runs stopped in ``clear_branches`` with ``divide by zero``,
each time in the mean arrival of a net's sinks:

- A feeder whose sinks had all moved to other nets earlier in the pass, its
  driver not yet removed, was ranked for a copy (fixed in ac2f842).
- A feeder with a load but no input-signal sink was ranked (fbb4ac6: both
  rankings count sinks as the mean does).
- The net being cleared was tried as the feeder of its own copy, after its
  blocked sinks had moved onto the copy and its other sinks onto other nets
  (clknet_5_25_0_clk_regs; fixed in 2ceec7f). The error's call stack came from
  a run of the stage under ``catch`` with ``errorInfo`` printed.

None of these arose on 1.2's placement, so 1.2's tree stage is unchanged by the
fixes. One of these runs was started while an earlier ``make`` still ran in the
same folder; both were stopped and every stage after synthesis was removed
before the next start, so no figure here comes from that pair.

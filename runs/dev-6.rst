dev-6: release 1.2's flow built to the views
==============================================

``make views`` in a clone of main with an empty build folder, 8 threads (12
in detailed routing), on the RTL frozen at 9f6fe64 and 1.1's outline and pin
plan. Stages to placement ran at 168e212 (the flow of d925d84), the clock tree
at e6ec42e, and routing to the views at 459cb84; make resumed by content at
each step. 459cb84 changes only the func ECO and two procedures that the tree
stage calls while the SRAM clock pins are off the tree, so it builds the same
tree; the release run, which builds 459cb84's flow from synthesis, compares
every stage's database with this build's. ``make record``'s sign-off checks
then ran on this build (record-5), in under 5 minutes. Figures
are at the slow corner in mode func unless named otherwise.

Stage by stage
--------------

The stage lines of the flow's logs::

    Stage cts, corner slow: setup WNS 0.261 ns TNS 0.00 ns, hold WNS 0.038 ns TNS 0.00 ns
    Stage global_route, corner slow: setup WNS 0.124 ns TNS 0.00 ns, hold WNS 0.123 ns TNS 0.00 ns
    Stage eco_before, corner slow: setup WNS 0.473 ns TNS 0.00 ns, hold WNS -0.092 ns TNS -0.09 ns
    Stage eco_before, corner fast: setup WNS 2.639 ns TNS 0.00 ns, hold WNS -0.064 ns TNS -0.16 ns
    Stage shift_eco, corner fast: setup WNS 28.166 ns TNS 0.00 ns, hold WNS 0.045 ns TNS 0.00 ns
    Stage final, corner slow: setup WNS 0.530 ns TNS 0.00 ns, hold WNS 0.168 ns TNS 0.00 ns
    Stage final, corner fast: setup WNS 2.653 ns TNS 0.00 ns, hold WNS 0.045 ns TNS 0.00 ns

Against dev-5 (d925d84 throughout): the tree stage +0.261 ns (+0.255), global
route after repair +0.124 ns (+0.062). The func ECO added 7 buffers for
design rules and 52 for hold and routed 5,835 nets again.

record-5, the sign-off checks of ``make record`` on this build: setup
+0.662 ns, hold +0.048 ns (fast corner), power 84.4 mW on the workload frame,
of it 33.7 mW in the clock network, cell area 1,237,400 um2, wire length
3.445 m. All ten checks passed.

SRAM read capture
-----------------

``check-floorplan`` and ``make capture-slack`` on the global placement give
dev-5's figures: every read port's capture registers 14 to 27 um from its
pins on average and at most, and bank 1's read path at +1.088 ns with
estimated wires (release-3: 413 um mean, 899 um at most, +0.058 ns). On the
final database ``check-clock-tree`` measures the same distances (below).

Bank 1's read of ``A_DOUT[61]`` into ``capture[189]``, 1.1's worst path, with
``make worst-path`` (``WORST_FROM``, ``WORST_TO``) on the final database::

    bank 1 A_CLK (launch clock)            2.204 ns
    SRAM clock to A_DOUT[61]               6.813 ns
    sg13g2_nand2_1 and sg13g2_o21ai_1      0.168 ns, no wire buffer
    data arrival                           9.185 ns
    slack                                 +0.992 ns

The worst setup path of the clk group is now inside the bin lane,
``u_bin_lane.clone_modulation_q[1]`` to ``clone_error_q[44]`` (+0.662 ns):
clock 2.175 ns, clock to Q 0.382 ns, then 6.81 ns of logic in 32 cells,
half of it in the first two (a sg13g2_buf_2 and a sg13g2_inv_2 at 0.785 and
0.578 ns of output slew), capture clock 10.661 ns.

Clock tree
----------

``clear_branches`` moved 21 sinks, removed 3 drivers left without sinks and
added 4 driver copies; no sink is left behind a macro, as in dev-5. The clk
registers then spread over 0.343 ns at slow. The spread comes from one side:
the latest 36 leaves hang on four level-5 nets (``clknet_5_4_0`` to
``clknet_5_7_0``) below ``clknet_3_1_1_clk_regs``, a level-3 net that, with
the sinks moved onto it, reaches over 700 x 1,070 um, and their inputs come
0.15 to 0.2 ns after the other leaves'. So the leaf balance lifted 793 of
1,151 leaves toward them, each with a copy of its leaf buffer (805 buffers in
all), and the registers came within 0.220 ns by its estimate.

Routing moved the leaves apart again: with extracted wires the clk registers
spread over 0.311 ns. The func ECO's leaf trim added 840 buffers (222 copies
and 618 sg13g2_buf_2), which brought them within 0.220 ns by its own reading;
axi_aclk needed no rebalance (trees -0.001 ns apart), and the SRAM trim added
2 buffers.

``make check-clock-tree`` (corner extraction on the later databases):

====================  =============  =============  =============  ===================
database              clk skew slow  clk skew fast  trees apart    worst SRAM pin
                                                    slow / fast    slow / fast
====================  =============  =============  =============  ===================
``7_cts.odb``         0.215 ns       0.185 ns       0.054 / 0.011  -0.058 / -0.024 ns
``8_eco.odb``         0.246 ns       0.168 ns       0.022 / 0.022  -0.077 / -0.040 ns
``9_final.odb``       0.247 ns       0.169 ns       0.016 / 0.024  -0.079 / -0.041 ns
====================  =============  =============  =============  ===================

On the final database (the tree stage's figure printed beside it)::

    Clock clk at slow: 8041 registers, min 2.129 max 2.376 mean 2.234 ns, skew 0.247 ns; 10 SRAM clock pins, min 2.168 max 2.233 mean 2.209 ns; tree stage skew 0.215 ns
    Clock clk at fast: 8041 registers, min 0.923 max 1.092 mean 0.984 ns, skew 0.169 ns; 10 SRAM clock pins, min 0.951 max 0.998 mean 0.982 ns; tree stage skew 0.185 ns
    CLOCK-TREE PASS at slow: 10 SRAM clock pins within 0.10 ns of their registers, capture registers beside their pins, trees 0.016 ns apart, clk skew 0.247 ns (at most 0.30)
    CLOCK-TREE PASS at fast: 10 SRAM clock pins within 0.10 ns of their registers, capture registers beside their pins, trees 0.024 ns apart, clk skew 0.169 ns

The clk skew at slow is within the aim of 0.25 ns. The cost is the 1,645
buffers of the two balances: the clock network takes 33.7 mW of the
workload's 84.4 mW (release-2: 22.8 mW). Mending the late level-3 net
instead, so that fewer leaves need lifting, is left for a later release.

Trial: giving a copy only to leaves whose aim was at least a third of their
own delay kept 59 of the 793 copies and left 0.254 ns of skew at the tree
stage against 0.220 ns, so every early leaf with room gets one.

Func ECO
--------

dev-5's func ECO stopped with GRT-0703 ("No segment was found in the routing
that connects to the pin position") in ``remove_rebuffer_chains``. The four
buffers it tried to remove were a chain left by the routing stage, whose nets
were routed; ending and restarting the incremental global route before the
removal did not help. The ECO now keeps chains that were there before it,
and on d925d84's routed database it passed that step and finished.

That trial also showed two faults of the first leaf trim, which 459cb84
mends: it took the SRAM clock buffers for leaves, so that the SRAM trim put
its delay ahead of a copy, and it made clk's mean later while axi_aclk's tree
stayed, so that the trees came 0.122 ns apart at slow, over the clock-tree
check's 0.10 ns. With the SRAMs left out and a buffer at the axi_aclk port the
trees came -0.002 ns apart on that database.

Repeat
------

The placed database (``6_place.odb``) came out byte for byte equal in three
builds on this machine (dev-6's two and a clone of 168e212), and the tree
stage's in two (dev-6's trial and its rebuild). A build of 1.1's commit
ab96a1c on this machine mirrored 30,094 instances in the tree stage's
legalization and ended at +0.119 ns of setup in the flow's final report, as
record-4 did, where release-3 mirrored 30,093 and ended at +0.107 ns.

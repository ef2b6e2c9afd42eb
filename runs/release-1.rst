release-1: the frozen RTL from a clean checkout to GDS
======================================================

``make signoff`` ran in a fresh clone of commit a42673b with an empty build
folder: the frozen RTL (9f6fe64) on the outline fixed at freeze, with the flow
changes that route-3 asked for. The clock-tree stage first stopped on the
flow's no-match rule, because ``get_pins`` read 31 odb names with their
escapes differently. The fix (9622c78) was pulled and make restarted from that
stage. The stages from the clock tree on ran at 9622c78, whose flow files are
those of every later commit. Sign-off ran at c9a539d, and the own checks and
the faults check at 497fe11 and later.

.. image:: routed_c9a539d.png

Global routing had no overflow. Setup before the repair at global route read
-0.904 ns on the FFT's ``advance_q`` to the W64 twiddle registers, 34 cells
deep, and the repair took it to the gate with 10 resizes and 6 buffers. The
detailed router ended with no violation in 35 minutes on 12 threads. With the
corner parasitics the routed design met setup by 0.309 ns before the ECO,
which then added 4 buffers for design rules and 102 hold buffers and rerouted
501 nets clean::

    Stage global_route, corner slow: setup WNS 0.044 ns TNS 0.00 ns, hold WNS -0.058 ns TNS -0.11 ns
    Stage eco_before, corner slow: setup WNS 0.309 ns TNS 0.00 ns, hold WNS 0.062 ns TNS 0.00 ns
    Stage eco_before, corner fast: setup WNS 2.650 ns TNS 0.00 ns, hold WNS -0.033 ns TNS -0.04 ns
    Stage final, corner slow: setup WNS 0.310 ns TNS 0.00 ns, hold WNS 0.130 ns TNS 0.00 ns
    Stage final, corner fast: setup WNS 2.638 ns TNS 0.00 ns, hold WNS 0.075 ns TNS 0.00 ns

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - routed, before the ECO
     - final
   * - setup WNS, slow (ns)
     - +0.092
     - +0.044
     - +0.309
     - +0.310
   * - hold WNS, fast (ns)
     - +0.042
     - -0.019
     - -0.033
     - +0.075
   * - overflow, router violations, antennas
     - not run
     - 0, not run, 0
     - 0, 0, 0
     - 0, 0, 0
   * - wire length (um)
     - not run
     - 4,581,050 (estimate)
     - 3,395,040
     - 3,397,655
   * - design area with the SRAMs (um2)
     - not measured
     - not measured
     - 2,081,780
     - 2,083,544 (61%)

Sign-off
--------

The complete ``signoff run`` (with ``--record``, figures in
``runs/signoff.csv``) found no miss in the design. Every failing item was a
pending row from route-3 that nothing failed under any more, apart from the
faults check, whose fanout fault expected ``FANOUT FAIL``, a string that make
also echoes from the recipe of the clean run::

    FAIL  slack        42 of 43 items passed, 198 s
            fail pending/*: nothing fails under the pending row geneva_evm:slack: remove the row
    FAIL  drc          3 of 4 items passed, 4153 s
            fail pending/*: nothing fails under the pending row geneva_evm:drc: remove the row
    ERROR faults       4 of 5 items passed, 346 s
            error register_fanout_over_limit: the command prints 'FANOUT FAIL' without the fault too
    figures: setup_slack_ns=0.30964 hold_slack_ns=0.075284 power_mw=73.549 ir_drop_pct=0.67
             drc_violations=0 router_violations=0 cell_area_um2=1.1943e+06 die_area_um2=3.5182e+06

The same holds for electrical, clocks, gatesim, power, ir and rtl (one pending
row each). Lock, design, size, placement, structure, antenna, bench, grid,
parasitics, corners, crossings, equiv, macros, exceptions, constrained, sdc,
coverage, mutants, routing, LVS and goals passed outright. The pending list now
holds only the open own check and the project row on the locked cell count.

The fault now expects the check's own miss line, and ``signoff run --only
faults`` on the same database then passed::

    PASS  faults       5 of 5 items passed, 333 s

Sign-off times the
slow corner with the same 12% of extra wire capacitance as the flow, and its
setup slack equals the flow's final report to the picosecond.

Own checks on the same database::

    RESET-X PASS: no unknown control output in 3867 checked cycles after both resets
    SCAN-SHIFT PASS: 256-bit pattern through all 8 chains (106 to 1148 flops) in 1404 shifts
    FANOUT PASS: no datapath register drives more than 24 loads, the highest 24
    CLONE-REPORT PASS: 54 clone groups in all three databases
    CLOCK-TREE PASS at slow and fast on the tree (7_cts.odb)
    SRAM u_frame_buffer.g_bank[3].u_sram.u_macro/A_CLK: 2.104 ns, 64 capture registers
        min 1.870 max 1.902 mean 1.884 ns, off by +0.220 ns
    CLOCK-TREE FAIL: 1 SRAM clock pins more than 0.10 ns from their registers at slow (9_final.odb)

The fanout check first read 26 loads on the divider's exponent copy, 6 of them
antenna diodes, and now leaves diodes out. Bank 3's clock pin was already
0.085 ns late at the tree with placement estimates, where the tree stage had
not reached its own 0.05 ns aim for it, and its routed leaf wire added the
rest. It stays open in ``signoff/pending``. After routing
the ``axi_aclk`` tree also arrives 0.434 ns after the ``clk`` tree at slow
(0.092 ns at the tree stage); timing between the two clocks passes.

release-4: release 1.2 from a clean checkout
============================================

``make signoff`` ran in a fresh clone of commit cb703fd with an empty build
folder, 8 threads (12 in detailed routing), not resumed: every stage ran from
synthesis. Commit cb703fd holds the RTL frozen at 9f6fe64, the flow of
459cb84 and the ``runs/signoff.csv`` that ``make record``'s checks wrote on
build dev-6 (record-5). The run started at 15:12 and ended at 17:01 (1 h 48 min): the final
database after 1 h 15 min, the views after 1 h 17 min, then the reference
build of the clone report and the complete ``signoff run --release`` with the
own checks beside it. It gave SIGNOFF PASS with nothing open, and
every own check passed. The clone's ``runs/signoff.csv`` was left as
committed, so the record check compared the run with the committed record.

.. image:: routed_cb703fd.png

The picture is the final database of this run (``flow/picture.py``, as
``make picture`` draws it, Metal2 to TopMetal1).

Against dev-6
-------------

Each stage's output, compared with build dev-6's (MD5 of the file; SPEF and
DEF with their date line left out; the GDS record by record with the dates
of its library and cell headers left out, and with KLayout's
``LayoutDiff``)::

    1_synth.v            equal
    2_floorplan.odb      equal
    3_scan.odb           equal
    4_pdn.odb            equal
    5_global_place.odb   equal
    6_place.odb          equal
    7_cts.odb            equal
    8_route.odb          equal      8_route.spef       equal
    8_eco.odb            equal      8_eco.spef         equal
    8_shift_eco.odb      equal      8_shift_eco.spef   equal
    9_final.odb          equal      9_final.spef       equal
    9_final.v            equal      9_final.def        equal
    9_final.gds          equal but for the dates of its 340 header records;
                         LayoutDiff finds the layouts equal
    views (both Liberty models, LEF, netlist, both SDC, scan chain
    description)         equal, lines with a date or time left out

dev-6 built its stages at three commits (168e212 to placement, e6ec42e's
tree stage, 459cb84 from routing, resumed by content), and release-4 built
all of them at cb703fd from synthesis. So two builds from one placement, and
indeed from one netlist, gave the same database after every stage, and the
tree stage of e6ec42e and of 459cb84 is the same, as 459cb84 changes nothing
that it runs. No tool command was seen to vary on this machine. Across
machines, 1.1's tree-stage legalization did (run record repeat-3); 1.2's
flow has not been built on another machine.

Worst path, 1.1 against 1.2
---------------------------

1.1's worst path (release-3) was bank 1's read of ``A_DOUT[61]`` into
``capture[189]``, +0.107 ns. ``make worst-path`` on this run's final
database, the same path (``WORST_FROM``, ``WORST_TO``), ns at the slow
corner in mode func::

                                          release-3   release-4
    bank 1 A_CLK (launch clock)            1.926       2.204
    SRAM clock to A_DOUT[61]               6.881       6.813
    two wire buffers to the NAND           0.336       none
    NAND and the gate behind it            0.651       0.168
    data arrival                           9.790       9.185
    slack                                 +0.107      +0.992

The capture register now stands 20 um from the pin, so the read needs no
wire buffer, and its clock comes with the rest of the tree. 1.2's worst
setup path is in the bin lane, ``u_bin_lane.clone_modulation_q[1]`` to
``clone_error_q[44]``, +0.662 ns: launch clock 2.175 ns, clock to Q
0.382 ns, 6.81 ns of logic in 32 cells, half of it in the first two (a
sg13g2_buf_2 and a sg13g2_inv_2 with 0.785 and 0.578 ns of output slew),
capture clock 10.661 ns less 0.260 ns of uncertainty.

SRAM read capture
-----------------

Distance from each read port's output pins to its capture registers, mean and
largest, from ``check-floorplan`` on the global placement and
``check-clock-tree`` on the final database of this run (release-3's
placement from run record dev-5)::

    read port            release-3 placement   release-4 placement and final
    coefficients A       209 / 456 um          25 / 25 um
    sums_hi A            191 / 367 um          14 / 14 um
    sums_lo A            268 / 711 um          27 / 27 um
    bank 0 A              54 / 159 um          20 / 23 um
    bank 1 A             413 / 899 um          20 / 23 um
    bank 2 A              91 / 993 um          21 / 26 um
    bank 3 A              38 / 107 um          21 / 23 um

Clock trees
-----------

``make check-clock-tree`` on the tree stage's database (estimated wires) and
on the final database (corner extraction), as ``make signoff`` ran it:

=====================  ===============  ===============  ==============
database               clk skew slow    clk skew fast    trees apart
                                                         slow / fast
=====================  ===============  ===============  ==============
tree stage             0.215 ns         0.185 ns         0.054 / 0.011
final                  0.247 ns         0.169 ns         0.016 / 0.024
release-3, final       0.435 ns         0.279 ns         0.057 / 0.045
=====================  ===============  ===============  ==============

::

    Clock clk at slow: 8041 registers, min 2.129 max 2.376 mean 2.234 ns, skew 0.247 ns; 10 SRAM clock pins, min 2.168 max 2.233 mean 2.209 ns; tree stage skew 0.215 ns
    Clock axi_aclk at slow: 106 registers, min 2.198 max 2.273 mean 2.218 ns, skew 0.074 ns; tree stage skew 0.081 ns
    Clock clk at fast: 8041 registers, min 0.923 max 1.092 mean 0.984 ns, skew 0.169 ns; 10 SRAM clock pins, min 0.951 max 0.998 mean 0.982 ns; tree stage skew 0.185 ns
    Clock axi_aclk at fast: 106 registers, min 0.995 max 1.035 mean 1.008 ns, skew 0.040 ns; tree stage skew 0.057 ns
    CLOCK-TREE PASS at slow: 10 SRAM clock pins within 0.10 ns of their registers, capture registers beside their pins, trees 0.016 ns apart, clk skew 0.247 ns (at most 0.30)
    CLOCK-TREE PASS at fast: 10 SRAM clock pins within 0.10 ns of their registers, capture registers beside their pins, trees 0.024 ns apart, clk skew 0.169 ns

The clk skew at slow is within the aim of 0.25 ns. The worst SRAM clock pins
are bank 2's read clock, -0.079 ns at slow and -0.041 ns at fast against its
registers. The final database carries the two leaf balances' 1,645 buffers
(run record dev-6).

Clock power on the workload frame, from sign-off's power check: 33.734 mW of 84.418 mW
(27.610 mW sequential, 10.542 mW combinational, 12.531 mW in the SRAMs).
1.1's clock network took 22.444 mW of 72.972 mW (run record repeat-3, a
rebuild of ab96a1c that gave record-4's figures; release-3 recorded no
clock power). The 11.3 mW more come with the leaf-balance buffers, which also
add 52,000 um2 of cell area.

Sign-off
--------

The complete release run, ``signoff run signoff/geneva_evm.toml --release``::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  slack        42 of 42 items passed, 90 s
    PASS  gatesim      24 of 24 items passed, 277 s
    PASS  power        4 of 4 items passed, 342 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  routing      6 of 6 items passed, 422 s
    PASS  ir           2 of 2 items passed, 478 s
    PASS  mutants      2 of 2 items passed, 549 s
    PASS  lvs          11 of 11 items passed, 666 s
    PASS  drc          3 of 3 items passed, 692 s
    PASS  rtl          6 of 6 items passed, 785 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 780 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS geneva_evm: 31 passed; not applicable: frozen, rebuilt, levels

The lines left out above are the other 17 checks, each a PASS: design, size,
placement, structure, antenna, grid, bench, parasitics, electrical, corners,
equiv, crossings, macros, exceptions, constrained, clocks and sdc. The record
check compared this run's figures with the committed ``runs/signoff.csv`` of
record-5 and passed all 22 items.

.. list-table::
   :header-rows: 1

   * - figure
     - release-3 (1.1)
     - record-5 (committed record)
     - release-4 (1.2)
   * - setup, worst over modes and corners
     - +0.107 ns
     - +0.662 ns
     - +0.662 ns
   * - hold, worst over modes and corners
     - +0.050 ns
     - +0.048 ns
     - +0.048 ns
   * - setup, mode shift, slow
     - +25.766 ns
     - +25.688 ns
     - +25.688 ns
   * - hold by corner, func: slow, typical, fast
     - +0.092, +0.070, +0.050 ns
     - +0.168, +0.096, +0.048 ns
     - +0.168, +0.096, +0.048 ns
   * - power, workload frame; of it clock network
     - 72.97 mW; 22.4 mW (repeat-3)
     - 84.42 mW; 33.7 mW
     - 84.42 mW; 33.7 mW
   * - static IR drop, VDD and VSS
     - 0.71% (8.6 mV) and 0.06%
     - not run
     - 0.57% (6.8 mV) and 0.07%
   * - cell area, final layout
     - 1,185,311 um2
     - 1,237,404 um2
     - 1,237,404 um2
   * - wire length
     - 3.350 m
     - 3.445 m
     - 3.445 m
   * - DRC, LVS
     - 0 (590 rules), clean
     - not run
     - 0 (590 rules), clean over 75,624 nets
   * - mutants, all and control; coverage, lines and branches
     - 93.3%, 95%; 99.2%, 98.8%
     - not run
     - 93.3%, 95%; 99.2%, 98.8%

Own checks
----------

``make signoff`` ran every own check beside the sign-off run, the
performance report after it::

    FLOORPLAN CHECK PASSED
    RESET-X PASS: no unknown control output in 3867 checked cycles after both resets, a core reset alone and an AXI reset alone (frame of 2973 cycles from unknown SRAMs, 52 results), build/flow/1_synth.v, 23 s
    SCAN-SHIFT PASS: 8 chains of 1017 to 1018 cells, 10 loads and a last one of alternating bits in 11198 shifts, every cell and scan_out as described, then 4 pulses of axi_aclk alone and 4 of clk alone, every cell on its described clock, and the last load unloaded in 1018 shifts as the pulses left it, build/flow/views/geneva_evm_scan_chains.txt, build/flow/9_final.odb, 412 s
    CLOCK-TREE PASS at slow: 10 SRAM clock pins within 0.10 ns of their registers, capture registers beside their pins, trees 0.054 ns apart, clk skew 0.215 ns (at most 0.30)
    CLOCK-TREE PASS at fast: 10 SRAM clock pins within 0.10 ns of their registers, capture registers beside their pins, trees 0.011 ns apart, clk skew 0.185 ns
    FANOUT PASS: no datapath register drives more than 24 loads, the highest 24
    CLONE-REPORT PASS: 54 clone groups in all three databases
    VIEWS PASS: LEF and both models agree with the final database within 0.005 ns, 225 s
    CLOCK-TREE PASS at slow: 10 SRAM clock pins within 0.10 ns of their registers, capture registers beside their pins, trees 0.016 ns apart, clk skew 0.247 ns (at most 0.30)
    CLOCK-TREE PASS at fast: 10 SRAM clock pins within 0.10 ns of their registers, capture registers beside their pins, trees 0.024 ns apart, clk skew 0.169 ns
    PERF-REPORT PASS: record in build/perf_report.rst

The first pair of clock-tree lines is the tree stage's database, the second
the final database. The views check found the models' port arcs within
1.1 ps of the block's own timing at both corners. The performance record of
this run is perf-release-4 (frame time 14,528 cycles at N = 64,
latency 10 cycles in all 108,270 results, 84.42 mW).

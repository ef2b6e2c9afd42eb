release-8: sign-off of release 1.4
==================================

Release 1.4 is commit f6c11b6. Run release-8 is the sign-off run that the
requirements define: ``make signoff`` in a fresh clone of f6c11b6 with an
empty build folder, 8 threads (12 in detailed routing), with ``../shared``
beside the clone so that the lock check runs. No stage came from another
build.

Build
-----

``make signoff`` started at 21:29 and built every stage from synthesis to the
hand-off views by 23:13 (104 min; by the outputs' times: synthesis to the
power grid 2 min, global placement 6, placement repair 2, clock tree 13,
routing and extraction 29, func ECO 32, SRAM clock rounds 8, shift ECO 7,
finish and GDS 1, views 4), then the clone report's reference build and the
complete sign-off run with the own checks beside it. It ended at 00:02 with
status 0, 153 min in all.

Each stage's output was compared with other builds of the same stage inputs:

- run antenna-1 (the flow of 7b50892): ``1_synth.v`` and every database from
  the floorplan to ``8_route.odb`` and ``8_eco.odb`` equal byte for byte;
- run sram-clock-1 (f6c11b6's stages from the SRAM clock rounds on, on a copy
  of antenna-1's func ECO database): ``8_sram_clock_1.odb``,
  ``8_sram_clock.odb``, ``8_shift_eco.odb``, ``9_final.odb``, ``9_final.v``
  and ``9_final.def`` equal byte for byte, and the SPEF files apart from their
  ``*DATE`` line.

The diodes at the SRAM pins, from the routing stage's log::

    SRAM diodes: 810 added, 0 pins with one already in reach
    SRAM diodes: 810 pins, 0 without a diode, farthest diode 17.5 um

The repair at global route then added 229, 17, 9, 7 and 5 diodes of its own
(GRT-0015). The func ECO routed 10,488 nets again, the SRAM clock rounds 251,
the shift ECO 14.

SRAM clock rounds
-----------------

From ``make signoff``'s output, equal line for line to run record
sram-clock-1::

    round 1  coefficient B_CLK  -0.162 ns at slow, -0.066 ns at fast: sram_clock_pin_delay20116 added at the pin
             sums-low B_CLK     +0.084 ns at slow, +0.034 ns at fast: sram_clock_5_delay20056 removed
             hold repair 36 buffers; 251 nets routed again
    round 2  every pin within 0.08 ns at both corners (worst +0.066 ns at slow, sums-high read port)
             SRAM CLOCKS HELD

Stages
------

From the stage logs::

    Stage global_route, slow: setup WNS +0.014 ns, hold WNS +0.092 ns
    Stage eco_before,   slow: setup WNS +0.506 ns, hold +0.057 ns; fast hold -0.047 ns
    Stage sram_clock_1, slow: setup WNS +0.362 ns, hold -0.044 ns; fast hold -0.031 ns
    Stage sram_clock_2, slow: setup WNS +0.359 ns, hold +0.093 ns; fast hold +0.040 ns
    Stage final,        slow: setup WNS +0.351 ns, hold +0.092 ns; fast hold +0.050 ns

The hold misses at ``sram_clock_1`` are the func ECO's own result on its
extracted wires (35 endpoints), which the round repairs.

Sign-off
--------

The complete ``signoff run signoff/geneva_evm.toml --release`` gave SIGNOFF
PASS with nothing open: 31 checks passed, ``frozen``, ``rebuilt`` and
``levels`` not applicable. ``lock`` passed its three items (locked files,
pending rows, limits). The record check compared the run with the committed
``runs/signoff.csv`` (record-8) and passed 22 of 22; the faults check passed
14 of 14. Figures::

    setup            func +0.644 ns (slow), shift +15.726 ns
    hold             +0.047 ns (fast, both modes)
    recovery         +4.950 ns (func, slow), removal +0.343 ns (func, fast)
    power            83.68 mW on the workload frame, clock network 32.97 mW
    IR drop          VDD 0.52% (6.28 mV), VSS 0.06% (0.77 mV)
    DRC              590 rules, 0 violations
    LVS              75,401 nets, 195,349 instances, 237 ports, clean
    antenna          0 nets break an antenna rule (check_antennas)
    routing          0 opens of 74,989 signal nets, 0 shorts, 0 violations
    cells            63,249 (limit 93,000), cell area 1,240,507 um2, 76,013 placed
    wire length      3.456 m
    mutants          96.7% (29 of 30), control 95% (19 of 20)
    coverage         99.19% of lines, 98.78% of branches

Shift's worst setup path is the AXI reset's assertion from ``axi_aresetn``
(10 ns of input delay, then a 0.65 ns hold delay cell) through the clear of
``s_axil_rdata[3]`` to its port (10 ns of output delay). Release 1.3's was
+22.071 ns, into an SRAM address pin; what moved this path by 6.3 ns between
1.3 and this flow was not traced.

Own checks
----------

Every own check passed::

    FLOORPLAN CHECK PASSED (utilization 56.1%, aspect 1.503)
    RESET-X PASS: no unknown control output in 3867 checked cycles after both
      resets, a core reset alone and an AXI reset alone
    SCAN-SHIFT PASS: 8 chains of 1022 to 1023 cells, 10 loads and a last one
      of alternating bits in 11253 shifts, every cell and scan_out as described
    CLOCK-TREE PASS (tree stage) slow: trees 0.040 ns apart, clk skew 0.231 ns
    CLOCK-TREE PASS (tree stage) fast: trees 0.006 ns apart, clk skew 0.140 ns
    FANOUT PASS: no datapath register drives more than 24 loads, the highest 24
    CLONE-REPORT PASS: 54 clone groups in all three databases
    VIEWS PASS: LEF and both models agree with the final database within 0.005 ns
    RESET-SLACK PASS in mode func and shift, at slow and fast
    ANTENNA-GDS PASS: the strict deck ran to its last rule and found no fault
      (Antenna fault lines: 0)
    CLOCK-TREE PASS (final) slow: trees 0.032 ns apart, clk skew 0.232 ns (at most 0.30)
    CLOCK-TREE PASS (final) fast: trees 0.002 ns apart, clk skew 0.165 ns
    PERF-REPORT PASS

SRAM clock pins on the final database, off their registers' mean: worst
+0.066 ns at slow (sums-high read port) and -0.051 ns at fast (bank 1); the
coefficient SRAM's write clock -0.048 / -0.017 ns. Capture registers 14 to 27
um from their pins on average and at most. Reset-assertion paths in mode func
at slow: core reset into ``axi_aclk`` registers +2.545 ns, SRAM pins
+1.255 ns, ports +0.796 ns (``scan_out[3]``); AXI reset into ``clk``
registers +1.643 ns, ports +4.829 ns; hold +0.487 ns worst (fast); every
register that a reset clears in reset 5.306 ns before its next edge at least.
Performance report: the workload frame 14,528 cycles on the RTL and the final
netlist, result latency 10 cycles, 83.68 mW.

``make picture``'s script drew ``routed_f6c11b6.png`` from this run's GDS.

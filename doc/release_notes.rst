Geneva-EVM 1.0 release notes
============================

Geneva-EVM 1.0 is the OFDM demodulation and EVM engine ``geneva_evm``,
hardened flat on IHP SG13G2 at 115 MHz with seven kit SRAMs on a die of
2,292.48 x 1,534.68 um. The hand-off views, the specification, the interface
document and the reference model make up the release. The integration notes
describe the pins, clocks, supplies, test and views for the chip level.

Release commit
--------------

The 1.0 release commit has not been made yet. Until then these notes carry the
figures of run release-1, which built the frozen RTL (9f6fe64) from a clean
checkout of commit a42673b, with the flow files of c9a539d and every later
commit.

Sign-off run
------------

Run release-1 ran ``make signoff`` in a fresh clone with an empty build folder,
followed by the complete ``signoff run`` on its final GDS and the own checks.
Sign-off found no miss in the design. Its failing items were pending rows under
which nothing failed any more and the faults check, whose fanout fault also
matched make's echo of the recipe. With that fault corrected,
``signoff run --only faults`` passed 5 of 5 on the same database.
``signoff run --release`` was not run. One own check misses (see Listed
misses), so on these figures the block is not signed off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run and check
   * - setup, worst slack over modes and corners
     - 0 ns at 8.696 ns, slow corner, 5% OCV
     - +0.310 ns
     - release-1, sign-off
   * - hold, worst slack over modes and corners
     - 0 ns
     - +0.075 ns
     - release-1, sign-off
   * - frame time, N = 64
     - 14,800 cycles
     - 14,528 cycles
     - release-1, sign-off bench
   * - result latency
     - one value, at most 12 cycles
     - 10 cycles
     - release-1, sign-off bench
   * - power, workload frame
     -
     - 73.5 mW
     - release-1, sign-off
   * - static IR drop, block share
     - 2% (24 mV) of 3% per rail
     - 0.67% (8.0 mV)
     - release-1, sign-off
   * - DRC, LVS, antennas
     - clean
     - 0 violations, LVS clean, 0 antenna violations
     - release-1, sign-off
   * - die area
     - 3,520,000 um2
     - 3,518,223 um2
     - release-1, sign-off
   * - standard cells synthesized
     - 93,000 (1.5 times the planned 62,000)
     - 63,035
     - release-1, sign-off
   * - coverage, lines and branches
     - 90%
     - 99.2% and 98.8%
     - release-1, sign-off
   * - mutants caught, all and control
     - 85% and 70%
     - 93.3% and 95%
     - release-1, sign-off
   * - register loads after routing
     - 24
     - 24 at most over 8,137 registers
     - release-1, ``make check-fanout``
   * - clone groups within 24 loads a copy
     - every group
     - 54 of 54
     - release-1, ``make clone-report``
   * - scan shift, eight chains
     - pattern through every chain
     - passes, 106 to 1,148 flops a chain
     - release-1, ``make check-scan-shift``
   * - unknown control outputs after reset
     - none
     - none in 3,867 cycles
     - release-1, ``make check-reset-x``
   * - SRAM clock pin against its registers
     - 0.10 ns
     - 0.220 ns slow, 0.148 ns fast (bank 3)
     - release-1, ``make check-clock-tree``
   * - ``axi_aclk`` tree after ``clk`` tree
     - 0.10 ns
     - 0.434 ns slow, 0.226 ns fast
     - release-1, ``make check-clock-tree``

Known limitations
-----------------

- The SRAMs' BIST inputs are tied off inside the block, so the memories have
  no test access from outside and scan does not test them.
- The chip level must deliver ``clk`` and ``axi_aclk`` within 100 ps of each
  other at every corner, because the Liberty models do not show the paths
  between the two domains.
- Scan shift takes 1,148 cycles a pattern, set by the longest ``clk`` chains.
  Chain 7 on ``axi_aclk`` has 106 flops.
- Three mutants survive, and none of them can be seen at the ports: the lane's
  clock-gate enable held at 1, the reset of the register file's write-strobe
  register removed, and the divider's restart condition held at 0 for its
  quotient bin.
- In release-1 the pin placer split the AXI4-Lite port into two groups on the
  south edge, about 530 um apart.

Listed misses
-------------

``signoff/pending`` holds one row after release-1.

.. list-table::
   :header-rows: 1

   * - row
     - figure
     - cause
   * - ``clock_tree_final``
     - frame-buffer bank 3's SRAM clock pin 0.220 ns (slow) and 0.148 ns (fast)
       after its 64 capture registers, against 0.10 ns
     - the pin was 0.085 ns late after the tree stage, which did not reach its
       own 0.05 ns aim for it, and its routed leaf wire added the rest

Sign-off's own clock, setup and hold checks pass with this skew. In release-1
the clock-tree check reported the balance of the two trees without a limit,
and its 0.434 ns at slow is above the 0.10 ns that the 100 ps port skew
assumes. Timing between the two clocks passes with it.

Geneva-EVM release notes
========================

Geneva-EVM is the OFDM demodulation and EVM engine ``geneva_evm``,
hardened flat on IHP SG13G2 at 115 MHz with seven kit SRAMs on a die of
2,292.48 x 1,534.68 um. The hand-off views, the specification, the interface
document and the reference model make up the release. The integration notes
describe the pins, clocks, supplies, test and views for the chip level.

Release 1.1
-----------

Release 1.1 keeps the RTL frozen at 9f6fe64 and the outline, and changes the
flow in three places that a chip team depends on.

* Pins. Every pin has a fixed position, placed by the floorplan script in four
  groups (samples west, results east, the register port with ``irq``, resets
  and clocks on the south edge, and the scan ports as their own group). Each
  bus is in bit order one track apart, and ``axi_aclk`` and ``clk`` sit side by
  side with a free track on either side. In 1.0 the pin placer chose positions
  inside a region and split the register port.
* Scan. The eight chains hold 1,017 or 1,018 flops, so a load takes 1,018
  shift cycles instead of 1,148. Chain 0 starts with the 106 ``axi_aclk`` flops
  and crosses once to ``clk``. Mode shift now takes the chip's 100 ps port skew
  on paths between the clocks, so the crossing needs no lockup latch.
  ``make views`` writes a scan chain description, and ``check-scan-shift``
  loads and unloads every chain from it.
* Sign-off. ``make signoff`` runs the complete release run alone, which
  compares its figures with the committed ``runs/signoff.csv``. ``make record``
  writes that file after a change that moves the figures.
* SRAM clocks. Each SRAM clock buffer stands beside its feeder in the tree and
  drives its pin on a net of its own, and the func ECO adds buffers to a pin
  that still arrives early against its registers on the extracted database.
  In the first 1.1 build two pins hung on tree nets that the router took round
  the two-port stack, and came 0.150 and 0.105 ns after their registers.
* Scan check. ``check-scan-shift`` also pulses each clock port alone and holds
  every cell to the clock that the chain description gives it.

Status
~~~~~~

Release 1.1 is not released yet. Its flow is that of commit 7c52efc. Run
record-4 built it, resumed at the clock tree from record-3's placement, whose
stage inputs are the same, and ``make record`` on that build wrote the
committed ``runs/signoff.csv`` (ten checks passed). Every own check passed on
record-4, ``check-clock-tree`` among them, which had missed on record-3. The
release run (release-3), ``make signoff`` from a clean checkout of the release
commit with an empty build folder, has not been run, so the complete sign-off
has not been run on this flow in one piece. On record-4's build its faults
check passed 10 of 10 and fourteen more of its checks passed, LVS among them.
Sign-off DRC, the lock and the goals were not judged there.

Figures, 1.0 against the 1.1 candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, release-2
     - 1.1 candidate, record-4
   * - setup, worst slack, slow corner, mode func
     - +0.247 ns (sign-off)
     - +0.119 ns (sign-off slack, record run)
   * - hold, worst slack, fast corner, both modes
     - +0.052 ns (sign-off)
     - +0.050 ns (sign-off slack, record run)
   * - setup, mode shift
     - +26.081 ns
     - +25.855 ns (shift ECO's report)
   * - power, workload frame
     - 73.4 mW
     - 73.0 mW
   * - static IR drop on VDD
     - 0.68% (8.2 mV)
     - 0.71% (8.6 mV)
   * - standard-cell area in the final layout
     - 1,187,600 um2
     - 1,185,330 um2
   * - shift cycles a load
     - 1,148
     - 1,018
   * - scan wire on the final database
     - 263.1 mm (repeat-2)
     - 205.4 mm (record-3, same placement)
   * - pin positions
     - chosen by the pin placer, register port split
     - fixed, four groups
   * - SRAM clock pins against their registers, slow / fast
     - +0.059 / +0.024 ns worst
     - +0.063 / -0.037 ns worst
   * - trees apart, slow and fast
     - 0.057 and 0.045 ns
     - 0.056 and 0.045 ns

The worst path in both releases is a read of bank 1. Its capture registers
moved further from the bank's pins in 1.1, which cost 0.19 ns of wire on the
worst bit (run record record-3). In record-4 some of those registers also
clock up to 0.35 ns after the tree's mean, behind a tree net that the router
took round the two-port stack, and bank 1's clock pin is held within 0.05 ns
of them (run record record-4).

Release 1.0
-----------

Release commit
~~~~~~~~~~~~~~

Release 1.0 is commit a570cfd. Its design and flow
are those of commit 58d7232, on the RTL frozen at 9f6fe64. The commits after
58d7232 add only run records, documents and the recorded sign-off figures.

Sign-off run
~~~~~~~~~~~~

Run release-2 ran ``make signoff`` in a fresh clone of commit fc990e2 with an
empty build folder. The first sign-off record run found four open nets left
by the shift ECO. The fix (58d7232) was pulled into the same clone, and make
resumed at the shift ECO with the routed and func-ECO databases of fc990e2,
which 58d7232 builds alike. ``make signoff`` then recorded the main figures
with ``signoff run --record --only ...`` and ran the complete
``signoff run signoff/geneva_evm.toml --release`` on that build, beside the
own checks. It gave SIGNOFF PASS with nothing open (31 checks passed, ``frozen``,
``rebuilt`` and ``levels`` not applicable), and every own check passed. The
whole run took 3 h 36 min, of which about an hour went to the two sign-off
runs with the own checks beside them.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run and check
   * - setup, worst slack over modes and corners
     - 0 ns at 8.696 ns, slow corner, 5% OCV
     - +0.247 ns
     - release-2, sign-off
   * - hold, worst slack over modes and corners
     - 0 ns
     - +0.052 ns
     - release-2, sign-off
   * - frame time, N = 64
     - 14,800 cycles
     - 14,528 cycles, every other frame at its T(N)
     - release-2, ``make perf-report``
   * - result latency
     - one value, at most 12 cycles
     - 10 cycles over 108,270 results
     - release-2, ``make perf-report``
   * - power, workload frame
     -
     - 73.4 mW
     - release-2, sign-off
   * - static IR drop, block share
     - 2% (24 mV) of 3% per rail
     - 0.68% (8.2 mV) on VDD, 0.05% on VSS
     - release-2, sign-off
   * - DRC, LVS, antennas
     - clean
     - 0 DRC violations (590 rules), LVS clean, 0 antenna violations
     - release-2, sign-off
   * - die area
     - 3,520,000 um2
     - 3,518,223 um2
     - release-2, sign-off
   * - standard cells synthesized
     - 93,000 (1.5 times the planned 62,000)
     - 63,035
     - release-2, sign-off
   * - coverage, lines and branches
     - 90%
     - 99.2% and 98.8%
     - release-2, sign-off
   * - mutants caught, all and control
     - 85% and 70%
     - 93.3% and 95%
     - release-2, sign-off
   * - register loads after routing
     - 24
     - 24 at most over 8,137 registers
     - release-2, ``make check-fanout``
   * - clone groups within 24 loads a copy
     - every group
     - 54 of 54
     - release-2, ``make clone-report``
   * - scan shift, eight chains
     - pattern through every chain
     - passes, 106 to 1,148 flops a chain
     - release-2, ``make check-scan-shift``
   * - unknown control outputs after reset
     - none
     - none in 3,867 cycles
     - release-2, ``make check-reset-x``
   * - SRAM clock pin against its registers
     - 0.10 ns
     - +0.059 ns slow, +0.024 ns fast (worst pin)
     - release-2, ``make check-clock-tree``
   * - ``axi_aclk`` tree after ``clk`` tree
     - 0.10 ns
     - 0.057 ns slow, 0.045 ns fast
     - release-2, ``make check-clock-tree``
   * - hand-off views read back
     - LEF equal to the database, arcs within 5 ps
     - passes at slow and fast
     - release-2, ``make check-views``

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAMs' BIST inputs are tied off inside the block, so the memories have
  no test access from outside and scan does not test them.
- The chip level must deliver ``clk`` and ``axi_aclk`` within 100 ps of each
  other at every corner, because the Liberty models do not show the paths
  between the two domains. Inside the block the trees arrive within 0.06 ns.
- The Liberty models carry no on-chip variation, and must be timed with
  propagated clocks (integration notes, Views).
- Scan shift takes 1,148 cycles a pattern, set by the longest ``clk`` chains.
  Chain 7 on ``axi_aclk`` has 106 flops.
- Three mutants survive, and none of them can be seen at the ports: the lane's
  clock-gate enable held at 1, the reset of the register file's write-strobe
  register removed, and the divider's restart condition held at 0 for its
  quotient bin.
- The pin placer split the AXI4-Lite port into two groups on the south edge,
  about 530 um apart.

Listed misses
~~~~~~~~~~~~~

None. ``signoff/pending`` is empty, and no target of the specification or of
the own checks misses.

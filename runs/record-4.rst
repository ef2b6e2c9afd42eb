record-4: SRAM clock pins fed beside their feeders and trimmed on the routed database
=====================================================================================

Run record-3 left one own check missing: on the final database two SRAM clock
pins came 0.150 and 0.105 ns later than their registers at the slow corner,
against the 0.10 ns that ``check-clock-tree`` allows, where the tree stage had
estimated +0.056 and +0.050 ns. Run record-4 finds the cause, changes the tree
stage and the func ECO, and builds and records the result.

record-4 built the flow of commit 7c52efc in a clone of 91c15b7 outside the
project's folder, with that commit's ``flow/cts.tcl``, ``flow/eco.tcl``,
``flow/config.mk`` and ``Makefile`` copied in byte for byte (and for the scan
check, the checks of 2202b36). Its build folder started with record-3's databases up to detailed
placement (synthesis to ``6_place.odb``, and the one-copy reference placement
for the clone report), whose stage hashes equal this commit's, so make began
at the clock tree. It then ran ``make gds``, ``make views``, the own checks and
``make record`` (8 threads, 12 in detailed routing). The tree stage and the
ECO were each run a few times on the way, as told below; the figures are
those of the last run of each.

Cause
-----

On record-3's routed database each SRAM clock buffer stood outside the
macro's halo beside its pin and hung on a level-5 net of the tree. The two
late pins hung on nets whose drivers stood 338 and 655 um from the buffer.
Stage by stage against the tree stage's estimate (slow corner, ns)::

    coefficient SRAM B_CLK          estimate   routed
    clkbuf_5_31_0 output            1.710      1.736
    sram_clock_1 input              1.741      1.838    wire 0.031 -> 0.102
    SRAM pin                        1.894      2.032    buffer 0.152 -> 0.194

The tree above level 5 came out within 0.03 ns of its estimate. The branch
from the level-5 driver to the SRAM buffer did not. The router took that net
(seven loads, 270 x 638 um) east round the coefficient SRAM along the core's
edge, about 665 um of wire from the driver to the buffer where the estimate
assumes 338, and the slower edge then slowed the buffer too. Over all ten pins
the routed arrival was 0.08 to 0.14 ns later than estimated where the driver
stood 340 to 770 um away, and 0.04 to 0.05 ns later where it stood within
170 um.

Fix at the tree stage
---------------------

Each SRAM clock buffer (now ``sg13g2_buf_16``) stands beside the driver of its
feeder, so the long wire is a net of its own with one load. A feeder counts
first if an L-shaped path from its driver to the pin's side of the macro
crosses no macro. A feeder a stage earlier may drive the pin through a relay
beside its driver, with the pin's buffer halfway along. The choices are tried
nearest first among those estimated within 0.05 ns of the registers, with the
estimate corrected by what each kind measured for that pin, and a pin counts
as placed only when both corners are within 0.05 ns.

A trial on the way showed why both corners count. With single wires only,
the coefficient SRAM and bank 1 ended on nets 0.97 to 1.38 mm away. They were
on time at the slow corner but up to 0.089 ns late at the fast one, since the
wire's share of the delay grows as the cells get faster.

On record-4's tree database (``check-clock-tree``, estimated wires):

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - feeder
     - wire (um)
     - slow (ns)
     - fast (ns)
   * - coefficients, A (read)
     - ``clknet_3_6_1``, relay
     - 389 twice
     - -0.035
     - -0.018
   * - coefficients, B (write)
     - ``clknet_3_6_1``, relay
     - 375 twice
     - +0.028
     - +0.023
   * - upper sums, A (read)
     - ``clknet_5_30_0``
     - 153
     - +0.015
     - -0.010
   * - upper sums, B (write)
     - ``clknet_5_29_0``
     - 141
     - -0.016
     - -0.014
   * - lower sums, A (read)
     - ``clknet_5_29_0``
     - 94
     - -0.038
     - -0.023
   * - lower sums, B (write)
     - ``clknet_5_31_0``
     - 139
     - +0.006
     - -0.007
   * - bank 0
     - ``clknet_5_11_0``
     - 119
     - +0.002
     - -0.000
   * - bank 1
     - ``clknet_3_1_0``, relay
     - 689 twice
     - -0.063
     - +0.008
   * - bank 2
     - ``clknet_5_16_0``
     - 328
     - -0.003
     - -0.006
   * - bank 3
     - ``clknet_5_21_0``
     - 176
     - -0.012
     - -0.019

Bank 1 found no clear feeder with shorter wires within the tolerance, so its
two wires are 689 um each.

Routed: the registers move
--------------------------

On the routed database the SRAM pins read close to their estimates, but some
of their registers do not. The latest ``clk`` register arrives at 2.275 ns at
slow against a mean of 1.924 ns (1.992 ns at the tree stage). The latest ones
hang on leaf buffers of one level-5 net (``clknet_5_30_0_clk_regs``) whose
sinks lie in the channel under the coefficient SRAM and under bank 1. Those
leaf buffers' inputs arrive at 1.968 to 2.005 ns, against about 1.75 ns on
the rest of the tree, and bank 1's capture registers spread from 1.881 to
2.275 ns. record-3's routed database had the same late branch (latest
register 2.267 ns), where it made the SRAM pins on it late too.

.. list-table::
   :header-rows: 1

   * - routed database, before the ECO (ns)
     - record-3 slow
     - record-3 fast
     - record-4 slow
     - record-4 fast
   * - coefficients, A
     - -0.036
     - -0.023
     - -0.102
     - -0.071
   * - coefficients, B
     - +0.154
     - +0.102
     - +0.034
     - +0.019
   * - upper sums, A
     - +0.104
     - +0.061
     - -0.001
     - -0.017
   * - upper sums, B
     - +0.031
     - +0.016
     - -0.025
     - -0.019
   * - lower sums, A
     - -0.070
     - -0.035
     - -0.038
     - -0.020
   * - lower sums, B
     - +0.076
     - +0.046
     - +0.001
     - -0.003
   * - bank 0
     - -0.013
     - +0.002
     - +0.003
     - +0.008
   * - bank 1
     - +0.044
     - +0.020
     - -0.208
     - -0.101
   * - bank 2
     - +0.073
     - +0.054
     - -0.011
     - -0.020
   * - bank 3
     - -0.015
     - -0.008
     - -0.029
     - -0.027

Eight of the ten pins moved within 0.03 ns of their tree-stage figures. The
two that missed, both early, are the pins whose registers hang on the late
branch.

Fix on the routed database
--------------------------

The func ECO reads the extracted parasitics of each corner, and before its
repairs it now trims each SRAM clock pin that is early at every corner by more
than 0.05 ns, or 0.07 ns for a read port: a ``sg13g2_buf_2`` goes in at the
start of the pin's own chain (the relay, or the SRAM clock buffer), one at a
time while the worse corner improves, at most six. A read port may stay
earlier because bank 1's read is the block's worst path and an early clock
gives it time, while the write and address paths into the SRAMs have
nanoseconds to spare. A late pin is left alone and stays the clock-tree
check's to judge. On record-4::

    SRAM clock ...coefficients.u_macro/A_CLK: -0.102 ns at slow, -0.071 ns at fast
    SRAM clock ...coefficients.u_macro/A_CLK: sram_clock_relay_0_delay18871 added,
      +0.030 ns at slow, -0.026 ns at fast
    SRAM clock ...g_bank[1].u_sram.u_macro/A_CLK: -0.207 ns at slow, -0.101 ns at fast
    SRAM clock ...g_bank[1].u_sram.u_macro/A_CLK: sram_clock_relay_7_delay18872 added,
      -0.063 ns at slow, -0.042 ns at fast
    SRAM clock trim: 2 buffers added

An edited net loses its extracted wire in OpenROAD, and the first trial put
the buffers at the SRAM clock buffer's input, where the lost wire was bank 1's
689 um relay net. That trial read bank 1 at -0.007 ns after two buffers, and
the extracted ECO database then at +0.065 ns, which left the final setup at
+0.005 ns. At the chain's start the lost wire is a few microns. A second trial there,
still with 0.05 ns for every port, added a second buffer at bank 1 (+0.035 ns
in the trim) and was stopped before its reroute, since that gives back the
read time that the first trial had lost. With 0.07 ns for read ports the last
run kept one buffer at bank 1, and the trim's -0.063 ns came out at
-0.050 ns once extracted. The coefficient
SRAM's read clock read +0.030 ns in the trim and +0.063 ns extracted.

Final database
--------------

.. image:: routed_7c52efc.png

``check-clock-tree`` on the final database::

    SRAM u_estimator.u_coefficients.u_macro/A_CLK: 2.103 ns, 32 capture registers
      min 1.933 max 2.236 mean 2.041 ns, off by +0.063 ns
    SRAM u_frame_buffer.g_bank[1].u_sram.u_macro/A_CLK: 1.922 ns, 64 capture registers
      min 1.880 max 2.275 mean 1.972 ns, off by -0.050 ns
    CLOCK-TREE PASS at slow: 10 SRAM clock pins within 0.10 ns of their registers,
      trees 0.056 ns apart
    CLOCK-TREE PASS at fast: 10 SRAM clock pins within 0.10 ns of their registers,
      trees 0.045 ns apart

The worst setup path is still a read of bank 1 into its capture registers
(``A_DOUT[61]`` to ``capture[189]``, +0.119 ns). Its launch clock now runs
through the trim buffer and the relay (``clknet_3_1_0`` at 1.412 ns, the
SRAM pin at 1.922 ns). record-3 had the pin at 1.996 ns on a late tree branch,
and its capture registers' clocks were later too. While bank 1's pin was
0.208 ns early, before the trim, the ECO's first timing read setup at
+0.278 ns, so the read gains from an early SRAM clock, and the check's
0.10 ns bounds how much of it may be taken.

``make record`` on this build (``signoff run --record --only design,bench,
gatesim,size,placement,routing,power,slack,constrained,exceptions``) passed
all ten checks and wrote ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - release-2 (1.0)
     - record-3
     - record-4
   * - setup, worst over modes and corners (sign-off)
     - +0.247 ns
     - +0.148 ns (``make worst-path``)
     - +0.119 ns
   * - hold, worst over modes and corners (sign-off)
     - +0.052 ns
     - +0.048 ns (``make worst-path``)
     - +0.050 ns
   * - SRAM clock pins, worst at slow / fast
     - +0.059 / +0.024 ns
     - +0.150 / +0.099 ns
     - +0.063 / -0.037 ns
   * - trees apart, slow / fast
     - 0.057 / 0.045 ns
     - 0.061 / 0.048 ns
     - 0.056 / 0.045 ns
   * - power, workload frame
     - 73.4 mW
     - not recorded
     - 73.0 mW
   * - standard-cell area, final
     - 1,187,600 um2
     - 1,185,680 um2
     - 1,185,330 um2
   * - wire length
     - 3.387 m
     - not recorded
     - 3.351 m

Own checks on record-4:

.. list-table::
   :header-rows: 1

   * - own check
     - record-4
   * - ``check-floorplan``
     - passes, on the placement shared with record-3
   * - ``check-reset-x``
     - passes
   * - ``check-scan-shift``
     - passes, with the pulses of each clock port alone, 627 s
   * - ``check-clock-tree``, tree database
     - passes, every pin within 0.063 ns at slow, trees 0.031 ns apart
   * - ``check-clock-tree``, final database
     - passes at both corners (above)
   * - ``check-fanout``
     - passes, 24 loads at most
   * - ``clone-report``
     - passes, 54 groups
   * - ``check-views``
     - passes, within 0.005 ns (0.0009 ns at most)
   * - ``perf-report``
     - passes on the record run's bench logs, latency 10 cycles, 72.97 mW

What was not run
----------------

- The complete sign-off run on this flow in one piece. Its checks ran on
  record-4's build in three parts instead: the record's ten, then the faults
  check (``signoff run --only faults``, 10 of 10, among them the new
  ``scan_description_clock_swapped``), then fifteen more::

      PASS  faults       10 of 10 items passed, 1147 s
      PASS  structure, grid, antenna, crossings, equiv, macros, parasitics,
            electrical, corners, clocks, sdc, ir, lvs, rtl (14 checks)
      ERROR goals        1 of 4 items passed, 0 s

  ``goals`` could not be judged there, because its figures come from checks
  outside that part (``this run measured no figure bench_frame_cycles``), so it
  counts as not passed. Static IR drop read 0.71% (8.6 mV) on VDD. Sign-off
  DRC, ``lock`` (the clone lay outside the project's folder), ``coverage``,
  ``mutants``, ``frozen``, ``rebuilt`` and ``levels`` were not run on record-4.
- The release run (release-3), ``make signoff`` from a clean checkout of the
  release commit with an empty build folder.
- A clean build from synthesis: record-4 reused record-3's databases up to
  detailed placement.
- A mend of the late tree branch itself. The ECO trims the SRAM pins to their
  registers, but those registers still clock up to 0.35 ns after the tree's
  mean at slow.

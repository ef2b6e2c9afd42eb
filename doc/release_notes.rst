Geneva-EVM release notes
========================

Geneva-EVM is the OFDM demodulation and EVM engine ``geneva_evm``,
hardened flat on IHP SG13G2 at 115 MHz with seven kit SRAMs on a die of
2,292.48 x 1,534.68 um. The hand-off views, the specification, the interface
document and the reference model make up the release. The integration notes
describe the pins, clocks, supplies, test and views for the chip level.

Release 1.4
-----------

Release 1.4 keeps 1.3's RTL, constraints, pins and outline, and changes the
flow where 1.3's layout broke an antenna limit at an SRAM pin and where an
SRAM clock pin could end away from its registers after the func ECO.

* Antennas at the SRAMs. 1.3's GDS breaks the technology LEF's antenna limit
  on one net into an SRAM: the coefficient SRAM's ``B_ADDR[6]``, ratio 246 on
  Metal4 against 200, counted with the SRAM's own metal and gates and with a
  driver or diode counted only from the metal that joins it. Sign-off's
  antenna check (``check_antennas`` on the routed wires) and its DRC check
  pass that GDS. The flow now places a diode (``sg13g2_antennanp``) just
  outside each SRAM input pin, beyond the halo, and beside each cell input
  that an SRAM output drives (810 pins; pins tied by their own tie cell
  apart), before global routing and again after every repair at global route
  and in each ECO, and it stops if such a pin has no diode on its net.
* SRAM clock pins after the func ECO. The func ECO trims each SRAM clock pin
  before its reroute, and the reroute moves the pins again: on the first
  build with the diodes it left the coefficient SRAM's write clock 0.160 ns
  before its registers at slow and the ``clk`` skew at 0.307 ns (run record
  sram-clock-1). A new stage after the func ECO judges every SRAM clock pin
  on the extracted wires at both corners, puts a delay buffer at a pin more
  than 0.08 ns early or takes the nearest one from a pin that late, and
  routes, extracts and judges again until no pin is out. Only the pins' own
  nets change.
* Checks. ``make check-antennas-gds`` runs the kit's antenna rules on the
  final GDS with the SRAMs' insides, by a copy of the kit's deck made at run
  time in which a driver or diode counts only from the metal that joins it;
  it is part of ``make signoff``, and ``make check-antenna-cases`` (in
  ``make ci``) sees it fail and pass on small generated layouts. Sign-off
  does not judge these antennas, so ``signoff/pending`` holds the item with
  a reason that starts with 'tool:', and ``check-antennas-gds`` stands in.

Release commit
~~~~~~~~~~~~~~

Release 1.4 is commit f6c11b6: the diodes and the antenna check of 7b50892,
the record that ``make record``'s checks wrote on run antenna-1 (record-8),
and the SRAM clock rounds of f6c11b6. The commits after f6c11b6 add only the
release run's record and documents. Releases 1.3 (f0f6d2d), 1.2 (cb703fd),
1.1 (ab96a1c) and 1.0 (a570cfd) stay buildable from their commits.

Sign-off run
~~~~~~~~~~~~

Run release-8 ran ``make signoff`` in a clean clone of f6c11b6 with an empty
build folder: every stage from synthesis to the hand-off views, the own
checks, and the complete ``signoff run signoff/geneva_evm.toml --release``,
which gave SIGNOFF PASS with nothing open (31 checks passed, ``frozen``,
``rebuilt`` and ``levels`` not applicable). Its record check passed all 22
items against the committed record (record-8), the faults check 14 of 14, and
every own check passed, ``check-antennas-gds`` (no fault) and
``check-clock-tree`` on the final database among them.

Figures, 1.3 against 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3, release-6
     - 1.4, release-8
   * - setup, worst slack, slow corner, mode func
     - +0.619 ns
     - +0.644 ns
   * - hold, worst slack, fast corner, both modes
     - +0.050 ns
     - +0.047 ns
   * - setup, mode shift, slow corner
     - +22.071 ns, a reset's assertion into an SRAM address pin
     - +15.726 ns, the AXI reset's assertion from ``axi_aresetn`` to the port
       ``s_axil_rdata[3]`` (the change not traced)
   * - reset-assertion paths, setup at slow, mode func
     - +0.695 ns worst (core reset to ``scan_out[3]``); into the other
       domain +1.255 ns, SRAM pins +1.205 ns
     - +0.796 ns worst (core reset to ``scan_out[3]``); into the other
       domain +1.643 ns, SRAM pins +1.255 ns
   * - antenna ratio at the SRAM pins, strict run on the GDS
     - 246 against 200 on one net (coefficient ``B_ADDR[6]``)
     - no net at or over its limit
   * - ``clk`` skew, slow / fast, final database
     - 0.234 / 0.151 ns
     - 0.232 / 0.165 ns
   * - SRAM clock pins against their registers, worst, slow / fast
     - -0.079 / -0.051 ns
     - +0.066 / -0.051 ns
   * - leaf-balance buffers, tree stage + ECO
     - 95 + 836
     - 95 + 892
   * - power, workload frame; of it clock network
     - 83.1 mW; 32.4 mW
     - 83.7 mW; 33.0 mW
   * - static IR drop on VDD
     - 0.52% (6.3 mV)
     - 0.52% (6.3 mV)
   * - cells synthesized; standard-cell area in the final layout
     - 63,249; 1,233,816 um2
     - 63,249; 1,240,507 um2
   * - wire length
     - 3.452 m
     - 3.456 m
   * - LVS nets
     - 75,310
     - 75,401
   * - frame time N = 64, result latency
     - 14,528 cycles, 10 cycles
     - 14,528 cycles, 10 cycles

Known limitations
~~~~~~~~~~~~~~~~~

- Sign-off does not judge antennas at the SRAM pins with the SRAMs' own metal
  and gates; ``check-antennas-gds`` stands in (``signoff/pending``, reason
  'tool:').
- A reset's assertion reaches the cleared flops' outputs about 2.5 ns after
  their clock-to-Q. The paths from it into the registers that the same reset
  clears are false on a premise that ``check-reset-slack`` checks on the
  final database, not by a bench assertion.
- A chip-level timer other than OpenSTA must enable preset and clear arcs
  itself to time the block's reset paths flat (integration notes, Resets).
- The leaf balance adds 987 clock buffers, and the long level-3 net of the
  cleared tree is not mended. The func ECO routes 10,488 nets again.
- The SRAMs' BIST inputs are tied off inside the block, the chip level must
  deliver the two clocks within 100 ps, and the Liberty models carry no
  on-chip variation, as in 1.3.
- Two mutants survive in this draw, and neither can be seen at the ports: the
  lane's clock-gate enable held at 1 and the divider's restart condition held
  at 0 for its quotient bin.

Listed misses
~~~~~~~~~~~~~

None. No target of the specification or of the own checks misses.
``signoff/pending`` holds one row, the project's own ``antenna-gds``, for a
check that sign-off does not make (above); it lists no miss.

Release 1.3
-----------

Release 1.3 changes the RTL once after the freeze, times a reset's assertion,
and corrects the interface and specification where they did not say what the
block does.

* Frame sums. A read of ERROR_ENERGY or REFERENCE_ENERGY during a frame could
  return the new low 20 bits of a sum with its old high 20 bits, a value the
  sum never held, since each sum adds its halves on consecutive edges. The
  register file now reads the sum before the add while a high half is
  pending, so every read is a partial sum of the results so far. The bench
  run ``test=short`` reads both sums back to back through a four-symbol frame
  and holds every read to a partial sum; it failed on 1.2's RTL.
* Reset assertion. The constraints enable preset and clear arcs, so the paths
  from each reset's synchronizer through the cleared flops' reset-to-Q arcs
  into the other domain's registers, the ports and the SRAM pins are timed
  like clock paths, in both modes at both corners. The paths into the
  registers that the same reset clears are false, since those registers are in
  reset from before the next edge; ``check-reset-slack`` times the rest and
  checks that premise on the final database.
* Documents. The interface says when a write takes effect and what a read
  returns when requests meet, when CORE_RESET and DONE change, what the
  windows hold after a cut frame, what HOLD does while DONE is set, that a
  core reset clears the result outputs, and which scan chain begins on
  ``axi_aclk``; the specification gives T_train without SIGNAL as 1,860 to
  1,876 cycles.
* Flow. The tree stage's branch clearing no longer picks a feeder without
  sinks (three stops on 1.3's placement, run record dev-7), and the func ECO
  delays an SRAM clock pin that is early beyond its allowance at either
  corner, not only at both.

Release commit
~~~~~~~~~~~~~~

Release 1.3 is commit f0f6d2d: the RTL change 9d36081 with its bench test,
the constraints of 10c31b3 and c046811, the flow of 3c93094, and the record
that ``make record``'s checks wrote (record-7). The commits after f0f6d2d add
only the release run's record and documents. Releases 1.2 (cb703fd), 1.1
(ab96a1c) and 1.0 (a570cfd) stay buildable from their commits.

The RTL changed because a bench test of reads during a frame failed (the
specification's RTL freeze section records it), and the constraints because
no reset-assertion path was timed. The flow changed because 1.3's placement
stopped the tree stage three times (run record dev-7), and because a final
database left the coefficient SRAM's write clock 0.133 ns before its
registers at slow (run record release-5).

Sign-off run
~~~~~~~~~~~~

Run release-6 ran ``make signoff`` in a clean clone of f0f6d2d with an empty
build folder: every stage from synthesis to the hand-off views, the own
checks, and the complete ``signoff run signoff/geneva_evm.toml --release``,
which gave SIGNOFF PASS with nothing open (31 checks passed, ``frozen``,
``rebuilt`` and ``levels`` not applicable). Its record check passed all 22
items against the committed record, the faults check 14 of 14, and every own
check passed, ``check-reset-slack`` among them.

Figures, 1.2 against 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2, release-4
     - 1.3, release-6
   * - setup, worst slack, slow corner, mode func
     - +0.662 ns
     - +0.619 ns
   * - hold, worst slack, fast corner, both modes
     - +0.048 ns
     - +0.050 ns
   * - setup, mode shift, slow corner
     - +25.688 ns
     - +22.071 ns, a reset's assertion into an SRAM address pin
   * - reset-assertion paths, setup at slow, mode func
     - not timed
     - +0.695 ns worst (core reset to ``scan_out[3]``); into the other
       domain +1.255 ns, SRAM pins +1.205 ns
   * - ``clk`` skew, slow / fast, final database
     - 0.247 / 0.169 ns
     - 0.234 / 0.151 ns
   * - leaf-balance buffers, tree stage + ECO
     - 805 + 840
     - 95 + 836
   * - power, workload frame; of it clock network
     - 84.4 mW; 33.7 mW
     - 83.1 mW; 32.4 mW
   * - static IR drop on VDD
     - 0.57% (6.8 mV)
     - 0.52% (6.3 mV)
   * - cells synthesized; standard-cell area in the final layout
     - 63,035; 1,237,404 um2
     - 63,249; 1,233,816 um2
   * - wire length
     - 3.445 m
     - 3.452 m
   * - LVS nets
     - 75,624
     - 75,310
   * - frame time N = 64, result latency
     - 14,528 cycles, 10 cycles
     - 14,528 cycles, 10 cycles

Known limitations
~~~~~~~~~~~~~~~~~

- A reset's assertion reaches the cleared flops' outputs about 2.5 ns after
  their clock-to-Q. The paths from it into the registers that the same reset
  clears are false on a premise that ``check-reset-slack`` checks on the
  final database, not by a bench assertion.
- A chip-level timer other than OpenSTA must enable preset and clear arcs
  itself to time the block's reset paths flat (integration notes, Resets).
- The leaf balance still adds 931 clock buffers, and the long level-3 net of
  the cleared tree is not mended.
- The SRAMs' BIST inputs are tied off inside the block, the chip level must
  deliver the two clocks within 100 ps, and the Liberty models carry no
  on-chip variation, as in 1.2.
- Two mutants survive in this draw, and neither can be seen at the ports: the
  lane's clock-gate enable held at 1 and the divider's restart condition held
  at 0 for its quotient bin.

Listed misses
~~~~~~~~~~~~~

None was listed when 1.3 was released, with ``signoff/pending`` empty. Its GDS
breaks the antenna limit on one net at an SRAM pin, which sign-off's checks do
not judge (release 1.4).

Release 1.2
-----------

Release 1.2 keeps the RTL frozen at 9f6fe64, the outline and 1.1's pin plan,
and changes the flow where 1.1 lost setup margin and where its builds did not
repeat.

* SRAM read capture. Each SRAM's read capture registers, with the cells in
  front of them, are placed in a strip beside the macro's output pins, found
  from the pin edge by query. In 1.1 bank 1's sat 381 um from its pins on
  average and its read was the worst path (+0.107 ns); they now sit 20 um
  away, and that read has +0.992 ns on the final database. Every read port's
  registers are 14 to 27 um from its pins on average and at most.
* Clock branches. No clock tree net has to run round a macro: a sink that its
  driver reaches only round a macro moves to another net of its branch, or
  gets a copy of its driver placed where both are reached clear. In 1.1 a
  level-5 net of the ``clk`` tree ran round the two-port stack and its leaves
  came 0.2 ns late.
* Clock leaves. Every ``clk`` leaf buffer whose registers come more than
  0.20 ns before the latest gets a copy of itself and delay buffers, at the
  tree stage and again in the func ECO on extracted wires, where ``axi_aclk``
  follows with a buffer at its port if the trees have moved apart. The ``clk``
  skew at slow on the final database is 0.247 ns (1.1: 0.435 ns).
* Func ECO. Rebuffer chains left by earlier stages stay; removing them on the
  routed database stopped the global router.
* Checks. ``check-floorplan`` holds the capture distances at placement and
  runs in ``make signoff``; ``check-clock-tree`` holds them on the final
  database with the ``clk`` skew at slow (at most 0.30 ns) and prints the
  tree stage's skew beside it; ``check-scan-shift`` unloads its last load.
  The per-corner arrival procedures of the tree stage and the ECO have one
  definition.

Release commit
~~~~~~~~~~~~~~

Release 1.2 is commit cb703fd. Its flow is that of commit 459cb84 (with
d925d84 and e6ec42e before it), and cb703fd adds the record that
``make record`` wrote on run dev-6 (record-5). The commits after cb703fd add
only the release run's record and documents. Releases 1.1 (ab96a1c) and 1.0
(a570cfd) stay buildable from their commits.

The flow changed from 1.1 because its run records named two causes of its
setup loss, the capture registers far from bank 1's pins and the late ``clk``
branch round the two-port stack, and because two builds of one commit came
out different. The leaf balance came from run dev-5, whose tree stage, with
the branches cleared, still spread the ``clk`` registers over 0.321 ns.

Sign-off run
~~~~~~~~~~~~

Run release-4 ran ``make signoff`` in a fresh clone of commit cb703fd with an
empty build folder, not resumed. The complete
``signoff run signoff/geneva_evm.toml --release`` gave SIGNOFF PASS with
nothing open (31 checks passed, ``frozen``, ``rebuilt`` and ``levels`` not
applicable). Its record check compared the run's figures with the committed
``runs/signoff.csv``, written by ``make record``'s checks on build dev-6
(record-5), and passed all 22 items. Every own check passed,
``check-floorplan`` among them, in the release run itself. The whole run took
1 h 48 min.

Every stage of release-4 gave the same output as dev-6, byte for byte (SPEF
and DEF apart from their date line, the GDS apart from the dates in its header
records), from the synthesized netlist to the views: on one machine the flow
repeats exactly at its pinned thread count. 1.1's flow, rebuilt on the same
machine (run record repeat-3), came out as record-4 did, not as release-3: the
same mirror count in the tree stage, the same number of nets rerouted by the
ECO, and sign-off's setup and hold to the last digit. So 1.1's difference came
from the machine.

Figures, 1.1 against 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1, release-3
     - 1.2, release-4
   * - setup, worst slack, slow corner, mode func
     - +0.107 ns
     - +0.662 ns
   * - hold, worst slack, fast corner, both modes
     - +0.050 ns
     - +0.048 ns
   * - setup, mode shift, slow corner
     - +25.766 ns
     - +25.688 ns
   * - worst setup path
     - bank 1 ``A_DOUT[61]`` to ``capture[189]``
     - bin lane ``clone_modulation_q[1]`` to ``clone_error_q[44]``; bank 1's
       read now +0.992 ns
   * - SRAM capture registers from their pins, mean / largest
     - 38 to 413 um / 107 to 993 um by SRAM, bank 1 413 / 899 um
       (release-3's placement)
     - 14 to 27 um / 14 to 27 um by SRAM, at placement and on the final
       database
   * - ``clk`` skew, slow / fast, final database
     - 0.435 / 0.279 ns
     - 0.247 / 0.169 ns
   * - ``clk`` skew at the tree stage, slow / fast
     - 0.176 ns at slow
     - 0.215 / 0.185 ns
   * - power, workload frame
     - 72.97 mW
     - 84.4 mW
   * - of it, clock network
     - 22.4 mW (repeat-3, a rebuild of ab96a1c)
     - 33.7 mW
   * - static IR drop on VDD
     - 0.71% (8.6 mV)
     - 0.57% (6.8 mV)
   * - standard-cell area in the final layout
     - 1,185,311 um2
     - 1,237,400 um2
   * - wire length
     - 3.350 m
     - 3.445 m
   * - SRAM clock pins against their registers, slow / fast
     - +0.056 / -0.037 ns worst
     - -0.079 / -0.041 ns worst
   * - trees apart, slow and fast
     - 0.057 and 0.045 ns
     - 0.016 and 0.024 ns
   * - frame time N = 64, result latency
     - 14,528 cycles, 10 cycles
     - 14,528 cycles, 10 cycles

The setup margin grew by 0.555 ns: bank 1's read lost its two wire buffers
and 0.34 ns with them, and the registers that clocked up to 0.37 ns late
behind the branch round the stack now clock with the rest. The price is in
the clock network: 1,645 leaf-balance buffers, which take the clock network
from 22.4 to 33.7 mW and the cell area up by 52,000 um2.

Known limitations
~~~~~~~~~~~~~~~~~

- The leaf balance lifts most ``clk`` leaves toward the latest ones, which
  hang below one long level-3 net of the cleared tree. Mending that net
  should need far fewer buffers and less clock power; it is left for a later
  release.
- The SRAMs' BIST inputs are tied off inside the block, so the memories have
  no test access from outside and scan does not test them.
- The chip level must deliver ``clk`` and ``axi_aclk`` within 100 ps of each
  other at every corner, in both modes, because the Liberty models do not show
  the paths between the two domains. Inside the block the trees arrive within
  0.03 ns.
- The Liberty models carry no on-chip variation, and must be timed with
  propagated clocks (integration notes, Views).
- Three mutants survive, and none of them can be seen at the ports: the lane's
  clock-gate enable held at 1, the reset of the register file's write-strobe
  register removed, and the divider's restart condition held at 0 for its
  quotient bin.

Listed misses
~~~~~~~~~~~~~

None. ``signoff/pending`` is empty, and no target of the specification or of
the own checks misses.

Release 1.1
-----------

Release 1.1 keeps the RTL frozen at 9f6fe64 and the outline, and changes the
flow where a chip team depends on it.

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

Release commit
~~~~~~~~~~~~~~

Release 1.1 is commit ab96a1c. Its flow is that of commit 7c52efc and its
scan check that of 2202b36, on the RTL frozen at 9f6fe64. The commits after
ab96a1c add only the release run's record and documents. Release 1.0 is
commit a570cfd and stays buildable from it.

The flow changed from 1.0 because a chip team would have sent four things
back: pin positions chosen anew in each run with the register port split,
scan loads of 1,148 cycles set by seven long chains and one short one, a
release run whose record check compared with figures written a moment before,
and a setup loss from release-1 to release-2 whose cause was not known. The
SRAM clock change came from the first 1.1 build (run record record-3), where
two SRAM clock pins missed their registers by more than the clock-tree check
allows.

Sign-off run
~~~~~~~~~~~~

Run release-3 ran ``make signoff`` in a fresh clone of commit ab96a1c with an
empty build folder, not resumed. The complete
``signoff run signoff/geneva_evm.toml --release`` gave SIGNOFF PASS with
nothing open (31 checks passed, ``frozen``, ``rebuilt`` and ``levels`` not
applicable). Its record check compared the run's figures with the committed
``runs/signoff.csv``, written by ``make record`` on run record-4, and passed
all 22 items. Every own check passed, ``check-floorplan`` on the same build
after the run. The whole run took 3 h 6 min.

From the clock tree on, release-3's databases differ slightly from
record-4's, although the inputs and the thread count are the same: the tree
stage's legalization mirrored one instance fewer. Its setup came out 0.012 ns
below record-4's, within the record check's bounds (run record release-3).

Figures, 1.0 against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, release-2
     - 1.1, release-3
   * - setup, worst slack, slow corner, mode func
     - +0.247 ns
     - +0.107 ns
   * - hold, worst slack, fast corner, both modes
     - +0.052 ns
     - +0.050 ns
   * - setup, mode shift, slow corner
     - +26.194 ns
     - +25.766 ns
   * - power, workload frame
     - 73.4 mW
     - 72.97 mW
   * - static IR drop on VDD
     - 0.68% (8.2 mV)
     - 0.71% (8.6 mV)
   * - standard-cell area in the final layout
     - 1,187,600 um2
     - 1,185,311 um2
   * - wire length
     - 3.387 m
     - 3.350 m
   * - DRC, LVS, antennas
     - 0 violations (590 rules), clean, 0
     - 0 violations (590 rules), clean, 0
   * - shift cycles a load
     - 1,148
     - 1,018
   * - scan wire
     - 263.1 mm on the final database (repeat-2)
     - 205.4 mm on the final database (record-3, same placement); 199.0 mm
       at placement (``check-floorplan``, release-3)
   * - pin positions
     - chosen by the pin placer, register port split
     - fixed, four groups
   * - SRAM clock pins against their registers, slow / fast
     - +0.059 / +0.024 ns worst
     - +0.056 / -0.037 ns worst
   * - trees apart, slow and fast
     - 0.057 and 0.045 ns
     - 0.057 and 0.045 ns
   * - frame time N = 64, result latency
     - 14,528 cycles, 10 cycles
     - 14,528 cycles, 10 cycles
   * - coverage, lines and branches; mutants, all and control
     - 99.2%, 98.8%; 93.3%, 95%
     - 99.2%, 98.8%; 93.3%, 95%

The worst path in both releases is a read of bank 1. Its capture registers
moved further from the bank's pins in 1.1, which cost 0.19 ns of wire on the
worst bit (run record record-3). In 1.1 some of those registers also clock up
to 0.37 ns after the tree's mean, behind a tree net that the router took round
the two-port stack, and bank 1's clock pin is held within 0.05 ns of them (run
records record-4 and release-3).

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAMs' BIST inputs are tied off inside the block, so the memories have
  no test access from outside and scan does not test them.
- The chip level must deliver ``clk`` and ``axi_aclk`` within 100 ps of each
  other at every corner, in both modes, because the Liberty models do not show
  the paths between the two domains. Inside the block the trees arrive within
  0.06 ns.
- The Liberty models carry no on-chip variation, and must be timed with
  propagated clocks (integration notes, Views).
- The late ``clk`` tree branch round the two-port stack is not mended, so
  setup has 0.107 ns of margin where 1.0 had 0.247 ns.
- Three mutants survive, and none of them can be seen at the ports: the lane's
  clock-gate enable held at 1, the reset of the register file's write-strobe
  register removed, and the divider's restart condition held at 0 for its
  quotient bin.

Listed misses
~~~~~~~~~~~~~

None. ``signoff/pending`` is empty, and no target of the specification or of
the own checks misses.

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

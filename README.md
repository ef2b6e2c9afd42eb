# Geneva-EVM

Geneva-EVM is the OFDM demodulation and EVM engine of a vector signal
analyzer's measurement ASIC. It takes a 20 MHz legacy OFDM frame (64-point
FFT, 52 used subcarriers, BPSK to 64-QAM) from the acquisition block, keeps
it in a four-bank frame buffer, equalizes it twice with a training and then a
frame-averaged channel estimate, tracks common phase and timing slope from the
pilots, and hands one equalized symbol and error vector per used bin to the
statistics block. It is hardened flat as `geneva_evm` on IHP SG13G2 at
115 MHz, with seven kit SRAMs, on a die of 2,292.48 x 1,534.68 um.

Release 1.4 (commit f6c11b6) is signed off by run release-8: one `make
signoff` from a clean checkout with an empty build folder gave SIGNOFF PASS
with nothing open against the committed record, and every own check passed,
`check-antennas-gds` and `check-clock-tree` among them. It keeps 1.3's RTL,
constraints, pins and outline and changes the flow twice. Release 1.3's GDS
breaks the technology LEF's antenna limit on one net into an SRAM
(coefficient SRAM `B_ADDR[6]`, ratio 246 on Metal4 against 200, once the
SRAM's own metal and gates are counted and a driver or diode counts only from
the metal that joins it), which sign-off's antenna and DRC checks do not
judge (signoff/pending); 1.4 puts a diode beside every SRAM input and every
cell input that an SRAM drives, and its GDS has no such fault. And each SRAM
clock pin is judged again on the extracted wires after the func ECO's
reroute and mended there, since that reroute had left one pin 0.160 ns
before its registers (run record sram-clock-1). Setup is +0.644 ns (1.3:
+0.619 ns). Releases 1.3 (f0f6d2d, run release-6), 1.2 (cb703fd, run
release-4), 1.1 (ab96a1c, run release-3) and 1.0 (a570cfd, run release-2)
stay buildable from their commits. The run records and the release notes
give the details.

![Routed layout, run release-8](runs/routed_f6c11b6.png)

The picture is the final GDS of run release-8 (Metal2 to TopMetal1): the
four frame-buffer banks along the north and south edges, the coefficient and
sums SRAMs stacked at the east end of the central band, the logic west of and
between them, and the power grid over all of it.

## Targets

Figures are release 1.4's, from run release-8 at commit f6c11b6, with the
RTL frozen at 9f6fe64 and changed once since (specification, RTL freeze).
Releases 1.3 (run release-6), 1.2 (run release-4), 1.1 (run release-3) and
1.0 (run release-2) are compared in the release notes.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 8.696 ns at the slow corner with 5% OCV | +0.644 ns worst slack over both modes and all corners (1.3: +0.619 ns) | sign-off slack |
| hold | no negative slack at any corner | +0.047 ns worst (fast corner, both modes) | sign-off slack |
| setup and hold by mode | no negative slack in func or shift | func +0.644 / +0.047 ns, shift +15.726 / +0.047 ns (setup at slow, hold at fast); shift's worst setup path is the AXI reset's assertion from `axi_aresetn` to the port `s_axil_rdata[3]` | sign-off slack |
| frame time, N = 64 | at most 14,800 cycles | 14,528 cycles, and every other frame at its T(N) | bench, `make perf-report` |
| result latency | one fixed value, at most 12 cycles | 10 cycles in all 108,270 results of 60 runs (RTL and final netlist) | bench, gatesim, `make perf-report` |
| function | bit-exact with the reference model | 12 of 12 bench runs pass, on RTL and on both netlists | sign-off bench, gatesim |
| frame sums read during a frame | a sum that the register has held (interface, Registers) | every read of both sums through a four-symbol frame a partial sum of its results | bench run `test=short` |
| reset-assertion paths | the budgets of clock paths, both modes, both corners | func: core reset into `axi_aclk` registers +2.545 ns, SRAM pins +1.255 ns, ports +0.796 ns; AXI reset into `clk` registers +1.643 ns, ports +4.829 ns (setup at slow); hold +0.487 ns worst; every register that a reset clears in reset 5.306 ns before its next edge at least | `make check-reset-slack`, sign-off slack |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30) and 95% (19 of 20), 2 survivors (listed below) | sign-off mutants |
| coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | sign-off coverage |
| starting utilization | 56% | 56.1% | floorplan check |
| outline | near 1.5:1, fixed at RTL freeze, die at most 3,520,000 um2 | core 2,272.32 x 1,512.00 um (1.503), die 2,292.48 x 1,534.68 um (3,518,223 um2) | sign-off placement and goals |
| cells | at most 1.5 times the locked planned size of 62,000, which replaces the requirements' estimate of 31,000 (specification, Cells by unit) | 63,249 standard cells synthesized, 1,240,507 um2 of cells in the final layout | sign-off size |
| power and static IR drop | 3% per rail, 2% of it for the block | 0.52% (6.3 mV) on VDD and 0.06% on VSS, at 83.68 mW on the workload frame, of it 32.97 mW in the clock network | sign-off power, ir |
| DRC, LVS, antennas, routing | clean | no DRC violation (590 rules; SRAM insides are the kit's), LVS clean over 75,401 nets, no antenna violation in sign-off's check, no open; the strict antenna run on the GDS, SRAM insides counted, finds no fault (1.3: one net at 246 against 200) | sign-off drc, lvs, antenna, routing; `make check-antennas-gds` |
| SRAM read capture | each SRAM's capture registers at most 100 um from its output pins on average and none beyond 200 um, at placement and on the final database | 14 to 27 um on average and at most, every SRAM, both databases | `check-floorplan`, `make check-clock-tree` |
| `clk` skew | at most 0.30 ns at slow on the final database, aim 0.25 ns | 0.232 ns at slow, 0.165 ns at fast (tree stage 0.231 and 0.140 ns) | `make check-clock-tree` |
| datapath fanout after routing | at most 24 loads | 24 at most, all 8,177 registers | `make check-fanout` |
| clone report | fanout and slack before and after | 54 groups, every copy within 24 loads (run record clone-2) | `make clone-report` |
| SRAM clock pins against their registers | within 0.10 ns | +0.066 ns worst at slow (sums-high read port), -0.051 ns at fast (bank 1) | `make check-clock-tree` |
| balance of the two trees | within 0.10 ns | 0.032 ns apart at slow, 0.002 ns at fast | `make check-clock-tree` |
| hand-off views | read back as the chip level reads them | LEF size and pins equal the database, model arcs within 5 ps at both corners | `make check-views` |
| scan, reset | every chain shifts, no unknown control output | 8 chains of 1,022 to 1,023 flops, every cell and its clock as described, the last load unloaded; none unknown after reset | `make check-scan-shift`, `check-reset-x` |

## Status

Closed: the specification, interface, integration notes, review table and
release notes; the bit-exact reference model and its cases; the whole RTL at
full size, frozen at 9f6fe64 with the outline fixed to it and changed once
since, with its reason (specification, RTL freeze); the self-checking
testbench with all twelve runs passing; mutants and coverage; constraints for
both modes, the reset-assertion paths included; the flow from a clean checkout
to GDS and the hand-off views, with the ECO of both modes, the diodes at the
SRAM pins and the SRAM clock rounds; releases 1.0 (a570cfd, run release-2),
1.1 (ab96a1c, run release-3), 1.2 (cb703fd, run release-4), 1.3 (f0f6d2d,
run release-6) and 1.4 (f6c11b6, run release-8), each with the complete
sign-off run and its release bars; CI. `signoff/pending` holds one row, the
project's own (`antenna-gds`, reason 'tool:'): sign-off does not judge the
antennas at the SRAM pins with the SRAMs' insides, and `make
check-antennas-gds` stands in for it; it passes on 1.4's GDS.

Release 1.4, run release-8: `make signoff` in a clean clone of f6c11b6 with
an empty build folder built every stage from synthesis to the hand-off views
and ran the complete `signoff run --release`, which gave SIGNOFF PASS with
nothing open (31 checks passed; `frozen`, `rebuilt` and `levels` not
applicable). Its record check passed all 22 items against the committed
`runs/signoff.csv` (record-8), and every own check passed. The SRAM clock
trim and the SRAM clock rounds are stages of the flow; no ECO or
metal-change script outside the flow exists for 1.4.

On one machine the flow repeats exactly at its pinned thread count: every
stage of release-8 gave the same output as the earlier builds of the same
stage inputs (runs antenna-1 and sram-clock-1), byte for byte (SPEF apart
from its date line; run record release-8). Across machines 1.1's flow did
not: the tree stage's legalization mirrored one instance more in record-4 and
in a rebuild on this machine (repeat-3) than in release-3, and setup moved by
0.012 ns. Whether the flows since 1.2 give the same databases on another
machine has not been tried.

Open in release 1.4:

- Release 1.3's GDS breaks the antenna limit on one net at an SRAM pin
  (above); 1.4 replaces it.
- The clock network takes 32.97 mW of the workload frame's 83.68 mW (1.3:
  32.4 of 83.1 mW; 1.1: 22.4 of 73.0 mW). The leaf balance adds 987 buffers,
  95 at the tree stage and 892 on the routed database, where the leaves spread
  again to 0.370 ns; the long level-3 net of the cleared tree (run record
  dev-6) is not mended.
- The func ECO routes 10,488 nets again (1.3: 10,003; 1.1: 307 to 317), since
  the leaf trim's buffers are legalized among the placed cells and move their
  neighbours. Its SRAM clock trim reads the pins 0.02 to 0.06 ns early on the
  wires it edits, and a trial buffer that it takes out again still sends a
  shared clock net to be routed anew; the SRAM clock rounds after it mend the
  result, not these causes. The rounds' stop for a pin early at one corner
  and late at the other has not been seen to trigger; their stop when no
  round holds was seen with one round allowed (run record sram-clock-1).
- The leaf balance works in coarse steps (a copy of the leaf adds a buffer
  stage; a sg13g2_buf_2 0.13 to 0.15 ns), and the first delay buffer that a
  leaf gets on the routed database is not held to the leaf's room, so it could
  carry a leaf past the latest register. Release-8's final database shows no
  such leaf (clk skew 0.232 ns), but the procedure does not rule it out.
- A reset's assertion reaches the outputs of the flops it clears about 2.5 ns
  after their clock-to-Q (synchronizer, test-mode mux and a buffer tree of
  several levels to 8,000 pins; run record dev-7). The paths into the registers that the same
  reset clears are therefore false in the constraints, on the premise that
  `check-reset-slack` checks on each final database; the shortest margin to
  the ports is +0.796 ns (core reset to `scan_out[3]` in mode func).
- 1.4's flow has been built on one machine only.
- Shift setup fell from +22.071 ns in 1.3 to +15.726 ns; the worst shift
  path is now the AXI reset's assertion to `s_axil_rdata[3]`, and what moved
  it was not traced. The limit is met.
- The locked planned size of 62,000 cells is twice the requirements' estimate
  of about 31,000. The design synthesizes to 63,249 cells, which sign-off's
  size check holds to 1.5 times the lock and passes, so no pending row stands
  for it (specification, Cells by unit).
- Mutants that survive in release-8's draw: the lane's clock-gate enable held
  at 1 (every draw), which changes power but no output, and the divider's
  restart condition held at 0 for its quotient bin alone. That bin reaches
  only the coefficient write address, and only in slots whose write is not
  valid, so it moves the write port's address pins while the port is
  disabled. Neither can be seen at the ports. 1.2's draw also left the reset
  of the register file's write-strobe register removed, which this draw does
  not take.
- The Liberty models carry no on-chip variation, so the chip level derates
  them itself (integration notes, Views).
- Coupling between the adjacent clock pins is not analysed, since sign-off
  does not time crosstalk.
- Any RTL change after the freeze needs a reason from a report, a review or a
  failing test, recorded with the change.

The block is one flat level, so the timing that `signoff` reports is the flat
timing of the block.

## Hand-off views

`make views` writes the views from the final database into `build/flow/views`:
`geneva_evm.gds`, the abstract `geneva_evm.lef`, the timing models
`geneva_evm_slow.lib` and `geneva_evm_fast.lib`, the final netlist
`geneva_evm.v`, the parasitics `geneva_evm_slow.spef` and
`geneva_evm_fast.spef` as sign-off timed them, and the constraints
`geneva_evm_func.sdc` and `geneva_evm_shift.sdc`, and the scan chain
description `geneva_evm_scan_chains.txt`. The integration notes give
each view's corner and how it is made. The specification, the interface
document and the reference model are handed over as they stand here.

## Build and test

The test command is:

    make ci

It runs `signoff run signoff/geneva_evm.toml --only lock,design,bench,mutants,coverage`,
`make check-antenna-cases`, the flow through global placement, the early sign-off run on the placed
database and the floorplan check, in about 15 to 20 minutes.

`make signoff` rebuilds everything from a clean checkout: synthesis, floorplan,
scan, power grid, placement, clock tree, routing, the ECO on the routed
database in mode func, the rounds that hold each SRAM clock pin to its
registers on the extracted wires (`make sram-clock`), the ECO in mode shift,
fill and GDS (`make gds`), and
the hand-off views (`make views`). It then runs the complete
`signoff run --release` with the own checks beside it, and writes the
performance report from the sign-off run's bench logs. The release run's record
check compares the main figures with the committed `runs/signoff.csv`. After a
change that moves them, `make record` (a `signoff run --record --only ...` on
the built database) writes the file anew, and it is committed with the reason
before the release run. Each stage restarts only when the content of its
inputs or settings changed. The thread count is pinned (8, and 12 for detailed
routing). On one machine a rebuild repeats every stage bit for bit (Status). `make port-slack` gives the port paths'
worst slack by pin group on a placed database, and `make worst-path` the worst
paths of the final database with their clock paths expanded. The own checks
are:

| target | what it checks |
|---|---|
| `check-floorplan` | utilization, outline, aspect, macro channels, pin groups (edge, layer, order, one track apart, `clk` beside `axi_aclk`), scan chains (balance, one clock crossing, scan wire) and each SRAM's read capture registers (mean at most 100 um and none over 200 um from its output pins) at placement |
| `check-reset-x` | four-state simulation (Icarus) of the synthesized netlist: no control output unknown after reset |
| `check-scan-shift` | patterns loaded and unloaded through every chain of the final netlist, the last load unloaded too, with every cell and scan output held to the scan chain description of `make views`, then each clock port pulsed alone to check every cell's clock field |
| `check-clock-tree` | tree arrivals and skew, the `clk` skew at most 0.30 ns at slow, the two trees within 0.10 ns of each other, each SRAM clock pin within 0.10 ns of its registers and its capture registers within the distances above, at both corners; on a later database the tree stage's skew is printed beside |
| `check-fanout` | loads of every register on the routed database, at most 24 |
| `clone-report` | each clone group's copies, loads and slack against a build with one copy per group |
| `check-reset-slack` | the reset-assertion paths on the final database with extracted wires, in both modes at both corners: worst slack from each reset into the other clock's registers, the ports and the SRAM pins, and, for the false paths into the registers that the same reset clears, that the assertion reaches each of them before the next edge of its clock |
| `check-antennas-gds` | the kit's antenna rules on the final GDS with the SRAMs' own metal and gates, by a copy of the kit's deck, made at run time, in which a driver or diode counts only from the metal that joins it; every gate at or over a limit is a fault (about 14 minutes at 8 threads) |
| `check-views` | the hand-off LEF and both Liberty models loaded with the kit in OpenROAD, the LEF's size and pins against the final database, and each model's port arcs within 5 ps of the block's own timing at that corner |
| `perf-report` | frame time of every bench frame against T(N) and of the workload frame against 14,800 cycles, one result latency of at most 12 cycles over all runs on RTL and the final netlist, and the workload frame's power; writes `build/perf_report.rst` |

Each is seen to fail on a deliberate fault (`tests/faults/`, run by sign-off's
faults check), except `perf-report`, which reads the sign-off run's own logs
and was seen to fail on damaged copies of them, and `check-antennas-gds`,
whose clean run on the block takes too long for the faults check: `make
check-antenna-cases`, part of `make ci`, runs it on the small layouts that
`tests/cases/antenna_cases.py` generates, where it must fail on a long wire
on a gate and on the same wire with a diode that only Metal2 joins, and pass
on a short wire and on a diode on the wire's own Metal1. The flow's own check that no
signal net is left without wires was seen to find the four open nets of
release-2's first shift ECO. `model/generate_cases.py` writes the bench cases
in `tests/cases/`, and `make picture` draws the routed layout.

Tools the project needs: `signoff` (the project's sign-off command), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy and KLayout's `klayout` module (`$PYTHON_EXE` where it is set), and
the IHP SG13G2 kit with its SRAMs and its KLayout antenna deck. `.ci/run` installs what is
missing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `geneva_evm` |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated bench cases and the generator of the antenna check's layouts; `tests/faults/` deliberate faults for the own checks |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `checks/` | own checks (reset, scan shift, clock tree, fanout, clone report, views, reset-assertion paths, antennas on the GDS, performance report) |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and layout pictures |

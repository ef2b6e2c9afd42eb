# Geneva-EVM

Geneva-EVM is the OFDM demodulation and EVM engine of a vector signal
analyzer's measurement ASIC. It takes a 20 MHz legacy OFDM frame (64-point
FFT, 52 used subcarriers, BPSK to 64-QAM) from the acquisition block, keeps
it in a four-bank frame buffer, equalizes it twice with a training and then a
frame-averaged channel estimate, tracks common phase and timing slope from the
pilots, and hands one equalized symbol and error vector per used bin to the
statistics block. It is hardened flat as `geneva_evm` on IHP SG13G2 at
115 MHz, with seven kit SRAMs, on a die of 2,292.48 x 1,534.68 um.

Release 1.1 (commit ab96a1c) comes from run release-3 and is signed off:
`make signoff` in a clean checkout of that commit with an empty build folder
ran the complete `signoff run --release`, which gave SIGNOFF PASS with nothing
open against the committed record, and every own check passed. It changes
1.0's flow, not its RTL: fixed pin positions, balanced scan chains with a
chain description, the release run against the committed record, and SRAM
clock pins fed on nets of their own and trimmed on the routed database.
Release 1.0 (commit a570cfd, run release-2) stays buildable from its commit.
The run records release-2, record-3, record-4 and release-3 and the release
notes give the details.

![Routed layout, run release-3](runs/routed_ab96a1c.png)

The picture is the final database of run release-3 (Metal2 to TopMetal1): the
four frame-buffer banks along the north and south edges, the coefficient and
sums SRAMs stacked at the east end of the central band, the logic west of and
between them, and the power grid over all of it.

## Targets

Figures are release 1.1's, from run release-3: `make signoff` in a clean
checkout of commit ab96a1c with an empty build folder, not resumed, with the
RTL frozen at 9f6fe64. Release 1.0's figures (run release-2) are in its run
record and the release notes.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 8.696 ns at the slow corner with 5% OCV | +0.107 ns worst slack over both modes and all corners | sign-off slack |
| hold | no negative slack at any corner | +0.050 ns worst (fast corner, both modes) | sign-off slack |
| setup and hold by mode | no negative slack in func or shift | func +0.107 / +0.050 ns, shift +25.766 / +0.050 ns (setup at slow, hold at fast) | sign-off slack |
| frame time, N = 64 | at most 14,800 cycles | 14,528 cycles, and every other frame at its T(N) | bench, `make perf-report` |
| result latency | one fixed value, at most 12 cycles | 10 cycles in all 108,270 results of 60 runs (RTL and final netlist) | bench, gatesim, `make perf-report` |
| function | bit-exact with the reference model | 12 of 12 bench runs pass, on RTL and on both netlists | sign-off bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30) and 95% (19 of 20), 3 survivors (listed below) | sign-off mutants |
| coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | sign-off coverage |
| starting utilization | 56% | 56.0% | floorplan check |
| outline | near 1.5:1, fixed at RTL freeze, die at most 3,520,000 um2 | core 2,272.32 x 1,512.00 um (1.503), die 2,292.48 x 1,534.68 um (3,518,223 um2) | sign-off placement and goals |
| cells | at most 1.5 times the locked planned size of 62,000, which replaces the requirements' estimate of 31,000 (specification, Cells by unit) | 63,035 standard cells synthesized, 1,185,311 um2 of cells in the final layout | sign-off size |
| power and static IR drop | 3% per rail, 2% of it for the block | 0.71% (8.6 mV) on VDD and 0.06% on VSS, at 72.97 mW on the workload frame | sign-off power, ir |
| DRC, LVS, antennas, routing | clean | no DRC violation (590 rules; SRAM insides are the kit's), LVS clean over 73,991 nets, no antenna violation, no open | sign-off drc, lvs, antenna, routing |
| datapath fanout after routing | at most 24 loads | 24 at most, all 8,137 registers | `make check-fanout` |
| clone report | fanout and slack before and after | 54 groups, every copy within 24 loads (run record clone-2) | `make clone-report` |
| SRAM clock pins against their registers | within 0.10 ns | +0.056 ns worst at slow, -0.037 ns at fast (bank 1 -0.049 and -0.037 ns) | `make check-clock-tree` |
| balance of the two trees | within 0.10 ns | `axi_aclk` 0.057 ns after `clk` at slow, 0.045 ns at fast | `make check-clock-tree` |
| hand-off views | read back as the chip level reads them | LEF size and pins equal the database, model arcs within 1 ps at both corners (limit 5 ps) | `make check-views` |
| scan, reset | every chain shifts, no unknown control output | 8 chains of 1,017 to 1,018 flops (1,018 shift cycles a load), every cell and its clock as described; none unknown after reset | `make check-scan-shift`, `check-reset-x` |

## Status

Closed: the specification, interface, integration notes, review table and
release notes; the bit-exact reference model and its cases; the whole RTL at
full size, frozen at 9f6fe64 with the outline fixed to it; the self-checking
testbench with all twelve runs passing; mutants and coverage; constraints for
both modes; the flow from a clean checkout to GDS and the hand-off views, with
the ECO of both modes; release 1.0 (a570cfd, run release-2) and release 1.1
(ab96a1c, run release-3), each with the complete sign-off run and its release
bars; CI. `signoff/pending` is empty.

Release 1.1, run release-3: `make signoff` from a clean checkout of ab96a1c
with an empty build folder built the block in 2 h 12 min and ran the complete
`signoff run --release`, which gave SIGNOFF PASS with nothing open (31 checks
passed; `frozen`, `rebuilt` and `levels` not applicable). Its record check
compared the run with the committed `runs/signoff.csv` of run record-4 and
passed all 22 items. Every own check passed, `check-floorplan` on the same
build after the run. The whole run took 3 h 6 min.

Release 1.2 (issue 17) is under way and not released. Commit d925d84 adds the
flow changes: capture strips beside each SRAM's output pins, clock branches
kept clear of the macros, one definition of the per-corner arrival procedures,
`check-floorplan` in `make signoff`, and the last unload in
`check-scan-shift`. Run dev-5 (run record dev-5) built it through global
routing. Open misses of 1.2: the func ECO stops with GRT-0703 in its rebuffer
chain removal, so dev-5 has no final database, record or release run; and the
clk skew at the tree stage is 0.321 ns at slow, over `check-clock-tree`'s
0.30 ns. The figures below are still release 1.1's.

Open in release 1.1, none of them a miss:

- The locked planned size of 62,000 cells is twice the requirements' estimate
  of about 31,000. The design synthesizes to 63,035 cells, which sign-off's
  size check holds to 1.5 times the lock and passes, so no pending row stands
  for it (specification, Cells by unit).
- Setup in 1.1 is +0.107 ns against +0.247 ns in 1.0. The worst path in
  both is a read of bank 1, whose capture registers sit 319 um (1.0) and
  381 um (1.1) from the bank's pins on average, where the plan wants about
  100 um (run record record-3). After routing, one level-5 net of the `clk`
  tree that runs round the two-port stack delivers its leaf buffers 0.2 ns late,
  so some of bank 1's and the coefficient SRAM's registers clock up to
  0.37 ns after the tree's mean (run records record-4 and release-3). The ECO
  trims the SRAM pins to them, but the tree itself is not mended.
- Stages repeat bit for bit only through placement. From the clock tree on,
  the same inputs at the same thread count gave a slightly different database
  (one instance mirrored differently in the tree stage's legalization), and
  release-3's setup came out +0.107 ns where record-4's was +0.119 ns (run
  record release-3). The cause was not traced.
- The duplicates tool pairs the per-corner arrival procedures of
  `flow/eco.tcl` with those of `flow/cts.tcl`. They were left so as not to
  change the tree stage behind 1.1's figures.
- `check-scan-shift` checks its last load (alternating bits) cell by cell and
  at `scan_out` during the single-clock pulses, but does not unload it.
- Mutants that survive: the lane's clock-gate enable held at 1 (every draw),
  which changes power but no output, the reset of the register file's
  write-strobe register removed (a register always loaded before use), and the
  divider's restart condition held at 0 for its quotient bin alone. That bin
  reaches only the coefficient write address, and only in slots whose write is
  not valid, so it moves the write port's address pins while the port is
  disabled. None of the three can be seen at the ports.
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
the flow through global placement, the early sign-off run on the placed
database and the floorplan check, in about 15 to 20 minutes.

`make signoff` rebuilds everything from a clean checkout: synthesis, floorplan,
scan, power grid, placement, clock tree, routing, the ECO on the routed
database in mode func and then in mode shift, fill and GDS (`make gds`), and
the hand-off views (`make views`). It then runs the complete
`signoff run --release` with the own checks beside it, and writes the
performance report from the sign-off run's bench logs. The release run's record
check compares the main figures with the committed `runs/signoff.csv`. After a
change that moves them, `make record` (a `signoff run --record --only ...` on
the built database) writes the file anew, and it is committed with the reason
before the release run. Each stage restarts only when the content of its
inputs or settings changed. The thread count is pinned (8, and 12 for detailed
routing). A rebuild repeats placement exactly, and the later stages to within
a few picoseconds (Status). `make port-slack` gives the port paths'
worst slack by pin group on a placed database, and `make worst-path` the worst
paths of the final database with their clock paths expanded. The own checks
are:

| target | what it checks |
|---|---|
| `check-floorplan` | utilization, outline, aspect, macro channels, pin groups (edge, layer, order, one track apart, `clk` beside `axi_aclk`) and scan chains (balance, one clock crossing, scan wire) at placement |
| `check-reset-x` | four-state simulation (Icarus) of the synthesized netlist: no control output unknown after reset |
| `check-scan-shift` | patterns loaded and unloaded through every chain of the final netlist, with every cell and scan output held to the scan chain description of `make views`, then each clock port pulsed alone to check every cell's clock field |
| `check-clock-tree` | tree arrivals and skew, the two trees within 0.10 ns of each other, and each SRAM clock pin within 0.10 ns of its registers, at both corners |
| `check-fanout` | loads of every register on the routed database, at most 24 |
| `clone-report` | each clone group's copies, loads and slack against a build with one copy per group |
| `check-views` | the hand-off LEF and both Liberty models loaded with the kit in OpenROAD, the LEF's size and pins against the final database, and each model's port arcs within 5 ps of the block's own timing at that corner |
| `perf-report` | frame time of every bench frame against T(N) and of the workload frame against 14,800 cycles, one result latency of at most 12 cycles over all runs on RTL and the final netlist, and the workload frame's power; writes `build/perf_report.rst` |

Each is seen to fail on a deliberate fault (`tests/faults/`, run by sign-off's
faults check), except `perf-report`, which reads the sign-off run's own logs
and was seen to fail on damaged copies of them. The flow's own check that no
signal net is left without wires was seen to find the four open nets of
release-2's first shift ECO. `model/generate_cases.py` writes the bench cases
in `tests/cases/`, and `make picture` draws the routed layout.

Tools the project needs: `signoff` (the project's sign-off command), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy, and the IHP SG13G2 kit with its SRAMs. `.ci/run` installs what is
missing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `geneva_evm` |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated bench cases; `tests/faults/` deliberate faults for the own checks |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `checks/` | own checks (reset, scan shift, clock tree, fanout, clone report, views, performance report) |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and layout pictures |

# Geneva-EVM

Geneva-EVM is the OFDM demodulation and EVM engine of a vector signal
analyzer's measurement ASIC. It takes a 20 MHz legacy OFDM frame (64-point
FFT, 52 used subcarriers, BPSK to 64-QAM) from the acquisition block, keeps
it in a four-bank frame buffer, equalizes it twice with a training and then a
frame-averaged channel estimate, tracks common phase and timing slope from the
pilots, and hands one equalized symbol and error vector per used bin to the
statistics block. It is hardened flat as `geneva_evm` on IHP SG13G2 at
115 MHz, with seven kit SRAMs, and is not signed off yet: the complete
sign-off run on the release database passes every check, and one own check
still misses (see Status).

![Routed layout, run release-1](runs/routed_c9a539d.png)

The picture is the routed design of run release-1 (flow of c9a539d, Metal2 to
TopMetal1): the four frame-buffer banks along the north and south edges, the
coefficient and sums SRAMs stacked at the east end of the central band, the
logic west of and between them, and the power grid over all of it.

## Targets

Figures are from run release-1 (runs/release-1.rst): `make signoff` in a
clean checkout, with the RTL frozen at 9f6fe64 and the flow files of commit
c9a539d and every later commit, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 8.696 ns at the slow corner with 5% OCV | +0.310 ns worst slack over every mode and corner (sign-off), equal to the flow's final report | release-1 |
| hold | no negative slack at any corner | +0.075 ns worst slack over every mode and corner (sign-off) | release-1 |
| frame time, N = 64 | at most 14,800 cycles | 14,528 cycles | bench `workload` |
| result latency | one fixed value, at most 12 cycles | 10 cycles in every result of every run | bench |
| function | bit-exact with the reference model | 12 of 12 bench runs pass, on RTL and on both netlists | sign-off bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95%, 3 survivors (listed below) | sign-off mutants, release-1 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | sign-off coverage, release-1 |
| starting utilization | 56% | 56.0% | floorplan check |
| outline | near 1.5:1, fixed at RTL freeze, die at most 3,520,000 um2 | core 2,272.32 x 1,512.00 um (1.503), die 2,292.48 x 1,534.68 um (3,518,223 um2, sign-off) | floorplan check, release-1 |
| cells | at most 1.5 times the locked planned size of 62,000, which replaces the requirements' estimate of 31,000 (specification, Cells by unit) | 63,035 standard cells synthesized, 74,185 placed with scan, tree, repair and diodes | sign-off size check, release-1 |
| static IR drop | 3% per rail, 2% of it for the block | 0.67% (8.0 mV) at 73.5 mW on the workload frame | release-1 |
| datapath fanout after routing | at most 24 loads | 24 at most, all 8,137 registers | `make check-fanout`, release-1 |
| clone report | fanout and slack before and after | 54 groups, every copy within 24 loads (runs/clone-1.rst) | `make clone-report`, release-1 |
| DRC, LVS, antennas | clean | no DRC violation (SRAM insides are the kit's), LVS clean, no antenna violation | release-1 |
| SRAM clock pins against their registers | within 0.10 ns (own check) | bank 3 0.220 ns late at slow after routing; all within 0.085 ns at the tree | `make check-clock-tree`, release-1 |

## Status

Closed: the specification, interface, integration notes and review table; the
bit-exact reference model and its cases; the whole RTL at full size, frozen at
9f6fe64 with the outline fixed to it; the self-checking testbench with all
twelve runs passing; mutants and coverage; constraints for both modes; the
flow from a clean checkout to GDS and the hand-off views (`make signoff`); a
complete sign-off run on that GDS; the own checks; CI.

Open:

- The own clock-tree check misses on the final database: the clock pin of
  frame-buffer bank 3 arrives 0.220 ns after its capture registers at the slow
  corner (limit 0.10 ns). Sign-off's clock, setup and hold checks pass with it.
  `signoff/pending` lists it with its cause and fix.
- After routing the `axi_aclk` tree arrives 0.43 ns later than the `clk` tree
  at the slow corner, although the two were balanced within 0.1 ns at the tree
  stage with placement estimates. Timing between the clocks passes, but the
  skew uses up margin that the chip level's 100 ps port skew also needs.
- Mutants that survive: the lane's clock-gate enable held at 1 (every draw),
  which changes power but no output, the reset of the register file's
  write-strobe register removed, a register always loaded before use, and the
  divider's restart condition held at 0 for its quotient bin alone. That bin
  reaches only the coefficient write address, and only in slots whose write is
  not valid, so it moves the write port's address pins while the port is
  disabled. None of the three can be seen at the ports. Bit 16 of the lane's
  I error difference held at 1 is caught by case `pilot_upset` in bench run
  `fade`, and bit 31 of the equalized Q sum held at 1 in the rounding shifter
  by case `low_level` in the same run.
- Any RTL change after the freeze needs a reason from a report, a review or a
  failing test, recorded with the change.

The block is one flat level, so the timing that `signoff` reports is the flat
timing of the block.

## Build and test

The test command is:

    make ci

It runs `signoff run signoff/geneva_evm.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, the early sign-off run on the placed
database and the floorplan check, in about 15 to 20 minutes.

`make signoff` rebuilds everything from a clean checkout: synthesis, floorplan,
scan, power grid, placement, clock tree, routing, the ECO on the routed
database in mode func and then in mode shift, fill and GDS (`make gds`), and
the hand-off views (`make views`). It then records the main figures in
`runs/signoff.csv` with a short `signoff run --record --only ...`, runs the
complete `signoff run --release` with the own checks beside it, and writes the
performance report from the sign-off run's bench logs. Each stage restarts only
when the content of its inputs or settings changed. The thread count is pinned
(8, and 12 for detailed routing), so a run repeats exactly. The own checks are:

| target | what it checks |
|---|---|
| `check-floorplan` | utilization, outline, aspect, macro channels and scan chains at placement |
| `check-reset-x` | four-state simulation (Icarus) of the synthesized netlist: no control output unknown after reset |
| `check-scan-shift` | a pattern shifted through all eight chains of the final netlist |
| `check-clock-tree` | tree arrivals and skew, the two trees within 0.10 ns of each other, and each SRAM clock pin within 0.10 ns of its registers, at both corners |
| `check-fanout` | loads of every register on the routed database, at most 24 |
| `clone-report` | each clone group's copies, loads and slack against a build with one copy per group |
| `check-views` | the hand-off LEF and both Liberty models loaded with the kit in OpenROAD, the LEF's size and pins against the final database, and each model's port arcs within 5 ps of the block's own timing at that corner |
| `perf-report` | frame time of every bench frame against T(N) and of the workload frame against 14,800 cycles, one result latency of at most 12 cycles over all runs on RTL and the final netlist, and the workload frame's power; writes `build/perf_report.rst` |

Each is seen to fail on a deliberate fault (`tests/faults/`, run by sign-off's
faults check), except `perf-report`, which reads the sign-off run's own logs
and was seen to fail on damaged copies of them. `model/generate_cases.py` writes the bench cases in
`tests/cases/`, and `make picture` draws the routed layout.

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
| `checks/` | own checks (reset, scan shift, clock tree, fanout, clone report) |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

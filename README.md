# Geneva-EVM

Geneva-EVM is the OFDM demodulation and EVM engine of a vector signal
analyzer's measurement ASIC. It takes a 20 MHz legacy OFDM frame (64-point
FFT, 52 used subcarriers, BPSK to 64-QAM) from the acquisition block, keeps
it in a four-bank frame buffer, equalizes it twice with a training and then a
frame-averaged channel estimate, tracks common phase and timing slope from the
pilots, and hands one equalized symbol and error vector per used bin to the
statistics block. It is hardened flat as `geneva_evm` on IHP SG13G2 at
115 MHz, with seven kit SRAMs, and is not signed off yet.

![Placed layout, run place-2](runs/placed_fda00df.png)

The picture is the placed design of run place-2 (commit fda00df): the four
frame-buffer banks along the north and south edges, the coefficient and sums
SRAMs stacked at the east end of the central band, the logic west of them.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 8.696 ns at the slow corner with 5% OCV | +0.160 ns after placement, ideal clocks (stage target -0.43 ns); not routed yet | place-3, 0c138b6 |
| frame time, N = 64 | at most 14,800 cycles | 14,528 cycles | bench `workload`, 0c138b6 |
| result latency | one fixed value, at most 12 cycles | 10 cycles in every result of every run | bench, 0c138b6 |
| function | bit-exact with the reference model | 12 of 12 bench runs pass | bench, 0c138b6 |
| mutants | 85% of 30, 70% of 20 in control | pass, 2 survivors (listed below) | signoff mutants, 0c138b6 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.9% of branches | signoff coverage, 8c0d453 |
| starting utilization | 56% | 56.2% | place-2, fda00df |
| outline | near 1.5:1 | core 2,216.16 x 1,477.98 um (1.499) | place-2, fda00df |
| cells | 31,000 (estimate) | 59,783 synthesized | place-3, 0c138b6 |
| setup and hold, slow and fast corners | no negative slack | not measured: no routed database | |
| static IR drop | 3% per rail, 2% of it for the block | not measured | |
| datapath fanout after routing | at most 24 loads | not measured | |
| clone report | fanout and slack before and after | not made | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed: the specification, interface and review table; the bit-exact reference
model and its cases; the whole RTL at full size; the self-checking testbench
with all twelve runs passing; mutants; constraints for both modes; the flow
through detailed placement on the designed floorplan, within the placement
timing target; CI.

Open:

- Routing, GDS, the hand-off views and a complete sign-off run. The clock-tree
  stage (`make cts`) exists and was first run on the RTL before place-3;
  routing is being brought up. `signoff/pending` lists every sign-off check
  that cannot run yet.
- The CORDIC's two iterations a stage leave +1.1 ns at placement, under the
  1.5 ns margin aimed for ahead of routing.
- The design is about 1.85 times the planned cell count (specification, Cells
  by unit). The locked planned size of 62,000 cells matches the design; the
  requirements' estimate of 31,000 does not.
- Mutants that survive: the lane's clock-gate enable held at 1 (every draw),
  which changes power but no output, the reset of the register file's
  write-strobe register removed (draw at d73360a), a register always loaded
  before use, and the divider's restart condition held at 0 for its quotient
  bin alone (draw at 9f6fe64). That bin reaches only the coefficient write
  address, and only in slots whose write is not valid, so it moves the write
  port's address pins while the port is disabled. None of the three can be
  seen at the ports. Bit 16 of the lane's I error difference held at 1 (draw
  at 0c138b6) is now caught by case `pilot_upset` in bench run `fade`, whose
  pilot 7 errors leave the 16-bit range in both signs. Bit 31 of the
  equalized Q sum held at 1 in the rounding shifter (draw at 9f6fe64) is
  caught by case `low_level` in the same run, whose exponent of 7 is the only
  one that sets bit 1 of the shift.
- The RTL is frozen at commit 9f6fe64 (specification, RTL freeze), and the
  outline is fixed to it: core 2,272.32 x 1,512.00 um, die 2,292.48 x
  1,532.16 um. Any later RTL change needs a reason from a report, a review or
  a failing test, recorded with the change.

The block is one flat level, so the timing that `signoff` reports is the flat
timing of the block.

## Build and test

The test command is:

    make ci

It runs `signoff run signoff/geneva_evm.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, the early sign-off run on the placed
database and the floorplan check. `make place` builds through detailed
placement, and `make check-reset-x` and `make check-scan-shift` run the own
checks. `model/generate_cases.py` writes the bench cases in `tests/cases/`.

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
| `checks/` | own checks (four-state reset, scan shift) |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

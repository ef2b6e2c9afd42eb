dev-5: release 1.2's flow changes, judged through the tree stage
================================================================

Commit d925d84 (RTL 9f6fe64, outline and pin plan of 1.1). ``make views`` in a
clean clone with an empty build folder, stopped by the func ECO (below). Its
floorplan database equals release-3's bit for bit. Figures are at the slow
corner unless named otherwise.

SRAM read capture
-----------------
``make capture-slack`` on the global placement (estimated wires, ideal
clocks), release-3 against dev-5:

====================  =====================  =====================
read port             distance mean / max    worst read path (ns)
====================  =====================  =====================
coefficients A        209 / 456 -> 25 / 25   +2.297 -> +2.563
sums_hi A             191 / 367 -> 14 / 14   +2.358 -> +2.570
sums_lo A             268 / 711 -> 27 / 27   +2.128 -> +2.562
bank 0 A              54 / 159 -> 20 / 23    +0.961 -> +1.114
bank 1 A              413 / 899 -> 20 / 23   +0.058 -> +1.088
bank 2 A              91 / 993 -> 21 / 26    +0.510 -> +1.121
bank 3 A              38 / 107 -> 21 / 23    +1.133 -> +1.167
====================  =====================  =====================

Distances are in um from an output pin to the register it feeds. The paths
from the capture registers onward: worst +1.605 ns (coefficients, a scan
output path), every bank's at +4.35 ns or more (release-3: +1.373 and +3.31).
``check-floorplan`` passes on dev-5's placement and failed on release-3's
(five read ports over the limits) and on dev-5's with one capture register
moved 300 um away.

Clock tree
----------
Release-3's tree had five buffered clock nets whose sinks lay behind a macro
from their driver (two level-5 clk_regs nets in the sums channel feeding leaves
above and below the coefficient SRAM, two lane_clk nets, one divider_clk
net). On dev-5's tree stage ``clear_branches`` moved 21 sinks to other nets of
their branch, removed 3 drivers left without sinks and added 4 driver copies;
no sink is left behind a macro. ``check-clock-tree`` on dev-5's ``7_cts.odb``:
clk skew 0.321 ns at slow (limit 0.30, a miss) and 0.228 ns at fast; SRAM
clock pins within 0.10 ns, trees 0.003 ns apart at fast. Release-3's tree
stage had estimated 0.176 ns, with the routes round the stack unseen; its
final database had 0.435 ns, and the check fails it (skew and capture
distances). Tree stage setup +0.255 ns (release-3 +0.130); global route after
repair +0.062 ns.

Trials: moving blocked sinks only to nets of the same depth left 0.321 ns at
the tree stage; ranking nets of any depth by 0.2 ns a mm alone gave 0.444 ns,
since that rate misjudged millimetre wires by up to 0.27 ns; each move is now
tried with re-estimated wires. The one-net estimate missed the wire to a new
buffer (0.17 ns early), so driver copies are tried with every wire estimated
again, about 25 s a trial.

Repeat
------
Two tree stages of 1.1's flow from release-3's placement on this machine gave
equal databases after each of ten steps, and equal to release-3's
``7_cts.odb``. record-4's ``7_cts.odb`` differs from it in one instance's
orientation (``u_tracker.u_cordic.stage[101]``, R180 against MX), and the two
stage logs differ only in ``optimize_mirroring``'s count. That command, run
nine times on the saved database before it (1 and 8 threads, OpenMP at 1, 4
and 16, address randomization off, libm's vector paths off, 4 CPUs), mirrored
30,093 instances every time. The difference therefore comes from the machine
and was not reproduced here.

Checks
------
``check-scan-shift`` with its last unload passed on release-3 (854 s) and
failed on release-3's database with one chain's cell skipped (1,017 of 1,017
last unload bits wrong on that chain).

Open
----
- The func ECO stopped (GRT-0703 in ``remove_rebuffer_chains`` after
  ``repair_timing``, 4 buffers in chains), so nothing after routing was built,
  no record was made and no release run was started.
- clk skew at the tree stage is 0.321 ns, over the check's 0.30 ns.

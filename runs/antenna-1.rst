antenna-1: diodes at the SRAM pins, the strict antenna check, and record-8
==========================================================================

A strict antenna run on the GDS of commit 89e7d2a (release 1.3), with the
metal and gates inside the SRAMs counted and a driver or diode counted only
from the metal that joins it, found one net over the technology LEF's limit:
``u_estimator.u_coefficients.u_macro/B_ADDR[6]``, ratio 246 on Metal4 against
200. Sign-off's antenna check (``check_antennas`` on the routed wires) and its
``drc`` check (the kit's deck, which counts a diode from Metal1 up) passed that
GDS. Run antenna-1 builds the flow that puts diodes at the SRAM pins, runs the
strict check on its GDS, and records the figures (record-8).

Build
-----

The main build folder was empty at the start of the session. ``make cts``
built synthesis to the tree stage (09:39 to 10:02) with the flow of 89e7d2a,
whose stages up to the tree equal commit 7b50892's. ``make views`` then built
routing, both ECOs, the GDS and the views (10:06 to 11:10; detailed route and
extraction 19 min) with the flow of 7b50892, apart from ``flow/droute.tcl``,
in which 7b50892 moves the diode distance loop of ``place_macro_diodes`` and
``report_macro_diodes`` into one procedure, ``nearest_diode``, and rewrites
the section's comment. That procedure was run again on this build's tree-stage
database and gave the same 810 pins and the same farthest diode (17.5 um);
whether the whole build repeats byte for byte with 7b50892's own file is left
to the release run. 8 threads, 12 in detailed routing.

The diodes, from the stage logs::

    route, before global route   SRAM diodes: 810 added
    route, after each repair     SRAM diodes: 0 added, 810 pins with one already in reach
    route, func ECO, shift ECO   SRAM diodes: 810 pins, 0 without a diode, farthest diode 17.5 um

810 pins: every SRAM input not tied by its own tie cell, and every cell input
that an SRAM output drives. The repair at global route then added 229 diodes
of its own in its first round (GRT-0015), and detailed routing ended with 0
violations and 0 antenna violations in ``check_antennas``.

Stages (slow corner)::

    Stage global_route, slow: setup WNS +0.014 ns, hold WNS +0.092 ns
    Stage eco_before,   slow: setup WNS +0.506 ns, hold +0.057 ns; fast hold -0.047 ns
    Stage final,        slow: setup WNS +0.359 ns, hold +0.089 ns; fast hold +0.042 ns

The func ECO routed 10,488 nets again (release-6: 10,003), the shift ECO 211.

Strict antenna check
--------------------

``make check-antennas-gds`` on this build's ``9_final.gds`` (8 threads,
11:47 to 12:01)::

    Antenna fault lines: 0
    ANTENNA-GDS PASS: the strict deck ran to its last rule and found no fault

On the generated cases of ``make check-antenna-cases``, the same check fails
on a 250 um Metal1 wire on a 0.13 um2 gate (ratio 307.7 on every layer) and on
the same wire with a diode that only Metal2 joins, and passes on a 50 um wire
and on the long wire with a diode on its own Metal1. The check was not run on
1.3's GDS in this project; the figure above for 1.3 is the strict run's report
on 89e7d2a.

Record
------

``make record`` (``-j 6``, beside the antenna check) passed its ten checks
and wrote ``runs/signoff.csv`` (record-8). Against record-7 (release 1.3)::

    setup            +0.643 ns   (1.3: +0.619)
    hold             +0.042 ns   (1.3: +0.050), fast corner, both modes
    shift setup      +15.734 ns  (1.3: +22.071)
    power            83.68 mW    (1.3: 83.07), clock network 32.97 mW (1.3: 32.36)
    cell area        1,240,469 um2 (1.3: 1,233,816)
    wire length      3.456 m     (1.3: 3.452 m)
    placed cells     76,010

The complete sign-off run with the release bars, DRC and LVS among them, and
the other own checks have not been run on this build. The release run of
7b50892 (release-7) was started at 14:35 in a fresh clone with an empty build
folder and had not ended when this record was written.

sram-clock-1: SRAM clock pins judged and mended on the func ECO's extracted wires
=================================================================================

``make signoff`` from a clean checkout of ada1676 (the flow of 7b50892, with
the diodes at the SRAM pins) gave SIGNOFF PASS and passed
``check-antennas-gds``, but ``check-clock-tree`` failed on the final database
at slow. Run antenna-1's build of the same flow shows the same figures:

::

    Clock clk at slow: 8081 registers, min 2.048 max 2.355 mean 2.208 ns, skew 0.307 ns; ...
    SRAM u_estimator.u_coefficients.u_macro/B_CLK: 2.048 ns, 39 launch registers min 2.183 max 2.227 mean 2.209 ns, off by -0.160 ns
    CLOCK-TREE FAIL: 1 SRAM clock pins more than 0.10 ns from their registers at slow; clk skew 0.307 ns at slow, over 0.30 ns

The register count includes the ten SRAM clock pins, so the early pin also
sets the skew. On antenna-1's databases the pin was +0.019 ns from its
registers on the routed database and -0.162 ns on the func ECO's. That ECO's
SRAM clock trim read the pin at -0.061 ns at slow and -0.003 ns at fast before
its reroute, tried a delay buffer at the start of the pin's chain on
``clknet_3_6_1_clk_regs``, a net that also feeds four register leaves, and took
it out again since the fast corner got worse. The net lost its wire and was
routed again, and on extracted wires the branch came out about 0.08 ns
earlier. Nothing judged the pins after the reroute. The same trim also read
the other pins 0.02 to 0.06 ns earlier than the extracted wires then put them:
it set the sums-low write clock at +0.025 ns, and the final database had it at
+0.081 ns.

Mend
----

Commit f6c11b6 adds the stage ``8_sram_clock`` (``flow/sram_clock.tcl``)
between the func ECO and the shift ECO. Each round reads the database with
its extracted wires and judges every SRAM clock pin at both corners against
the mean of its registers. A pin more than 0.08 ns early gets a
``sg13g2_buf_2`` between its own wire and the pin, just outside the halo; a
pin more than 0.08 ns late loses the delay buffer of its chain that lies
nearest to it. Hold is repaired, the touched nets are routed again, and the
database is extracted for the next round. The first round that finds nothing
to mend hands its database on; after four rounds the flow stops.

Run
---

The stage, the shift ECO and the finish stage of f6c11b6 ran on a copy of
antenna-1's func ECO database and its SPEF, in a scratch build folder (8
threads, 12 in detailed routing; 21:07 to 21:27, round 1 7 min, round 2
1 min, shift ECO 10 min)::

    round 1  coefficient B_CLK   -0.162 ns slow, -0.066 ns fast: delay buffer added at the pin
             sums-low B_CLK      +0.084 ns slow, +0.034 ns fast: sram_clock_5_delay20056 removed
             the other eight     within 0.08 ns
             hold repair: 35 endpoints (-0.044 ns at slow after the func ECO's reroute), 36 buffers
             SRAM diodes: 1 added; 251 nets routed again, detailed route 0 violations, 0 antennas
    round 2  coefficient B_CLK   -0.048 ns slow, -0.017 ns fast
             sums-low B_CLK      -0.022 ns slow, -0.011 ns fast
             the other eight     moved by at most 0.005 ns
             SRAM CLOCKS HELD

    Stage final, slow: setup WNS +0.351 ns, hold +0.092 ns; fast: hold +0.050 ns

``make check-clock-tree`` on that final database::

    Clock clk at slow: 8081 registers, min 2.123 max 2.355 mean 2.208 ns, skew 0.232 ns
    SRAM u_estimator.u_coefficients.u_macro/B_CLK: 2.160 ns, ..., off by -0.048 ns
    CLOCK-TREE PASS at slow: 10 SRAM clock pins within 0.10 ns of their registers, ..., clk skew 0.232 ns (at most 0.30)
    CLOCK-TREE PASS at fast: ..., trees 0.002 ns apart, clk skew 0.165 ns

The stage's judgement was seen to find the early pin of this database and
the late one beside it. Its stop when no round holds was seen to trigger on
the same database with ``make sram-clock ECO_SRAM_ROUNDS=1`` (00:22 to
00:31)::

    SRAM clock round 1: 2 delay buffers added or removed
    FLOW FAILED: SRAM clock pins not held after 1 rounds

Its stop for a pin that is early at one corner and late at the other has not
been seen to trigger on any database.

This build is not a release: its stages before the func ECO come from
antenna-1, whose routing stage used a factoring of ``flow/droute.tcl`` that
7b50892 changed, and no other check ran on it. The release run of f6c11b6
builds every stage from an empty folder (run record release-8).

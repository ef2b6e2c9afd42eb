repeat-3: release 1.1 rebuilt on this session's machine
=========================================================

``make gds`` in a clone of ab96a1c (release 1.1) with an empty build folder,
8 threads (12 in detailed routing), on the machine of runs dev-6 and
release-4. Then ``signoff run signoff/geneva_evm.toml --only power,slack``
on the build, for 1.1's clock power, which no earlier run recorded.

The tree stage's legalization mirrored 30,094 instances, as in record-4,
where release-3 mirrored 30,093. The build then followed record-4, not
release-3: the func ECO rerouted 317 nets (record-4 317, release-3 307), and
sign-off gave setup +0.11935 ns and hold +0.050254 ns, record-4's figures to
the last digit (release-3: +0.107 and +0.050 ns). The stage lines::

    [INFO DPL-0020] Mirrored 30094 instances
    Stage cts, corner slow: setup WNS 0.130 ns TNS 0.00 ns, hold WNS 0.090 ns TNS 0.00 ns
    Stage global_route, corner slow: setup WNS 0.019 ns TNS 0.00 ns, hold WNS 0.124 ns TNS 0.00 ns
    Stage eco_before, corner slow: setup WNS 0.278 ns TNS 0.00 ns, hold WNS 0.052 ns TNS 0.00 ns
    SRAM clock trim: 2 buffers added
    ECO: 317 nets to route again, 369 signal nets without wires
    Stage final, corner slow: setup WNS 0.119 ns TNS 0.00 ns, hold WNS 0.088 ns TNS 0.00 ns
    Stage final, corner fast: setup WNS 2.808 ns TNS 0.00 ns, hold WNS 0.050 ns TNS 0.00 ns

So of three builds of 1.1's flow, the two on other machines than release-3's
(record-4 and this one) mirrored one instance more and came out alike. The
difference follows the machine, as run record dev-5 concluded from nine runs
of ``optimize_mirroring`` on one saved database.

Sign-off's power on the workload frame: 72.972 mW, of it 22.444 mW in the
clock network, 27.553 mW sequential, 10.416 mW combinational and 12.559 mW in
the SRAMs.

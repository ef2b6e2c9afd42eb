release-2: closure from a clean checkout
========================================

``make signoff`` ran in a fresh clone of commit fc990e2 with an empty build
folder and 8 threads (12 in detailed routing): the frozen RTL (9f6fe64) on the
outline fixed at freeze, with the clock-tree, ECO, view and check changes of
this round. The flow reached the views in 1 h 56 min. The sign-off record run
then failed ``routing`` with four open nets, all of them made by the shift
ECO, so the complete sign-off run was stopped before it ended. The fix
(58d7232) changes only ``flow/droute.tcl``, ``flow/finish.tcl`` and the finish
stage's inputs in the Makefile. It was pulled into the same clone and make
resumed at the shift ECO with the routed and func-ECO databases of fc990e2
held (``make -o build/flow/8_route.odb -o build/flow/8_eco.odb signoff``). The
route stage does not call the changed procedure, and the func ECO's router ran
anyway (251 nets), so those two databases are the ones that 58d7232 builds.

.. image:: routed_58d7232.png

Clock trees
-----------

The tree stage estimated the clock trunks with the mean RC of Metal4 and
Metal5 and the router kept them there (98% of 48 mm of trunk wire on Metal4
and Metal5, against 39% in release-1). Each SRAM clock pin got a buffer of its
own beside the macro, whose net to the pin came out at 16 um on average after
routing. The balance chain of ``axi_aclk`` took 13 buffers after the trim, the
first of them a ``sg13g2_buf_2``::

    Mean arrival at slow after legalization: clk 1.886 ns, axi_aclk 1.929 ns
    First balance buffer axi_aclk_balance_1218405 is sg13g2_buf_2, trees 0.014 ns apart

``make check-clock-tree`` read the tree database with placement estimates and
the final database with the corner extraction:

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - release-1, final
     - release-2, tree
     - release-2, routed before the ECO
     - release-2, final
   * - clk mean minus axi_aclk mean, slow
     - -0.434
     - -0.027
     - -0.057
     - -0.057
   * - the same, fast
     - -0.226
     - +0.012
     - -0.045
     - -0.045
   * - SRAM pin against its registers, worst, slow
     - +0.220 (bank 3)
     - +0.049 (bank 1)
     - +0.059 (coefficients B)
     - +0.059 (coefficients B)
   * - the same, fast
     - +0.148 (bank 3)
     - +0.021 (bank 1)
     - +0.025 (coefficients B)
     - +0.024 (coefficients B)
   * - bank 3, slow / fast
     - +0.220 / +0.148
     - +0.025 / +0.003
     - +0.043 / +0.011
     - +0.043 / +0.011
   * - clk register skew, slow
     - 0.259
     - 0.286
     - 0.264
     - 0.266

Routing still makes the ``axi_aclk`` tree 0.03 ns later against ``clk`` than
the tree stage estimates, the same direction as in clock-1, so the final
balance is -0.057 ns at slow against the check's 0.10 ns.

Stages
------

Global routing had no overflow. Setup before the repair at global route read
-0.887 ns, and the detailed router ended with no violation after 40 antenna
violations were mended in one round. The route stage's log was overwritten
later by an accidental restart of that stage, which was stopped before it wrote
a database, so its lines below were copied during the run. With the corner
parasitics the func ECO added 6 buffers for design rules and 61 hold buffers
and rerouted 251 nets. The shift ECO then added two hold buffers for shift
hold at fast (0.049 ns) and, after the fix, rerouted their four nets clean::

    Stage global_route_before_repair, corner slow: setup WNS -0.887 ns TNS -29.37 ns, hold WNS -0.153 ns TNS -0.23 ns
    Stage global_route, corner slow: setup WNS 0.007 ns TNS 0.00 ns, hold WNS 0.113 ns TNS 0.00 ns
    Stage eco_before, corner slow: setup WNS 0.245 ns TNS 0.00 ns, hold WNS -0.108 ns TNS -0.11 ns
    Stage eco_before, corner fast: setup WNS 2.642 ns TNS 0.00 ns, hold WNS -0.052 ns TNS -0.08 ns
    Stage shift_eco_before, corner fast: setup WNS 28.296 ns TNS 0.00 ns, hold WNS 0.049 ns TNS 0.00 ns
    ECO: 0 nets to route again, 4 signal nets without wires
    Stage shift_eco, corner fast: setup WNS 28.296 ns TNS 0.00 ns, hold WNS 0.052 ns TNS 0.00 ns
    Stage final, corner slow: setup WNS 0.247 ns TNS 0.00 ns, hold WNS 0.113 ns TNS 0.00 ns
    Stage final, corner fast: setup WNS 2.644 ns TNS 0.00 ns, hold WNS 0.052 ns TNS 0.00 ns

.. list-table:: Worst slack by mode, sign-off (ns)
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, typical
     - hold, fast
   * - func
     - +0.247
     - +0.113
     - +0.077
     - +0.052
   * - shift
     - +26.194
     - +0.114
     - +0.077
     - +0.052

The flow's own final figures agree with sign-off's to the picosecond in func.
The hold margin of the ECOs is now 0.05 ns from the func figures alone, and
the shift ECO, not a wider func margin, mends shift hold.

The open nets
-------------

The first sign-off record run failed ``routing``::

    fail opens: 4 of 73597 signal nets open: u_sequencer.clone_frame_start_q[5] (_082755_/B on Metal1 ...
      does not reach _093322_/A), track_symbol[0] (...), net18833 (hold18853/X ...), net18834 (hold18854/X ...)

The shift ECO had added ``hold18853`` and ``hold18854``. The resizer drops the
wires of the nets it edits, so the four nets had no wires before the touched
nets were counted. The count came to 0, and the reroute, which skipped the
detailed router when nothing was touched, left them unrouted. The fix runs the
router while any signal net with two or more pins has no wire, stops the ECO
if one is still open after it, and makes the finish stage refuse such a
database. The new count found exactly these four nets on the shift ECO's
database and none on the func ECO's.

Sign-off and own checks
-----------------------

The views were read back by ``make check-views``::

    LEF: 2292480 x 1534680 dbu, 237 pins, against 237 of the block
    Arcs setup  slow: 144, model minus block worst -0.0000 ns (s_axis_tdata[6] rise, model -0.8812); against derated block -0.2102 ns (s_axis_tvalid rise)
    Arcs output slow: 256, model minus block worst -0.0008 ns (res_data[58] rise, model 2.2924); against derated block -0.1787 ns (s_axil_arready rise)
    Arcs output fast: 256, model minus block worst -0.0008 ns (s_axil_rdata[18] rise, model 1.3640); against derated block -0.0732 ns (s_axil_arready rise)
    VIEWS PASS: LEF and both models agree with the final database within 0.005 ns, 530 s

After the fix the record run passed and wrote 20 figures to
``runs/signoff.csv``. The complete run with the release bars then passed every
check against that record, the faults check with all seven faults caught
(``clock_trees_apart`` and ``fast_model_slow_libraries`` among them)::

    PASS  slack        42 of 42 items passed, 265 s
    PASS  clocks       16 of 16 items passed, 444 s
    PASS  routing      6 of 6 items passed, 1145 s
    PASS  ir           2 of 2 items passed, 1223 s
    PASS  mutants      2 of 2 items passed, 1272 s
    PASS  lvs          11 of 11 items passed, 1657 s
    PASS  drc          3 of 3 items passed, 1727 s
    PASS  rtl          6 of 6 items passed, 1926 s
    PASS  faults       7 of 7 items passed, 1050 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS geneva_evm: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed in the same ``make signoff``: four-state reset
(3,867 cycles), scan shift through all eight chains (106 to 1,148 flops),
clock tree on the tree and final databases (above), register fanout (highest
24 of 8,137 registers), the clone report (run record clone-2), the views
(above) and the performance report (run record perf-release-2).

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - release-2
   * - setup, worst over modes and corners (ns)
     - +0.310
     - +0.247
   * - hold, worst over modes and corners (ns)
     - +0.075
     - +0.052
   * - IR drop on VDD
     - 0.67% (8.0 mV)
     - 0.68% (8.2 mV)
   * - power, workload frame (mW)
     - 73.5
     - 73.4
   * - standard-cell area (um2)
     - 1,194,335
     - 1,187,599
   * - wire length (um)
     - 3,397,660
     - 3,387,445
   * - DRC, LVS, antennas, opens
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - own checks
     - clock tree missed on the final database
     - all pass

Setup lost 0.06 ns against release-1. The worst path of release-2 is a
frame-buffer SRAM read into the capture registers (bank 1's ``A_DOUT[44]`` to
``capture[172]``). The two runs' worst paths were not compared, so the cause
of the difference is not known. Hold ends at the ECO's 0.05 ns margin at fast
in both modes.

Not checked in this run: the route stage's full log (overwritten as told
above), and the shift ECO's repair beyond the two buffers it needed. The
thread count was 8 (12 in detailed routing), with other jobs on the machine at
times, which changes run time and not results.

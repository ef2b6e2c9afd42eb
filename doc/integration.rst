Geneva-EVM integration notes
============================

``geneva_evm`` is a flat hard macro of 2,292.48 x 1,534.68 um with seven SRAMs
inside. It takes samples from the acquisition block on its west edge, hands
results to the statistics block on its east edge, and has the register port,
clocks, resets and scan on its south edge. Its ports and registers are in the
interface document, and its function and timing plan in the specification.

These notes describe release 1.4 (commit f6c11b6), whose pins are 1.1's and
whose scan chains, like 1.1's, differ from 1.0. Figures marked release-8 come
from the final database of run release-8, the release run of 1.4; figures
marked release-4 from run release-4, the release run of 1.2 (commit cb703fd),
and release-3 from the release run of 1.1 (commit ab96a1c), where 1.4 did not
measure them again; and figures marked release-2
from the 1.0 release (RTL 9f6fe64, flow of fc990e2 and 58d7232).

Release 1.3's layout breaks the antenna limit on one net inside the block, at
the coefficient SRAM's ``B_ADDR[6]`` (ratio 246 on Metal4 against 200, with the
SRAM's own metal counted), and 1.4 replaces it: 1.4 has a diode beside every
SRAM input and every cell input that an SRAM drives, and its GDS passes the
antenna rules with the SRAMs' own metal and gates counted
(``check-antennas-gds``). 1.4's pins and outline are 1.3's.

Pins
----

Every signal pin has a fixed position, set by the floorplan script from the
groups below and checked by ``check-floorplan``, so the positions do not move
between runs. Pins sit on the die edge, 0.72 um deep and as wide as the
layer's minimum width, one routing track apart. ``axi_aclk`` and ``clk`` have
a free track on either side, because the clock tree routes their nets at
double spacing, so they are 0.96 um apart. Coordinates are pin centres from
the die's lower-left corner, as built in release-3 and read back from its
abstract; releases 1.2 to 1.4 keep them.

.. list-table::
   :header-rows: 1

   * - group
     - pins, in order along the edge
     - edge, layer, pitch
     - position (um)
   * - samples
     - ``s_axis_tdata[0]`` to ``[23]``, ``tuser``, ``tvalid``, ``tready``
     - west, Metal3, 0.42 um
     - y 634.62 to 645.54
   * - results
     - ``res_read``, ``res_valid``, ``res_symbol[0]`` to ``[6]``,
       ``res_bin[0]`` to ``[5]``, ``res_data[0]`` to ``[63]``
     - east, Metal3, 0.42 um
     - y 1,083.60 to 1,116.36
   * - register port, interrupt, resets and clocks
     - ``s_axil_``: ``awaddr[0]`` to ``[11]``, ``awvalid``, ``awready``,
       ``wdata[0]`` to ``[31]``, ``wstrb[0]`` to ``[3]``, ``wvalid``,
       ``wready``, ``bresp[0]``, ``[1]``, ``bvalid``, ``bready``,
       ``araddr[0]`` to ``[11]``, ``arvalid``, ``arready``, ``rdata[0]`` to
       ``[31]``, ``rresp[0]``, ``[1]``, ``rvalid``, ``rready``; then ``irq``,
       ``axi_aresetn``, ``axi_aclk``, ``clk``, ``rst_n``
     - south, Metal2, 0.48 um
     - x 617.76 to 672.00 (``axi_aclk`` 670.08, ``clk`` 671.04)
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - south, Metal2, 0.48 um
     - x 588.96 to 597.12

Unread and constant bits of the register port keep their place in their bus.
The supply pins are the TopMetal1 straps (Power, below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - mode func
     - mode shift
     - mean register arrival, release-8, slow / fast
   * - ``clk``
     - 115 MHz (8.696 ns)
     - 25 MHz scan clock
     - 2.208 / 0.983 ns
   * - ``axi_aclk``
     - 57.5 MHz, divided from ``clk`` by the clock controller, rising with
       every other rising edge of ``clk``
     - the same 25 MHz scan clock, in phase with ``clk``
     - 2.176 / 0.981 ns

The two clocks are timed together inside the block as related clocks, and the
block has no synchronizer between them. The Liberty models cannot show the
register-to-register paths between the two domains, so the chip level must
hold the skew between the ``clk`` and ``axi_aclk`` ports within 100 ps, in
both directions and at every corner, in both modes. The block's constraints
add this 100 ps to the setup and hold uncertainty of every path between the
two clocks, in mode shift too, where chain 0 crosses from ``axi_aclk`` to
``clk``. A larger skew needs the block to be timed again with the larger
figure.

The 100 ps assumes that the two trees inside the block also arrive together.
In release-8, ``make check-clock-tree`` on the final database measured the
``axi_aclk`` registers' mean 0.032 ns before the ``clk`` registers' at slow
and 0.002 ns before it at fast, within the check's 0.10 ns (release-4: 0.016
and 0.024 ns). The ``clk`` registers themselves spread over 0.232 ns at slow
and 0.165 ns at fast (at most 0.30 ns at slow by the same check; release-4:
0.247 and 0.169 ns).

Coupling between the ``clk`` and ``axi_aclk`` pins and their nets inside the
block is not analysed, since the block's sign-off does not time crosstalk. In
mode func ``clk`` rises while ``axi_aclk`` falls on every other cycle. The
pins stand 0.96 um apart with a free track between them, and the chip level's
clock routing to them needs the same spacing.

Resets
------

``rst_n`` and ``axi_aresetn`` are active low and go through a two-flop
synchronizer in their own domain, for assertion and release alike. Each must
be held for at least four cycles of its own clock while that clock runs.
Either may be asserted alone, and the specification says what each does
alone. ``rst_n`` is timed with 4.348 ns of input delay against ``clk`` and
``axi_aresetn`` with 8.696 ns against ``axi_aclk``.

A reset's assertion is timed like a clock path: the synchronizer launches it at
a clock edge, and the flops that it clears change through their reset-to-Q
arcs into the other domain, the ports and the SRAM pins. The block's
constraints enable preset and clear arcs for that (in OpenSTA,
``sta::set_preset_clr_arcs_enabled 1``). The hand-off SDC files, written by
OpenSTA's ``write_sdc``, carry the setting as the Tcl variable assignment
``set sta_preset_clear_arcs_enabled 1``, which OpenSTA reads back as the
setting and another timer reads as a variable of no meaning to it: a chip-level
timer that reads the block's netlist and SPEF flat must enable preset and clear
arcs in its own way. The files also carry the false paths from each reset into
the registers that the same reset clears (specification, Clocks, resets and
modes), with every pin named, which makes each about 2.4 MB.

Power
-----

VDD and VSS are 30 vertical TopMetal1 straps each, 4 um wide at a 75.6 um
pitch, with each VSS strap 8 um west of its VDD strap. They run over the
height of the core (y = 11.12 to 1,523.56 um), between x = 28.08 and
2,232.48 um. The chip grid connects to them from TopMetal2, which the block
leaves free. The abstract blocks Metal1 to TopMetal1 from the south edge to
y = 1,523.97 um, so only the north margin is open below TopMetal2.

Of the chip's 3% (36 mV) static IR-drop limit per rail, the block keeps 2%
(24 mV) and the chip grid above TopMetal1 gets 1%. In release-8 sign-off
measured 0.52% (6.3 mV) on VDD and 0.06% on VSS inside the block at 83.7 mW on
the workload frame, of it 33.0 mW in the clock network (release-4: 0.57% and
0.07% at 84.4 mW).

Test
----

In mode shift, ``scan_en`` and ``test_mode`` are 1 and both clock ports carry
the scan clock from one source, at most 100 ps apart. ``test_mode`` also
bypasses the reset synchronizers, so ``rst_n`` and ``axi_aresetn`` must be held
at 1 during shift, or the flops behind them are cleared. In mode func both test
inputs must be 0. Every flop is on one of eight chains, ``scan_in[i]`` to
``scan_out[i]``, and no chain inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0
     - ``axi_aclk``, then ``clk``
     - 106, then 916
   * - 1 to 6
     - ``clk``
     - 1,022 each
   * - 7
     - ``clk``
     - 1,023

A load or unload takes 1,023 shift cycles (40.9 us at 25 MHz), set by chain 7,
and the tester pads the other patterns by one bit. Chain 0 crosses from the
``axi_aclk`` tree to the ``clk`` tree once, between its cells 106 and 107,
without a lockup latch. Shift timing takes the 100 ps port skew on that
crossing, as on every path between the clocks.

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the chains into ``geneva_evm_scan_chains.txt`` beside the
other views. They are traced on the hand-off netlist from each ``scan_in[i]``
through buffers, delay cells and inverters, and each cell's clock is traced
back through the clock tree and clock gates to its port. The file is plain
text with fields separated by spaces. Lines that begin with ``#`` are
comments, which give the settings of mode shift and the fields. Each chain has
one ``chain`` line, followed by one ``cell`` line for each of its cells in
shift order.

.. list-table::
   :header-rows: 1

   * - line
     - field
     - content
   * - ``chain``
     - index
     - chain number ``i``
   * -
     - scan input, scan output
     - ports ``scan_in[i]`` and ``scan_out[i]``
   * -
     - length
     - number of cells
   * -
     - clocks
     - clock ports with the number of cells on each, as ``port:count`` in
       shift order and separated by commas
   * -
     - polarity
     - of ``scan_out``
   * - ``cell``
     - index
     - chain number ``i``
   * -
     - position
     - 1 for the cell after ``scan_in[i]``, counting up towards ``scan_out[i]``
   * -
     - clock
     - ``clk`` or ``axi_aclk``
   * -
     - polarity
     - of Q
   * -
     - name
     - instance name in ``geneva_evm.v``, without the escape (the leading
       backslash and the space after the name)

A polarity of ``+`` means that the value equals the bit applied at
``scan_in[i]``, and ``-`` that it is the inverse. A chain of length N is loaded
in N shifts. The bit applied before the first shift ends in the cell at
position N, which drives ``scan_out[i]``, and after the load the cell at
position p holds the bit applied before shift N - p + 1. An unload therefore
gives the cells from position N down to position 1. A chain whose cells sit
on both clock ports shifts as one chain, because both ports carry the same
scan clock in mode shift.

``flow/scan_chains.py`` stops ``make views`` when a chain forks, breaks or ends at another
chain's output, when a flop has no scan or is on no chain, and when a cell's
scan enable does not come from ``scan_en`` or its clock from ``clk`` or
``axi_aclk``. ``make check-scan-shift`` holds the final database to the file.
It simulates the netlist written from that database with the kit's models and
loads every chain in parallel, once for each bit of the longest chain's
position index, so that any two cells of a chain differ in at least one load.
After each load it compares the Q of every listed cell with the file, and
during each unload it compares every ``scan_out``. A last load of alternating
bits is followed by four pulses of ``axi_aclk`` alone and then four of ``clk``
alone. After each pulse a cell on the pulsed port must take its predecessor's
bit (for position 1 the one at ``scan_in[i]``) and every other cell must keep
its own, so a wrong clock field fails even where the clock tracing agrees
with it.

The BIST inputs of all seven SRAMs are tied inactive inside the block, in the
SRAM wrappers, and each is driven by its own tie-low cell in the final
netlist. The memories have no test access from outside the block, and scan
does not test them.

Views
-----

``make views`` writes the hand-off set from the final database into
``build/flow/views``. The slow corner is 1.08 V and 125 C, and the fast corner
1.32 V and -40 C (the SRAM models -55 C).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - how it is made
   * - layout
     - ``geneva_evm.gds``
     - none
     - streamed by KLayout from the final DEF, with the kit's cell and SRAM
       layouts merged in
   * - abstract
     - ``geneva_evm.lef``
     - none
     - ``write_abstract_lef`` with occupied layers blocked, signal pins on
       Metal2 and Metal3, supply pins on TopMetal1
   * - timing models
     - ``geneva_evm_slow.lib``, ``geneva_evm_fast.lib``
     - slow, fast
     - ``write_timing_model`` with the func constraints and that corner's
       SPEF, in a session that loads only that corner
   * - netlist
     - ``geneva_evm.v``
     - none
     - final netlist with scan, tree, repair and tie cells
   * - parasitics
     - ``geneva_evm_slow.spef``, ``geneva_evm_fast.spef``
     - slow, fast
     - OpenRCX extraction of the final database, wire capacitance scaled by
       1.12 at slow and 0.88 at fast as sign-off times the block
   * - constraints
     - ``geneva_evm_func.sdc``, ``geneva_evm_shift.sdc``
     - none
     - the block's constraints of modes func and shift

Each timing model is written in its own session because a session with both
corners loaded gave the fast model the slow clock-to-output delays. The models
start at the clock ports with no source latency, and leave out the ports'
driving cells (no ``set_driving_cell``), whose delay the chip level adds with
its own drivers.

The models carry no on-chip variation, because ``write_timing_model`` leaves
the block's derates out. Against the block's own derated timing, the slow
model's setup, hold and clock-to-output arcs are short by up to 0.23 ns and
the fast model's by up to 0.10 ns (release-4). The chip level must derate the
models' arcs as it derates its own cells, or keep that margin. The models must
also be timed with propagated clocks, since with ideal clocks the chip's timer
takes the block's clock insertion off the clock-to-output arcs (on the
AXI4-Lite outputs the ``axi_aclk`` insertion, 2.22 ns at slow in
release-4). ``make check-views`` reads every view back with the
kit in OpenROAD and holds each model's port arcs within 5 ps of the block's own
timing of the same ports on the final database.

Rebuilds
--------

A rebuild of a release commit on one machine gives the same databases: run
release-8 built 1.4 from an empty folder, and every stage's output equals that
of the earlier builds of the same stage inputs byte for byte (SPEF apart from
its date line; run record release-8). On other machines 1.1's flow differed at the
clock tree stage, whose legalization mirrored one instance more or less
(release-3 against record-4 and repeat-3); setup then moved by 0.012 ns and
hold stayed at +0.050 ns, within the record check's bounds. The flows since
1.2 have not been built on another machine, so a chip team that rebuilds the
block should compare its figures with the committed record (``make signoff``
does) rather than expect equal files.

Geneva-EVM integration notes
============================

These notes are for the chip level that places ``geneva_evm``. The block is a
flat hard macro with seven SRAMs inside. Its ports and registers are in the
interface document, and its function and timing plan in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - mode func
     - mode shift
   * - ``clk``
     - 115 MHz (8.696 ns)
     - 25 MHz scan clock
   * - ``axi_aclk``
     - 57.5 MHz, divided from ``clk`` by the clock controller, rising with
       every other rising edge of ``clk``
     - the same 25 MHz scan clock, in phase with ``clk``

The two clocks are timed together inside the block as related clocks, and the
block has no synchronizer between them. The block's Liberty model cannot show
the register-to-register paths between the two domains, so the chip level must
hold the skew between the ``clk`` and ``axi_aclk`` ports within 100 ps, in
both directions and at every corner. The block's constraints add this 100 ps
to the setup and hold uncertainty of every path between the two clocks. A
larger skew needs the block to be timed again with the larger figure.

Resets
------

``rst_n`` and ``axi_aresetn`` are active low and are synchronized inside the
block on both edges, so each must last at least four cycles of its own clock
while that clock runs. Either may be asserted alone. The specification says
what each does alone.

Power
-----

The supply pins are the vertical TopMetal1 straps of VDD and VSS. TopMetal2 is
free for the chip level. The block's share of the static IR-drop limit is
given in the specification's Sizes and margins.

Test
----

In mode shift, ``scan_en`` and ``test_mode`` are 1 and both clock ports carry
the scan clock. There are eight chains, ``scan_in[i]`` to ``scan_out[i]``.
Chain 7 is clocked by ``axi_aclk`` and chains 0 to 6 by ``clk``. In mode func
both test inputs must be 0.

Views
-----

``make views`` writes the hand-off set from the final database into
``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``geneva_evm.gds``
     - layout with the kit's cell and SRAM layouts merged in
   * - ``geneva_evm.lef``
     - abstract, signal pins on Metal2 and Metal3, every occupied layer blocked
   * - ``geneva_evm_slow.lib``, ``geneva_evm_fast.lib``
     - timing models at the slow and fast corners
   * - ``geneva_evm.v``
     - final netlist with scan, tree and repair cells
   * - ``geneva_evm.spef``
     - parasitics of the nominal extraction
   * - ``geneva_evm.sdc``
     - the block's constraints as the models were written from

Each timing model is written in an OpenROAD session that loads only its own
corner, because a session with both corners gave the fast model the slow
clock-to-output delays. The models start at the clock ports with no source
latency, and leave out the ports' driving cells, whose delay the chip level
adds with its own drivers. The slow model is timed with 12% more wire
capacitance than the nominal SPEF and the fast model with 12% less, as the
block was signed off, so a chip-level run that reads the SPEF should scale it
the same way.

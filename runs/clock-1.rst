clock-1: the two trees and bank 3's SRAM pin on release-1
=========================================================

This run read the release-1 databases again (commit c9a539d, RTL 9f6fe64) and
timed every clock pin three ways at the slow corner: the tree stage's
placement estimates on ``7_cts.odb``, global routing on the same database, and
the extracted corner parasitics of ``9_final.odb``. Nothing was rebuilt. The
scripts were scratch Tcl around ``sta::vertex_worst_arrival_path_rf``, and the
routed clock wire by layer came from the final DEF.

Balance
-------

The clk tree arrived 0.51 ns earlier after routing than the tree stage had
estimated, and the axi_aclk tree only 0.10 ns earlier. Most of the difference
lies in the clock port's own net. It runs 1,340 um from the south edge to the
two root buffers, and the estimate gave it 0.561 ns where extraction gave
0.274 ns. Each of the nine trunk levels below it lost another 0.01 to
0.04 ns. The axi_aclk tree starts with the 19 balance buffers beside its port,
whose stages read the same both ways (0.100 to 0.105 ns each)::

    stage (clk, to a bank 0 register)      estimate   extracted
    clk port to clkbuf_regs_0_clk/A         +0.561     +0.274
    clkbuf_regs_0_clk to clkbuf_0_clk_regs  +0.328     +0.232
    each of 9 trunk levels                  +0.14..0.16  +0.125..0.145
    register clock pin                       2.373      1.881

The estimate used the platform's clock-wire RC of 2.49 ohm/um for every
non-leaf clock net. The router put the long clock nets mostly on Metal4 and
Metal5 (the port net 50% and 39%), whose layer resistance is 0.63 and
0.68 ohm/um. Over all trunk nets it gave 17% Metal2, 43% Metal3, 28% Metal4
and 11% Metal5.

.. list-table:: Mean register arrival at slow (ns)
   :header-rows: 1

   * - parasitics
     - clk
     - axi_aclk
     - clk minus axi_aclk
   * - placement estimate, platform clock RC
     - 2.450
     - 2.475
     - -0.025
   * - global route, platform clock RC
     - 2.284
     - 2.531
     - -0.247
   * - placement estimate, Metal4 and Metal5 RC
     - 1.913
     - 2.313
     - -0.400
   * - global route, clock trunks on Metal4 and Metal5
     - 2.004
     - 2.372
     - -0.368
   * - extracted, final database
     - 1.940
     - 2.374
     - -0.434

Global routing alone does not cure the estimate, because the router's RC for
non-leaf clock nets is the same clock-wire RC. With the mean RC of Metal4 and
Metal5 the placement estimate came within 0.03 ns (clk) and 0.06 ns
(axi_aclk) of extraction, and the balance within 0.034 ns. A trial global
route with ``set_routing_layers -clock Metal4-Metal5`` put every trunk guide
on those two layers and left the leaves on Metal2 and Metal3.

Fix (commit 1e47261): the flow estimates clock nets with the mean RC of
Metal4 and Metal5 at each corner and routes the trunks on those layers, so the
tree stage balances the trees it will get.

Bank 3's SRAM pin
-----------------

The tree stage had put bank 3's clock pin on ``clknet_leaf_134_clk_regs``,
the best of its candidates at +0.085 ns. That leaf buffer stands about 600 um
from the macro, and the leaf also clocks two estimator registers, so the pin
hung on 1,138 um of routed leaf wire (Metal3 346 um, Metal4 433 um, Metal5
351 um). The leaf stage read +0.208 ns and the pin +0.231 ns in the estimate,
against +0.247 ns and +0.300 ns extracted, with the leaf estimated at the
signal RC. The capture registers sit on nearby leaves and arrived as
estimated. Every candidate leaf arrived late (all ten pins were between
+0.001 and +0.188 ns on their first leaf), because a leaf's wire to a macro
pin is longer than its wires to the registers it was built for.

Fix (commit 1e47261): each SRAM clock pin gets a buffer of its own just
outside the macro's halo, fed from a net one level above the leaves. The pin's
own wire is then a few micrometres, and the feeder's wire is a trunk wire that
the stage now estimates correctly. On release-1's placed database the new
stage put all ten pins within 0.05 ns of their registers after two rounds
(bank 2 moved from +0.108 to -0.002 ns, bank 3 at +0.026 ns).

Not checked here: the routed result of the fix, which comes from the next
full run.

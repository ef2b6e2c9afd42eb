route-2: the pipelined RTL to global route
==========================================

The flow ran again from synthesis on RTL 2fcfabd, with the divider, sums,
lane and tracker adders of place-3. Placement gave the same +0.160 ns as
place-3. The tree took 17 buffers at the axi_aclk root to meet the core tree,
and all ten SRAM clock pins settled within 0.047 ns of their registers in three
rounds. Repair after the tree met setup and hold at both corners with 416 hold
buffers, most on SRAM write data and addresses::

    Stage cts, corner slow: setup WNS 0.057 ns TNS 0.00 ns, hold WNS 0.029 ns TNS 0.00 ns
    Stage cts, corner fast: setup WNS 2.177 ns TNS 0.00 ns, hold WNS 0.036 ns TNS 0.00 ns
    CLOCK-TREE PASS at slow: 10 SRAM clock pins within 0.10 ns of their registers

Global routing found no overflow (Metal2 48.5%, Metal3 45.7%, Metal4 16.6%,
Metal5 13.0%). With its parasitics one sums-address net read -3.05 ns, which
repair_design and repair_timing mended in a few minutes (+0.006 ns). Antenna
repair then took 181 violations to none in six rounds, and the diodes and the
nets rerouted around them cost the FFT twiddle selects 0.3 ns::

    Stage global_route, corner slow: setup WNS -0.301 ns TNS -4.71 ns, hold WNS 0.035 ns
    -0.301 u_fft.clone_fft_select_q[60] to u_fft.clone_fft_twiddle64_q[27]
    FLOW FAILED: setup WNS -0.3012647994121147 ns at global route, below -0.3 ns

The path is 33 cells deep, and a placement buffer (sg13g2_buf_1) drives
0.095 pF on it. The route stage now repairs setup once more after the antenna
repair, followed by an incremental global route.

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless noted
     - after the tree
     - global route, before repair
     - global route, after repair and antennas
   * - setup WNS (ns)
     - +0.057
     - -3.054
     - -0.301
   * - setup TNS (ns)
     - 0.00
     - -11.00
     - -4.71
   * - hold WNS, fast corner (ns)
     - +0.036
     - -0.196
     - -0.038
   * - overflow
     - not run
     - 0
     - 0
   * - cells, cell area (um2), utilization
     - 70,094, 1,088,860, 60.4%
     - as after the tree
     - not measured

Detailed routing was not run.

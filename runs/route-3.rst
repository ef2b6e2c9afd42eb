route-3: the first routed database and its sign-off run
========================================================

The flow of commit 6377609 took the RTL of 2fcfabd through detailed routing,
fill and GDS. After the antenna diodes the route stage repaired setup once
more, which took the global-route figures to within the gate, and detailed
routing ended clean after 64 iterations at most (88 minutes on 8 threads)::

    Stage global_route, corner slow: setup WNS 0.025 ns TNS 0.00 ns, hold WNS 0.035 ns TNS 0.00 ns
    Stage global_route, corner fast: setup WNS 2.391 ns TNS 0.00 ns, hold WNS -0.038 ns TNS -0.04 ns
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Stage final, corner slow: setup WNS 0.082 ns TNS 0.00 ns, hold WNS -0.083 ns TNS -0.24 ns

A complete ``signoff run`` on a copy of that database (``-D flow=build/snap0``)
then disagreed with the flow on setup. Sign-off times the slow corner with 12%
more wire capacitance than the nominal extraction and the fast corner with 12%
less, and the flow had timed both at nominal::

    setup/func/slow_1p08V_125C: -0.35575 ns, u_estimator.c_address[6] to u_estimator.sums_write_high_data[31]
    hold/func/fast_1p32V_m40C: -0.19077 ns, scan_in[7] to u_regs.data_held/SCD
    capacitance/func/slow_1p08V_125C: 27 pins over; coef_word[21]/Q 347.4 fF (at most 300),
        u_estimator.u_sums.u_sums_hi.u_macro/A_DOUT[31] 109.5 fF (at most 64)
    slew/func/slow_1p08V_125C: u_frame_buffer.g_bank[0].u_sram.u_macro/A_DIN[23] 0.7151 ns (at most 0.5952)
    slew/func/typ_1p20V_25C (clocks): 166.28 ps (at most 150), coef_word[22]/CLK

The setup path runs through two ``sg13g2_buf_1`` placement buffers that drive
0.25 and 0.28 pF of routed wire with 1.6 ns of slew. The clock-pin slew is on a
register that the tree builder left on a trunk net with five tree buffers.
Placement, grid, antennas, routing, macros, parasitics, corners, crossings
(with the reset pins listed), equivalence, LVS, coverage and the bench passed.

Fixes, all in the flow of the RTL-freeze commit:

- estimates and extracted files carry the corner's wire capacitance (1.12 and
  0.88), so every repair sees what sign-off will see
- the ECO stage repairs design rules, setup and hold on the extracted
  parasitics before rerouting the touched nets
- repair adds no ``sg13g2_buf_1``, and design rules are repaired with 20% margins
- registers on clock trunk nets get a leaf buffer of their own (21 on this tree)
- the flow leaves the setup of ``scan_en`` and ``test_mode`` to the shift mode

A trial of the new ECO on this database cleared the setup miss with 67
buffers and one resize and inserted 88 hold buffers, and rerouted 522 nets
clean. Its own report then showed ``scan_en`` paths at -0.761 ns against the
8.7 ns clock, which sign-off holds at 0 in the functional mode, and SRAM data
pins at up to 0.91 ns of slew behind hold delay cells and ``sg13g2_buf_1``
buffers. Both causes are removed in the flow above. The ECO trial was not
judged by sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, nominal parasitics
     - sign-off
   * - setup WNS, slow (ns)
     - +0.082
     - -0.356
   * - hold WNS, fast (ns)
     - -0.148
     - -0.191
   * - router violations, antennas
     - 0, 0
     - 0, 0
   * - design area (um2), utilization
     - 1,981,863, 61%
     - not a sign-off figure

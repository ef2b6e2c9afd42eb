Geneva-EVM design review
========================

The plan was reviewed twice before design work by readers who had no part in
it, with only the requirements and the plan in hand. Each finding below was
shown with a concrete failing case. The fix is in the specification, and the
last column names the bench run or flow run that covers it. Bench runs are the
``+test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The tracker's pilot read in the free slot after a lane read reloads the
       bank's capture register before the second bin of the word is taken, so
       bin k + 32 is processed with pilot data (four results a symbol, both passes).
     - high
     - E2 registers the whole word and holds the second bin one cycle. The
       tracker takes pilot words from the capture registers through its own mux.
     - bench ``workload`` (64 symbols, every result bit-exact, pilot-paired words
       included)
   * - R2
     - Short frames start pass one before the training coefficients exist
       (N = 4: FFT done near cycle 555, training divide near 1,290).
     - high
     - Pass one waits for both the FFT drain and the training divide. The
       frame time is given as a function of N.
     - bench ``short`` (N = 1 and N = 4 bit-exact); gate simulation from random
       SRAM contents
   * - R3
     - Pilot angles straddling plus or minus pi give the fixed least-squares
       weights a phase of 1.52 rad for a true 3.09 and a wrong slope, so every
       decision of those symbols is wrong.
     - high
     - Binary angle units. Each pilot angle is taken relative to the previous
       common phase and wrapped before the weights.
     - bench ``phase_wrap`` (phase through pi with a slope)
   * - R4
     - With equalization before rotation, the pass-one sums estimate the
       training coefficient's correction, not a channel the divider can invert.
     - medium
     - The lane rotates (E3 to E5) and then equalizes (E6 to E8). Pass one
       accumulates the rotated bin times the conjugate decision.
     - model (averaged coefficients against the model's channel); all bench
       runs compare pass-two results and averaged coefficients bit-exact
   * - R5
     - One exponent set from the LTF with the largest mantissa at full scale
       leaves no headroom; at 15 dB SNR an averaged coefficient 6% above the
       training one overflows.
     - medium
     - Exponent with one guard bit, and a saturation rule for mantissas.
     - bench ``fade`` (faded bin at about 15 dB SNR)
   * - R6
     - A reset of one domain alone creates a command or a status event, for
       example a replayed clear or a done interrupt.
     - high
     - Clear requests are flops of the AXI domain that both resets clear;
       status is sticky in the core domain; command writes during a core reset
       return SLVERR.
     - bench ``core_reset`` and ``axi_reset`` (each reset alone in mid-frame and
       mid-transaction, access in the first cycle after release)
   * - R7
     - A window read in flight when ``rst_n`` falls never completes or returns
       stale data; a reply from before an AXI reset answers the next read.
     - high
     - Window state machine in the AXI domain, SLVERR on the core-reset flag,
       replies carry a tag.
     - bench ``window_reset``
   * - R8
     - Widths wrap at the plan's own limits (pass-one word 65 bits at N = 64,
       LTF sum 34 bits in a 32-bit word, frame error sum wrapping when bins clip).
     - medium
     - Widths fixed in the specification and model, correlation operand
       rounded, LTF sum in the sums memory, saturating frame sums with a
       sticky overflow bit.
     - bench ``full_scale`` (largest N at full scale) and ``saturate`` (overflow)
   * - R9
     - Under back-to-back frames software can never read the per-bin error
       energies, since every window read meets a running frame.
     - medium
     - CTRL.HOLD keeps ``s_axis_tready`` low after a frame until software
       clears STATUS.DONE.
     - bench ``back_to_back``
   * - R10
     - The 14,800-cycle budget fails with two separately rounded quotients per
       bin (37 cycles a bin) and with an iterative CORDIC (about 80 cycles a
       symbol).
     - high
     - Divider of at most 20 cycles a bin, pipelined CORDIC, tracker prologues
       overlapping the phase before each pass.
     - bench ``workload``: FIGURE frame_cycles against 14,800
   * - R11
     - Register file and AXI pins in the south-east corner had one 272 um exit
       for about 325 nets.
     - medium
     - Bank rows flush east; register file and south pins in the south-west
       corner.
     - floorplan and global-route run (no overflow, congestion map)
   * - R12
     - A 50 um channel cannot carry two facing two-port pin rows.
     - medium
     - Channels of at least 80 um per pin edge, 100 um where two face each
       other, with soft blockages.
     - global-route run (no overflow at the channel mouths)
   * - R13
     - Internal port budgets left out the 0.26 ns uncertainty.
     - low
     - 4.94 ns for inputs and results, 4.54 ns for the interrupt.
     - sign-off timing of port paths in mode func
   * - R14
     - Pilot polarity and the SIGNAL symbol were missing from the frame. A
       symbol of polarity -1 puts every pilot near pi, and a SIGNAL symbol in
       the stream is sliced as data.
     - high
     - Pilot references follow the 127-element polarity sequence from p1 for
       data symbol 0. The SIGNAL symbol is in the stream by default and
       skipped (CTRL.SKIP_SIGNAL), or absent when that bit is 0.
     - every bench run (polarity in every frame); bench ``noskip``
   * - R15
     - Skew between the ``clk`` and ``axi_aclk`` ports is neither limited nor
       signed off; 0.3 ns of late ``axi_aclk`` breaks hold on the core-to-AXI
       paths inside the block, which the block's Liberty model hides.
     - medium
     - The integration notes state the largest skew allowed between the two
       ports, and the SDC adds it to the uncertainty between the clocks in both
       directions.
     - sign-off timing in mode func with the inter-clock uncertainty
   * - R16
     - An asynchronously asserted reset of one domain clears its flops between
       edges, so the other domain can latch a mixed setup or a torn status bit.
     - high
     - Both edges of each reset are synchronized to its own clock before any
       flop, so every flop that feeds the other domain or a port changes on a
       clock edge; a reset lasts at least four cycles of its clock.
     - bench ``axi_reset`` and ``core_reset``; sign-off timing of the reset
       paths, the assertion through the cleared flops' reset-to-Q arcs
       included (preset and clear arcs enabled in both modes);
       ``check-reset-slack``
   * - R17
     - Pass one's prologue for N = 1 reads symbol 0's pilots before they are
       written and before the pilot coefficients exist; for N up to 16 it can
       meet a write on bank 0.
     - high
     - The prologue waits for the pilot training coefficients and, for N of 16
       or fewer, for the end of the drain.
     - bench ``short`` (N = 1, 4 and 17; at N = 17 the prologue waits for
       symbol 15 to be stored)
   * - R18
     - A TUSER in mid-frame, or samples without TUSER, had no defined outcome.
     - medium
     - An idle engine discards samples until TUSER. TUSER during the input
       phase abandons the frame, cancels the divide, restarts every counter and
       first-write flag, and sets STATUS.RESTARTED.
     - bench ``gaps_restart``

The reviewers also checked and found sound the SRAM areas and the 56% core,
the bit-reversed pairing of bins k and k + 32 and the frame-buffer map, the
sums read-modify-write distance, the SRAM read budgets, L = 10 within 12,
scan chains on one clock each (changed in release 1.1, below), and the static
IR drop of the SRAMs.

Release 1.1
-----------

Release 1.1 balances the eight scan chains, so chain 0 starts with the 106
``axi_aclk`` flops and crosses once to ``clk``, and it fixes every pin's
position. The change was reviewed in the same way, with the requirements, the
plan and the change in hand.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - Hold at the crossing of chain 0 was timed with both clock ports starting
       together. The chip may deliver the scan clock to the ports 100 ps apart,
       so a crossing repaired to 0 ps of slack with 50 ps of uncertainty misses
       by 50 ps, and every pattern fails.
     - high
     - Mode shift takes the 100 ps port skew on paths between the clocks, as
       mode func does (0.15 ns of hold uncertainty). The flow repairs shift
       hold against it, so no lockup latch is needed.
     - sign-off hold in mode shift at both corners; the crossing path in the
       run record; ``check-scan-shift``
   * - R20
     - The scan chain description gave chains and cells only. A tester that
       holds ``rst_n`` low during shift clears every flop behind the
       synchronizer bypass.
     - medium
     - The description and the integration notes give the inputs held during
       shift (``scan_en``, ``test_mode``, ``rst_n`` and ``axi_aresetn`` at 1)
       and the clock condition.
     - integration notes, test section
   * - R21
     - ``clk`` and ``axi_aclk`` sit on adjacent Metal2 tracks, and in mode func
       ``clk`` rises while ``axi_aclk`` falls on every other cycle. Coupling
       between them is not analysed.
     - low
     - Each clock pin has a free track on either side, which the clock
       tree's double spacing needs anyway, so the pins are 0.96 um apart.
       Sign-off does not time crosstalk, so the coupling stays unmeasured.
     - ``check-floorplan``; coupling open, listed in the integration notes
   * - R22
     - If the pins were placed at the layer pitch on tracks of another pitch,
       some pins would lie off the routing grid.
     - low
     - The floorplan makes tracks at the layers' own pitches, and
       ``check-floorplan`` holds every pin on a track of its layer.
     - ``check-floorplan``
   * - R23
     - The plan still said that no chain mixes clocks.
     - low
     - The specification describes the balanced chains and the crossing.
     - specification, modes

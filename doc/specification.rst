Geneva-EVM specification
========================

Geneva-EVM is the OFDM demodulation and EVM engine of the measurement ASIC. It
takes one 20 MHz legacy OFDM frame from the acquisition block on its west side,
transforms it with a 64-point FFT, keeps the frame in a buffer, measures it in
two passes and hands one result per used bin to the statistics block on its east
side. Software sets it up and reads the per-bin results over AXI4-Lite from the
south. The block is one flat level, ``geneva_evm``, on IHP SG13G2 at 115 MHz,
with seven kit SRAMs.

The reference model (``model/geneva_model.py``) is the bit-exact statement of
every rule in this document. Where the two disagree, the disagreement is a bug
in one of them and is fixed before any other work lands. Ports and registers
are specified in the document Geneva-EVM interface.

Frame
-----

A frame is the long training field (LTF), an optional SIGNAL symbol and N data
symbols, delivered one complex sample per accepted beat.

.. list-table::
   :header-rows: 1

   * - part
     - samples
     - use
   * - LTF guard
     - 32
     - discarded
   * - LTF symbols 1 and 2
     - 2 x 64
     - least-squares channel estimate
   * - SIGNAL
     - 80 when CTRL.SKIP_SIGNAL is 1, else absent
     - discarded
   * - data symbol n, n = 0 to N - 1
     - 16 + 64
     - cyclic prefix discarded, 64 samples transformed and stored

The first LTF guard sample carries TUSER. N (1 to 16 x FRAME_BANKS, 64 with four
banks), the modulation and SKIP_SIGNAL are latched from the register file when
that sample is accepted, and stay fixed for the frame.

Bins are numbered 0 to 63 in FFT order. Bin b carries subcarrier k = b for
b < 32 and k = b - 64 otherwise. The 52 used bins are k = -26 to 26 without 0.
The pilots are k = -21, -7, 7 and 21 (bins 43, 57, 7 and 21), and the other 48
used bins carry data. Bins 0 and 27 to 37 are null and produce no result.

Phases
------

.. list-table::
   :header-rows: 1

   * - phase
     - work
   * - idle
     - ``s_axis_tready`` high while CTRL.ENABLE is set; samples without TUSER are discarded
   * - input
     - samples accepted at up to one a cycle; LTF spectra summed into the sums memory;
       data spectra written to the frame buffer; training divide once the LTF sums are complete
   * - drain
     - ``s_axis_tready`` low; the FFT is flushed until the last symbol is stored
   * - pass one
     - N symbols of 64 bin slots; rotate, equalize with the training coefficients,
       slice, accumulate correlation and decision energy per bin
   * - divide
     - averaged coefficients from the pass-one sums, pilots first
   * - pass two
     - N symbols of 64 bin slots; rotate, equalize with the averaged coefficients,
       slice, error vector, results east, frame sums, per-bin error energy
   * - done
     - STATUS.DONE set; back to idle

Pass one starts when the FFT drain and the training divide have both ended.
Each pass begins with a tracker prologue, which reads the pilot words of symbol
0 before the first bin slot. Pass one's prologue may start once the four pilot
training coefficients are written and no frame-buffer write to bank 0 is
pending (for N of 16 or fewer, after the drain). The sequencer starts it no
earlier than the drain, so that the tracker's clock stays off through input.
Pass two's prologue starts
once the four averaged pilot coefficients are written. Pass two's first bin
slot follows the end of the divide.

The frame time, from the cycle that accepts the first LTF sample to the cycle
of the last ``res_valid``, with one sample a cycle, is::

    T(N) = max(240 + 80 N + D_fft, T_train) + P1 + 64 N + A + T_div + 64 N + L

where 240 is the LTF and SIGNAL (160 without SIGNAL), D_fft the FFT drain,
T_train the end of the training divide, P1 the part of pass one's prologue that
is not hidden, A the lane drain into the sums, T_div the averaged divide and
L the result latency. The measured constants are listed under Sizes and
margins. For N = 64 the target is at most 14,800 cycles.

FFT
---

Input samples are 12-bit two's complement I and Q. The transform is a 64-point
radix-2^2 decimation-in-frequency single-path delay-feedback pipeline of six
butterflies (BF2I, BF2II alternately) with twiddle multipliers after the second
and fourth butterflies. Output bins leave in bit-reversed order, so output
position t (0 to 63) carries bin bitrev6(t).

The transform works on positions p = 0 to 63 of a 64-sample block. It is the
same pair of butterflies and a twiddle applied three times, on groups of
64, 16 and 4 positions. On a group of size M starting at position g:

1. BF2I: for n < M/2, ``a[g+n] = x[g+n] + x[g+n+M/2]`` and
   ``a[g+n+M/2] = x[g+n] - x[g+n+M/2]``.
2. BF2II: in each half h (0, 1) of the group, for n < M/4, with
   ``u = a[g + h M/2 + n]`` and ``v = a[g + h M/2 + n + M/4]``, v is first
   multiplied by -j when h = 1, then the half gets ``u + v`` at n and ``u - v``
   at n + M/4.
3. Twiddle (M = 64 and 16 only): the value at offset r within the group is
   multiplied by ``W_M^e`` with ``e = (r mod M/4) x bitrev2(r div M/4)`` and
   rounded.

After the three rounds, position t holds bin bitrev6(t). Every value is exact
except at the two twiddles and the output.

.. list-table::
   :header-rows: 1

   * - step
     - width of I and Q
   * - input
     - 12
   * - BF2I and BF2II on the 64-group
     - 13, 14
   * - twiddle W64
     - 15
   * - BF2I and BF2II on the 16-groups
     - 16, 17
   * - twiddle W16
     - 18
   * - BF2I and BF2II on the 4-groups
     - 19, 20
   * - output, rhte(v, 4)
     - 16

A twiddle is ``W_N^e = exp(-j 2 pi e / N)`` with coefficients
``C = round(16384 cos)`` and ``S = round(-16384 sin)`` (16-bit signed, 16384 is
1.0). The product of a value v and a twiddle is rounded as
``rhte(v_I C - v_Q S, 14)`` and ``rhte(v_I S + v_Q C, 14)``.

rhte(v, s) divides v by 2^s and rounds half to even:
``rhte(v, s) = (v + 2^(s-1) - 1 + ((v >> s) & 1)) >> s`` with an arithmetic
shift. rhte(v, 0) is v.

The output scaling gives 64 x 2048 / 16 = 8192 for a full-scale single tone and
at most 11,585 in either component, so the output never saturates.

Frame buffer
------------

Data symbols are kept in FRAME_BANKS banks of one 512x64 single-port SRAM each.
The FFT pairs bins k and k + 32 (k = bitrev5(p)) at output positions 2p and
2p + 1, so the pair is written as one word.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bank
     - symbol / 16
   * - address
     - {symbol mod 16, k}, k = 0 to 31
   * - word bits 15:0, 31:16
     - bin k, I and Q
   * - word bits 47:32, 63:48
     - bin k + 32, I and Q

Each pass reads word k of a symbol in bin slot 2k and handles bin k in that
slot and bin k + 32 in slot 2k + 1. The odd slots leave the port free for the
tracker, which reads the pilot words (k = 7, 11, 21 and 25) of the next symbol.

Channel estimate and coefficients
---------------------------------

Decision points
~~~~~~~~~~~~~~~

Decisions are odd integers D per axis, scaled to the equalized Q13 grid (8192
is one unit of a unit-power constellation) by the modulation's gain G.

.. list-table::
   :header-rows: 1

   * - MODULATION
     - scheme
     - levels per axis
     - G
   * - 0
     - BPSK
     - I in {-1, 1}, Q is 0
     - 8192
   * - 1
     - QPSK
     - {-1, 1}
     - 5793
   * - 2
     - 16-QAM
     - {-3, -1, 1, 3}
     - 2591
   * - 3
     - 64-QAM
     - {-7, ..., 7}
     - 1264

G is round(8192 / sqrt(E)), E being 1, 2, 10 and 42. Pilots are BPSK with
G = 8192 whatever the data modulation.

The slicer takes each axis of the equalized value z to
``D = clamp(2 floor(z / (2 G)) + 1, -Lmax, Lmax)`` with Lmax the largest level.
BPSK slices I alone and sets D_Q = 0. A pilot's decision is its reference,
p_n P_k, where P(-21, -7, 7, 21) = (1, 1, 1, -1) and p_n is element n + 1 of the
127-element pilot polarity sequence of the legacy OFDM physical layer (IEEE Std
802.11-2020, section 17.3.5.10), so that data symbol 0 takes p_1.

Training estimate
~~~~~~~~~~~~~~~~~

For each used bin the LTF sum is ``R = L_k (Y1 + Y2)`` with L_k the legacy
LTF value (+1 or -1, IEEE Std 802.11-2020, equation 17-8) and Y1, Y2 the two LTF
spectra. R is 17 bits per component and is kept in region 0 of the sums memory.

The frame exponent s comes from the smallest power over the used bins,
``Pmin = min(R_I^2 + R_Q^2)``:
``s = max(0, floor((msb(Pmin) - 1) / 2))``, with msb the index of the highest
set bit, and s = 0 when Pmin is 0. This keeps every training mantissa at most
16384 / sqrt(2), which is one guard bit below 2^14.

Coefficients
~~~~~~~~~~~~

A coefficient is a 16-bit I/Q mantissa m, with the frame exponent s, such that
the equalized value is ``rhte(Y m, s)``. Both the training and the averaged
coefficient of a bin come from one correlation R, an energy weight K and a
shift a::

    P   = R_I^2 + R_Q^2
    m_I = sat(rdiv( K 2^s R_I, 2^a P))
    m_Q = sat(rdiv(-K 2^s R_Q, 2^a P))

rdiv(x, y) is x / y rounded half to even (y > 0), and sat clamps to
-32767 to 32767. A bin with P = 0 gets m = 0.

.. list-table::
   :header-rows: 1

   * - coefficient
     - R
     - K
     - a
   * - training
     - LTF sum
     - 16384
     - 0
   * - averaged
     - pass-one correlation sum
     - E G, E the bin's decision-energy sum and G the bin's gain
     - 2

With a noise-free channel H (in FFT output units per unit of a unit-power
point), R = 2 H for the LTF and the training mantissa is ``8192 2^s / H``. In
pass one the rotated bin is about H G D / 8192, so R is about
H G E / (4 x 8192) and the averaged mantissa is again ``8192 2^s / H``, now
estimated over the whole frame.

The divider handles the used bins in the order 7, 21, 43, 57 (pilots), then the
data bins in increasing bin number. It takes at most 20 cycles a bin. The
estimator's divider takes 16, after a sweep of 14 cycles a bin that finds Pmin
for the training divide.

Tracker
-------

For each symbol of a pass the tracker finds the common phase phi and the slope
sigma from the four pilots, in binary angle units (BAU, 65,536 to a turn),
which wrap modulo 2^16.

1. Each pilot is equalized without rotation, ``Zp = sat16(rhte(Y m, s))``, and
   negated when its reference is -1.
2. A vectoring CORDIC gives its angle a_k.
3. ``r_k = a_k - phi_prev`` is wrapped to a signed 16-bit value. phi_prev is the
   previous symbol's common phase, and 0 before symbol 0 of each pass.
4. ``phi = phi_prev + rhte(r_-21 + r_-7 + r_7 + r_21, 2)``, modulo 2^16.
5. ``S = -21 r_-21 - 7 r_-7 + 7 r_7 + 21 r_21`` and
   ``sigma = rhte(1070 S, 12)``, in 1/256 BAU per subcarrier (1070 is
   round(2^20 / 980), and 980 is the sum of the squared pilot indices).

Taking each pilot relative to the previous phase keeps the fit away from the
wrap at plus or minus pi, so a common phase that passes through pi does not
disturb phi or sigma.

The vectoring CORDIC starts from ``x = 4 Zp_I``, ``y = 4 Zp_Q`` and a = 0. If
x < 0 it negates x and y and sets a = 32768. Then for i = 0 to 13: if y >= 0,
``x, y, a = x + (y >> i), y - (x >> i), a + T_i``, else
``x, y, a = x - (y >> i), y + (x >> i), a - T_i``, with arithmetic shifts and
``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``
(round(65536 atan(2^-i) / 2 pi)). The angle is a modulo 2^16.

The angle applied to bin b of the symbol (subcarrier k) is
``theta = phi + rhte(k sigma, 8)`` modulo 2^16. Its table index is
``i = ((theta + 32) mod 65536) >> 6`` (10 bits), and the table holds
``COS[i] = round(16384 cos(2 pi i / 1024))`` and
``SIN[i] = round(16384 sin(2 pi i / 1024))``.

Bin lane
--------

For each bin of a symbol, with Y from the frame buffer and m the pass's
coefficient:

1. Rotate: ``u_I = sat16(rhte(Y_I COS + Y_Q SIN, 14))``,
   ``u_Q = sat16(rhte(Y_Q COS - Y_I SIN, 14))``.
2. Equalize: ``z_I = sat16(rhte(u_I m_I - u_Q m_Q, s))``,
   ``z_Q = sat16(rhte(u_I m_Q + u_Q m_I, s))``.
3. Decide: D from the slicer for data bins, from the reference for pilots.
4. Error: ``e = sat16(z - G D)`` per axis.

sat16 clamps to -32767 to 32767.

In pass one each used bin adds to its sums word, in region 0 of the sums
memory:

* ``corr_I += rhte(u_I D_I + u_Q D_Q, 2)`` and
  ``corr_Q += rhte(u_Q D_I - u_I D_Q, 2)``, 25 bits each;
* ``energy += D_I^2 + D_Q^2``, 14 bits.

In pass two each used bin produces one result east and adds to three sums:

* the per-bin error energy ``e_I^2 + e_Q^2``, 40 bits, in region 1 of the sums
  memory;
* the frame error energy, same operand, 40 bits, saturating at 2^40 - 1;
* the frame reference energy ``(G D_I)^2 + (G D_Q)^2``, 40 bits, saturating.

STATUS.OVERFLOW is set when an addition would carry either frame sum past
2^40 - 1. A sum that reaches 2^40 - 1 exactly does not set it.

Each frame sum is added in two 20-bit halves on consecutive edges, the high
half one edge after the low half. The register file reads a sum in any cycle
and always gets a value that the sum has held: while a high half is pending it
reads that high half with the low half from before the add, and otherwise the
sum itself, which clears at frame start and goes to 2^40 - 1 at saturation in
one edge.

The first write of each region in a frame replaces the stored word, so no
clearing sweep is needed. A bin recurs every 64 slots, and the
read-modify-write distance of the sums memory is shorter than that. Each half
of the word is written three cycles after it is read, the high half one cycle
after the low half, with the carry out of bit 31 registered between them.

Result latency
~~~~~~~~~~~~~~

``res_read`` is high in the read slot of each used bin of pass two: for the
first bin of a word in the cycle its word is read, for the second one cycle
later. ``res_valid`` follows exactly L = 10 cycles later, with the same bin.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - frame-buffer and coefficient addresses registered, ``res_read``
   * - E1
     - SRAM outputs captured beside their pins
   * - E2
     - bank mux; both bins of the word registered, the second held one cycle
   * - E3 to E5
     - rotation, with the bin of the slot registered at E3 and the final add of
       the complex multiply sharing the cycle up to E5 with the rounding
   * - E6 to E8
     - equalization, three-stage complex multiply and exponent shift
   * - E9
     - slice and error vector
   * - E10
     - output registers, ``res_valid``

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - use
   * - frame buffer, banks 0 to 3
     - 512x64 single-port
     - data spectra, two bins a word
   * - sums, low and high halves
     - two 256x32 two-port, read together except in the read-modify-write
     - region 0: LTF sums, then pass-one sums; region 1: pass-two error energy
   * - coefficients
     - 256x32 two-port
     - region 0: training, region 1: averaged; port A lane, port B divider

Sums word layouts (address = region x 64 + bin):

.. list-table::
   :header-rows: 1

   * - contents
     - bits 24:0
     - bits 49:25
     - bits 63:50
   * - pass-one sums
     - corr_I
     - corr_Q
     - energy
   * - LTF sum
     - R_I in 31:0
     - R_Q in 63:32
     -
   * - error energy
     - energy in 39:0
     -
     -

Coefficient word: m_I in bits 15:0, m_Q in 31:16.

The widths above hold at N = 80 with full-scale input: 80 x 7 x 32,767 x 2 / 4
fits 25 bits, 80 x 98 fits 14 bits and 80 x 2 x 32,767^2 fits 40 bits.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - content
   * - ``clk``
     - 8.696 ns
     - everything but the AXI side
   * - ``axi_aclk``
     - 17.392 ns, rising with every other rising edge of ``clk``
     - AXI4-Lite interface and register file

The clock controller divides ``axi_aclk`` from ``clk`` outside the block, so the
two are timed together as related clocks and no crossing is asynchronous. A
value from the AXI side is a level that the core latches at frame start. A core
event reaches the AXI side as a sticky status bit in the core domain, held until
software clears it. A command from the AXI side (a write that clears status
bits) is a request held for one ``axi_aclk`` cycle, which both resets clear.
The request spans two ``clk`` cycles. The core clears a bit in a cycle of the
request only if it did not set that bit in the same or the previous cycle, so
a set anywhere in the request wins.

``rst_n`` and ``axi_aresetn`` are active low. Each goes through an
``evm_reset_sync`` of two plain flops in its own domain, so that both assertion
and release follow that domain's clock. A reset must be held for at least four
cycles of its own clock, with the clock running. Test mode bypasses the
synchronizers.

A reset's assertion is timed like a clock path. The synchronizer's second
stage launches it at a clock edge, and the flops that it clears change through
their reset-to-Q arcs, so the constraints enable preset and clear arcs and
every path from a reset's assertion into the other domain's registers, the
ports and the SRAM pins has the budget of a path launched by that clock. The
paths into the registers that the same reset clears are false: each of them is
in reset from before its clock's next edge until the release, which changes no
flop's output. ``check-reset-slack`` times both resets' paths in both modes at
both corners on the final database and shows that the assertion reaches every
register it clears before that edge.

* A core reset alone abandons the frame, drops ``s_axis_tready``,
  ``res_valid``, ``res_read`` and ``irq``, clears STATUS and leaves the
  register file as written. Command writes and window reads during it return
  SLVERR.
* An AXI reset alone returns the register file to its defaults and holds the
  AXI ready signals low. A running frame finishes with its latched setup.
* No reset of one domain alone creates a command or a status event.

Window reads use a request and reply between the domains. The window state
machine lives in the AXI domain. It answers SLVERR at once while a frame runs or
the core is in reset, and ends a pending read with SLVERR when the core enters
reset. The core's reply carries a one-bit tag, so a reply that crosses a reset
of either domain is dropped.

Modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the
25 MHz scan clock in phase, and ``scan_en`` and ``test_mode`` are 1. Full scan
uses eight chains stitched by placement, none longer than an eighth of the
flops rounded up, so a load takes 1,023 shift cycles. Chain 0 starts with the
``axi_aclk`` flops and continues on ``clk``, and this is the only place where
a chain changes clock. The chip may deliver the scan clock to the two ports
100 ps apart, so shift timing takes that skew on paths between the clocks, as
func does, and the crossing needs no lockup latch. Every flop is on a chain,
the reset synchronizers included, so none is exempt. A synchronizer's second
stage follows its first in the chain, so no chain ends on a first stage.

Units that are idle for a whole phase sit behind an ``evm_clock_gate``, whose
test enable follows ``scan_en``. The FFT is gated off in the passes, the lane
and tracker in train and input, and the divider outside its phases. The sums
read-modify-write serves the LTF as well as both passes, so it is not gated.
The enables are flops in the sequencer, with two additions. The lane's gate
also opens for the edge that takes ``frame_start``, which clears the frame
sums. The tracker's gate also opens in every cycle of a divider write, because
the training divide writes the pilot coefficients during input. The divider's
gate is inside the estimator.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - FFT
     - ``evm_fft``
     - input counting and removal of guard, SIGNAL and cyclic prefix; radix-2^2 SDF;
       output tagged with block and position
   * - frame buffer
     - ``evm_frame_buffer``
     - FRAME_BANKS ``evm_sram_sp512x64`` banks, write packing, per-bank capture, lane bank mux,
       tracker bank mux
   * - estimator
     - ``evm_estimator``
     - sums memory (two ``evm_sram_tp256x32``), coefficient memory (one
       ``evm_sram_tp256x32``), LTF sums, pass sums, divider, exponent, window port
   * - tracker
     - ``evm_tracker``
     - pilot equalization, vectoring CORDIC, least-squares phase and slope, per-bin angle,
       sine and cosine table
   * - bin lane
     - ``evm_bin_lane``
     - rotate, equalize, slice, error vector, results, frame sums
   * - sequencer
     - ``evm_sequencer``
     - phases, slot counters, clock-gate enables, status bits, interrupt
   * - register file
     - ``evm_regs``
     - AXI4-Lite slave, registers, window state machine

The top ``geneva_evm`` holds the units, the two reset synchronizers and the clock
gates. Every unit runs on ``clk`` (or a gated copy) apart from ``evm_regs``,
which runs on ``axi_aclk``.

Slot timing
~~~~~~~~~~~

In each pass the sequencer presents one slot a cycle from flops: ``slot_valid``,
``slot_pass`` (1 or 2), ``slot_symbol``, ``slot_word`` (k) and ``slot_half``
(0 for bin k, 1 for bin k + 32). The frame-buffer read of word k happens in the
slot with half 0. In a slot with half 1 the port is free, and the sequencer may
present a tracker read (``track_read``, ``track_symbol``, ``track_word``)
instead.

The SRAMs take their addresses from these flops at the edge that ends the slot
cycle, called E0. Edges count on from there:

* E0: SRAM addresses sampled, ``res_read`` registered.
* E1: the frame-buffer bank that was read loads its capture register; the
  estimator captures the coefficient word; the tracker registers the bin angle
  as a table index folded into its octant.
* E2: the frame buffer registers the lane word through its bank mux, and the
  pilot word for the tracker through a second mux; the tracker registers the
  table magnitudes and signs.
* E3: the lane registers the bin of the slot, and the tracker the signed
  cosine and sine.
* E3 to E10: the bin lane.

Each pass reads symbol s's pilot words in the half-1 slots of words 0 to 3 of
symbol s - 1 (the prologue for symbol 0). The tracker's phase and slope for a
symbol are ready before that symbol's first slot reaches E1.

The tracker needs three things from this order. Tracker reads are at least two
cycles apart, because one multiplier equalizes the real and then the imaginary
part of a pilot. ``slot_pass`` holds the new pass from before the first tracker
read of its prologue, because the tracker takes the coefficient region from it.
``pass_start`` pulses before that first read, and clears the previous phase.

Unit connections
~~~~~~~~~~~~~~~~

* FFT to estimator: blocks 0 and 1 (the two LTF symbols), 64 bins each, with
  position t and bin bitrev6(t).
* FFT to frame buffer: blocks 2 and on (data symbol = block - 2).
* Bin lane to estimator, from E11: pass-one operands (bin, corr_I, corr_Q,
  energy) and pass-two error energy (bin, e_I^2 + e_Q^2), with the symbol so that
  symbol 0 marks the first write of the region. The error energy takes two
  stages after the error vector of E9.
* Bin lane to sequencer and register file: the frame sums, which are exact from
  E13 of the last used bin, and the overflow pulse, also from E13.
* Estimator to tracker: coefficient writes of the divider (port B), from which
  the tracker keeps the pilot coefficients of each region, and the exponent s.
* Estimator to bin lane: the coefficient word captured at E1 and the exponent s.
* Sequencer and estimator: frame start (which also cancels a divide), training
  divide done, pilot coefficients written (training and averaged), averaged
  divide start and done.
* Register file and core: setup levels (CTRL and FRAME), status levels (BUSY,
  DONE, RESTARTED, OVERFLOW, CORE_RESET, frame sums, exponent), clear requests
  held for one ``axi_aclk`` cycle, and the window request and reply.

Window handshake
~~~~~~~~~~~~~~~~

The register file raises ``window_request`` with ``window_tag`` (toggled for each
request) and ``window_address`` (region and bin), all from AXI-domain flops, and
holds them until it has taken the reply. The estimator serves a request only
while no frame runs. It reads the SRAM and then holds ``window_reply_valid``,
``window_reply_tag`` (the request's tag) and ``window_reply_data`` until the
request falls; it clears ``window_reply_valid`` in the cycle after it sees no
request. The register file takes a reply only when its tag matches, drops the
request, and waits for ``window_reply_valid`` to fall before it raises the next
request. It ends a pending request with SLVERR when CORE_RESET rises, and also
when BUSY rises unless the matching reply is taken in that cycle.

The one-bit tag alone cannot tell a late reply from a new one after an AXI
reset, because the register file's tag restarts at 0. The estimator therefore
raises its reply at most eight ``clk`` cycles after a request rises while no
frame runs. A request cut by an AXI reset stays low for at least seven
``axi_aclk`` cycles before the next one, so its reply has risen and fallen in
between.

Fanout and clones
~~~~~~~~~~~~~~~~~

No datapath register drives more than 24 loads, counted through buffers. A
register that steers more is copied in RTL, each copy written from the same
value on the same edge and serving a share of the loads. The copies of a group
are named ``clone_<group>_q`` so that synthesis keeps them and a script can
find them, and a copy of one bit has a process of its own, because Yosys folds
identical bits of one register into one flop. The groups cover the FFT stage
enables, selects, stage data and twiddles, the multiplier operands of the lane
and tracker (bins, rotated bins, coefficients, cosine and sine, levels), the
exponent and modulation, the pilot tags and labels, the divider's phase, digit
and sign controls, the frame start and sample valid, and the frame-buffer and
window-port enables.

Each unit derives its copy counts from the top's parameter ``ONE_COPY``
(default 0). The clone report's reference build sets it to 1, which leaves one
copy in every group and changes no output.

Sizes and margins
-----------------


Frame time
~~~~~~~~~~

We measured the constants of T(N) on the RTL with the testbench, at one sample
a cycle. T(N) counts ``clk`` edges from the edge that accepts the first LTF
sample to the edge that raises the last ``res_valid``.

.. list-table::
   :header-rows: 1

   * - term
     - cycles
     - span
   * - D_fft
     - 80
     - FFT latency, write packing and the stored flag, up to the first pass-one slot
   * - T_train
     - 1,940 to 1,956 (1,860 to 1,876 without SIGNAL)
     - first sample to the first pass-one slot when the training divide ends last
   * - P1
     - 0
     - the prologue takes 29 cycles and ends inside the drain or the training divide
   * - A
     - 14
     - last pass-one slot to ``avg_start``
   * - T_div
     - 872
     - ``avg_start`` to the cycle before the first pass-two slot
   * - L
     - 10
     - last pass-two slot to its ``res_valid``

With SIGNAL this gives T(N) = max(320 + 80 N, T_train) + 128 N + 896. The
training divide ends last for N of 20 or fewer.

.. list-table::
   :header-rows: 1

   * - N
     - T(N), cycles
     - case
   * - 1
     - 2,964
     - ``n1``
   * - 4
     - 3,364
     - ``n4``
   * - 32
     - 7,872
     - ``n32``
   * - 64
     - 14,528
     - ``workload``, 272 cycles inside the 14,800 target

Cells by unit
~~~~~~~~~~~~~

The first full synthesis (commit fda00df, each unit synthesized with its
submodules flattened) gives these counts against the plan's estimates.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - FFT
     - 20,647
     - 11,000
   * - frame buffer
     - 2,178
     - 1,500
   * - estimator
     - 6,438
     - 4,000
   * - tracker
     - 12,464
     - 4,000
   * - bin lane
     - 17,103
     - 8,000
   * - control (sequencer 667, register file 619)
     - 1,286
     - 2,500
   * - flat, with the top
     - 57,379 (832,900 um2)
     - 31,000

At RTL freeze the flat netlist has 63,035 standard cells (904,677 um2) and the
seven SRAMs. The register copies that keep every register within 24 loads
(Fanout and clones) account for most of the growth since the first synthesis.

The estimate missed mainly on multipliers. The kit has no full-adder cell, so
each 16 x 16 Booth product costs about 2,500 cells, and the lane has four of
them, the tracker one and the FFT two twiddle multipliers of two products
each. The CORDIC alone is about 4,000 cells.

FRAME_BANKS changes the frame buffer by about 500 cells a bank and the macro
count by one, so no bank count brings the cells near 31,000. We keep four
banks (N up to 64), which gives the seven SRAMs of the plan.

The planned size is therefore 62,000 cells in place of the estimate of 31,000.
The sign-off size check holds the synthesized count to at most 1.5 times the
planned size.

Outline
~~~~~~~

The outline is fixed at RTL freeze (commit 9f6fe64). The core holds the cells
after scan replacement (1,034,611 um2) and the seven SRAMs (889,209 um2) at
56%, which is 3.435 mm2. At 1.5:1 on the site grid (0.48 um sites, 3.78 um
rows) that is a core of 2,272.32 x 1,512.00 um (4,734 sites by 400 rows,
aspect 1.503). The margin to the die edge is 10.08 um on the west and east
sides. The floorplan keeps the rows on the 3.78 um grid in die coordinates, so
the south and north margins round 10.08 um up to three rows (11.34 um). The die
is therefore 2,292.48 x 1,534.68 um, or 3,518,223 um2. The bank rows take
1,589 um of the width, flush east, and the two-port stack with its 80 um and
100 um channels takes 591 um of the 1,129 um band between them.

Pins
~~~~

Every pin has a fixed position, one track apart within its group and each bus
in bit order, so unread and constant bits keep their place in their bus. The
groups follow the data flow.

* Samples (``s_axis_*``) on the west edge, on Metal3, centred at y = 640 um,
  where the FFT's first register stages after the sample pins lay in
  release-1.0's placement (y 600 to 690 um).
* Results (``res_*``) on the east edge, on Metal3, centred at y = 1,100 um,
  level with the lane's last two stages (y 960 to 1,140 um), between the
  two-port stack and bank 1.
* The AXI4-Lite port with ``irq``, ``axi_aresetn``, ``axi_aclk``, ``clk`` and
  ``rst_n`` as one group on the south edge, on Metal2, ending 20 um west of
  bank 2 below the register file. ``axi_aclk`` and ``clk`` sit side by side,
  with a free track on either side of each for the clock tree's double spacing.
* The scan ports as their own group on the south edge, 20 um west of the
  AXI4-Lite group.

SRAM capture and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM's read capture registers (stage E1), with the cells in front of
them, stand in a strip along the macro's output pin edge: at most 100 um from
the pins on average and none beyond 200 um, at placement and on the final
database. Each SRAM clock pin hangs on a buffer of its own, on the tree level
of its registers, within 0.10 ns of their mean arrival. No clock tree net runs
round a macro: each sink is reached from its driver with at most 100 um of
wire round the macros. The ``clk`` leaves are balanced so that the registers
come within 0.20 ns of the latest at the slow corner, at the tree stage and
again on the routed database; the ``clk`` skew at slow is at most 0.30 ns on
the final database, and the two trees' means stay within 0.10 ns of each
other.

Port budgets
~~~~~~~~~~~~

Budgets are counted from the mean clock arrival at the registers, less the
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside
   * - ``s_axis_*`` in, ``s_axis_tready`` and ``res_*`` out
     - 3.5 ns
     - 4.936 ns
   * - ``irq``
     - 3.9 ns
     - 4.536 ns
   * - ``s_axil_*``
     - 8.7 ns
     - 8.432 ns
   * - between ``clk`` and ``axi_aclk``, one ``clk`` period
     - 100 ps port skew
     - 8.336 ns

IR drop
~~~~~~~

The chip's limit of 36 mV (3%) per rail covers the drop in the chip grid and in
the block together. We give the block 2% (24 mV) of it and leave 1% to the
chip grid above TopMetal1, so the block is signed off at 2%.

RTL freeze
----------

The RTL is frozen at commit 9f6fe64, and the outline above is fixed to it. From
then on an RTL change needs a reason from a report, a review or a failing test,
recorded with the change.

One change has been made since, in the bin lane's frame sums: the register
file reads each sum whole during a frame (Bin lane). Its reason is a failing
test: in the bench run ``test=short``, reads of ERROR_ENERGY_LO and
REFERENCE_ENERGY_LO during the four-symbol frame must each be a partial sum of
the frame's results, and without the change a read of the error energy
returned the new low half of a sum with its old high half.

Reference model
---------------

The model (``model/geneva_model.py``) follows this document with integer
arithmetic only, and stops with an error wherever a value leaves a width given
here. Its ``run_frame`` takes the accepted samples of one frame with the setup
and returns the results in output order, the exponent, both coefficient sets,
the sums and the overflow bit. The frame cases in ``tests/cases`` come from
fixed seeds through ``model/generate_cases.py``, which prints the EVM and
exponent of each case. They are regenerated with
``python3 model/generate_cases.py`` whenever the model changes, and committed
together with it.

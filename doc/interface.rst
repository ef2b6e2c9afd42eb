Geneva-EVM interface
====================

The block has one sample input on the west side, one result output on the east
side, and an AXI4-Lite register port, the interrupt, clocks, resets and scan on
the south side. Every output leaves a flop. The arithmetic behind the results is
in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, at least four ``clk`` cycles
   * - ``axi_aclk``
     - in
     - 1
     -
     - AXI clock, 57.5 MHz, rising with every other ``clk`` rising edge
   * - ``axi_aresetn``
     - in
     - 1
     - ``axi_aclk``
     - AXI reset, active low, at least four ``axi_aclk`` cycles
   * - ``s_axis_tdata``
     - in
     - 24
     - ``clk``
     - sample, I in bits 11:0 and Q in bits 23:12, two's complement
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - first sample of a frame (first LTF guard sample)
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - sample accepted when high with ``s_axis_tvalid``
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - one result of pass two
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - equalized I (15:0) and Q (31:16), error I (47:32) and Q (63:48)
   * - ``res_bin``
     - out
     - 6
     - ``clk``
     - bin of the result
   * - ``res_symbol``
     - out
     - 7
     - ``clk``
     - data symbol of the result, 0 to N - 1
   * - ``res_read``
     - out
     - 1
     - ``clk``
     - read slot of a used bin in pass two; ``res_valid`` follows exactly 10 cycles later
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``axi_aclk``
     - write address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``axi_aclk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axi_aclk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axi_aclk``
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``axi_aclk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axi_aclk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``axi_aclk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``axi_aclk``
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``axi_aclk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axi_aclk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axi_aclk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``axi_aclk``
     - read data handshake
   * - ``irq``
     - out
     - 1
     - ``clk``
     - level, STATUS.DONE and CTRL.IRQ_ENABLE
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in function
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, chain 0 begins on ``axi_aclk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Sample input
------------

A sample is accepted on a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` does not depend on
``s_axis_tvalid``. The source may leave gaps at any point; the engine waits.

* While idle and CTRL.ENABLE is 1, ``s_axis_tready`` is high and samples
  without TUSER are discarded. A sample with TUSER starts a frame.
* During the input phase ``s_axis_tready`` stays high until the last sample of
  the frame is accepted, then falls until the frame is done.
* In idle, ``s_axis_tready`` is low while CTRL.HOLD and STATUS.DONE are both
  1, so with HOLD set no frame starts until software clears DONE.
* TUSER on a sample of the input phase abandons the frame, sets
  STATUS.RESTARTED, and starts a new frame with that sample. The training
  divide of the old frame is cancelled and every counter and first-write flag
  restarts.
* While the core is in reset, ``s_axis_tready`` is low.

Result output
-------------

Pass two gives one result per used bin, symbol by symbol, in the order of the
frame-buffer words: bin k then bin k + 32 for k = 0 to 31, skipping null bins
(52 results a symbol). ``res_read`` marks each result's read slot exactly
10 cycles ahead of its ``res_valid``. There is no backpressure. Outside pass
two, ``res_valid`` and ``res_read`` are low and ``res_data``, ``res_bin`` and
``res_symbol`` hold their last values, and a core reset clears them to 0.

Registers
---------

Addresses are byte addresses. Every access is 32 bits wide, and address bits
1:0 are ignored. Write strobes select the bytes written; for write-one-to-clear
bits, only strobed bytes clear. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4745_0100
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0004
     - 0 ENABLE, 1 HOLD, 2 SKIP_SIGNAL, 3 IRQ_ENABLE
   * - 0x008
     - FRAME
     - RW
     - 0x0000_0340
     - 6:0 SYMBOLS (N), 9:8 MODULATION
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0
     - 0 DONE (W1C), 1 RESTARTED (W1C), 2 OVERFLOW (W1C), 8 BUSY, 9 CORE_RESET
   * - 0x010
     - ERROR_ENERGY_LO
     - RO
     - 0
     - frame error energy, bits 31:0
   * - 0x014
     - ERROR_ENERGY_HI
     - RO
     - 0
     - frame error energy, bits 39:32 in 7:0
   * - 0x018
     - REFERENCE_ENERGY_LO
     - RO
     - 0
     - frame reference energy, bits 31:0
   * - 0x01C
     - REFERENCE_ENERGY_HI
     - RO
     - 0
     - frame reference energy, bits 39:32 in 7:0
   * - 0x020
     - EXPONENT
     - RO
     - 0
     - 4:0 frame exponent s
   * - 0x400 + 8 b
     - BIN_ERROR_LO window
     - RO
     -
     - per-bin error energy of bin b, bits 31:0
   * - 0x404 + 8 b
     - BIN_ERROR_HI window
     - RO
     -
     - bits 39:32 in 7:0
   * - 0x800 + 4 b
     - TRAINING window
     - RO
     -
     - training coefficient of bin b, m_I in 15:0, m_Q in 31:16
   * - 0x900 + 4 b
     - AVERAGED window
     - RO
     -
     - averaged coefficient of bin b

SYMBOLS of 0 is taken as 1, and values above 16 x FRAME_BANKS as
16 x FRAME_BANKS. The limits are applied when the setup is latched, and FRAME
reads back the value written. MODULATION is 0 BPSK, 1 QPSK, 2 16-QAM,
3 64-QAM. The setup is latched at frame start, so writes during a frame apply
to the next one.

BUSY is high from frame start to DONE, which is set at the fifth ``clk`` edge
after the frame's last ``res_valid``. CORE_RESET is high while the core domain
is in reset. The block raises CORE_RESET at the second ``clk`` edge that
samples ``rst_n`` low and lowers it at the third edge that samples it high.
DONE, RESTARTED and OVERFLOW, the frame sums and EXPONENT live in the core
domain and read 0 during a core reset. The frame sums and EXPONENT are stable
while BUSY is low; during a frame they read their current value.

Windows read the SRAMs and return their contents for used bins and 0 for null
bins. A window read while BUSY or CORE_RESET is high returns SLVERR and touches
no SRAM. The training coefficients are those of the last training divide, the
averaged coefficients those of the last averaged divide and the per-bin error
energies those of the last pass two. A divide or pass two cut by a restart or a
core reset leaves its window partly rewritten.

An address that is not listed returns SLVERR, for reads and writes. A write to
a read-only register is ignored with OKAY. A write of STATUS while the core is
in reset returns SLVERR and clears nothing.

Where requests meet
-------------------

* A write takes effect at the ``axi_aclk`` edge after the one that accepts the
  later of its address and data, which is the edge that raises ``bvalid``. A
  frame whose TUSER sample is accepted after that edge takes the new setup. A
  W1C write clears a bit that was set at that edge or earlier, and a bit set at
  a later ``clk`` edge stays set.
* A read and a write may be accepted in the same cycle. A read returns the
  value that its register holds in the ``clk`` cycle before the ``axi_aclk``
  edge that follows the read's acceptance, so a read accepted together with a
  write to the same register returns the value before the write. A window read
  ends with SLVERR if BUSY or CORE_RESET is high in that cycle.
* Write address and data may arrive in either order; the write is performed
  once both have been accepted. One write and one read are outstanding at most.
* A window read that is waiting for its reply when BUSY rises ends with
  SLVERR, because the estimator serves no request during a frame. A reply that
  arrives in the same cycle is taken instead.
* A window read cut by a core reset ends with SLVERR. A window read cut by an
  AXI reset is dropped with the rest of the AXI state, and a reply that arrives
  after the reset is discarded.
* TUSER in mid-frame: see Sample input.
* An AXI reset during a frame leaves the frame running with its latched setup.
  The register file returns to its defaults, so CTRL.ENABLE is 0 and the next
  frame is not accepted until software enables it again.

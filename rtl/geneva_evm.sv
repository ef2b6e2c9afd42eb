// Geneva-EVM OFDM demodulation and EVM engine.
module geneva_evm #(
  parameter int FRAME_BANKS = 4,
  parameter bit ONE_COPY = 1'b0        // one copy per clone group, for the clone report
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,

  // WEST SAMPLE STREAM
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // EAST RESULTS
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [5:0]  res_bin,
  output logic [6:0]  res_symbol,
  output logic        res_read,

  // SOUTH AXI4-LITE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int ANGLE_COPIES = ONE_COPY ? 1 : 2;
  localparam int SAMPLE_VALID_COPIES = ONE_COPY ? 1 : 2;     // one for each FFT input register
  localparam int FFT_START_COPIES = ONE_COPY ? 1 : 2;        // frame counting and pipeline
  localparam int LANE_START_COPIES = ONE_COPY ? 1 : 6;       // three for each frame sum
  localparam int ESTIMATOR_START_COPIES = ONE_COPY ? 1 : 5;  // estimator, divider mode and three for the divider phase
  localparam int PARITY_COPIES = ONE_COPY ? 1 : 5;           // tracker phase and slope select

  // RESETS

  logic core_reset_n;
  logic axi_reset_n;

  evm_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_n)
  );

  evm_reset_sync u_axi_reset (
    .clk          (axi_aclk),
    .reset_n      (axi_aresetn),
    .test_mode    (test_mode),
    .sync_reset_n (axi_reset_n)
  );

  // CLOCK GATES

  logic fft_clock_enable;
  logic lane_clock_enable;
  logic tracker_clock_enable;
  logic fft_clk;
  logic lane_clk;
  logic tracker_clk;

  evm_clock_gate u_fft_gate (
    .clk         (clk),
    .enable      (fft_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  evm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  evm_clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (tracker_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  // REGISTER FILE

  logic        setup_enable;
  logic        setup_hold;
  logic        setup_skip_signal;
  logic        setup_irq_enable;
  logic [6:0]  setup_symbols;
  logic [1:0]  setup_modulation;
  logic        busy;
  logic        done;
  logic        restarted;
  logic        overflow;
  logic        core_in_reset;
  logic [39:0] error_energy;
  logic [39:0] reference_energy;
  logic [4:0]  exponent;
  logic        clear_done;
  logic        clear_restarted;
  logic        clear_overflow;
  logic        window_request;
  logic        window_tag;
  logic [7:0]  window_address;
  logic        window_reply_valid;
  logic        window_reply_tag;
  logic [31:0] window_reply_data;

  evm_regs #(
    .ONE_COPY (ONE_COPY)
  ) u_regs (
    .axi_aclk           (axi_aclk),
    .reset_n            (axi_reset_n),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .enable             (setup_enable),
    .hold               (setup_hold),
    .skip_signal        (setup_skip_signal),
    .irq_enable         (setup_irq_enable),
    .symbols            (setup_symbols),
    .modulation         (setup_modulation),
    .busy               (busy),
    .done               (done),
    .restarted          (restarted),
    .overflow           (overflow),
    .core_in_reset      (core_in_reset),
    .error_energy       (error_energy),
    .reference_energy   (reference_energy),
    .exponent           (exponent),
    .clear_done         (clear_done),
    .clear_restarted    (clear_restarted),
    .clear_overflow     (clear_overflow),
    .window_request     (window_request),
    .window_tag         (window_tag),
    .window_address     (window_address),
    .window_reply_valid (window_reply_valid),
    .window_reply_tag   (window_reply_tag),
    .window_reply_data  (window_reply_data)
  );

  // SEQUENCER

  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        frame_start;
  logic        frame_active;
  logic [6:0]  symbols;
  logic [1:0]  modulation;
  logic        skip_signal;
  logic        stored_valid;
  logic [6:0]  stored_symbol;
  logic        read_enable;
  logic        read_tracker;
  logic [2:0]  read_bank;
  logic [8:0]  read_address;
  logic        train_pilots_ready;
  logic        train_done;
  logic        avg_pilots_ready;
  logic        avg_done;
  logic        avg_start;
  logic        coef_read;
  logic        coef_region;
  logic [5:0]  coef_bin;
  logic        slot_valid;
  logic [1:0]  slot_pass;
  logic [6:0]  slot_symbol;
  logic [4:0]  slot_word;
  logic        slot_half;
  logic        coef_write_valid;
  logic        track_ready;
  logic        pass_start;
  logic        track_read;
  logic [6:0]  track_symbol;
  logic [4:0]  track_word;
  logic        overflow_set;

  logic [SAMPLE_VALID_COPIES-1:0]    sample_valid;
  logic [FFT_START_COPIES-1:0]       frame_start_fft;
  logic [LANE_START_COPIES-1:0]      frame_start_lane;
  logic [ESTIMATOR_START_COPIES-1:0] frame_start_estimator;
  logic [PARITY_COPIES-1:0]          slot_parity;

  evm_sequencer #(
    .FRAME_BANKS            (FRAME_BANKS),
    .SAMPLE_VALID_COPIES    (SAMPLE_VALID_COPIES),
    .FFT_START_COPIES       (FFT_START_COPIES),
    .LANE_START_COPIES      (LANE_START_COPIES),
    .ESTIMATOR_START_COPIES (ESTIMATOR_START_COPIES),
    .PARITY_COPIES          (PARITY_COPIES),
    .ONE_COPY               (ONE_COPY)
  ) u_sequencer (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .enable                (setup_enable),
    .hold                  (setup_hold),
    .irq_enable            (setup_irq_enable),
    .skip_signal_setup     (setup_skip_signal),
    .symbols_setup         (setup_symbols),
    .modulation_setup      (setup_modulation),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tuser          (s_axis_tuser),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tready         (s_axis_tready),
    .sample_valid          (sample_valid),
    .sample_i              (sample_i),
    .sample_q              (sample_q),
    .frame_start           (frame_start),
    .frame_start_fft       (frame_start_fft),
    .frame_start_lane      (frame_start_lane),
    .frame_start_estimator (frame_start_estimator),
    .frame_active          (frame_active),
    .symbols               (symbols),
    .modulation            (modulation),
    .skip_signal           (skip_signal),
    .stored_valid          (stored_valid),
    .stored_symbol         (stored_symbol),
    .read_enable           (read_enable),
    .read_tracker          (read_tracker),
    .read_bank             (read_bank),
    .read_address          (read_address),
    .train_pilots_ready    (train_pilots_ready),
    .train_done            (train_done),
    .avg_pilots_ready      (avg_pilots_ready),
    .avg_done              (avg_done),
    .avg_start             (avg_start),
    .coef_read             (coef_read),
    .coef_region           (coef_region),
    .coef_bin              (coef_bin),
    .slot_valid            (slot_valid),
    .slot_pass             (slot_pass),
    .slot_symbol           (slot_symbol),
    .slot_parity           (slot_parity),
    .slot_word             (slot_word),
    .slot_half             (slot_half),
    .coef_write_valid      (coef_write_valid),
    .track_ready           (track_ready),
    .pass_start            (pass_start),
    .track_read            (track_read),
    .track_symbol          (track_symbol),
    .track_word            (track_word),
    .res_read              (res_read),
    .overflow_set          (overflow_set),
    .clear_done            (clear_done),
    .clear_restarted       (clear_restarted),
    .clear_overflow        (clear_overflow),
    .busy                  (busy),
    .done                  (done),
    .restarted             (restarted),
    .overflow              (overflow),
    .core_in_reset         (core_in_reset),
    .irq                   (irq),
    .fft_clock_enable      (fft_clock_enable),
    .lane_clock_enable     (lane_clock_enable),
    .tracker_clock_enable  (tracker_clock_enable)
  );

  // FFT

  logic        fft_valid;
  logic [6:0]  fft_block;
  logic [5:0]  fft_position;
  logic [15:0] fft_i;
  logic [15:0] fft_q;

  // last_sample and drain_done stay open: the sequencer counts samples for
  // s_axis_tready and waits for the last stored word instead.
  evm_fft #(
    .SAMPLE_VALID_COPIES (SAMPLE_VALID_COPIES),
    .FRAME_START_COPIES  (FFT_START_COPIES),
    .ONE_COPY            (ONE_COPY)
  ) u_fft (
    .clk          (fft_clk),
    .reset_n      (core_reset_n),
    .frame_start  (frame_start_fft),
    .symbols      (symbols),
    .skip_signal  (skip_signal),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .last_sample  (),
    .drain_done   (),
    .out_valid    (fft_valid),
    .out_block    (fft_block),
    .out_position (fft_position),
    .out_i        (fft_i),
    .out_q        (fft_q)
  );

  // FRAME BUFFER

  logic [63:0] lane_word;
  logic [63:0] track_word_data;

  evm_frame_buffer #(
    .FRAME_BANKS (FRAME_BANKS),
    .ONE_COPY    (ONE_COPY)
  ) u_frame_buffer (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .frame_start     (frame_start),
    .fft_valid       (fft_valid),
    .fft_block       (fft_block),
    .fft_position    (fft_position),
    .fft_i           (fft_i),
    .fft_q           (fft_q),
    .stored_valid    (stored_valid),
    .stored_symbol   (stored_symbol),
    .read_enable     (read_enable),
    .read_tracker    (read_tracker),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .lane_word       (lane_word),
    .track_word_data (track_word_data)
  );

  // ESTIMATOR

  logic        ltf_valid;
  logic [5:0]  ltf_bin;
  logic [31:0] coef_word;
  logic [7:0]  coef_write_address;
  logic [31:0] coef_write_data;
  logic        acc_valid;
  logic [1:0]  acc_pass;
  logic        acc_first;
  logic [5:0]  acc_bin;
  logic [17:0] acc_corr_i;
  logic [17:0] acc_corr_q;
  logic [6:0]  acc_energy;
  logic [31:0] acc_error;

  // blocks 0 and 1 are the LTF symbols, position t carries bin bitrev6(t)
  assign ltf_valid = fft_valid & (fft_block[6:1] == 6'd0);
  assign ltf_bin = {fft_position[0], fft_position[1], fft_position[2], fft_position[3], fft_position[4], fft_position[5]};

  evm_estimator #(
    .FRAME_START_COPIES (ESTIMATOR_START_COPIES),
    .ONE_COPY           (ONE_COPY)
  ) u_estimator (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start_estimator),
    .frame_active       (frame_active),
    .modulation         (modulation),
    .ltf_valid          (ltf_valid),
    .ltf_block          (fft_block[0]),
    .ltf_bin            (ltf_bin),
    .ltf_i              (fft_i),
    .ltf_q              (fft_q),
    .avg_start          (avg_start),
    .train_pilots_ready (train_pilots_ready),
    .train_done         (train_done),
    .avg_pilots_ready   (avg_pilots_ready),
    .avg_done           (avg_done),
    .exponent           (exponent),
    .coef_read          (coef_read),
    .coef_region        (coef_region),
    .coef_bin           (coef_bin),
    .coef_word          (coef_word),
    .coef_write_valid   (coef_write_valid),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .acc_valid          (acc_valid),
    .acc_pass           (acc_pass[1]),
    .acc_first          (acc_first),
    .acc_bin            (acc_bin),
    .acc_corr_i         (acc_corr_i),
    .acc_corr_q         (acc_corr_q),
    .acc_energy         (acc_energy),
    .acc_error          (acc_error),
    .window_request     (window_request),
    .window_tag         (window_tag),
    .window_address     (window_address),
    .window_reply_valid (window_reply_valid),
    .window_reply_tag   (window_reply_tag),
    .window_reply_data  (window_reply_data)
  );

  // TRACKER

  logic [ANGLE_COPIES-1:0][15:0] cos;
  logic [ANGLE_COPIES-1:0][15:0] sin;

  evm_tracker #(
    .ONE_COPY      (ONE_COPY),
    .ANGLE_COPIES  (ANGLE_COPIES),
    .PARITY_COPIES (PARITY_COPIES)
  ) u_tracker (
    .clk                (tracker_clk),
    .reset_n            (core_reset_n),
    .pass_start         (pass_start),
    .exponent           (exponent),
    .coef_write_valid   (coef_write_valid),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .track_read         (track_read),
    .track_symbol       (track_symbol),
    .track_word         (track_word),
    .track_word_data    (track_word_data),
    .track_ready        (track_ready),
    .slot_pass          (slot_pass),
    .slot_parity        (slot_parity),
    .slot_word          (slot_word),
    .slot_half          (slot_half),
    .cos                (cos),
    .sin                (sin)
  );

  // BIN LANE

  evm_bin_lane #(
    .ONE_COPY           (ONE_COPY),
    .ANGLE_COPIES       (ANGLE_COPIES),
    .FRAME_START_COPIES (LANE_START_COPIES)
  ) u_bin_lane (
    .clk              (lane_clk),
    .reset_n          (core_reset_n),
    .frame_start      (frame_start_lane),
    .modulation       (modulation),
    .exponent         (exponent),
    .slot_valid       (slot_valid),
    .slot_pass        (slot_pass),
    .slot_symbol      (slot_symbol),
    .slot_word        (slot_word),
    .slot_half        (slot_half),
    .fb_word          (lane_word),
    .coef_word        (coef_word),
    .cos              (cos),
    .sin              (sin),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_bin          (res_bin),
    .res_symbol       (res_symbol),
    .acc_valid        (acc_valid),
    .acc_pass         (acc_pass),
    .acc_first        (acc_first),
    .acc_bin          (acc_bin),
    .acc_corr_i       (acc_corr_i),
    .acc_corr_q       (acc_corr_q),
    .acc_energy       (acc_energy),
    .acc_error        (acc_error),
    .error_energy     (error_energy),
    .reference_energy (reference_energy),
    .overflow_set     (overflow_set)
  );

  // SCAN

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule

// Frame sequencer: phases, bin slots, tracker reads, status bits and clock-gate enables.
module evm_sequencer #(
  parameter int FRAME_BANKS = 4,
  parameter int ACCUMULATE_CYCLES = 14,  // last pass-one slot to avg_start, after its last sums write
  parameter int FINISH_CYCLES = 15,      // last pass-two slot to DONE, after its last sums write
  parameter int SAMPLE_VALID_COPIES = 1,
  parameter int FFT_START_COPIES = 1,
  parameter int LANE_START_COPIES = 1,
  parameter int ESTIMATOR_START_COPIES = 1,
  parameter int PARITY_COPIES = 1,
  parameter bit ONE_COPY = 1'b0          // one copy per clone group, for the clone report
) (
  input  logic                              clk,
  input  logic                              reset_n,

  // SETUP LEVELS
  input  logic                              enable,
  input  logic                              hold,
  input  logic                              irq_enable,
  input  logic                              skip_signal_setup,
  input  logic [6:0]                        symbols_setup,
  input  logic [1:0]                        modulation_setup,

  // SAMPLE STREAM
  input  logic                              s_axis_tvalid,
  input  logic                              s_axis_tuser,
  input  logic [23:0]                       s_axis_tdata,
  output logic                              s_axis_tready,
  output logic [SAMPLE_VALID_COPIES-1:0]    sample_valid,
  output logic [11:0]                       sample_i,
  output logic [11:0]                       sample_q,

  // FRAME SETUP
  output logic                              frame_start,           // with the first sample of a frame
  output logic [FFT_START_COPIES-1:0]       frame_start_fft,       // copies of frame_start
  output logic [LANE_START_COPIES-1:0]      frame_start_lane,
  output logic [ESTIMATOR_START_COPIES-1:0] frame_start_estimator,
  output logic                              frame_active,
  output logic [6:0]                        symbols,
  output logic [1:0]                        modulation,
  output logic                              skip_signal,

  // FRAME BUFFER
  input  logic                              stored_valid,          // last word of a symbol written
  input  logic [6:0]                        stored_symbol,
  output logic                              read_enable,
  output logic                              read_tracker,
  output logic [2:0]                        read_bank,
  output logic [8:0]                        read_address,

  // ESTIMATOR
  input  logic                              train_pilots_ready,
  input  logic                              train_done,
  input  logic                              avg_pilots_ready,
  input  logic                              avg_done,
  output logic                              avg_start,
  output logic                              coef_read,
  output logic                              coef_region,
  output logic [5:0]                        coef_bin,

  // SLOTS
  output logic                              slot_valid,
  output logic [1:0]                        slot_pass,
  output logic [6:0]                        slot_symbol,
  output logic [PARITY_COPIES-1:0]          slot_parity,           // copies of slot_symbol[0]
  output logic [4:0]                        slot_word,
  output logic                              slot_half,

  // TRACKER
  input  logic                              coef_write_valid,      // divider write, snooped by the tracker
  input  logic                              track_ready,
  output logic                              pass_start,
  output logic                              track_read,
  output logic [6:0]                        track_symbol,
  output logic [4:0]                        track_word,

  // RESULTS
  output logic                              res_read,
  input  logic                              overflow_set,

  // STATUS
  input  logic                              clear_done,
  input  logic                              clear_restarted,
  input  logic                              clear_overflow,
  output logic                              busy,
  output logic                              done,
  output logic                              restarted,
  output logic                              overflow,
  output logic                              core_in_reset,
  output logic                              irq,

  // CLOCK-GATE ENABLES
  output logic                              fft_clock_enable,
  output logic                              lane_clock_enable,
  output logic                              tracker_clock_enable
);

  localparam int MAX_SYMBOLS = 16 * FRAME_BANKS;
  localparam int FRAME_START_COPIES = ONE_COPY ? 1 : 1 + FFT_START_COPIES + LANE_START_COPIES + ESTIMATOR_START_COPIES;
  localparam int FFT_START_FIRST = 1;
  localparam int LANE_START_FIRST = FFT_START_FIRST + FFT_START_COPIES;
  localparam int ESTIMATOR_START_FIRST = LANE_START_FIRST + LANE_START_COPIES;

  typedef enum logic [2:0] {
    IDLE,
    INPUT,
    DRAIN,
    PASS_ONE,
    ACCUMULATE,
    DIVIDE,
    PASS_TWO,
    FINISH
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // SETUP AT FRAME START

  logic [6:0]  symbols_clamped;
  logic [6:0]  blocks;
  logic [12:0] frame_samples;

  always_comb begin
    if (symbols_setup == 7'd0) begin
      symbols_clamped = 7'd1;
    end else if (symbols_setup > 7'(MAX_SYMBOLS)) begin
      symbols_clamped = 7'(MAX_SYMBOLS);
    end else begin
      symbols_clamped = symbols_setup;
    end
  end

  // LTF, optional SIGNAL and data symbols, 80 samples each
  assign blocks = symbols_clamped + 7'd2 + 7'(skip_signal_setup);
  assign frame_samples = {blocks, 6'd0} + {2'd0, blocks, 4'd0};

  // SAMPLE ACCEPTANCE

  logic        accept;
  logic        start;
  logic        last_accept;
  logic [12:0] samples_left;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign start = accept & s_axis_tuser & ((phase == IDLE) | (phase == INPUT));
  assign last_accept = accept & (phase == INPUT) & (samples_left == 13'd1) & ~s_axis_tuser;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      samples_left <= '0;
    end else if (start) begin
      samples_left <= frame_samples - 13'd1;
    end else if (accept & (phase == INPUT)) begin
      samples_left <= samples_left - 13'd1;
    end
  end

  // Copy 0 serves this unit and the frame buffer, the others go in turn to
  // the FFT, the lane and the estimator.
  (* keep *) logic [FRAME_START_COPIES-1:0] clone_frame_start_q;

  assign frame_start = clone_frame_start_q[0];

  for (genvar c = 0; c < FFT_START_COPIES; c++) begin : g_frame_start_fft
    assign frame_start_fft[c] = clone_frame_start_q[(FFT_START_FIRST + c) % FRAME_START_COPIES];
  end

  for (genvar c = 0; c < LANE_START_COPIES; c++) begin : g_frame_start_lane
    assign frame_start_lane[c] = clone_frame_start_q[(LANE_START_FIRST + c) % FRAME_START_COPIES];
  end

  for (genvar c = 0; c < ESTIMATOR_START_COPIES; c++) begin : g_frame_start_estimator
    assign frame_start_estimator[c] = clone_frame_start_q[(ESTIMATOR_START_FIRST + c) % FRAME_START_COPIES];
  end

  // Each copy has its own process, so that synthesis does not fold the copies
  // into one flop as a sign extension.
  for (genvar c = 0; c < FRAME_START_COPIES; c++) begin : g_clone_frame_start_q
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_frame_start_q[c] <= 1'b0;
      end else begin
        clone_frame_start_q[c] <= start;
      end
    end
  end

  // The FFT takes the sample valid in copies, one for each input register.
  (* keep *) logic [SAMPLE_VALID_COPIES-1:0] clone_sample_valid_q;

  assign sample_valid = clone_sample_valid_q;

  for (genvar c = 0; c < SAMPLE_VALID_COPIES; c++) begin : g_clone_sample_valid_q
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_sample_valid_q[c] <= 1'b0;
      end else begin
        clone_sample_valid_q[c] <= start | (accept & (phase == INPUT));
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      if (accept) begin
        sample_i <= s_axis_tdata[11:0];
        sample_q <= s_axis_tdata[23:12];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbols <= 7'd1;
      modulation <= '0;
      skip_signal <= 1'b0;
    end else if (start) begin
      symbols <= symbols_clamped;
      modulation <= modulation_setup;
      skip_signal <= skip_signal_setup;
    end
  end

  // FRAME PROGRESS FLAGS

  logic [6:0] last_symbol;
  logic       all_stored;
  logic       bank_zero_stored;
  logic       train_pilots_seen;
  logic       train_seen;
  logic       avg_pilots_seen;
  logic       avg_seen;

  assign last_symbol = symbols - 7'd1;

  // Levels from the other units may still show the previous frame in the
  // cycle of frame_start or avg_start, so that cycle is ignored.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      all_stored <= 1'b0;
      bank_zero_stored <= 1'b0;
      train_pilots_seen <= 1'b0;
      train_seen <= 1'b0;
      avg_pilots_seen <= 1'b0;
      avg_seen <= 1'b0;
    end else if (start) begin
      all_stored <= 1'b0;
      bank_zero_stored <= 1'b0;
      train_pilots_seen <= 1'b0;
      train_seen <= 1'b0;
      avg_pilots_seen <= 1'b0;
      avg_seen <= 1'b0;
    end else if (!frame_start) begin
      if (stored_valid & (stored_symbol == last_symbol)) begin
        all_stored <= 1'b1;
        bank_zero_stored <= 1'b1;
      end
      if (stored_valid & (stored_symbol == 7'd15)) begin
        bank_zero_stored <= 1'b1;
      end
      if (train_pilots_ready) begin
        train_pilots_seen <= 1'b1;
      end
      if (train_done) begin
        train_seen <= 1'b1;
      end
      if (avg_start) begin
        avg_pilots_seen <= 1'b0;
        avg_seen <= 1'b0;
      end else if (phase == DIVIDE) begin
        if (avg_pilots_ready) begin
          avg_pilots_seen <= 1'b1;
        end
        if (avg_done) begin
          avg_seen <= 1'b1;
        end
      end
    end
  end

  // TRACKER PROLOGUE

  logic       prologue_go;
  logic       prologue_running;
  logic [2:0] prologue_step;
  logic       prologue_ready;
  logic       prologue_used;

  // Pass one's prologue starts in the drain, once bank 0 holds its last symbol.
  assign prologue_go = ~prologue_used & (((phase == DRAIN) & train_pilots_seen & bank_zero_stored) | ((phase == DIVIDE) & avg_pilots_seen));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      prologue_running <= 1'b0;
      prologue_step <= '0;
      prologue_ready <= 1'b0;
      prologue_used <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= prologue_go;
      if (start | avg_start) begin
        prologue_running <= 1'b0;
        prologue_step <= '0;
        prologue_ready <= 1'b0;
        prologue_used <= 1'b0;
      end else if (prologue_go) begin
        prologue_running <= 1'b1;
        prologue_step <= '0;
        prologue_used <= 1'b1;
      end else if (prologue_running) begin
        prologue_step <= prologue_step + 3'd1;
        if (prologue_step == 3'd7) begin
          prologue_running <= 1'b0;
          prologue_ready <= 1'b1;
        end
      end
    end
  end

  // PHASES

  logic       pass_go;
  logic [5:0] slot_index;
  logic       slot_last;
  logic [4:0] drain_count;
  logic       drain_over;

  assign slot_last = slot_valid & (slot_index == 6'd63) & (slot_symbol == last_symbol);
  assign pass_go = prologue_ready & track_ready & (((phase == DRAIN) & all_stored & train_seen) | ((phase == DIVIDE) & avg_seen));
  assign drain_over = drain_count == 5'd0;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (start) begin
          phase_next = INPUT;
        end
      end
      INPUT: begin
        if (last_accept) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pass_go) begin
          phase_next = PASS_ONE;
        end
      end
      PASS_ONE: begin
        if (slot_last) begin
          phase_next = ACCUMULATE;
        end
      end
      ACCUMULATE: begin
        if (drain_over) begin
          phase_next = DIVIDE;
        end
      end
      DIVIDE: begin
        if (pass_go) begin
          phase_next = PASS_TWO;
        end
      end
      PASS_TWO: begin
        if (slot_last) begin
          phase_next = FINISH;
        end
      end
      FINISH: begin
        if (drain_over) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      drain_count <= '0;
      avg_start <= 1'b0;
    end else begin
      phase <= phase_next;
      avg_start <= (phase == ACCUMULATE) & drain_over;
      if ((phase_next == ACCUMULATE) & (phase != ACCUMULATE)) begin
        drain_count <= 5'(ACCUMULATE_CYCLES - 1);
      end else if ((phase_next == FINISH) & (phase != FINISH)) begin
        drain_count <= 5'(FINISH_CYCLES - 1);
      end else if (!drain_over) begin
        drain_count <= drain_count - 5'd1;
      end
    end
  end

  // SLOTS

  logic       slot_valid_next;
  logic [6:0] slot_symbol_next;
  logic [5:0] slot_index_next;
  logic       slot_read_next;
  logic       track_read_next;
  logic [6:0] track_symbol_next;
  logic [4:0] track_word_next;
  logic [6:0] read_symbol_next;
  logic [4:0] read_word_next;
  logic [4:0] pilot_word;

  always_comb begin
    slot_valid_next = slot_valid;
    slot_symbol_next = slot_symbol;
    slot_index_next = slot_index;
    if (pass_go) begin
      slot_valid_next = 1'b1;
      slot_symbol_next = '0;
      slot_index_next = '0;
    end else if (slot_valid) begin
      slot_index_next = slot_index + 6'd1;
      if (slot_index == 6'd63) begin
        slot_symbol_next = slot_symbol + 7'd1;
        if (slot_symbol == last_symbol) begin
          slot_valid_next = 1'b0;
        end
      end
    end
  end

  // pilot words 7, 11, 21 and 25 in the half-1 slots of words 0 to 3
  always_comb begin
    case (prologue_running ? prologue_step[2:1] : slot_index_next[2:1])
      2'd0:    pilot_word = 5'd7;
      2'd1:    pilot_word = 5'd11;
      2'd2:    pilot_word = 5'd21;
      default: pilot_word = 5'd25;
    endcase
  end

  always_comb begin
    slot_read_next = slot_valid_next & ~slot_index_next[0];
    if (prologue_running) begin
      track_read_next = prologue_step[0];
      track_symbol_next = '0;
    end else begin
      track_read_next = slot_valid_next & slot_index_next[0] & (slot_index_next[5:3] == 3'd0) & (slot_symbol_next != last_symbol);
      track_symbol_next = slot_symbol_next + 7'd1;
    end
    track_word_next = pilot_word;
    if (track_read_next) begin
      read_symbol_next = track_symbol_next;
      read_word_next = track_word_next;
    end else begin
      read_symbol_next = slot_symbol_next;
      read_word_next = slot_index_next[5:1];
    end
  end

  // The tracker reads only the symbol parity, in copies that each select a
  // band of its phase and slope bits.
  (* keep *) logic [PARITY_COPIES-1:0] clone_slot_parity_q;

  assign slot_parity = clone_slot_parity_q;

  for (genvar c = 0; c < PARITY_COPIES; c++) begin : g_clone_slot_parity_q
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_slot_parity_q[c] <= 1'b0;
      end else begin
        clone_slot_parity_q[c] <= slot_symbol_next[0];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
      slot_pass <= 2'd1;
      slot_symbol <= '0;
      slot_index <= '0;
      track_read <= 1'b0;
      track_symbol <= '0;
      track_word <= '0;
      read_enable <= 1'b0;
      read_tracker <= 1'b0;
      read_bank <= '0;
      read_address <= '0;
      coef_read <= 1'b0;
      coef_region <= 1'b0;
      coef_bin <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_symbol <= slot_symbol_next;
      slot_index <= slot_index_next;
      if (start) begin
        slot_pass <= 2'd1;
      end else if (avg_start) begin
        slot_pass <= 2'd2;
      end
      track_read <= track_read_next;
      track_symbol <= track_symbol_next;
      track_word <= track_word_next;
      read_enable <= slot_read_next | track_read_next;
      read_tracker <= track_read_next;
      read_bank <= read_symbol_next[6:4];
      read_address <= {read_symbol_next[3:0], read_word_next};
      coef_read <= slot_valid_next;
      coef_region <= slot_pass == 2'd2;
      coef_bin <= {slot_index_next[0], slot_index_next[5:1]};
    end
  end

  assign slot_word = slot_index[5:1];
  assign slot_half = slot_index[0];

  // RESULT READ STROBE

  logic slot_used;

  // used bins 1 to 26 and 38 to 63
  assign slot_used = slot_half ? (slot_word >= 5'd6) : ((slot_word != 5'd0) & (slot_word <= 5'd26));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      res_read <= 1'b0;
    end else begin
      res_read <= slot_valid & (slot_pass == 2'd2) & slot_used;
    end
  end

  // STATUS

  logic done_set;
  logic done_set_seen;
  logic restarted_set;
  logic restarted_set_seen;
  logic overflow_set_seen;

  assign done_set = (phase == FINISH) & drain_over;
  assign restarted_set = start & (phase == INPUT);

  // A clear request lasts two clk cycles, so a set in either of them wins.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
      restarted <= 1'b0;
      overflow <= 1'b0;
      done_set_seen <= 1'b0;
      restarted_set_seen <= 1'b0;
      overflow_set_seen <= 1'b0;
      busy <= 1'b0;
      irq <= 1'b0;
    end else begin
      done_set_seen <= done_set;
      restarted_set_seen <= restarted_set;
      overflow_set_seen <= overflow_set;
      done <= done_set | (done & ~(clear_done & ~done_set_seen));
      restarted <= restarted_set | (restarted & ~(clear_restarted & ~restarted_set_seen));
      overflow <= overflow_set | (overflow & ~(clear_overflow & ~overflow_set_seen));
      busy <= phase_next != IDLE;
      irq <= done & irq_enable;
    end
  end

  logic core_alive;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  assign core_in_reset = ~core_alive;
  assign frame_active = busy;

  // SAMPLE READY

  logic done_next;

  assign done_next = done_set | (done & ~(clear_done & ~done_set_seen));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ((phase_next == IDLE) & enable & ~(hold & done_next)) | (phase_next == INPUT);
    end
  end

  // CLOCK-GATE ENABLES

  logic tracker_phase_enable;

  // The lane also gets the edge that takes frame_start.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fft_clock_enable <= 1'b1;
      lane_clock_enable <= 1'b0;
      tracker_phase_enable <= 1'b0;
    end else begin
      fft_clock_enable <= (phase_next == IDLE) | (phase_next == INPUT) | (phase_next == DRAIN);
      lane_clock_enable <= start | (phase_next == PASS_ONE) | (phase_next == ACCUMULATE) | (phase_next == PASS_TWO) | (phase_next == FINISH);
      tracker_phase_enable <= (phase_next != IDLE) & (phase_next != INPUT);
    end
  end

  // The training divide writes its pilot coefficients during input, so the
  // tracker's clock also runs for every divider write it has to take.
  assign tracker_clock_enable = tracker_phase_enable | coef_write_valid;

endmodule

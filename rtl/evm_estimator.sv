// Channel estimator: LTF and pass sums, coefficient divider, coefficient memory and window port.
module evm_estimator #(
  parameter int FRAME_START_COPIES = 1,  // copies of frame_start, the first for the estimator
  parameter bit ONE_COPY = 1'b0          // one copy per clone group, for the clone report
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // FRAME
  input  logic [FRAME_START_COPIES-1:0] frame_start,
  input  logic                          frame_active,
  input  logic [1:0]                    modulation,

  // LTF SPECTRA
  input  logic                          ltf_valid,
  input  logic                          ltf_block,
  input  logic [5:0]                    ltf_bin,
  input  logic [15:0]                   ltf_i,
  input  logic [15:0]                   ltf_q,

  // DIVIDER STATUS
  input  logic                          avg_start,
  output logic                          train_pilots_ready,
  output logic                          train_done,
  output logic                          avg_pilots_ready,
  output logic                          avg_done,
  output logic [4:0]                    exponent,

  // LANE COEFFICIENT READ
  input  logic                          coef_read,
  input  logic                          coef_region,
  input  logic [5:0]                    coef_bin,
  output logic [31:0]                   coef_word,          // captured at E1

  // DIVIDER WRITES FOR THE TRACKER
  output logic                          coef_write_valid,
  output logic [7:0]                    coef_write_address,
  output logic [31:0]                   coef_write_data,

  // LANE ACCUMULATION
  input  logic                          acc_valid,
  input  logic                          acc_pass,           // 0 pass one, 1 pass two
  input  logic                          acc_first,
  input  logic [5:0]                    acc_bin,
  input  logic [17:0]                   acc_corr_i,
  input  logic [17:0]                   acc_corr_q,
  input  logic [6:0]                    acc_energy,
  input  logic [31:0]                   acc_error,

  // WINDOW
  input  logic                          window_request,
  input  logic                          window_tag,
  input  logic [7:0]                    window_address,     // 7:6 region, 5:0 bin
  output logic                          window_reply_valid,
  output logic                          window_reply_tag,
  output logic [31:0]                   window_reply_data
);

  // bins 1 to 26 and 38 to 63
  localparam logic [63:0] USED_BINS = 64'hFFFF_FFC0_07FF_FFFE;

  // used bins whose LTF value is -1
  localparam logic [63:0] LTF_NEGATIVE = 64'h0A60_5300_0056_7D4C;

  localparam int FIRST_COPIES = ONE_COPY ? 1 : 3;
  localparam int WINDOW_COPIES = ONE_COPY ? 1 : 2;
  localparam int TAKE_COPIES = ONE_COPY ? 1 : 2;

  typedef enum logic [1:0] {
    SUM_LTF,
    SUM_PASS_ONE,
    SUM_PASS_TWO
  } sum_kind_t;

  // SUMS READ-MODIFY-WRITE

  // The low SRAM is read straight from the FFT and lane flops at the edge that
  // registers stage A, and the high SRAM one edge later from stage A. Each half
  // is captured one edge after its read, summed and written from its own
  // register three edges after its read. The carry out of bit 31 is registered
  // between the halves, so that no mode has a carry chain longer than 32 bits.
  // The stages load every cycle and their valid bits alone qualify them.
  logic        ltf_used;
  logic        rmw_read;
  logic [7:0]  rmw_address;
  logic        a_valid;
  logic        a_first;
  logic        a_negate;
  sum_kind_t   a_kind;
  logic [7:0]  a_address;
  logic [42:0] a_operand;
  logic        b_valid;
  (* keep *) logic [FIRST_COPIES-1:0] clone_low_first_q;    // stage B
  logic        b_negate;
  sum_kind_t   b_kind;
  logic [7:0]  b_address;
  logic [42:0] b_operand;
  logic        c_valid;
  (* keep *) logic [FIRST_COPIES-1:0] clone_high_first_q;   // stage C
  logic        c_negate;
  sum_kind_t   c_kind;
  logic [7:0]  c_address;
  logic [42:18] c_operand;
  logic        c_carry;                // out of bit 31

  assign ltf_used = USED_BINS[ltf_bin];
  assign rmw_read = (ltf_valid & ltf_used) | acc_valid;
  assign rmw_address = ltf_valid ? {2'b00, ltf_bin} : {1'b0, acc_pass, acc_bin};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_negate <= 1'b0;
      a_kind <= SUM_LTF;
      a_address <= '0;
      a_operand <= '0;
    end else begin
      a_valid <= rmw_read;
      a_address <= rmw_address;
      if (ltf_valid) begin
        a_first <= ~ltf_block;
        a_negate <= LTF_NEGATIVE[ltf_bin];
        a_kind <= SUM_LTF;
        a_operand <= {7'd0, {2{ltf_q[15]}}, ltf_q, {2{ltf_i[15]}}, ltf_i};
      end else begin
        a_first <= acc_first;
        a_negate <= 1'b0;
        a_kind <= acc_pass ? SUM_PASS_TWO : SUM_PASS_ONE;
        a_operand <= acc_pass ? {11'd0, acc_error} : {acc_energy, acc_corr_q, acc_corr_i};
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
      b_negate <= 1'b0;
      b_kind <= SUM_LTF;
      b_address <= '0;
      b_operand <= '0;
    end else begin
      b_valid <= a_valid;
      b_negate <= a_negate;
      b_kind <= a_kind;
      b_address <= a_address;
      b_operand <= a_operand;
    end
  end

  // Each copy has its own process, so that synthesis does not fold the copies
  // into one flop as a sign extension.
  for (genvar c = 0; c < FIRST_COPIES; c++) begin : g_clone_first_q
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_low_first_q[c] <= 1'b0;
        clone_high_first_q[c] <= 1'b0;
      end else begin
        clone_low_first_q[c] <= a_first;
        clone_high_first_q[c] <= clone_low_first_q[c];
      end
    end
  end

  // LOW HALF

  // Fields: LTF R_I 31:0 and R_Q 63:32, negated through the carry-in when L_k
  // is -1; pass one corr_I 24:0, corr_Q 49:25, energy 63:50; pass two 39:0.
  // The adders stop the carry at the field boundaries of the mode.
  logic [63:0] sums_word;
  logic [31:0] low_stored;
  logic [31:0] low_addend;
  logic        low_ltf;
  logic [31:0] low_stop;
  logic [31:0] low_sum;
  logic        low_carry;

  assign low_ltf = b_kind == SUM_LTF;
  for (genvar i = 0; i < 32; i++) begin : g_low_stored
    assign low_stored[i] = sums_word[i] & ~clone_low_first_q[i * FIRST_COPIES / 32];
  end

  always_comb begin
    case (b_kind)
      SUM_PASS_ONE: low_addend = {b_operand[24:18], {7{b_operand[17]}}, b_operand[17:0]};
      SUM_PASS_TWO: low_addend = b_operand[31:0];
      default:      low_addend = {{14{b_operand[17]}}, b_operand[17:0]} ^ {32{b_negate}};
    endcase
  end

  assign low_stop = {7'd0, b_kind == SUM_PASS_ONE, 24'd0};

  evm_prefix_adder #(
    .WIDTH (32),
    .GROUP (3)
  ) u_low_add (
    .a          (low_stored),
    .b          (low_addend),
    .carry_in   (low_ltf & b_negate),
    .carry_stop (low_stop),
    .sum        (low_sum),
    .carry_out  (low_carry)
  );

  logic        sums_write_low;
  logic [7:0]  sums_write_low_address;
  logic [31:0] sums_write_low_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sums_write_low <= 1'b0;
      sums_write_low_address <= '0;
      sums_write_low_data <= '0;
      c_valid <= 1'b0;
      c_negate <= 1'b0;
      c_kind <= SUM_LTF;
      c_address <= '0;
      c_operand <= '0;
      c_carry <= 1'b0;
    end else begin
      sums_write_low <= b_valid;
      sums_write_low_address <= b_address;
      sums_write_low_data <= low_sum;
      c_valid <= b_valid;
      c_negate <= b_negate;
      c_kind <= b_kind;
      c_address <= b_address;
      c_operand <= b_operand[42:18];
      c_carry <= low_carry;
    end
  end

  // HIGH HALF

  logic [31:0] high_stored;
  logic [17:0] ltf_high;
  logic [31:0] high_addend;
  logic        high_ltf;
  logic        carry_32;
  logic [31:0] high_stop;
  logic [31:0] high_sum;

  assign high_ltf = c_kind == SUM_LTF;
  for (genvar i = 0; i < 32; i++) begin : g_high_stored
    assign high_stored[i] = sums_word[32 + i] & ~clone_high_first_q[i * FIRST_COPIES / 32];
  end

  assign ltf_high = c_operand[35:18];

  always_comb begin
    case (c_kind)
      SUM_PASS_ONE: high_addend = {7'd0, c_operand[42:36], {7{c_operand[35]}}, c_operand[35:25]};
      SUM_PASS_TWO: high_addend = 32'd0;
      default:      high_addend = {{14{ltf_high[17]}}, ltf_high} ^ {32{c_negate}};
    endcase
  end

  assign carry_32 = high_ltf ? c_negate : c_carry;
  assign high_stop = {14'd0, c_kind == SUM_PASS_ONE, 9'd0, c_kind == SUM_PASS_TWO, 7'd0};

  evm_prefix_adder #(
    .WIDTH (32),
    .GROUP (3)
  ) u_high_add (
    .a          (high_stored),
    .b          (high_addend),
    .carry_in   (carry_32),
    .carry_stop (high_stop),
    .sum        (high_sum),
    .carry_out  ()
  );

  logic        sums_write_high;
  logic [7:0]  sums_write_high_address;
  logic [31:0] sums_write_high_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sums_write_high <= 1'b0;
      sums_write_high_address <= '0;
      sums_write_high_data <= '0;
    end else begin
      sums_write_high <= c_valid;
      sums_write_high_address <= c_address;
      sums_write_high_data <= high_sum;
    end
  end

  logic rmw_idle;

  assign rmw_idle = ~a_valid & ~b_valid & ~c_valid & ~sums_write_low & ~sums_write_high;

  // DIVIDE COMMANDS

  // The divides start once the last sums write has landed.
  logic [5:0] ltf_count;
  logic       ltf_complete;
  logic       avg_pending;
  logic       train_start;
  logic       average_start;

  assign train_start = ltf_complete & rmw_idle;
  assign average_start = avg_pending & rmw_idle;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ltf_count <= '0;
      ltf_complete <= 1'b0;
      avg_pending <= 1'b0;
    end else if (frame_start[0]) begin
      ltf_count <= '0;
      ltf_complete <= 1'b0;
      avg_pending <= 1'b0;
    end else begin
      if (ltf_valid & ltf_block) begin
        ltf_count <= ltf_count + 6'd1;
        if (ltf_count == 6'd63) begin
          ltf_complete <= 1'b1;
        end
      end else if (train_start) begin
        ltf_complete <= 1'b0;
      end
      if (avg_start) begin
        avg_pending <= 1'b1;
      end else if (average_start) begin
        avg_pending <= 1'b0;
      end
    end
  end

  // DIVIDER

  // The divider takes the copies of frame_start after the first.
  localparam int DIVIDER_START_COPIES = (FRAME_START_COPIES > 1) ? FRAME_START_COPIES - 1 : 1;

  logic        divider_clk;
  logic        divider_busy;
  logic        divider_read;
  logic [7:0]  divider_read_address;

  evm_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_busy | frame_start[0] | train_start | average_start),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  evm_divider #(
    .FRAME_START_COPIES (DIVIDER_START_COPIES),
    .ONE_COPY           (ONE_COPY)
  ) u_divider (
    .clk                (divider_clk),
    .reset_n            (reset_n),
    .frame_start        (frame_start[FRAME_START_COPIES - DIVIDER_START_COPIES +: DIVIDER_START_COPIES]),
    .modulation         (modulation),
    .train_start        (train_start),
    .average_start      (average_start),
    .busy               (divider_busy),
    .sums_read          (divider_read),
    .sums_read_address  (divider_read_address),
    .sums_word          (sums_word),
    .coef_write_valid   (coef_write_valid),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .exponent           (exponent),
    .train_pilots_ready (train_pilots_ready),
    .train_done         (train_done),
    .avg_pilots_ready   (avg_pilots_ready),
    .avg_done           (avg_done)
  );

  // WINDOW PORT

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_READ,
    WINDOW_TAKE,
    WINDOW_REPLY
  } window_state_t;

  // Request, tag and address come from axi_aclk flops of a related clock and are
  // held until the reply is taken, so they are registered here without a synchronizer.
  window_state_t window_state;
  logic          window_pending;
  logic          window_tag_held;
  (* keep *) logic [WINDOW_COPIES-1:0][7:0] clone_window_address_q;
  logic [7:0]    window_address_held;
  logic [7:0]    window_address_spare;  // sums address and upper reply bits
  logic          window_serve;
  logic          window_null;
  logic          window_sums_read;
  logic          window_coef_read;

  assign window_address_held = clone_window_address_q[0];
  assign window_address_spare = clone_window_address_q[WINDOW_COPIES - 1];
  assign window_serve = (window_state == WINDOW_IDLE) & window_pending & ~frame_active & rmw_idle & ~divider_busy;
  assign window_null = ~USED_BINS[window_address_held[5:0]];
  assign window_sums_read = window_serve & ~window_null & ~window_address_held[7];
  assign window_coef_read = window_serve & ~window_null & window_address_held[7];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_pending <= 1'b0;
      window_tag_held <= 1'b0;
      clone_window_address_q <= '0;
    end else begin
      window_pending <= window_request;
      window_tag_held <= window_tag;
      clone_window_address_q <= {WINDOW_COPIES{window_address}};
    end
  end

  logic [31:0] window_data;
  logic [31:0] coef_capture;

  always_comb begin
    case (window_address_held[7:6])
      2'd0:    window_data[15:0] = sums_word[15:0];
      2'd1:    window_data[15:0] = {8'd0, sums_word[39:32]};
      default: window_data[15:0] = coef_capture[15:0];
    endcase
    case (window_address_spare[7:6])
      2'd0:    window_data[31:16] = sums_word[31:16];
      2'd1:    window_data[31:16] = 16'd0;
      default: window_data[31:16] = coef_capture[31:16];
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_state <= WINDOW_IDLE;
      window_reply_valid <= 1'b0;
      window_reply_tag <= 1'b0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (window_serve) begin
            window_reply_tag <= window_tag_held;
            if (window_null) begin
              window_reply_valid <= 1'b1;
              window_state <= WINDOW_REPLY;
            end else begin
              window_state <= WINDOW_READ;
            end
          end
        end
        WINDOW_READ: begin
          window_state <= WINDOW_TAKE;
        end
        WINDOW_TAKE: begin
          window_reply_valid <= 1'b1;
          window_state <= WINDOW_REPLY;
        end
        default: begin
          if (!window_pending) begin
            window_reply_valid <= 1'b0;
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  // REPLY WORD
  // The take flag is the TAKE state held in copies of its own, each loading half
  // of the word, so that the state register does not steer all 32 bits.
  (* keep *) logic [TAKE_COPIES-1:0] clone_window_take_q;
  logic window_clear;

  assign window_clear = window_serve & window_null;

  for (genvar c = 0; c < TAKE_COPIES; c++) begin : g_clone_window_take_q
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_window_take_q[c] <= 1'b0;
      end else begin
        clone_window_take_q[c] <= window_state == WINDOW_READ;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_reply_half
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        window_reply_data[16*h +: 16] <= '0;
      end else if (clone_window_take_q[h % TAKE_COPIES]) begin
        window_reply_data[16*h +: 16] <= window_data[16*h +: 16];
      end else if (window_clear) begin
        window_reply_data[16*h +: 16] <= '0;
      end
    end
  end

  // SUMS MEMORY

  logic       sums_read;
  logic [7:0] sums_read_address;

  assign sums_read = divider_read | window_sums_read;

  always_comb begin
    if (divider_read) begin
      sums_read_address = divider_read_address;
    end else begin
      sums_read_address = {2'b01, window_address_spare[5:0]};
    end
  end

  evm_sums_memory u_sums (
    .clk                (clk),
    .reset_n            (reset_n),
    .read_low           (rmw_read | sums_read),
    .read_low_address   (rmw_read ? rmw_address : sums_read_address),
    .read_high          (a_valid | sums_read),
    .read_high_address  (a_valid ? a_address : sums_read_address),
    .read_word          (sums_word),
    .write_low          (sums_write_low),
    .write_low_address  (sums_write_low_address),
    .write_low_data     (sums_write_low_data),
    .write_high         (sums_write_high),
    .write_high_address (sums_write_high_address),
    .write_high_data    (sums_write_high_data)
  );

  // COEFFICIENT MEMORY

  logic [31:0] coef_read_data;

  evm_sram_tp256x32 u_coefficients (
    .clk           (clk),
    .read_enable   (coef_read | window_coef_read),
    .read_address  (coef_read ? {1'b0, coef_region, coef_bin} : {1'b0, window_address_held[6], window_address_held[5:0]}),
    .read_data     (coef_read_data),
    .write_enable  (coef_write_valid),
    .write_address (coef_write_address),
    .write_data    (coef_write_data)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coef_capture <= '0;
    end else begin
      coef_capture <= coef_read_data;
    end
  end

  assign coef_word = coef_capture;

endmodule

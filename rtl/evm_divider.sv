// Coefficient divider: exponent sweep, training and averaged divides, one bin every 16 cycles.
module evm_divider #(
  parameter int FRAME_START_COPIES = 1,  // copies of frame_start, the first for the mode and status
  parameter bit ONE_COPY = 1'b0          // one copy per clone group, for the clone report
) (
  input  logic                          clk,                // gated, running while busy
  input  logic                          reset_n,
  input  logic [FRAME_START_COPIES-1:0] frame_start,
  input  logic [1:0]                    modulation,

  // COMMANDS
  input  logic                          train_start,
  input  logic                          average_start,
  output logic                          busy,

  // SUMS READ
  output logic                          sums_read,
  output logic [7:0]                    sums_read_address,
  input  logic [63:0]                   sums_word,

  // COEFFICIENT WRITE
  output logic                          coef_write_valid,
  output logic [7:0]                    coef_write_address,
  output logic [31:0]                   coef_write_data,

  // STATUS
  output logic [4:0]                    exponent,
  output logic                          train_pilots_ready,
  output logic                          train_done,
  output logic                          avg_pilots_ready,
  output logic                          avg_done
);

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    SCALE,
    TRAIN,
    AVERAGE
  } mode_t;

  localparam logic [5:0] FIRST_BIN = 6'd7;
  localparam logic [5:0] LAST_PILOT = 6'd57;
  localparam logic [5:0] LAST_BIN = 6'd63;

  localparam int CONTROL_COPIES = ONE_COPY ? 1 : 3;
  localparam int PHASE_COPIES = ONE_COPY ? 1 : 2 + 2 * (1 + CONTROL_COPIES);
  localparam int MULTIPLIER_COPIES = ONE_COPY ? 1 : 3;
  localparam int EXPONENT_COPIES = ONE_COPY ? 1 : 9;
  localparam int DIGIT_COPIES = ONE_COPY ? 1 : 3;
  localparam int SIGN_COPIES = ONE_COPY ? 1 : 3;

  mode_t      mode;
  logic [3:0] phase;
  logic       sweeping;
  logic       dividing;
  logic       averaging;
  logic [3:0] phase_next;
  logic       slot_start;
  logic       power_slot_start;
  logic       weight_load;

  // Copy 0 sequences the slots and copy 1 steers the power sum. Each axis takes
  // its slot start from one copy and its digit controls from the next
  // CONTROL_COPIES, one for each digit bit.
  (* keep *) logic [PHASE_COPIES-1:0][3:0] clone_divider_phase_q;

  assign phase = clone_divider_phase_q[0];
  assign sweeping = mode == SWEEP;
  assign dividing = (mode == TRAIN) | (mode == AVERAGE);
  assign averaging = mode == AVERAGE;
  assign slot_start = (sweeping | dividing) & (phase == 4'd0);
  assign power_slot_start = (sweeping | dividing) & (clone_divider_phase_q[1 % PHASE_COPIES] == 4'd0);

  // Digits in phases 3 to 15, so that a product is complete at the next slot
  // start. A sweep slot skips phases 1 and 2 and takes 14 cycles.
  assign phase_next = (sweeping & (phase == 4'd0)) ? 4'd3 : phase + 4'd1;
  assign weight_load = dividing & (phase == 4'd1);

  // SLOT CONTROL OF THE AXES

  logic [1:0]                          axis_slot_start;
  logic [1:0][CONTROL_COPIES-1:0]      axis_digit_next;
  logic [1:0][CONTROL_COPIES-1:0][3:0] axis_digit_next_index;

  for (genvar a = 0; a < 2; a++) begin : g_axis_control
    localparam int FIRST = 2 + a * (1 + CONTROL_COPIES);
    logic [3:0] slot_phase;

    assign slot_phase = clone_divider_phase_q[FIRST % PHASE_COPIES];
    assign axis_slot_start[a] = (sweeping | dividing) & (slot_phase == 4'd0);

    for (genvar c = 0; c < CONTROL_COPIES; c++) begin : g_control
      logic [3:0] axis_phase;
      logic [3:0] axis_phase_next;

      assign axis_phase = clone_divider_phase_q[(FIRST + 1 + c) % PHASE_COPIES];
      assign axis_phase_next = (sweeping & (axis_phase == 4'd0)) ? 4'd3 : axis_phase + 4'd1;
      assign axis_digit_next[a][c] = (sweeping | dividing) & (axis_phase_next >= 4'd3);
      assign axis_digit_next_index[a][c] = axis_phase_next - 4'd3;
    end
  end

  // BIN ORDER

  // pilots 7, 21, 43, 57, then the data bins upwards
  logic [5:0] issue_bin;
  logic       issue_done;
  logic [5:0] following_bin;

  always_comb begin
    case (issue_bin)
      6'd7:    following_bin = 6'd21;
      6'd21:   following_bin = 6'd43;
      6'd43:   following_bin = 6'd57;
      6'd57:   following_bin = 6'd1;
      6'd6:    following_bin = 6'd8;
      6'd20:   following_bin = 6'd22;
      6'd26:   following_bin = 6'd38;
      6'd42:   following_bin = 6'd44;
      6'd56:   following_bin = 6'd58;
      default: following_bin = issue_bin + 6'd1;
    endcase
  end

  // MODE AND SLOT PHASE

  logic       issue;
  logic       last_write;

  assign issue = ~issue_done & ((sweeping & slot_start) | weight_load);
  assign last_write = coef_write_valid & (coef_write_address[5:0] == LAST_BIN);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mode <= IDLE;
      issue_bin <= FIRST_BIN;
      issue_done <= 1'b1;
    end else if (frame_start[0]) begin
      mode <= IDLE;
      issue_done <= 1'b1;
    end else if (train_start) begin
      mode <= SWEEP;
      issue_bin <= FIRST_BIN;
      issue_done <= 1'b0;
    end else if (average_start) begin
      mode <= AVERAGE;
      issue_bin <= FIRST_BIN;
      issue_done <= 1'b0;
    end else begin
      case (mode)
        SWEEP: begin
          if (slot_start & issue_done) begin
            mode <= SCALE;
          end
        end
        SCALE: begin
          mode <= TRAIN;
          issue_bin <= FIRST_BIN;
          issue_done <= 1'b0;
        end
        TRAIN, AVERAGE: begin
          if (last_write) begin
            mode <= IDLE;
          end
        end
        default: ;
      endcase
      if (issue) begin
        issue_bin <= following_bin;
        issue_done <= issue_bin == LAST_BIN;
      end
    end
  end

  // The phase copies hold through frame_start like the mode register. Each
  // takes its hold from one of the frame_start copies after the first.
  localparam int PHASE_START_FIRST = (FRAME_START_COPIES > 1) ? 1 : 0;
  localparam int PHASE_START_COPIES = FRAME_START_COPIES - PHASE_START_FIRST;

  logic [3:0] phase_load;

  always_comb begin
    if (train_start) begin
      phase_load = 4'd14;
    end else if (average_start) begin
      phase_load = 4'd15;
    end else begin
      case (mode)
        SWEEP, TRAIN, AVERAGE: phase_load = phase_next;
        SCALE:                 phase_load = 4'd15;
        default:               phase_load = 4'd0;
      endcase
    end
  end

  for (genvar c = 0; c < PHASE_COPIES; c++) begin : g_clone_divider_phase_q
    localparam int START = PHASE_START_FIRST + c * PHASE_START_COPIES / PHASE_COPIES;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_divider_phase_q[c] <= '0;
      end else if (!frame_start[START]) begin
        clone_divider_phase_q[c] <= phase_load;
      end
    end
  end

  // STAGE TAGS

  // A bin moves weight, product, quotient, result, one stage a slot.
  logic       weight_valid;
  logic [5:0] weight_bin;
  logic       product_valid;
  logic [5:0] product_bin;
  logic       quotient_valid;
  logic [5:0] quotient_bin;
  logic       result_valid;
  logic [5:0] result_bin;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      weight_valid <= 1'b0;
      weight_bin <= '0;
      product_valid <= 1'b0;
      product_bin <= '0;
      quotient_valid <= 1'b0;
      quotient_bin <= '0;
      result_valid <= 1'b0;
      result_bin <= '0;
    end else if (frame_start[0] | train_start | average_start | (mode == SCALE)) begin
      weight_valid <= 1'b0;
      product_valid <= 1'b0;
      quotient_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (weight_load) begin
        weight_valid <= ~issue_done;
        weight_bin <= issue_bin;
      end
      if (slot_start) begin
        product_valid <= sweeping ? ~issue_done : weight_valid;
        product_bin <= sweeping ? issue_bin : weight_bin;
        quotient_valid <= dividing & product_valid;
        quotient_bin <= product_bin;
        result_valid <= quotient_valid;
        result_bin <= quotient_bin;
      end
    end
  end

  // SUMS READS

  // R is read at phase 14 for the slot start, and in a divide E at phase 15 for
  // the weight load.
  always_comb begin
    sums_read = 1'b0;
    sums_read_address = {2'b00, issue_bin};
    if (sweeping) begin
      sums_read = (phase == 4'd14) & ~issue_done;
    end else if (dividing) begin
      if (phase == 4'd14) begin
        sums_read = weight_valid;
        sums_read_address = {2'b00, weight_bin};
      end else if (phase == 4'd15) begin
        sums_read = averaging & ~issue_done;
      end
    end
  end

  // WEIGHT K 2^s

  // Radix-2 product of E and the gain shifted by s. Training takes 8 x 8192 x 2^s,
  // the 2^14 of the training weight times the 4 of the shared denominator 4P.
  // The multiplier is 2E, so that its 15 steps fill the slot and the registers
  // never hold.
  logic        issue_pilot;
  logic [13:0] gain;
  logic [29:0] gain_shifted;           // of the bin in the weight stage
  logic [29:0] weight_high;
  logic [14:0] weight_low;             // multiplier bits out, product bits in, bit 0 read from its copies
  logic [29:0] weight_addend;
  logic [30:0] weight_sum;
  logic [42:0] weight;

  assign issue_pilot = (issue_bin == 6'd7) | (issue_bin == 6'd21) | (issue_bin == 6'd43) | (issue_bin == 6'd57);

  always_comb begin
    if (!averaging | issue_pilot) begin
      gain = 14'd8192;
    end else begin
      case (modulation)
        2'd0:    gain = 14'd8192;
        2'd1:    gain = 14'd5793;
        2'd2:    gain = 14'd2591;
        default: gain = 14'd1264;
      endcase
    end
  end

  evm_prefix_adder #(
    .WIDTH (31),
    .GROUP (3)
  ) u_weight_add (
    .a          ({1'b0, weight_high}),
    .b          ({1'b0, weight_addend}),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (weight_sum),
    .carry_out  ()
  );

  (* keep *) logic [MULTIPLIER_COPIES-1:0]     clone_divider_multiplier_q;  // multiplier bit, weight_low[0]
  (* keep *) logic [EXPONENT_COPIES-1:0][4:0] clone_divider_exponent_q;

  for (genvar i = 0; i < 30; i++) begin : g_weight_addend
    assign weight_addend[i] = gain_shifted[i] & clone_divider_multiplier_q[i * MULTIPLIER_COPIES / 30];
  end

  // Copy 0 of the exponent leaves the unit, the others drive slices of the shift.
  localparam int SHIFT_COPIES = (EXPONENT_COPIES > 1) ? EXPONENT_COPIES - 1 : 1;

  logic [29:0] gain_shift_next;

  for (genvar i = 0; i < 30; i++) begin : g_gain_shift
    localparam int COPY = EXPONENT_COPIES - SHIFT_COPIES + i * SHIFT_COPIES / 30;
    logic [29:0] shifted;

    assign shifted = 30'(gain) << clone_divider_exponent_q[COPY];
    assign gain_shift_next[i] = shifted[i];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gain_shifted <= '0;
      weight_high <= '0;
      weight_low <= '0;
      clone_divider_multiplier_q <= '0;
    end else if (weight_load) begin
      gain_shifted <= gain_shift_next;
      weight_high <= '0;
      weight_low <= averaging ? {sums_word[63:50], 1'b0} : 15'd16;
      clone_divider_multiplier_q <= '0;
    end else begin
      weight_high <= weight_sum[30:1];
      weight_low <= {weight_sum[0], weight_low[14:1]};
      clone_divider_multiplier_q <= {MULTIPLIER_COPIES{weight_low[1]}};
    end
  end

  // K 2^s = (2E x gain 2^s) / 2, taken just before the next weight load
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      weight <= '0;
    end else if (weight_load) begin
      weight <= {weight_high[28:0], weight_low[14:1]};
    end
  end

  // AXES

  logic [24:0] correlation_i;
  logic [24:0] correlation_q;
  logic [49:0] power_divide;
  logic [26:0] square_term_i;
  logic [26:0] square_term_q;
  logic        square_negate_i;
  logic        square_negate_q;
  logic [15:0] coefficient_i;
  logic [15:0] coefficient_q;

  // LTF sums hold R_Q in 63:32, pass-one sums corr_Q in 49:25
  assign correlation_i = sums_word[24:0];
  assign correlation_q = averaging ? sums_word[49:25] : sums_word[56:32];

  evm_divider_axis #(
    .NEGATE         (1'b0),
    .DIGIT_COPIES   (DIGIT_COPIES),
    .SIGN_COPIES    (SIGN_COPIES),
    .CONTROL_COPIES (CONTROL_COPIES)
  ) u_axis_i (
    .clk              (clk),
    .reset_n          (reset_n),
    .slot_start       (axis_slot_start[0]),
    .digit_next       (axis_digit_next[0]),
    .digit_next_index (axis_digit_next_index[0]),
    .correlation      (correlation_i),
    .weight           (weight),
    .power            (power_divide),
    .square_term      (square_term_i),
    .square_negate    (square_negate_i),
    .coefficient      (coefficient_i)
  );

  evm_divider_axis #(
    .NEGATE         (1'b1),
    .DIGIT_COPIES   (DIGIT_COPIES),
    .SIGN_COPIES    (SIGN_COPIES),
    .CONTROL_COPIES (CONTROL_COPIES)
  ) u_axis_q (
    .clk              (clk),
    .reset_n          (reset_n),
    .slot_start       (axis_slot_start[1]),
    .digit_next       (axis_digit_next[1]),
    .digit_next_index (axis_digit_next_index[1]),
    .correlation      (correlation_q),
    .weight           (weight),
    .power            (power_divide),
    .square_term      (square_term_q),
    .square_negate    (square_negate_q),
    .coefficient      (coefficient_q)
  );

  // POWER R_I^2 + R_Q^2

  logic [25:0] power_high;
  logic [25:0] power_low;
  logic [27:0] power_wide;
  logic [27:0] power_term_i;
  logic [27:0] power_term_q;
  logic [27:0] power_save;
  logic [27:0] power_carry;
  logic [27:0] power_sum;
  logic [49:0] power;
  logic        result_zero;

  // One carry-save level, then one carry-propagate add. The two +1s of the
  // ones' complement terms take the free carry bit and the carry-in.
  assign power_wide = {{2{power_high[25]}}, power_high};
  assign power_term_i = {square_term_i[26], square_term_i};
  assign power_term_q = {square_term_q[26], square_term_q};
  assign power_save = power_wide ^ power_term_i ^ power_term_q;
  assign power_carry = {((power_wide[26:0] & power_term_i[26:0]) | (power_wide[26:0] & power_term_q[26:0]) | (power_term_i[26:0] & power_term_q[26:0])), square_negate_i};

  evm_prefix_adder #(
    .WIDTH (28),
    .GROUP (3)
  ) u_power_add (
    .a          (power_save),
    .b          (power_carry),
    .carry_in   (square_negate_q),
    .carry_stop ('0),
    .sum        (power_sum),
    .carry_out  ()
  );

  assign power = {power_high[23:0], power_low};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      power_high <= '0;
      power_low <= '0;
    end else begin
      power_high <= power_slot_start ? 26'd0 : power_sum[27:2];
      power_low <= {power_sum[1:0], power_low[25:2]};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      power_divide <= '0;
    end else if (power_slot_start) begin
      power_divide <= power;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_zero <= 1'b0;
    end else begin
      result_zero <= power_divide == '0;
    end
  end

  // EXPONENT SWEEP

  logic [33:0] power_min;
  logic [4:0]  exponent_next;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      power_min <= '0;
    end else if (train_start) begin
      power_min <= '1;
    end else if (sweeping & power_slot_start & product_valid & (power[33:0] < power_min)) begin
      power_min <= power[33:0];
    end
  end

  // s = max(0, floor((msb(Pmin) - 1) / 2)), the largest t with Pmin >= 2^(2t + 1)
  always_comb begin
    exponent_next = '0;
    for (int t = 1; t <= 16; t++) begin
      if (|(power_min >> (2 * t + 1))) begin
        exponent_next = 5'(t);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clone_divider_exponent_q <= '0;
    end else if (mode == SCALE) begin
      clone_divider_exponent_q <= {EXPONENT_COPIES{exponent_next}};
    end
  end

  assign exponent = clone_divider_exponent_q[0];

  // COEFFICIENT WRITE

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coef_write_valid <= 1'b0;
      coef_write_address <= '0;
      coef_write_data <= '0;
    end else begin
      coef_write_valid <= dividing & (phase == 4'd1) & result_valid & ~frame_start[0];
      coef_write_address <= {1'b0, averaging, result_bin};
      coef_write_data <= result_zero ? 32'd0 : {coefficient_q, coefficient_i};
    end
  end

  // STATUS

  logic pilot_write;

  assign pilot_write = coef_write_valid & (coef_write_address[5:0] == LAST_PILOT);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      train_pilots_ready <= 1'b0;
      train_done <= 1'b0;
      avg_pilots_ready <= 1'b0;
      avg_done <= 1'b0;
    end else if (frame_start[0]) begin
      train_pilots_ready <= 1'b0;
      train_done <= 1'b0;
      avg_pilots_ready <= 1'b0;
      avg_done <= 1'b0;
    end else begin
      if (pilot_write & ~coef_write_address[6]) begin
        train_pilots_ready <= 1'b1;
      end
      if (last_write & ~coef_write_address[6]) begin
        train_done <= 1'b1;
      end
      if (pilot_write & coef_write_address[6]) begin
        avg_pilots_ready <= 1'b1;
      end
      if (last_write & coef_write_address[6]) begin
        avg_done <= 1'b1;
      end
    end
  end

  assign busy = (mode != IDLE) | coef_write_valid;

endmodule

// Pilot tracker: common phase and slope per symbol, and the angle of each bin slot.
module evm_tracker #(
  parameter int ANGLE_COPIES = 2,  // copies of the cosine and sine registers
  parameter int PARITY_COPIES = 3, // copies of the slot symbol parity
  parameter bit ONE_COPY = 1'b0    // one copy per clone group, for the clone report
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          pass_start,
  input  logic [4:0]                    exponent,

  // DIVIDER WRITES
  input  logic                          coef_write_valid,
  input  logic [7:0]                    coef_write_address,  // region x 64 + bin
  input  logic [31:0]                   coef_write_data,

  // PILOT READS
  input  logic                          track_read,
  input  logic [6:0]                    track_symbol,
  input  logic [4:0]                    track_word,
  input  logic [63:0]                   track_word_data,     // from E2
  output logic                          track_ready,

  // SLOTS
  input  logic [1:0]                    slot_pass,           // 1 or 2, also during the prologue
  input  logic [PARITY_COPIES-1:0]      slot_parity,         // bit 0 of the slot symbol
  input  logic [4:0]                    slot_word,
  input  logic                          slot_half,
  output logic [ANGLE_COPIES-1:0][15:0] cos,                 // from E3
  output logic [ANGLE_COPIES-1:0][15:0] sin
);

  // PILOT COEFFICIENTS

  // Pilot index 0 to 3 for bins 7, 21, 43 and 57 (subcarriers 7, 21, -21, -7).
  logic [1:0][3:0][31:0] pilot_coefficient;
  logic                  write_pilot;
  logic [1:0]            write_index;

  always_comb begin
    write_pilot = 1'b1;
    write_index = 2'd0;
    case (coef_write_address[5:0])
      6'd7:    write_index = 2'd0;
      6'd21:   write_index = 2'd1;
      6'd43:   write_index = 2'd2;
      6'd57:   write_index = 2'd3;
      default: write_pilot = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pilot_coefficient <= '0;
    end else if (coef_write_valid & write_pilot & ~coef_write_address[7]) begin
      pilot_coefficient[coef_write_address[6]][write_index] <= coef_write_data;
    end
  end

  // PILOT READ TAGS, E0 TO E2

  typedef struct packed {
    logic       valid;
    logic       averaged;  // second pass, coefficient region 1
    logic       high;      // pilot in bits 63:32 of the word
    logic       negative;  // pilot reference is -1
    logic [1:0] index;
    logic       parity;    // symbol parity
  } pilot_tag_t;

  pilot_tag_t pilot_slot;
  pilot_tag_t pilot_tag [0:2];
  logic       polarity_negative;

  // The E2 tag steers the coefficient and pilot word muxes, so its valid,
  // select and high fields have copies, each serving a slice of the bits.
  localparam int PILOT_VALID_COPIES = ONE_COPY ? 1 : 8;
  localparam int PILOT_SELECT_COPIES = ONE_COPY ? 1 : 16;
  localparam int PILOT_HIGH_COPIES = ONE_COPY ? 1 : 4;

  (* keep *) logic [PILOT_VALID_COPIES-1:0]       clone_pilot_valid_q;
  (* keep *) logic [PILOT_SELECT_COPIES-1:0][2:0] clone_pilot_select_q;  // averaged and index
  (* keep *) logic [PILOT_HIGH_COPIES-1:0]        clone_pilot_high_q;

  evm_pilot_polarity u_polarity (
    .symbol   (track_symbol),
    .negative (polarity_negative)
  );

  // words 7, 11, 21 and 25 hold bins 7, 43, 21 and 57
  always_comb begin
    pilot_slot.valid = track_read;
    pilot_slot.averaged = slot_pass == 2'd2;
    pilot_slot.high = track_word[3];
    pilot_slot.index = {track_word[3], track_word[4]};
    pilot_slot.parity = track_symbol[0];
    pilot_slot.negative = polarity_negative ^ (track_word == 5'd21);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 0; n < 3; n++) begin
        pilot_tag[n] <= '0;
      end
      clone_pilot_select_q <= '0;
    end else begin
      pilot_tag[0] <= pilot_slot;
      pilot_tag[1] <= pilot_tag[0];
      pilot_tag[2] <= pilot_tag[1];
      clone_pilot_select_q <= {PILOT_SELECT_COPIES{pilot_tag[1].averaged, pilot_tag[1].index}};
    end
  end

  // Copies of one bit get a process each, because synthesis narrows a register
  // of identical bits to one flop, keep or not.
  for (genvar c = 0; c < PILOT_VALID_COPIES; c++) begin : g_pilot_valid
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_pilot_valid_q[c] <= 1'b0;
      end else begin
        clone_pilot_valid_q[c] <= pilot_tag[1].valid;
      end
    end
  end

  for (genvar c = 0; c < PILOT_HIGH_COPIES; c++) begin : g_pilot_high
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_pilot_high_q[c] <= 1'b0;
      end else begin
        clone_pilot_high_q[c] <= pilot_tag[1].high;
      end
    end
  end

  // PILOT EQUALIZATION, E3 TO E7

  // One dot product serves both parts of a pilot on consecutive cycles, the
  // real part first, which relies on pilot reads being at least two cycles
  // apart. The coefficient register swaps its halves for the imaginary part.
  // A pilot whose reference is -1 is negated through the Booth digits.
  localparam int PILOT_COEFFICIENT_COPIES = ONE_COPY ? 1 : 1;  // 17 loads a bit
  localparam int EQUALIZE_REAL_COPIES = ONE_COPY ? 1 : 2;
  localparam int EQUALIZE_DONE_COPIES = ONE_COPY ? 1 : 3;

  (* keep *) logic [PILOT_COEFFICIENT_COPIES-1:0][31:0] clone_pilot_coefficient_q;
  (* keep *) logic [EQUALIZE_REAL_COPIES-1:0]           clone_equalize_real_q;  // E5 bit of the valid chain
  (* keep *) logic [EQUALIZE_DONE_COPIES-1:0]           clone_equalize_done_q;  // E6 bit of the valid chain
  logic [31:0]     pilot_selected;
  logic [31:0]     pilot_load;
  logic [31:0]     pilot_value;
  logic            pilot_negative;
  logic [1:0]      equalize_valid;  // bit n set in the cycle after edge E(3 + n)
  logic [3:0][2:0] equalize_label;  // pilot index and symbol parity

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      pilot_selected[b] = pilot_coefficient[clone_pilot_select_q[b * PILOT_SELECT_COPIES / 32][2]][clone_pilot_select_q[b * PILOT_SELECT_COPIES / 32][1:0]][b];
      pilot_load[b] = clone_pilot_valid_q[b * PILOT_VALID_COPIES / 32];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clone_pilot_coefficient_q <= '0;
    end else begin
      for (int c = 0; c < PILOT_COEFFICIENT_COPIES; c++) begin
        for (int b = 0; b < 32; b++) begin
          if (pilot_load[b]) begin
            clone_pilot_coefficient_q[c][b] <= pilot_selected[b];
          end else begin
            clone_pilot_coefficient_q[c][b] <= clone_pilot_coefficient_q[c][(b + 16) % 32];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pilot_value <= '0;
      pilot_negative <= 1'b0;
      equalize_valid <= '0;
      equalize_label <= '0;
    end else begin
      for (int b = 0; b < 32; b++) begin
        if (pilot_load[b]) begin
          pilot_value[b] <= clone_pilot_high_q[b * PILOT_HIGH_COPIES / 32] ? track_word_data[32 + b] : track_word_data[b];
        end
      end
      if (pilot_tag[2].valid) begin
        pilot_negative <= pilot_tag[2].negative;
      end
      equalize_valid <= {equalize_valid[0], pilot_tag[2].valid};
      equalize_label <= {equalize_label[2:0], pilot_tag[2].index, pilot_tag[2].parity};
    end
  end

  for (genvar c = 0; c < EQUALIZE_REAL_COPIES; c++) begin : g_equalize_real
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_equalize_real_q[c] <= 1'b0;
      end else begin
        clone_equalize_real_q[c] <= equalize_valid[1];
      end
    end
  end

  for (genvar c = 0; c < EQUALIZE_DONE_COPIES; c++) begin : g_equalize_done
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_equalize_done_q[c] <= 1'b0;
      end else begin
        clone_equalize_done_q[c] <= clone_equalize_real_q[c % EQUALIZE_REAL_COPIES];
      end
    end
  end

  // real part Y_I m_I - Y_Q m_Q, then imaginary part Y_I m_Q + Y_Q m_I
  logic [31:0] equalized;
  logic [15:0] rounded;
  logic [15:0] pilot_real;
  logic        pilot_valid;
  logic [2:0]  pilot_label;
  logic [15:0] pilot_i;
  logic [15:0] pilot_q;

  evm_dot_product u_equalize (
    .clk           (clk),
    .reset_n       (reset_n),
    .data_a        (pilot_value[15:0]),
    .data_b        (pilot_value[31:16]),
    .coefficient_a (clone_pilot_coefficient_q[0][15:0]),
    .coefficient_b (clone_pilot_coefficient_q[PILOT_COEFFICIENT_COPIES - 1][31:16]),
    .negate_a      (pilot_negative),
    .negate_b      (pilot_negative ^ equalize_valid[0]),
    .sum           (equalized)
  );

  // The exponent flops sit in the estimator, far from here, and the exponent
  // holds for a frame, so copies are registered beside the rounding, each
  // serving a band of its bits. The divider writes that run this clock load
  // them before the first pilot read.
  localparam int EXPONENT_COPIES = ONE_COPY ? 1 : 6;

  (* keep *) logic [EXPONENT_COPIES-1:0][4:0] clone_tracker_exponent_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clone_tracker_exponent_q <= '0;
    end else begin
      for (int c = 0; c < EXPONENT_COPIES; c++) begin
        clone_tracker_exponent_q[c] <= exponent;
      end
    end
  end

  evm_round_saturate #(
    .SHIFT_COPIES (EXPONENT_COPIES)
  ) u_round (
    .value  (equalized),
    .shift  (clone_tracker_exponent_q),
    .result (rounded)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pilot_real <= '0;
      pilot_valid <= 1'b0;
      pilot_label <= '0;
      pilot_i <= '0;
      pilot_q <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (clone_equalize_real_q[b * EQUALIZE_REAL_COPIES / 16]) begin
          pilot_real[b] <= rounded[b];
        end
      end
      pilot_valid <= clone_equalize_done_q[0];
      pilot_label <= equalize_label[3];
      for (int b = 0; b < 16; b++) begin
        if (clone_equalize_done_q[b * EQUALIZE_DONE_COPIES / 16]) begin
          pilot_i[b] <= pilot_real[b];
          pilot_q[b] <= rounded[b];
        end
      end
    end
  end

  // PILOT ANGLES, E8 TO E15

  // The pilot label steers wide muxes in three consecutive stages. Each stage
  // has the same number of copies, and copy c loads copy c of the next.
  localparam int LABEL_COPIES = ONE_COPY ? 1 : 4;

  logic                         angle_valid;
  logic [15:0]                  angle;
  logic [LABEL_COPIES-1:0][2:0] clone_angle_label_q;  // registered in the CORDIC

  evm_cordic #(
    .TAG_WIDTH  (3),
    .TAG_COPIES (LABEL_COPIES)
  ) u_cordic (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (pilot_valid),
    .in_x      (pilot_i),
    .in_y      (pilot_q),
    .in_tag    (pilot_label),
    .out_valid (angle_valid),
    .angle     (angle),
    .out_tag   (clone_angle_label_q)
  );

  // RELATIVE ANGLE, E16

  // Entry n of the phase and slope holds the symbols of parity n, so the bin
  // slots of symbol s read their entry while symbol s + 1 writes the other.
  // The symbol before is taken from the other entry, which pass_start clears.
  logic [1:0][15:0] phase;
  logic [1:0][19:0] slope;
  logic [15:0]      angle_before;
  logic             relative_valid;
  logic [15:0]      relative;

  (* keep *) logic [LABEL_COPIES-1:0][2:0] clone_relative_label_q;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      angle_before[i] = phase[~clone_angle_label_q[i * LABEL_COPIES / 16][0]][i];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      relative_valid <= 1'b0;
      relative <= '0;
      clone_relative_label_q <= '0;
    end else begin
      relative_valid <= angle_valid;
      relative <= angle - angle_before;
      clone_relative_label_q <= clone_angle_label_q;
    end
  end

  // SUMS OVER THE FOUR PILOTS, E17

  logic signed [21:0] weighted_rows [0:3];
  logic [1:0]         pilot_count;
  logic signed [17:0] angle_sum;
  logic signed [21:0] moment_sum;
  logic signed [21:0] moment_base;
  logic               sums_done;

  (* keep *) logic [LABEL_COPIES-1:0] clone_sums_parity_q;

  // The subcarrier weight is formed from shifted rows, 7 r = 8 r - r and
  // 21 r = 16 r + 4 r + r, with a subtracted row inverted and its +1 in the
  // last row, so that the multiply folds into the accumulation.
  function automatic logic [3:0][21:0] weigh(input logic signed [21:0] r, input logic [1:0] index);
    logic [3:0][21:0] rows;
    case (index)
      2'd0: begin
        rows[0] = r <<< 3;
        rows[1] = ~r;
        rows[2] = '0;
        rows[3] = 22'sd1;
      end
      2'd1: begin
        rows[0] = r <<< 4;
        rows[1] = r <<< 2;
        rows[2] = r;
        rows[3] = '0;
      end
      2'd2: begin
        rows[0] = ~(r <<< 4);
        rows[1] = ~(r <<< 2);
        rows[2] = ~r;
        rows[3] = 22'sd3;
      end
      default: begin
        rows[0] = ~(r <<< 3);
        rows[1] = r;
        rows[2] = '0;
        rows[3] = 22'sd1;
      end
    endcase
    return rows;
  endfunction

  // label copy c chooses the rows for its slice of the bits
  logic [LABEL_COPIES-1:0][3:0][21:0] rows_by_copy;

  always_comb begin
    for (int c = 0; c < LABEL_COPIES; c++) begin
      rows_by_copy[c] = weigh(22'(signed'(relative)), clone_relative_label_q[c][2:1]);
    end
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 22; i++) begin
        weighted_rows[n][i] = rows_by_copy[i * LABEL_COPIES / 22][n][i];
      end
    end
  end

  assign moment_base = (pilot_count == 2'd0) ? 22'sd0 : moment_sum;

  logic [1:0][21:0] moment_saved;
  logic [21:0]      moment_next;

  evm_carry_save_tree #(
    .ROWS  (5),
    .WIDTH (22)
  ) u_moment_tree (
    .rows ({moment_base, weighted_rows[3], weighted_rows[2], weighted_rows[1], weighted_rows[0]}),
    .sum  (moment_saved)
  );

  evm_prefix_adder #(
    .WIDTH (22),
    .GROUP (3)
  ) u_moment_add (
    .a          (moment_saved[0]),
    .b          (moment_saved[1]),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (moment_next),
    .carry_out  ()
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pilot_count <= '0;
      angle_sum <= '0;
      moment_sum <= '0;
      sums_done <= 1'b0;
      clone_sums_parity_q <= '0;
    end else if (pass_start) begin
      pilot_count <= '0;
      sums_done <= 1'b0;
    end else begin
      sums_done <= relative_valid & (pilot_count == 2'd3);
      if (relative_valid) begin
        pilot_count <= pilot_count + 2'd1;
        for (int c = 0; c < LABEL_COPIES; c++) begin
          clone_sums_parity_q[c] <= clone_relative_label_q[c][0];
        end
        moment_sum <= moment_next;
        if (pilot_count == 2'd0) begin
          angle_sum <= 18'(signed'(relative));
        end else begin
          angle_sum <= angle_sum + 18'(signed'(relative));
        end
      end
    end
  end

  // PHASE AND SLOPE, E18 AND E19

  logic               fit_valid;
  logic               fit_parity;
  logic [15:0]        fit_phase;
  logic signed [32:0] fit_moment;  // 1070 x moment, 2^20 / 980 in Q0
  logic signed [17:0] phase_step;
  logic signed [32:0] slope_rounded;
  logic [15:0]        phase_before;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      phase_before[i] = phase[~clone_sums_parity_q[i * LABEL_COPIES / 16]][i];
    end
  end

  assign phase_step = (angle_sum + 18'sd1 + signed'({17'd0, angle_sum[2]})) >>> 2;

  // 1070 = 1024 + 32 + 8 + 4 + 2, as shifted rows
  logic signed [32:0] moment_wide;
  logic [1:0][32:0]   product_saved;
  logic [32:0]        slope_product;

  assign moment_wide = 33'(moment_sum);

  evm_carry_save_tree #(
    .ROWS  (5),
    .WIDTH (33)
  ) u_fit_tree (
    .rows ({moment_wide <<< 10, moment_wide <<< 5, moment_wide <<< 3, moment_wide <<< 2, moment_wide <<< 1}),
    .sum  (product_saved)
  );

  evm_prefix_adder #(
    .WIDTH (33),
    .GROUP (3)
  ) u_fit_add (
    .a          (product_saved[0]),
    .b          (product_saved[1]),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (slope_product),
    .carry_out  ()
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fit_valid <= 1'b0;
      fit_parity <= 1'b0;
      fit_phase <= '0;
      fit_moment <= '0;
    end else begin
      fit_valid <= sums_done & ~pass_start;
      fit_parity <= clone_sums_parity_q[0];
      fit_phase <= phase_before + phase_step[15:0];
      fit_moment <= slope_product;
    end
  end

  assign slope_rounded = (fit_moment + 33'sd2047 + signed'({32'd0, fit_moment[12]})) >>> 12;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
      slope <= '0;
    end else if (pass_start) begin
      phase <= '0;
      slope <= '0;
    end else if (fit_valid) begin
      phase[fit_parity] <= fit_phase;
      slope[fit_parity] <= slope_rounded[19:0];
    end
  end

  // READY

  // Pilot reads whose symbol has no phase yet. Four reads end with one write.
  logic [2:0] pending;
  logic [2:0] pending_next;

  always_comb begin
    pending_next = pending + 3'(track_read);
    if (fit_valid) begin
      pending_next = pending_next - 3'd4;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= '0;
      track_ready <= 1'b1;
    end else if (pass_start) begin
      pending <= 3'(track_read);
      track_ready <= ~track_read;
    end else begin
      pending <= pending_next;
      track_ready <= pending_next == 3'd0;
    end
  end

  // BIN ANGLE, E0 AND E1

  // Subcarrier copies each take a slice of the columns of the theta rows, and
  // table index copies a slice of the magnitude bits. The low magnitude bits
  // take about 13 loads of each step bit, so the step has a copy for each.
  localparam int SUBCARRIER_COPIES = ONE_COPY ? 1 : 2;
  localparam int TABLE_STEP_COPIES = ONE_COPY ? 1 : 15;
  localparam int TABLE_FOLD_COPIES = ONE_COPY ? 1 : 3;

  (* keep *) logic [SUBCARRIER_COPIES-1:0][5:0] clone_angle_subcarrier_q;
  logic [15:0]        angle_offset;  // phase + 32, the half step of the table index
  logic signed [19:0] angle_slope;
  logic [8:0]         low_product;
  logic [23:0]        theta_sum;
  logic [7:0]         octant_step;
  logic               table_half;    // index bit 9

  (* keep *) logic [TABLE_FOLD_COPIES-1:0]      clone_table_odd_q;  // index bit 8
  (* keep *) logic [TABLE_FOLD_COPIES-1:0]      clone_table_mirrored_q;
  (* keep *) logic [TABLE_STEP_COPIES-1:0][7:0] clone_table_step_q;

  // Parity copies each select a band of the phase and slope bits.
  logic [15:0] phase_selected;
  logic [19:0] slope_selected;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      phase_selected[i] = phase[slot_parity[i * PARITY_COPIES / 36]][i];
    end
    for (int i = 0; i < 20; i++) begin
      slope_selected[i] = slope[slot_parity[(16 + i) * PARITY_COPIES / 36]][i];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clone_angle_subcarrier_q <= '0;
      angle_offset <= '0;
      angle_slope <= '0;
    end else begin
      clone_angle_subcarrier_q <= {SUBCARRIER_COPIES{slot_half, slot_word}};
      angle_offset <= phase_selected + 16'd32;
      angle_slope <= signed'(slope_selected);
    end
  end

  // theta + 32 = (k sigma + 127 + bit 8 of k sigma + 256 (phase + 32)) / 256.
  // Bit 8 comes from a short sum of the low bits of the same rows, so that it
  // joins the main sum as a carry instead of waiting for the full product.
  // The sign bit of k subtracts its row as ~row + 1, and that 1 takes the
  // empty bit 0 of row 1.
  logic [6:0][23:0] theta_rows;
  logic [1:0][23:0] theta_saved;
  logic [1:0][8:0]  low_saved;

  logic [5:0][23:0] slope_rows;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      slope_rows[j] = 24'(angle_slope) << j;
    end
    for (int i = 0; i < 24; i++) begin
      for (int j = 0; j < 5; j++) begin
        theta_rows[j][i] = clone_angle_subcarrier_q[i * SUBCARRIER_COPIES / 24][j] & slope_rows[j][i];
      end
      theta_rows[5][i] = clone_angle_subcarrier_q[i * SUBCARRIER_COPIES / 24][5] & ~slope_rows[5][i];
    end
    theta_rows[1][0] = clone_angle_subcarrier_q[0][5];
    theta_rows[6] = {angle_offset, 8'd127};
  end

  evm_carry_save_tree #(
    .ROWS  (6),
    .WIDTH (9)
  ) u_low_tree (
    .rows ({theta_rows[5][8:0], theta_rows[4][8:0], theta_rows[3][8:0], theta_rows[2][8:0], theta_rows[1][8:0], theta_rows[0][8:0]}),
    .sum  (low_saved)
  );

  evm_prefix_adder #(
    .WIDTH (9),
    .GROUP (3)
  ) u_low_add (
    .a          (low_saved[0]),
    .b          (low_saved[1]),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (low_product),
    .carry_out  ()
  );

  evm_carry_save_tree #(
    .ROWS  (7),
    .WIDTH (24)
  ) u_theta_tree (
    .rows (theta_rows),
    .sum  (theta_saved)
  );

  evm_prefix_adder #(
    .WIDTH (24),
    .GROUP (3)
  ) u_theta_add (
    .a          (theta_saved[0]),
    .b          (theta_saved[1]),
    .carry_in   (low_product[8]),
    .carry_stop ('0),
    .sum        (theta_sum),
    .carry_out  ()
  );

  // The table index is theta_sum[23:14]. Its octant fold, 256 less the low
  // eight bits in the second half of a quadrant, is taken here, where the
  // cycle has room, rather than ahead of the table.
  evm_prefix_adder #(
    .WIDTH (8),
    .GROUP (2)
  ) u_octant_negate (
    .a          (theta_sum[21:14] ^ {8{theta_sum[21]}}),
    .b          ({7'd0, theta_sum[21]}),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (octant_step),
    .carry_out  ()
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_half <= 1'b0;
      clone_table_step_q <= '0;
    end else begin
      table_half <= theta_sum[23];
      clone_table_step_q <= {TABLE_STEP_COPIES{octant_step}};
    end
  end

  for (genvar c = 0; c < TABLE_FOLD_COPIES; c++) begin : g_table_fold
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_table_odd_q[c] <= 1'b0;
        clone_table_mirrored_q[c] <= 1'b0;
      end else begin
        clone_table_odd_q[c] <= theta_sum[22];
        clone_table_mirrored_q[c] <= theta_sum[21];
      end
    end
  end

  // COSINE AND SINE, E2 AND E3

  // The table magnitudes and signs are registered at E2, and the magnitudes
  // negated on the way to E3.
  logic [14:0] table_cosine;
  logic [14:0] table_sine;
  logic [1:0]  table_signs;
  logic [14:0] magnitude_cosine;
  logic [14:0] magnitude_sine;
  logic        negative_cosine;
  logic        negative_sine;
  logic [15:0] signed_cosine;
  logic [15:0] signed_sine;

  (* keep *) logic [ANGLE_COPIES-1:0][15:0] clone_cosine_q;
  (* keep *) logic [ANGLE_COPIES-1:0][15:0] clone_sine_q;

  evm_sincos_table #(
    .STEP_COPIES (TABLE_STEP_COPIES),
    .FOLD_COPIES (TABLE_FOLD_COPIES)
  ) u_table (
    .half             (table_half),
    .odd              (clone_table_odd_q),
    .mirrored         (clone_table_mirrored_q),
    .step             (clone_table_step_q),
    .cosine_magnitude (table_cosine),
    .sine_magnitude   (table_sine),
    .negative         (table_signs)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_cosine <= '0;
      magnitude_sine <= '0;
      negative_cosine <= 1'b0;
      negative_sine <= 1'b0;
    end else begin
      magnitude_cosine <= table_cosine;
      magnitude_sine <= table_sine;
      negative_cosine <= table_signs[1];
      negative_sine <= table_signs[0];
    end
  end

  // ~v + 1, the 1 through the second operand
  evm_prefix_adder #(
    .WIDTH (16),
    .GROUP (2)
  ) u_cosine_negate (
    .a          ({1'b0, magnitude_cosine} ^ {16{negative_cosine}}),
    .b          ({15'd0, negative_cosine}),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (signed_cosine),
    .carry_out  ()
  );

  evm_prefix_adder #(
    .WIDTH (16),
    .GROUP (2)
  ) u_sine_negate (
    .a          ({1'b0, magnitude_sine} ^ {16{negative_sine}}),
    .b          ({15'd0, negative_sine}),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (signed_sine),
    .carry_out  ()
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clone_cosine_q <= '0;
      clone_sine_q <= '0;
    end else begin
      for (int c = 0; c < ANGLE_COPIES; c++) begin
        clone_cosine_q[c] <= signed_cosine;
        clone_sine_q[c] <= signed_sine;
      end
    end
  end

  assign cos = clone_cosine_q;
  assign sin = clone_sine_q;

endmodule

// Bin lane: rotation, equalization, decision and error vector of one bin a cycle.
module evm_bin_lane #(
  parameter int ANGLE_COPIES = 2,        // copies of the tracker's cosine and sine registers
  parameter int FRAME_START_COPIES = 1,  // copies of frame_start, three for each frame sum
  parameter bit ONE_COPY = 1'b0          // one copy per clone group, for the clone report
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [FRAME_START_COPIES-1:0]  frame_start,
  input  logic [1:0]                    modulation,
  input  logic [4:0]                    exponent,

  // SLOTS
  input  logic                          slot_valid,
  input  logic [1:0]                    slot_pass,   // 1 or 2
  input  logic [6:0]                    slot_symbol,
  input  logic [4:0]                    slot_word,
  input  logic                          slot_half,

  // OPERANDS
  input  logic [63:0]                   fb_word,     // word of the half-0 slot, from E2
  input  logic [31:0]                   coef_word,   // coefficient of the slot, from E1
  input  logic [ANGLE_COPIES-1:0][15:0] cos,         // from E3
  input  logic [ANGLE_COPIES-1:0][15:0] sin,

  // RESULTS AT E10
  output logic                          res_valid,
  output logic [63:0]                   res_data,
  output logic [5:0]                    res_bin,
  output logic [6:0]                    res_symbol,

  // SUMS OPERANDS AT E11
  output logic                          acc_valid,
  output logic [1:0]                    acc_pass,
  output logic                          acc_first,
  output logic [5:0]                    acc_bin,
  output logic [17:0]                   acc_corr_i,
  output logic [17:0]                   acc_corr_q,
  output logic [6:0]                    acc_energy,
  output logic [31:0]                   acc_error,

  // FRAME SUMS
  output logic [39:0]                   error_energy,
  output logic [39:0]                   reference_energy,
  output logic                          overflow_set
);

  // COPY COUNTS

  localparam int COEFFICIENT_COPIES = ONE_COPY ? 1 : 2;  // one for each product of the equalizer
  localparam int SELECT_COPIES = ONE_COPY ? 1 : 6;       // at most six bits of the bin each
  localparam int BIN_COPIES = ONE_COPY ? 1 : 4;          // two for each product of the rotation
  localparam int ROTATED_COPIES = ONE_COPY ? 1 : 4;      // two for each product of the equalizer
  localparam int MODULATION_COPIES = ONE_COPY ? 1 : 2;   // one for each axis
  localparam int EXPONENT_COPIES = ONE_COPY ? 1 : 12;    // six for each axis
  localparam int PILOT_COPIES = ONE_COPY ? 1 : 2;        // one for each axis of the decision
  localparam int LEVEL_COPIES = ONE_COPY ? 1 : 5;        // two for each correlation product, one for the energies
  localparam int ERROR_COPIES = ONE_COPY ? 1 : 2;        // result and squarer

  // Copies of one operand for each multiplier part, or each shift of one axis.
  localparam int PART_COPIES = (BIN_COPIES + 1) / 2;
  localparam int PART_ROTATED_COPIES = (ROTATED_COPIES + 1) / 2;
  localparam int AXIS_EXPONENT_COPIES = (EXPONENT_COPIES + 1) / 2;

  // SLOT TAGS

  typedef struct packed {
    logic       used;
    logic       pass_two;
    logic       pilot;
    logic       negative;  // pilot reference is -1
    logic       first;
    logic [6:0] symbol;
    logic [5:0] bin;
  } tag_t;

  tag_t tag_slot;
  tag_t tag [0:11];  // tag[n] belongs to the bin whose stage ends at edge En
  logic polarity_negative;

  evm_pilot_polarity u_polarity (
    .symbol   (slot_symbol),
    .negative (polarity_negative)
  );

  // used bins are 1 to 26 and 38 to 63, pilots 7, 21, 43 and 57
  always_comb begin
    tag_slot.bin = {slot_half, slot_word};
    tag_slot.used = slot_valid & (slot_half ? (slot_word >= 5'd6) : ((slot_word != 5'd0) & (slot_word <= 5'd26)));
    tag_slot.pass_two = slot_pass == 2'd2;
    tag_slot.pilot = slot_half ? ((slot_word == 5'd11) | (slot_word == 5'd25)) : ((slot_word == 5'd7) | (slot_word == 5'd21));
    tag_slot.negative = polarity_negative ^ (~slot_half & (slot_word == 5'd21));
    tag_slot.first = slot_symbol == 7'd0;
    tag_slot.symbol = slot_symbol;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 0; n < 12; n++) begin
        tag[n] <= '0;
      end
    end else begin
      tag[0] <= tag_slot;
      for (int n = 1; n < 12; n++) begin
        tag[n] <= tag[n - 1];
      end
    end
  end

  // FRAME SETUP

  // The modulation and the exponent hold for a frame, and their flops in the
  // sequencer and the estimator are far from the lane, so the lane registers
  // its own copies, the first half for the I axis and the second for Q. They
  // load at the first edge of a pass, long before its first bin reaches them.
  logic [MODULATION_COPIES-1:0][1:0] clone_modulation_q;
  logic [EXPONENT_COPIES-1:0][4:0]   clone_exponent_q;
  logic [1:0]                        modulation_i;
  logic [1:0]                        modulation_q;

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clone_modulation_q <= '0;
      clone_exponent_q <= '0;
    end else begin
      for (int c = 0; c < MODULATION_COPIES; c++) begin
        clone_modulation_q[c] <= modulation;
      end
      for (int c = 0; c < EXPONENT_COPIES; c++) begin
        clone_exponent_q[c] <= exponent;
      end
    end
  end

  assign modulation_i = clone_modulation_q[0];
  assign modulation_q = clone_modulation_q[MODULATION_COPIES - 1];

  // BIN SELECT, E2 AND E3

  // The word arrives with the half-0 slot. Its high bin is kept here for the
  // half-1 slot one cycle later, so the frame buffer may reload at once. The
  // bin of the slot is registered at E3, so that the multiplier rows start
  // from a flop rather than from the select mux.
  logic [SELECT_COPIES-1:0]     clone_bin_select_q;  // half of the slot at E2
  logic [31:0]                  high_bin;
  logic [31:0]                  bin_value;
  logic [BIN_COPIES-1:0][31:0] clone_bin_q;         // bin at E3

  // Copies for fanout carry keep on their process, which reaches the flops.
  // Each select copy has its own process, because synthesis trims a register
  // whose next state repeats one bit down to a single flop.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_bin_select_q[c] <= 1'b0;
      end else begin
        clone_bin_select_q[c] <= tag[1].bin[5];
      end
    end
  end

  // bit b is served by copy b mod SELECT_COPIES
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      high_bin <= '0;
    end else begin
      for (int b = 0; b < 32; b++) begin
        if (!clone_bin_select_q[b % SELECT_COPIES]) begin
          high_bin[b] <= fb_word[32 + b];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      bin_value[b] = clone_bin_select_q[b % SELECT_COPIES] ? high_bin[b] : fb_word[b];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clone_bin_q <= '0;
    end else begin
      for (int c = 0; c < BIN_COPIES; c++) begin
        clone_bin_q[c] <= bin_value;
      end
    end
  end

  // COEFFICIENT DELAY, E2 TO E5

  logic [31:0] coefficient_e2;
  logic [31:0] coefficient_e3;
  logic [31:0] coefficient_e4;

  logic [COEFFICIENT_COPIES-1:0][31:0] clone_coefficient_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coefficient_e2 <= '0;
      coefficient_e3 <= '0;
      coefficient_e4 <= '0;
    end else begin
      coefficient_e2 <= coef_word;
      coefficient_e3 <= coefficient_e2;
      coefficient_e4 <= coefficient_e3;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clone_coefficient_q <= '0;
    end else begin
      for (int c = 0; c < COEFFICIENT_COPIES; c++) begin
        clone_coefficient_q[c] <= coefficient_e4;
      end
    end
  end

  // ROTATION, E4 AND E5

  logic [1:0][15:0]                   rotation_cos;
  logic [1:0][15:0]                   rotation_sin;
  logic [1:0][PART_COPIES-1:0][15:0] rotation_data_i;
  logic [1:0][PART_COPIES-1:0][15:0] rotation_data_q;
  logic [31:0]      rotated_i;
  logic [31:0]      rotated_q;
  logic [15:0]      rounded_u_i;
  logic [15:0]      rounded_u_q;
  logic [15:0]      u_i;
  logic [15:0]      u_q;

  // the first half of the copies feeds the real product of the equalizer
  logic [ROTATED_COPIES-1:0][31:0] clone_rotated_q;

  // angle copy p serves product p, and each product takes its own bin copies
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rotation_cos[p] = cos[p % ANGLE_COPIES];
      rotation_sin[p] = sin[p % ANGLE_COPIES];
      for (int c = 0; c < PART_COPIES; c++) begin
        rotation_data_i[p][c] = clone_bin_q[(p * PART_COPIES + c) % BIN_COPIES][15:0];
        rotation_data_q[p][c] = clone_bin_q[(p * PART_COPIES + c) % BIN_COPIES][31:16];
      end
    end
  end

  // The final add and the rounding share the cycle up to E5.
  evm_complex_multiplier #(
    .CONJUGATE    (1'b1),
    .REGISTER_SUM (1'b0),
    .DATA_COPIES  (PART_COPIES)
  ) u_rotate (
    .clk           (clk),
    .reset_n       (reset_n),
    .data_i        (rotation_data_i),
    .data_q        (rotation_data_q),
    .coefficient_i (rotation_cos),
    .coefficient_q (rotation_sin),
    .product_i     (rotated_i),
    .product_q     (rotated_q)
  );

  evm_round_saturate u_round_rotated_i (
    .value  (rotated_i),
    .shift  (5'd14),
    .result (rounded_u_i)
  );

  evm_round_saturate u_round_rotated_q (
    .value  (rotated_q),
    .shift  (5'd14),
    .result (rounded_u_q)
  );

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clone_rotated_q <= '0;
    end else begin
      for (int c = 0; c < ROTATED_COPIES; c++) begin
        clone_rotated_q[c] <= {rounded_u_q, rounded_u_i};
      end
    end
  end

  assign u_i = clone_rotated_q[0][15:0];
  assign u_q = clone_rotated_q[0][31:16];

  // EQUALIZATION, E6 TO E8

  logic [1:0][15:0]                           equalizer_i;
  logic [1:0][15:0]                           equalizer_q;
  logic [1:0][PART_ROTATED_COPIES-1:0][15:0] equalizer_data_i;
  logic [1:0][PART_ROTATED_COPIES-1:0][15:0] equalizer_data_q;
  logic [AXIS_EXPONENT_COPIES-1:0][4:0]      exponent_i;
  logic [AXIS_EXPONENT_COPIES-1:0][4:0]      exponent_q;
  logic [31:0]      equalized_i;
  logic [31:0]      equalized_q;
  logic [15:0]      rounded_z_i;
  logic [15:0]      rounded_z_q;
  logic [15:0]      z_i;
  logic [15:0]      z_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      equalizer_i[p] = clone_coefficient_q[p % COEFFICIENT_COPIES][15:0];
      equalizer_q[p] = clone_coefficient_q[p % COEFFICIENT_COPIES][31:16];
      for (int c = 0; c < PART_ROTATED_COPIES; c++) begin
        equalizer_data_i[p][c] = clone_rotated_q[(p * PART_ROTATED_COPIES + c) % ROTATED_COPIES][15:0];
        equalizer_data_q[p][c] = clone_rotated_q[(p * PART_ROTATED_COPIES + c) % ROTATED_COPIES][31:16];
      end
    end
    for (int c = 0; c < AXIS_EXPONENT_COPIES; c++) begin
      exponent_i[c] = clone_exponent_q[c];
      exponent_q[c] = clone_exponent_q[(AXIS_EXPONENT_COPIES + c) % EXPONENT_COPIES];
    end
  end

  evm_complex_multiplier #(
    .CONJUGATE   (1'b0),
    .DATA_COPIES (PART_ROTATED_COPIES)
  ) u_equalize (
    .clk           (clk),
    .reset_n       (reset_n),
    .data_i        (equalizer_data_i),
    .data_q        (equalizer_data_q),
    .coefficient_i (equalizer_i),
    .coefficient_q (equalizer_q),
    .product_i     (equalized_i),
    .product_q     (equalized_q)
  );

  evm_round_saturate #(
    .SHIFT_COPIES (AXIS_EXPONENT_COPIES)
  ) u_round_equalized_i (
    .value  (equalized_i),
    .shift  (exponent_i),
    .result (rounded_z_i)
  );

  evm_round_saturate #(
    .SHIFT_COPIES (AXIS_EXPONENT_COPIES)
  ) u_round_equalized_q (
    .value  (equalized_q),
    .shift  (exponent_q),
    .result (rounded_z_q)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      z_i <= '0;
      z_q <= '0;
    end else begin
      z_i <= rounded_z_i;
      z_q <= rounded_z_q;
    end
  end

  // ROTATED BIN DELAY, E6 TO E9

  logic [3:0][31:0] rotated_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rotated_delay <= '0;
    end else begin
      rotated_delay <= {rotated_delay[2:0], u_q, u_i};
    end
  end

  // DECISION AND ERROR, E9

  logic [3:0]         sliced_level_i;
  logic [3:0]         sliced_level_q;
  logic [15:0]        sliced_point_i;
  logic [15:0]        sliced_point_q;
  logic [3:0]         decision_level_i;
  logic [3:0]         decision_level_q;
  logic signed [15:0] decision_point_i;
  logic signed [15:0] decision_point_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic [15:0]        z_e9_i;
  logic [15:0]        z_e9_q;

  // Copy 0 of the error feeds the result and copy ERROR_COPIES - 1 the
  // squarer. The level copies are assigned in the correlation below.
  (* keep *) logic [PILOT_COPIES-1:0]       clone_decision_pilot_q;  // copies of tag[8].pilot
  (* keep *) logic [LEVEL_COPIES-1:0][3:0]  clone_in_phase_level_q;
  (* keep *) logic [LEVEL_COPIES-1:0][3:0]  clone_quadrature_level_q;
  (* keep *) logic [ERROR_COPIES-1:0][31:0] clone_error_q;  // error Q and I

  evm_slicer u_slice_i (
    .value      (z_i),
    .modulation (modulation_i),
    .level      (sliced_level_i),
    .reference  (sliced_point_i)
  );

  evm_slicer u_slice_q (
    .value      (z_q),
    .modulation (modulation_q),
    .level      (sliced_level_q),
    .reference  (sliced_point_q)
  );

  for (genvar c = 0; c < PILOT_COPIES; c++) begin : g_pilot
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_decision_pilot_q[c] <= 1'b0;
      end else begin
        clone_decision_pilot_q[c] <= tag[7].pilot;
      end
    end
  end

  // pilots take their reference, BPSK has no Q decision
  always_comb begin
    if (clone_decision_pilot_q[0]) begin
      decision_level_i = tag[8].negative ? -4'sd1 : 4'sd1;
      decision_point_i = tag[8].negative ? -16'sd8192 : 16'sd8192;
    end else begin
      decision_level_i = sliced_level_i;
      decision_point_i = signed'(sliced_point_i);
    end
    if (clone_decision_pilot_q[PILOT_COPIES - 1]) begin
      decision_level_q = '0;
      decision_point_q = '0;
    end else begin
      decision_level_q = (modulation_q == 2'd0) ? 4'd0 : sliced_level_q;
      decision_point_q = (modulation_q == 2'd0) ? 16'sd0 : signed'(sliced_point_q);
    end
  end

  // The bounds are read from the top bits, since compares map to ripples.
  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (~value[16] & value[15]) begin
      return 16'sd32767;
    end else if (value[16] & (~value[15] | ~(|value[14:0]))) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  evm_prefix_adder #(
    .WIDTH (17),
    .GROUP (3)
  ) u_difference_i (
    .a          (17'(signed'(z_i))),
    .b          (~17'(decision_point_i)),
    .carry_in   (1'b1),
    .carry_stop ('0),
    .sum        (difference_i),
    .carry_out  ()
  );

  evm_prefix_adder #(
    .WIDTH (17),
    .GROUP (3)
  ) u_difference_q (
    .a          (17'(signed'(z_q))),
    .b          (~17'(decision_point_q)),
    .carry_in   (1'b1),
    .carry_stop ('0),
    .sum        (difference_q),
    .carry_out  ()
  );

  logic gain_pilot_e9;  // reference energy uses the pilot gain

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      z_e9_i <= '0;
      z_e9_q <= '0;
      gain_pilot_e9 <= 1'b0;
    end else begin
      z_e9_i <= z_i;
      z_e9_q <= z_q;
      gain_pilot_e9 <= tag[8].pilot;
    end
  end

  for (genvar c = 0; c < LEVEL_COPIES; c++) begin : g_level
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_in_phase_level_q[c] <= '0;
        clone_quadrature_level_q[c] <= '0;
      end else begin
        clone_in_phase_level_q[c] <= decision_level_i;
        clone_quadrature_level_q[c] <= decision_level_q;
      end
    end
  end

  for (genvar c = 0; c < ERROR_COPIES; c++) begin : g_error
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_error_q[c] <= '0;
      end else begin
        clone_error_q[c] <= {saturate(difference_q), saturate(difference_i)};
      end
    end
  end

  // RESULTS, E10

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      res_bin <= '0;
      res_symbol <= '0;
    end else begin
      res_valid <= tag[9].used & tag[9].pass_two;
      if (tag[9].used & tag[9].pass_two) begin
        res_data <= {clone_error_q[0], z_e9_q, z_e9_i};
        res_bin <= tag[9].bin;
        res_symbol <= tag[9].symbol;
      end
    end
  end

  // CORRELATION AND DECISION ENERGY, E10 AND E11

  logic [15:0]        u_e9_i;
  logic [15:0]        u_e9_q;
  logic signed [20:0] correlation_i;
  logic signed [20:0] correlation_q;
  logic [6:0]         decision_energy;

  assign u_e9_i = rotated_delay[3][15:0];
  assign u_e9_q = rotated_delay[3][31:16];

  // Level times u as four shifted rows, the sign bit of the level weighing -8.
  // A subtracted row enters inverted and its +1 is added at the end: two for
  // the real sum, and one plus three for the imaginary sum, whose second
  // product is subtracted. Columns 0 to 10 take the level from its low copy
  // and columns 11 to 20 from its high copy.
  function automatic logic [3:0][20:0] level_rows(input logic [15:0] value, input logic [3:0] level_low, input logic [3:0] level_high, input logic subtract);
    logic [3:0][20:0] rows;
    logic [20:0]      extended;
    logic [20:0]      shifted;
    extended = 21'(signed'(value));
    for (int b = 0; b < 4; b++) begin
      shifted = extended << b;
      for (int k = 0; k < 21; k++) begin
        rows[b][k] = ((k < 11) ? level_low[b] : level_high[b]) & shifted[k];
      end
      if ((b == 3) != subtract) begin
        rows[b] = ~rows[b];
      end
    end
    return rows;
  endfunction

  logic [3:0][20:0] rows_ii;
  logic [3:0][20:0] rows_qq;
  logic [3:0][20:0] rows_qi;
  logic [3:0][20:0] rows_iq;

  // level copies 0 and 1 for the first product of each sum, 2 and 3 for the second, 4 for the energies
  assign rows_ii = level_rows(u_e9_i, clone_in_phase_level_q[0], clone_in_phase_level_q[1 % LEVEL_COPIES], 1'b0);
  assign rows_qq = level_rows(u_e9_q, clone_quadrature_level_q[0], clone_quadrature_level_q[1 % LEVEL_COPIES], 1'b0);
  assign rows_qi = level_rows(u_e9_q, clone_in_phase_level_q[2 % LEVEL_COPIES], clone_in_phase_level_q[3 % LEVEL_COPIES], 1'b0);
  assign rows_iq = level_rows(u_e9_i, clone_quadrature_level_q[2 % LEVEL_COPIES], clone_quadrature_level_q[3 % LEVEL_COPIES], 1'b1);

  // The correction constant is one more row, at no extra tree level.
  logic [1:0][20:0] correlation_i_saved;
  logic [1:0][20:0] correlation_q_saved;
  logic [20:0]      correlation_i_sum;
  logic [20:0]      correlation_q_sum;

  evm_carry_save_tree #(
    .ROWS  (9),
    .WIDTH (21)
  ) u_correlation_i_tree (
    .rows ({21'd2, rows_qq, rows_ii}),
    .sum  (correlation_i_saved)
  );

  evm_carry_save_tree #(
    .ROWS  (9),
    .WIDTH (21)
  ) u_correlation_q_tree (
    .rows ({21'd4, rows_iq, rows_qi}),
    .sum  (correlation_q_saved)
  );

  evm_prefix_adder #(
    .WIDTH (21),
    .GROUP (3)
  ) u_correlation_i_add (
    .a          (correlation_i_saved[0]),
    .b          (correlation_i_saved[1]),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (correlation_i_sum),
    .carry_out  ()
  );

  evm_prefix_adder #(
    .WIDTH (21),
    .GROUP (3)
  ) u_correlation_q_add (
    .a          (correlation_q_saved[0]),
    .b          (correlation_q_saved[1]),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (correlation_q_sum),
    .carry_out  ()
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      correlation_i <= '0;
      correlation_q <= '0;
      decision_energy <= '0;
    end else begin
      correlation_i <= correlation_i_sum;
      correlation_q <= correlation_q_sum;
      decision_energy <= 7'(8'(signed'(clone_in_phase_level_q[4 % LEVEL_COPIES])) * 8'(signed'(clone_in_phase_level_q[4 % LEVEL_COPIES])) + 8'(signed'(clone_quadrature_level_q[4 % LEVEL_COPIES])) * 8'(signed'(clone_quadrature_level_q[4 % LEVEL_COPIES])));
    end
  end

  // rhte(value, 2)
  function automatic logic [17:0] quarter(input logic signed [20:0] value);
    logic signed [20:0] rounded;
    rounded = value + 21'sd1 + signed'({20'd0, value[2]});
    return rounded[19:2];
  endfunction

  // ERROR ENERGY, E10 AND E11

  // |e|^2 is formed from y = e xor sign, which is |e| - 1 for negative e, as
  // y^2 + sign (2y + 1). This needs no negation ahead of the squarer. Row i of
  // y^2 spans bits 2i to i + 15, so rows 2 to 7 share a word with rows 9 to 14
  // and the sign row with row 8, which leaves nine rows a square.
  // Columns 0 to 11 of the sign row take the sign from the result copy of the
  // error, so that the sign loads are shared between the copies.
  function automatic logic [8:0][31:0] square_rows(input logic [15:0] value, input logic sign);
    logic [15:0][31:0] rows;
    logic [8:0][31:0]  merged;
    logic [14:0]       y;
    y = value[14:0] ^ {15{value[15]}};
    for (int i = 0; i < 15; i++) begin
      rows[i] = '0;
      if (y[i]) begin
        rows[i][2 * i] = 1'b1;
        for (int j = i + 1; j < 15; j++) begin
          rows[i][i + j + 1] = y[j];
        end
      end
    end
    rows[15] = 32'({y, 1'b1});
    for (int k = 0; k < 16; k++) begin
      rows[15][k] = rows[15][k] & ((k < 12) ? sign : value[15]);
    end
    merged[0] = rows[0];
    merged[1] = rows[1];
    for (int i = 2; i < 8; i++) begin
      merged[i] = rows[i] | rows[i + 7];
    end
    merged[8] = rows[15] | rows[8];
    return merged;
  endfunction

  logic [17:0][31:0] energy_rows;
  logic [1:0][31:0]  energy_reduced;
  logic [1:0][31:0]  energy_partial;

  assign energy_rows = {square_rows(clone_error_q[ERROR_COPIES - 1][31:16], clone_error_q[0][31]), square_rows(clone_error_q[ERROR_COPIES - 1][15:0], clone_error_q[0][15])};

  evm_carry_save_tree #(
    .ROWS  (18),
    .WIDTH (32)
  ) u_energy_tree (
    .rows (energy_rows),
    .sum  (energy_reduced)
  );

  // REFERENCE ENERGY, E10

  function automatic logic [26:0] reference_power(input logic pilot_gain, input logic [1:0] mode, input logic [3:0] level);
    logic [2:0] magnitude;
    magnitude = level[3] ? 3'(-level) : level[2:0];
    if (pilot_gain || mode == 2'd0) begin
      return (magnitude == 3'd0) ? 27'd0 : 27'd67108864;
    end
    case (mode)
      2'd1: return (magnitude == 3'd0) ? 27'd0 : 27'd33558849;
      2'd2: begin
        case (magnitude)
          3'd1:    return 27'd6713281;
          3'd3:    return 27'd60419529;
          default: return 27'd0;
        endcase
      end
      default: begin
        case (magnitude)
          3'd1:    return 27'd1597696;
          3'd3:    return 27'd14379264;
          3'd5:    return 27'd39942400;
          3'd7:    return 27'd78287104;
          default: return 27'd0;
        endcase
      end
    endcase
  endfunction

  logic [27:0] reference_power_e10;
  logic [27:0] reference_power_e11;
  logic [27:0] reference_power_sum;

  evm_prefix_adder #(
    .WIDTH (28),
    .GROUP (3)
  ) u_reference_add (
    .a          (28'(reference_power(gain_pilot_e9, modulation_i, clone_in_phase_level_q[4 % LEVEL_COPIES]))),
    .b          (28'(reference_power(gain_pilot_e9, modulation_q, clone_quadrature_level_q[4 % LEVEL_COPIES]))),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (reference_power_sum),
    .carry_out  ()
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      energy_partial <= '0;
      reference_power_e10 <= '0;
    end else begin
      energy_partial <= energy_reduced;
      reference_power_e10 <= reference_power_sum;
    end
  end

  // SUMS OPERANDS, E11

  logic [31:0] energy_sum;

  evm_prefix_adder #(
    .WIDTH (32),
    .GROUP (3)
  ) u_energy_add (
    .a          (energy_partial[0]),
    .b          (energy_partial[1]),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (energy_sum),
    .carry_out  ()
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acc_valid <= 1'b0;
      acc_pass <= 2'd1;
      acc_first <= 1'b0;
      acc_bin <= '0;
      acc_corr_i <= '0;
      acc_corr_q <= '0;
      acc_energy <= '0;
      acc_error <= '0;
      reference_power_e11 <= '0;
    end else begin
      acc_valid <= tag[10].used;
      acc_pass <= tag[10].pass_two ? 2'd2 : 2'd1;
      acc_first <= tag[10].first;
      acc_bin <= tag[10].bin;
      acc_corr_i <= quarter(correlation_i);
      acc_corr_q <= quarter(correlation_q);
      acc_energy <= decision_energy;
      acc_error <= energy_sum;
      reference_power_e11 <= reference_power_e10;
    end
  end

  // FRAME SUMS, E12 AND E13

  // Each sum is added in two 20-bit halves on consecutive edges, the high half
  // one edge after the low half, so a sum is exact two cycles after its last
  // add. Saturation holds until frame_start, which matches a sum that stops at
  // 2^40 - 1 because every addend is positive. Sum 0 is the error energy and
  // sum 1 the reference energy.
  //
  // The register file reads a sum in any cycle. While a high half is pending
  // (high_add without saturation), it reads the high half with the low half of
  // one edge earlier (read_low), so every read is a sum that the register has
  // held. Otherwise it reads the register itself: at frame_start both halves
  // clear together, and at saturation both go to all ones together.
  logic             measure;
  logic [1:0][31:0] addend;
  logic [1:0][39:0] total;
  logic [1:0][19:0] addend_high;
  logic [1:0]       carry_low;
  logic [1:0]       high_add;
  logic [1:0]       saturated;
  logic [1:0][20:0] low_total;
  logic [1:0][20:0] high_total;
  logic [1:0]       passed;
  logic [1:0][19:0] read_low;
  logic [1:0]       split;

  assign measure = tag[11].used & tag[11].pass_two;
  assign addend[0] = acc_error;
  assign addend[1] = 32'(reference_power_e11);

  for (genvar k = 0; k < 2; k++) begin : g_sum
    evm_prefix_adder #(
      .WIDTH (20),
      .GROUP (3)
    ) u_low_add (
      .a          (total[k][19:0]),
      .b          (addend[k][19:0]),
      .carry_in   (1'b0),
      .carry_stop ('0),
      .sum        (low_total[k][19:0]),
      .carry_out  (low_total[k][20])
    );

    // The carry from the low half enters as one more low bit of the operands,
    // where 1 + carry carries exactly the carry. On the one-bit carry input
    // its flop would take the input's name in the netlist.
    logic [20:0] high_carried;

    evm_prefix_adder #(
      .WIDTH (21),
      .GROUP (3)
    ) u_high_add (
      .a          ({total[k][39:20], 1'b1}),
      .b          ({addend_high[k], carry_low[k]}),
      .carry_in   (1'b0),
      .carry_stop ('0),
      .sum        (high_carried),
      .carry_out  (high_total[k][20])
    );

    assign high_total[k][19:0] = high_carried[20:1];

    assign passed[k] = high_add[k] & high_total[k][20];
  end

  // Sum k takes copy 3k of frame_start for bits 9:0 and the saturation flag,
  // copy 3k + 1 for bits 19:10 and the high operands, and copy 3k + 2 for
  // the high half.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      total <= '0;
      addend_high <= '0;
      carry_low <= '0;
      high_add <= '0;
      saturated <= '0;
      overflow_set <= 1'b0;
    end else begin
      if (frame_start[0]) begin
        overflow_set <= 1'b0;
      end else begin
        overflow_set <= |passed;
      end
      for (int k = 0; k < 2; k++) begin
        if (frame_start[3 * k * FRAME_START_COPIES / 6]) begin
          saturated[k] <= 1'b0;
        end else if (passed[k]) begin
          saturated[k] <= 1'b1;
        end

        for (int band = 0; band < 2; band++) begin
          if (frame_start[(3 * k + band) * FRAME_START_COPIES / 6]) begin
            total[k][10 * band +: 10] <= '0;
          end else if (saturated[k] | passed[k]) begin
            total[k][10 * band +: 10] <= '1;
          end else if (measure) begin
            total[k][10 * band +: 10] <= low_total[k][10 * band +: 10];
          end
        end

        if (!frame_start[(3 * k + 1) * FRAME_START_COPIES / 6]) begin
          addend_high[k] <= {8'd0, addend[k][31:20]};
          carry_low[k] <= low_total[k][20];
        end

        if (frame_start[(3 * k + 2) * FRAME_START_COPIES / 6]) begin
          high_add[k] <= 1'b0;
          total[k][39:20] <= '0;
        end else begin
          high_add[k] <= measure & ~saturated[k];
          if (saturated[k] | passed[k]) begin
            total[k][39:20] <= '1;
          end else if (high_add[k]) begin
            total[k][39:20] <= high_total[k][19:0];
          end
        end
      end
    end
  end

  // read_low needs no clear: it is read only while a high half is pending, and
  // then holds the low half of the edge before the last low add.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_low <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        read_low[k] <= total[k][19:0];
      end
    end
  end

  assign split = high_add & ~saturated;
  assign error_energy = split[0] ? {total[0][39:20], read_low[0]} : total[0];
  assign reference_energy = split[1] ? {total[1][39:20], read_low[1]} : total[1];

endmodule

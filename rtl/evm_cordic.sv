// Pipelined vectoring CORDIC giving the angle of a vector in binary angle units.
module evm_cordic #(
  parameter int TAG_WIDTH = 1,
  parameter int TAG_COPIES = 1  // copies of the output tag
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 in_valid,
  input  logic [15:0]          in_x,
  input  logic [15:0]          in_y,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          angle,      // 65536 to a turn
  output logic [TAG_COPIES-1:0][TAG_WIDTH-1:0] out_tag
);

  // Fourteen iterations, two a stage after the first. x never falls below 0
  // and stays under 2^19, and |y| never exceeds the larger of its start and
  // x / 2, so 20 and 19 bits hold them. The angle is built from the decisions
  // in the last stage.
  localparam int STAGES = 7;
  localparam logic [13:0][15:0] STEP = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // y is held as its sign and m = y xor sign, which is |y| - 1 for negative y.
  typedef struct packed {
    logic                 valid;
    logic                 half_turn;
    logic [13:0]          decisions;  // 1 where y was not negative
    logic [19:0]          x;
    logic [17:0]          magnitude;  // m
    logic                 negative;   // sign of y
    logic [TAG_WIDTH-1:0] tag;
  } stage_t;

  stage_t stage [0:STAGES-1];

  // ITERATIONS

  // With y = m xor s, the step x + (y >>> i), y - (x >> i) for y >= 0 and
  // x - (y >>> i), y + (x >> i) for y < 0 becomes
  //   x' = x + (m >> i) + s,  D = m - (x >> i),  y' = D xor s,
  // so neither adder waits for the decision. The new sign is s xor the sign
  // of D, and the new m is D xor the sign of D, whose fanout is half that of
  // an operand flip. Iteration 0 takes the input after the half turn, and
  // iterations 2s - 1 and 2s run in the cycle that loads stage s.
  logic [12:1][19:0] x_in;
  logic [12:1][17:0] magnitude_in;
  logic [12:0]       negative_in;
  logic [12:0][19:0] x_out;
  logic [12:0][17:0] magnitude_out;
  logic [12:0]       negative_out;

  for (genvar i = 1; i < 13; i++) begin : g_step
    logic [20:0] x_carried;
    logic [18:0] difference;

    // The carry-in s enters as one more low bit of the operands, because on
    // the one-bit carry input its stage flop would take the input's name in
    // the netlist.
    evm_prefix_adder #(
      .WIDTH (21),
      .GROUP (2)
    ) u_x_add (
      .a          ({x_in[i], 1'b1}),
      .b          ({20'(magnitude_in[i] >> i), negative_in[i]}),
      .carry_in   (1'b0),
      .carry_stop ('0),
      .sum        (x_carried),
      .carry_out  ()
    );

    evm_prefix_adder #(
      .WIDTH (19),
      .GROUP (2)
    ) u_y_add (
      .a          ({1'b0, magnitude_in[i]}),
      .b          (~19'(x_in[i] >> i)),
      .carry_in   (1'b1),
      .carry_stop ('0),
      .sum        (difference),
      .carry_out  ()
    );

    assign x_out[i] = x_carried[20:1];
    assign negative_out[i] = negative_in[i] ^ difference[18];
    assign magnitude_out[i] = difference[17:0] ^ {18{difference[18]}};

    if ((i > 0) && (i % 2 == 1)) begin : g_stage_input
      assign x_in[i] = stage[(i - 1) / 2].x;
      assign magnitude_in[i] = stage[(i - 1) / 2].magnitude;
      assign negative_in[i] = stage[(i - 1) / 2].negative;
    end else if (i > 0) begin : g_chained
      assign x_in[i] = x_out[i - 1];
      assign magnitude_in[i] = magnitude_out[i - 1];
      assign negative_in[i] = negative_out[i - 1];
    end
  end

  // HALF TURN AND ITERATION 0

  // With h = in_x[15], the turned vector is x0 = (x xor h) + h and y0 = -y
  // when h is set. Iteration 0 is then x1 = x0 + |y0| and D = m0 - x0, and
  // both sums are taken in one carry-save level and one adder, the half turn
  // entering only through small constants:
  //   u = y xor sign(y), which is |y| minus the sign,
  //   m0 = u + c, c = sign(y) - sign(y0), which is 0, 1 or -1,
  //   x1 = (x xor h) + u + h + sign(y),
  //   D = u + ~(x xor h) + 1 + c - h.
  // sign(y0) needs a zero test of y, which is shorter than the negation. The
  // sign bits are used straight from the ports, since a one-bit net between
  // would give its name to the flop that drives it.
  logic [19:0] x_start;
  logic [18:0] y_start;
  logic [19:0] x_turned;
  logic [18:0] y_folded;           // u
  logic        y_zero;
  logic [1:0]  x_constant;         // h + sign(y), 0 to 2
  logic [18:0] difference_constant; // 1 + c - h, -1 to 1
  logic [1:0][19:0] x_saved;
  logic [1:0][18:0] difference_saved;
  logic [18:0] difference_0;

  assign x_start = 20'(signed'({in_x, 2'b00}));
  assign y_start = 19'(signed'({in_y, 2'b00}));
  assign y_zero = ~|in_y;
  assign x_turned = x_start ^ {20{in_x[15]}};
  assign y_folded = y_start ^ {19{in_y[15]}};
  assign negative_in[0] = in_x[15] ? (~in_y[15] & ~y_zero) : in_y[15];
  assign x_constant = {in_x[15] & in_y[15], in_x[15] ^ in_y[15]};

  always_comb begin
    if (!in_x[15]) begin
      difference_constant = 19'd1;
    end else if (in_y[15]) begin
      difference_constant = 19'd1;
    end else if (y_zero) begin
      difference_constant = 19'd0;
    end else begin
      difference_constant = '1;
    end
  end

  evm_carry_save_tree #(
    .ROWS  (3),
    .WIDTH (20)
  ) u_x_tree (
    .rows ({{18'd0, x_constant}, {1'b0, y_folded}, x_turned}),
    .sum  (x_saved)
  );

  evm_carry_save_tree #(
    .ROWS  (3),
    .WIDTH (19)
  ) u_y_tree (
    .rows ({difference_constant, y_folded, ~x_turned[18:0]}),
    .sum  (difference_saved)
  );

  evm_prefix_adder #(
    .WIDTH (20),
    .GROUP (2)
  ) u_x_add (
    .a          (x_saved[0]),
    .b          (x_saved[1]),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (x_out[0]),
    .carry_out  ()
  );

  evm_prefix_adder #(
    .WIDTH (19),
    .GROUP (2)
  ) u_y_add (
    .a          (difference_saved[0]),
    .b          (difference_saved[1]),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (difference_0),
    .carry_out  ()
  );

  assign negative_out[0] = negative_in[0] ^ difference_0[18];
  assign magnitude_out[0] = difference_0[17:0] ^ {18{difference_0[18]}};

  // STAGES

  stage_t update [0:STAGES-1];

  always_comb begin
    update[0] = '0;
    update[0].valid = in_valid;
    update[0].tag = in_tag;
    update[0].half_turn = in_x[15];
    update[0].decisions[0] = ~negative_in[0];
    update[0].x = x_out[0];
    update[0].magnitude = magnitude_out[0];
    update[0].negative = negative_out[0];
    for (int s = 1; s < STAGES; s++) begin
      update[s] = stage[s - 1];
      update[s].decisions[2 * s - 1] = ~negative_in[2 * s - 1];
      update[s].decisions[2 * s] = ~negative_in[2 * s];
      update[s].x = x_out[2 * s];
      update[s].magnitude = magnitude_out[2 * s];
      update[s].negative = negative_out[2 * s];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STAGES; s++) begin
        stage[s] <= update[s];
      end
    end
  end

  // ANGLE

  // Each decision adds or subtracts its step, so the angle is the sum of the
  // steps taken doubled, less the sum of all steps (18,181).
  logic [13:0] decisions;
  logic [15:0] step_sum;

  assign decisions = {~stage[STAGES - 1].negative, stage[STAGES - 1].decisions[12:0]};

  always_comb begin
    step_sum = 16'({stage[STAGES - 1].half_turn, 15'd0}) - 16'd18181;
    for (int i = 0; i < 14; i++) begin
      step_sum = step_sum + (decisions[i] ? (STEP[i] << 1) : 16'd0);
    end
  end

  (* keep *) logic [TAG_COPIES-1:0][TAG_WIDTH-1:0] clone_angle_label_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      angle <= '0;
      clone_angle_label_q <= '0;
    end else begin
      out_valid <= stage[STAGES - 1].valid;
      angle <= step_sum;
      clone_angle_label_q <= {TAG_COPIES{stage[STAGES - 1].tag}};
    end
  end

  assign out_tag = clone_angle_label_q;

endmodule

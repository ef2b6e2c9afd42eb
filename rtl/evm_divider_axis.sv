// One axis of the coefficient divider: K 2^s |R| by radix-4 Booth, then a non-restoring divide by 4P.
module evm_divider_axis #(
  parameter bit NEGATE = 1'b0,         // the Q axis takes -R
  parameter int DIGIT_COPIES = 2,      // digit decode copies for each adder, at most 24 loads each
  parameter int SIGN_COPIES = 3,       // copies of the remainder sign
  parameter int CONTROL_COPIES = 1     // copies of the digit controls, one for each digit bit
) (
  input  logic                           clk,
  input  logic                           reset_n,

  // SLOT CONTROL
  input  logic                           slot_start,       // takes R, hands the product to the divide, rounds the last quotient
  input  logic [CONTROL_COPIES-1:0]      digit_next,       // the next cycle takes a digit
  input  logic [CONTROL_COPIES-1:0][3:0] digit_next_index,

  // OPERANDS
  input  logic [24:0]                    correlation,      // R of this axis, at slot_start
  input  logic [42:0]                    weight,           // K 2^s, held through the digits
  input  logic [49:0]                    power,            // P of the bin in the divide

  // POWER TERM
  output logic [26:0]                    square_term,      // digit times R, ones' complement
  output logic                           square_negate,

  // RESULT
  output logic [15:0]                    coefficient       // bin after the divide, not yet zeroed for P = 0
);

  // BOOTH DIGIT

  // The digit is decoded a cycle ahead into copies that each drive a slice of
  // one adder, so the adders start from flops. The first digit of a sweep slot
  // follows the slot start and comes from the incoming R.
  localparam int PRODUCT_WIDTH = 46;
  localparam int SQUARE_WIDTH = 27;

  logic [24:0] correlation_held;
  logic [26:0] digit_source;
  logic [2:0]  digit_next_bits;
  logic        digit_next_one;
  logic        digit_next_two;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      correlation_held <= '0;
    end else if (slot_start) begin
      correlation_held <= correlation;
    end
  end

  assign digit_source = {correlation_held[24], correlation_held, 1'b0};

  // Each digit bit is selected under its own copy of the controls.
  always_comb begin
    int copy;
    for (int k = 0; k < 3; k++) begin
      copy = k * CONTROL_COPIES / 3;
      if (!digit_next[copy]) begin
        digit_next_bits[k] = 1'b0;
      end else if (slot_start) begin
        digit_next_bits[k] = k > 0 ? correlation[k - 1] : 1'b0;
      end else begin
        digit_next_bits[k] = digit_source[2 * digit_next_index[copy] + k];
      end
    end
  end

  assign digit_next_one = digit_next_bits[1] ^ digit_next_bits[0];
  assign digit_next_two = digit_next_bits[2] ? (~digit_next_bits[1] & ~digit_next_bits[0]) : (digit_next_bits[1] & digit_next_bits[0]);

  // {negate, two, one}; the product takes the digits of -R when R is negative,
  // so that it is K 2^s |R| >= 0
  (* keep *) logic [DIGIT_COPIES-1:0][2:0] clone_divider_product_digit_q;
  (* keep *) logic [DIGIT_COPIES-1:0][2:0] clone_divider_square_digit_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clone_divider_product_digit_q <= '0;
      clone_divider_square_digit_q <= '0;
    end else begin
      for (int copy = 0; copy < DIGIT_COPIES; copy++) begin
        clone_divider_product_digit_q[copy] <= {digit_next_bits[2] ^ correlation_held[24], digit_next_two, digit_next_one};
        clone_divider_square_digit_q[copy] <= {digit_next_bits[2], digit_next_two, digit_next_one};
      end
    end
  end

  // POWER TERM

  logic [26:0] correlation_wide;
  logic [26:0] correlation_twice;

  assign correlation_wide = {{2{correlation_held[24]}}, correlation_held};
  assign correlation_twice = {correlation_wide[25:0], 1'b0};

  for (genvar i = 0; i < SQUARE_WIDTH; i++) begin : g_square
    localparam int COPY = i * DIGIT_COPIES / SQUARE_WIDTH;
    logic [2:0] control;

    assign control = clone_divider_square_digit_q[COPY];
    assign square_term[i] = ((control[0] & correlation_wide[i]) | (control[1] & correlation_twice[i])) ^ control[2];
  end

  assign square_negate = clone_divider_square_digit_q[0][2];

  // PRODUCT

  logic [45:0] product_term;
  logic [45:0] product_sum;
  logic [43:0] product_high;
  logic [25:0] product_low;
  logic [45:0] weight_wide;
  logic [45:0] weight_twice;

  assign weight_wide = {3'b000, weight};
  assign weight_twice = {2'b00, weight, 1'b0};

  for (genvar i = 0; i < PRODUCT_WIDTH; i++) begin : g_product
    localparam int COPY = i * DIGIT_COPIES / PRODUCT_WIDTH;
    logic [2:0] control;

    assign control = clone_divider_product_digit_q[COPY];
    assign product_term[i] = ((control[0] & weight_wide[i]) | (control[1] & weight_twice[i])) ^ control[2];
  end

  // The +1 of a negative digit enters as one more low bit of the operands,
  // where 1 + negate carries exactly negate. On the one-bit carry input the
  // digit flop would take the name of that input in the netlist.
  logic [PRODUCT_WIDTH:0] product_carried;

  evm_prefix_adder #(
    .WIDTH (PRODUCT_WIDTH + 1),
    .GROUP (2)
  ) u_product_add (
    .a          ({{2{product_high[43]}}, product_high, 1'b1}),
    .b          ({product_term, clone_divider_product_digit_q[0][2]}),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (product_carried),
    .carry_out  ()
  );

  assign product_sum = product_carried[PRODUCT_WIDTH:1];

  // Zero digits in phases 1 and 2 only shift zeros, so the product is complete
  // at the slot start and these registers never hold.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_high <= '0;
      product_low <= '0;
    end else begin
      product_high <= slot_start ? 44'd0 : product_sum[45:2];
      product_low <= {product_sum[1:0], product_low[25:2]};
    end
  end

  // DIVIDE

  // Non-restoring divide by 4P, with the same quotient bits as a restoring one.
  // The remainder r stays in [-4P, 4P): a step forms 2r + n - 4P after a
  // non-negative r and 2r + n + 4P after a negative one, so the add or subtract
  // is chosen from flops and the sum needs no restore. The rounding step is one
  // more step with n = 0, whose sign and zero give the bit after the quotient.
  // The numerator bits carry a trailing zero for that step.
  //
  // N < 2^67, so N / 2^15 fits 52 bits. When it is at or above 4P the quotient
  // overflows, r stays at or above 4P, every quotient bit and the rounding come
  // out as one, and the result saturates. An r that would pass 2^52 can only
  // follow such an overflow, so it sets a sticky flag instead of widening r.
  logic [52:0] remainder;
  logic [15:0] numerator_low;         // numerator bits in, quotient bits out
  logic        divide_sign;
  logic        divide_overflow;
  logic [53:0] divisor;
  logic [53:0] step_term;
  logic [53:0] step_sum;
  logic        step_negative;
  logic [53:0] step_addend;
  logic        step_zero;              // step_sum[52:0] is zero

  (* keep *) logic [SIGN_COPIES-1:0] clone_divider_sign_q;

  assign divisor = {2'b00, power, 2'b00};

  for (genvar i = 0; i < 54; i++) begin : g_step
    localparam int COPY = i * SIGN_COPIES / 54;

    assign step_term[i] = divisor[i] ^ ~clone_divider_sign_q[COPY];
  end

  assign step_addend = {remainder, numerator_low[15]};

  evm_prefix_adder #(
    .WIDTH (54),
    .GROUP (2)
  ) u_step_add (
    .a          (step_addend),
    .b          (step_term),
    .carry_in   (~clone_divider_sign_q[0]),
    .carry_stop ('0),
    .sum        (step_sum),
    .carry_out  ()
  );

  assign step_negative = step_sum[53];

  // The low bits of a sum are all zero exactly when the carry into each bit
  // equals its half sum, and that carry is then a | b of the bit below. The
  // test works on the operands, so it does not wait for the carries.
  assign step_zero = ~|((step_addend[52:0] ^ step_term[52:0]) ^ {step_addend[51:0] | step_term[51:0], ~clone_divider_sign_q[0]});

  // Outside a divide the steps run on without effect.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      remainder <= '0;
      clone_divider_sign_q <= '0;
      numerator_low <= '0;
      divide_sign <= 1'b0;
      divide_overflow <= 1'b0;
    end else if (slot_start) begin
      remainder <= {1'b0, product_high[40:0], product_low[25:15]};
      clone_divider_sign_q <= '0;
      numerator_low <= {product_low[14:0], 1'b0};
      divide_sign <= correlation_held[24] ^ NEGATE;
      divide_overflow <= 1'b0;
    end else begin
      remainder <= step_sum[52:0];
      clone_divider_sign_q <= {SIGN_COPIES{step_negative}};
      numerator_low <= {numerator_low[14:0], ~step_negative};
      divide_overflow <= divide_overflow | (~step_negative & step_sum[52]);
    end
  end

  // ROUND AND SATURATE

  logic [14:0] quotient;
  logic        round_up;
  logic        result_sign;
  logic        result_overflow;
  logic        saturate;
  logic [15:0] signed_sum;

  // Sampled every cycle and used only in the cycle after a slot start.
  // Half to even: up when above half, or at exactly half with an odd quotient.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      quotient <= '0;
      round_up <= 1'b0;
      result_sign <= 1'b0;
      result_overflow <= 1'b0;
    end else begin
      quotient <= numerator_low[14:0];
      round_up <= ~step_negative & (~step_zero | numerator_low[0]);
      result_sign <= divide_sign;
      result_overflow <= divide_overflow;
    end
  end

  assign saturate = result_overflow | ((&quotient) & round_up);
  assign signed_sum = ({1'b0, quotient} ^ {16{result_sign}}) + 16'(round_up ^ result_sign);
  assign coefficient = saturate ? {result_sign, {14{~result_sign}}, 1'b1} : signed_sum;

endmodule

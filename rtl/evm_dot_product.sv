// Sum of two signed 16 x 16 products over one or two register stages.
module evm_dot_product #(
  parameter bit REGISTER_SUM = 1'b1,  // 0: the final add follows the carry-save register, unregistered
  parameter int DATA_COPIES = 1       // equal copies of each data operand, each serving a band of row columns
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic [DATA_COPIES-1:0][15:0] data_a,  // Booth-recoded operands
  input  logic [DATA_COPIES-1:0][15:0] data_b,
  input  logic [15:0]                  coefficient_a,
  input  logic [15:0]                  coefficient_b,
  input  logic                         negate_a,  // subtract the first product
  input  logic                         negate_b,
  output logic [31:0]                  sum        // two edges after the operands, or one without the sum register
);

  // BOOTH DIGITS

  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } digits_t;

  // Negating every digit negates the product, so a subtraction costs no adder.
  function automatic digits_t booth_digits(input logic [15:0] value, input logic flip);
    digits_t     digits;
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      digits.one[j] = bits[2 * j + 1] ^ bits[2 * j];
      digits.two[j] = (bits[2 * j + 2] & ~bits[2 * j + 1] & ~bits[2 * j]) | (~bits[2 * j + 2] & bits[2 * j + 1] & bits[2 * j]);
      digits.negative[j] = bits[2 * j + 2] ^ flip;
    end
    return digits;
  endfunction

  digits_t [DATA_COPIES-1:0] digits_a;
  digits_t [DATA_COPIES-1:0] digits_b;

  always_comb begin
    for (int c = 0; c < DATA_COPIES; c++) begin
      digits_a[c] = booth_digits(data_a[c], negate_a);
      digits_b[c] = booth_digits(data_b[c], negate_b);
    end
  end

  // ROWS

  // Row j is kept as the unsigned value {~sign, low 16 bits}, the signed row
  // plus 2^16, at bit 2j. Its +1 for a negative digit rides in the empty bit
  // 2j of row j + 1, and for row 7 in the offset row, which also takes out the
  // excess of 2 x 0x5555_0000 of the two products.
  localparam logic [31:0] SIGN_OFFSET = 32'h5556_0000;

  function automatic logic [16:0] booth_row(input logic one, input logic two, input logic negative, input logic [15:0] multiplicand);
    logic [16:0] magnitude;
    logic [16:0] row;
    magnitude = one ? {multiplicand[15], multiplicand} : (two ? {multiplicand, 1'b0} : 17'd0);
    row = magnitude ^ {17{negative}};
    return {~row[16], row[15:0]};
  endfunction

  // A raw data bit can be a digit select that drives a whole row, so column p
  // of every row takes its digit from copy p * DATA_COPIES / 17.
  function automatic logic [7:0][31:0] product_rows(input digits_t [DATA_COPIES-1:0] digits, input logic [15:0] multiplicand);
    logic [7:0][31:0] rows;
    logic [16:0]      row;
    logic [16:0]      copy_row;
    int               c;
    for (int j = 0; j < 8; j++) begin
      for (int p = 0; p < 17; p++) begin
        c = p * DATA_COPIES / 17;
        copy_row = booth_row(digits[c].one[j], digits[c].two[j], digits[c].negative[j], multiplicand);
        row[p] = copy_row[p];
      end
      rows[j] = 32'(row) << (2 * j);
      if (j > 0) begin
        rows[j][2 * j - 2] = digits[DATA_COPIES - 1].negative[j - 1];
      end
    end
    return rows;
  endfunction

  logic [16:0][31:0] rows;

  always_comb begin
    rows[7:0] = product_rows(digits_a, coefficient_a);
    rows[15:8] = product_rows(digits_b, coefficient_b);
    rows[16] = SIGN_OFFSET + (32'(digits_a[DATA_COPIES - 1].negative[7]) << 14) + (32'(digits_b[DATA_COPIES - 1].negative[7]) << 14);
  end

  // FIRST STAGE, CARRY-SAVE

  logic [1:0][31:0] reduced;
  logic [1:0][31:0] partial;

  evm_carry_save_tree #(
    .ROWS  (17),
    .WIDTH (32)
  ) u_tree (
    .rows (rows),
    .sum  (reduced)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partial <= '0;
    end else begin
      partial <= reduced;
    end
  end

  // SECOND STAGE

  logic [31:0] total;

  evm_prefix_adder #(
    .WIDTH (32),
    .GROUP (3)
  ) u_add (
    .a          (partial[0]),
    .b          (partial[1]),
    .carry_in   (1'b0),
    .carry_stop ('0),
    .sum        (total),
    .carry_out  ()
  );

  if (REGISTER_SUM) begin : g_sum_register
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        sum <= '0;
      end else begin
        sum <= total;
      end
    end
  end else begin : g_sum
    assign sum = total;
  end

endmodule

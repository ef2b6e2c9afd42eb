// Complex product of a data word and a coefficient over one or two register stages.
module evm_complex_multiplier #(
  parameter bit CONJUGATE = 1'b0,    // 1: data times the conjugate coefficient
  parameter bit REGISTER_SUM = 1'b1, // 0: products come from the first register stage, with the final add after it
  parameter int DATA_COPIES = 1      // data copies for each part
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic [1:0][DATA_COPIES-1:0][15:0] data_i,  // index 0 feeds the real part, 1 the imaginary part
  input  logic [1:0][DATA_COPIES-1:0][15:0] data_q,
  input  logic [1:0][15:0]                  coefficient_i,
  input  logic [1:0][15:0]                  coefficient_q,
  output logic [31:0]                       product_i,
  output logic [31:0]                       product_q
);

  // real part: data_i coefficient_i - data_q coefficient_q, or + when conjugate
  evm_dot_product #(
    .REGISTER_SUM (REGISTER_SUM),
    .DATA_COPIES  (DATA_COPIES)
  ) u_real (
    .clk           (clk),
    .reset_n       (reset_n),
    .data_a        (data_i[0]),
    .data_b        (data_q[0]),
    .coefficient_a (coefficient_i[0]),
    .coefficient_b (coefficient_q[0]),
    .negate_a      (1'b0),
    .negate_b      (~CONJUGATE),
    .sum           (product_i)
  );

  // imaginary part: data_q coefficient_i + data_i coefficient_q, or - when conjugate
  evm_dot_product #(
    .REGISTER_SUM (REGISTER_SUM),
    .DATA_COPIES  (DATA_COPIES)
  ) u_imaginary (
    .clk           (clk),
    .reset_n       (reset_n),
    .data_a        (data_q[1]),
    .data_b        (data_i[1]),
    .coefficient_a (coefficient_i[1]),
    .coefficient_b (coefficient_q[1]),
    .negate_a      (1'b0),
    .negate_b      (CONJUGATE),
    .sum           (product_q)
  );

endmodule

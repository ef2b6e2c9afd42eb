// Twiddle multiplier with Booth-coded coefficients, two stages, rounded half to even by 2^14.
module evm_fft_twiddle #(
  parameter int WIDTH = 15,          // output width, one bit above the input
  parameter int COPIES = 1,          // coefficient register copies
  parameter int DATA_COPIES = 1,     // input register copies
  parameter int SIGN_COPIES = 2,     // extra copies of the input sign bits, up to two a part
  parameter int ENABLE_COPIES = 1,
  parameter int ENABLE_BASE = 0,
  parameter int ENABLE_TOTAL = 1
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic [ENABLE_COPIES-1:0]          enable,
  input  logic [COPIES-1:0][47:0]           coefficient,  // Booth digits, sine 47:24, cosine 23:0
  input  logic [DATA_COPIES-1:0][WIDTH-2:0] in_i,
  input  logic [DATA_COPIES-1:0][WIDTH-2:0] in_q,
  input  logic [SIGN_COPIES:0][1:0]         in_sign,      // input sign bits {Q, I}, copy 0 is the input
  output logic signed [WIDTH-1:0]           out_i,
  output logic signed [WIDTH-1:0]           out_q
);

  localparam int DATA = WIDTH - 1;
  localparam int TOTAL = WIDTH + 14;   // product bits kept, the result fits so the rest wraps
  localparam int ROWS = 19;
  localparam int HALF = (DATA + 1) / 2; // row bits below this come from the lower coefficient copy

  function automatic int enable_copy(input int load);
    return ((ENABLE_BASE + load) * ENABLE_COPIES) / ENABLE_TOTAL;
  endfunction

  // Row of digit k, {neg, two, one}, weight 4^k. The sign bit is inverted and
  // its weight moved into the constant row, so rows need no sign extension.
  // The low and high ends of the row take the digit from separate copies.
  function automatic logic [TOTAL-1:0] booth_row(
    input logic signed [DATA-1:0] data,
    input logic                   sign,
    input logic [2:0]             low_digit,
    input logic [2:0]             high_digit,
    input logic                   negate,
    input int                     k
  );
    logic [DATA:0] partial;
    logic [TOTAL-1:0] row;
    logic [2:0] digit;
    logic upper;
    logic lower;
    for (int j = 0; j < DATA; j++) begin
      digit = j < HALF ? low_digit : high_digit;
      upper = data[j];
      lower = j > 0 ? data[j-1] : 1'b0;
      partial[j] = ((digit[0] & upper) | (digit[1] & lower)) ^ digit[2] ^ negate;
    end
    digit = high_digit;
    partial[DATA] = ~(((digit[0] | digit[1]) & sign) ^ digit[2] ^ negate);
    row = '0;
    for (int j = 0; j <= DATA; j++) begin
      row[2*k+j] = partial[j];
    end
    return row;
  endfunction

  // The two's complement +1 of each negative digit, at the weight of its row.
  function automatic logic [TOTAL-1:0] negative_row(
    input logic [23:0] digits,
    input logic        negate
  );
    logic [TOTAL-1:0] row;
    row = '0;
    for (int k = 0; k < 8; k++) begin
      row[2*k] = digits[3*k+2] ^ negate;
    end
    return row;
  endfunction

  // Sign weights of the sixteen rows, and 2^13 for rounding.
  function automatic logic [TOTAL-1:0] constant_row();
    logic [TOTAL-1:0] row;
    row = TOTAL'(1) << 13;
    for (int k = 0; k < 8; k++) begin
      row = row - (TOTAL'(2) << (DATA + 2 * k));
    end
    return row;
  endfunction

  // bits of each row that can be non-zero
  function automatic logic [ROWS*TOTAL-1:0] row_mask();
    logic [ROWS*TOTAL-1:0] mask;
    mask = '0;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j <= DATA; j++) begin
        mask[2*k*TOTAL+2*k+j] = 1'b1;
        mask[(2*k+1)*TOTAL+2*k+j] = 1'b1;
      end
      mask[16*TOTAL+2*k] = 1'b1;
      mask[17*TOTAL+2*k] = 1'b1;
    end
    mask[18*TOTAL+:TOTAL] = constant_row();
    return mask;
  endfunction

  localparam logic [ROWS*TOTAL-1:0] MASK = row_mask();

  logic [1:0][ROWS-1:0][TOTAL-1:0] rows;
  logic [1:0][TOTAL-1:0] sum;
  logic [1:0][TOTAL-1:0] carry;
  logic [1:0][14:0] lower;
  logic [1:0][WIDTH-1:0] upper_sum_q;
  logic [1:0][WIDTH-1:0] upper_carry_q;
  logic [1:0] round_q;
  logic [1:0] half_q;
  logic [1:0][WIDTH-1:0] total;
  logic [1:0][WIDTH-1:0] rounded;
  logic [1:0][WIDTH-1:0] result_q;

  // PARTIAL PRODUCTS
  // Real part I C - Q S, imaginary part I S + Q C, each tree from its own
  // input copy and its own coefficient copies.
  for (genvar part = 0; part < 2; part++) begin : g_part
    localparam int LOW_COPY = (2 * part * COPIES) / 4;
    localparam int HIGH_COPY = ((2 * part + 1) * COPIES) / 4;
    localparam int DATA_COPY = (part * DATA_COPIES) / 2;

    logic [1:0][23:0] cosine;
    logic [1:0][23:0] sine;
    logic [1:0][23:0] first;
    logic [1:0][23:0] second;

    assign cosine[0] = coefficient[LOW_COPY][23:0];
    assign sine[0] = coefficient[LOW_COPY][47:24];
    assign cosine[1] = coefficient[HIGH_COPY][23:0];
    assign sine[1] = coefficient[HIGH_COPY][47:24];
    assign first = part == 0 ? cosine : sine;
    assign second = part == 0 ? sine : cosine;

    for (genvar k = 0; k < 8; k++) begin : g_digit
      localparam int SIGN_COPY = 1 + ((2 * part + k / 4) * SIGN_COPIES) / 4;

      assign rows[part][2*k] = booth_row(in_i[DATA_COPY], in_sign[SIGN_COPY][0], first[0][3*k+:3], first[1][3*k+:3], 1'b0, k);
      assign rows[part][2*k+1] = booth_row(in_q[DATA_COPY], in_sign[SIGN_COPY][1], second[0][3*k+:3], second[1][3*k+:3], part == 0, k);
    end
    assign rows[part][16] = negative_row(first[1], 1'b0);
    assign rows[part][17] = negative_row(second[1], part == 0);
    assign rows[part][18] = constant_row();

    evm_fft_compressor #(
      .ROWS  (ROWS),
      .WIDTH (TOTAL),
      .MASK  (MASK)
    ) u_compressor (
      .rows  (rows[part]),
      .sum   (sum[part]),
      .carry (carry[part])
    );

    // The 14 fraction bits are added in the first stage, which has room for
    // it, so only their carry and an exact-half flag cross the register.
    assign lower[part] = {1'b0, sum[part][13:0]} + {1'b0, carry[part][13:0]};

    // ROUNDING
    // 2^13 is already in the tree, so an exact half shows as zero fraction
    // bits and the result is made even by clearing its LSB.
    assign total[part] = upper_sum_q[part] + upper_carry_q[part] + WIDTH'(round_q[part]);
    assign rounded[part] = {total[part][WIDTH-1:1], total[part][0] & ~half_q[part]};

    // STAGE REGISTERS
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        upper_sum_q[part] <= '0;
        upper_carry_q[part] <= '0;
        round_q[part] <= 1'b0;
        half_q[part] <= 1'b0;
        result_q[part] <= '0;
      end else begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          if (enable[enable_copy((2 * WIDTH + 2) * part + bit_index)]) begin
            upper_sum_q[part][bit_index] <= sum[part][14+bit_index];
          end
          if (enable[enable_copy((2 * WIDTH + 2) * part + WIDTH + bit_index)]) begin
            upper_carry_q[part][bit_index] <= carry[part][14+bit_index];
          end
          if (enable[enable_copy(4 * WIDTH + 4 + WIDTH * part + bit_index)]) begin
            result_q[part][bit_index] <= rounded[part][bit_index];
          end
        end
        if (enable[enable_copy((2 * WIDTH + 2) * part + 2 * WIDTH)]) begin
          round_q[part] <= lower[part][14];
        end
        if (enable[enable_copy((2 * WIDTH + 2) * part + 2 * WIDTH + 1)]) begin
          half_q[part] <= lower[part][13:0] == '0;
        end
      end
    end
  end

  assign out_i = result_q[0];
  assign out_q = result_q[1];

endmodule

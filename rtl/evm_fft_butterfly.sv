// Single-path delay-feedback butterfly, BF2I or BF2II, with a registered output.
module evm_fft_butterfly #(
  parameter int WIDTH = 13,          // output width, one bit above the input
  parameter int DELAY = 32,
  parameter bit ROTATE = 1'b0,       // BF2II, -j on the second half of the group
  parameter int SIGN_COPIES = 0,     // extra copies of the output sign bits
  parameter int SELECT_COPIES = 1,
  parameter int ENABLE_COPIES = 1,
  parameter int ENABLE_BASE = 0,     // first enable load of this block in the unit
  parameter int ENABLE_TOTAL = 1     // enable loads of the unit
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic [ENABLE_COPIES-1:0] enable,
  input  logic [SELECT_COPIES-1:0] compute,
  input  logic [SELECT_COPIES-1:0] rotate,
  input  logic signed [WIDTH-2:0]  in_i,
  input  logic signed [WIDTH-2:0]  in_q,
  output logic signed [WIDTH-1:0]  out_i,
  output logic signed [WIDTH-1:0]  out_q,
  output logic signed [WIDTH-1:0]  next_i,        // value the output register takes on its enable
  output logic signed [WIDTH-1:0]  next_q,
  output logic [SIGN_COPIES:0][1:0] out_sign      // I and Q sign bits, copy 0 is the output
);

  // Every flop bit has its own enable load, numbered across the unit, and the
  // loads are spread evenly over the enable copies. The output register comes
  // last, so a parent that keeps it in copies can take over its numbers.
  localparam int OUTPUT_LOAD = 2 * WIDTH * DELAY + 2 * SIGN_COPIES;

  function automatic int enable_copy(input int load);
    return ((ENABLE_BASE + load) * ENABLE_COPIES) / ENABLE_TOTAL;
  endfunction

  function automatic int select_copy(input int load, input int loads);
    return (load * SELECT_COPIES) / loads;
  endfunction

  logic signed [WIDTH-1:0] line_i [DELAY];
  logic signed [WIDTH-1:0] line_q [DELAY];
  logic signed [WIDTH-1:0] delayed_i;
  logic signed [WIDTH-1:0] delayed_q;
  logic signed [WIDTH-2:0] swap_i;
  logic signed [WIDTH-2:0] swap_q;
  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;
  logic signed [WIDTH-1:0] difference_i;
  logic signed [WIDTH-1:0] difference_q;
  logic signed [WIDTH-1:0] upper_q;
  logic signed [WIDTH-1:0] lower_q;
  logic signed [WIDTH-1:0] result_i;
  logic signed [WIDTH-1:0] result_q;
  logic signed [WIDTH-1:0] feedback_i;
  logic signed [WIDTH-1:0] feedback_q;

  assign delayed_i = line_i[DELAY-1];
  assign delayed_q = line_q[DELAY-1];

  // -J ROTATION
  // In the second half of a BF2II group the input v is replaced by -j v, so
  // the I and Q inputs swap and the Q sum and difference swap.
  if (ROTATE) begin : g_rotate
    for (genvar bit_index = 0; bit_index < WIDTH - 1; bit_index++) begin : g_swap
      localparam int COPY_I = select_copy(bit_index, 4 * WIDTH - 2);
      localparam int COPY_Q = select_copy(WIDTH - 1 + bit_index, 4 * WIDTH - 2);

      assign swap_i[bit_index] = rotate[COPY_I] ? in_q[bit_index] : in_i[bit_index];
      assign swap_q[bit_index] = rotate[COPY_Q] ? in_i[bit_index] : in_q[bit_index];
    end
  end else begin : g_straight
    assign swap_i = in_i;
    assign swap_q = in_q;
  end

  // SUMS AND DIFFERENCES
  assign sum_i = delayed_i + swap_i;
  assign sum_q = delayed_q + swap_q;
  assign difference_i = delayed_i - swap_i;
  assign difference_q = delayed_q - swap_q;

  if (ROTATE) begin : g_rotate_q
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_swap
      localparam int COPY_UPPER = select_copy(2 * WIDTH - 2 + bit_index, 4 * WIDTH - 2);
      localparam int COPY_LOWER = select_copy(3 * WIDTH - 2 + bit_index, 4 * WIDTH - 2);

      assign upper_q[bit_index] = rotate[COPY_UPPER] ? difference_q[bit_index] : sum_q[bit_index];
      assign lower_q[bit_index] = rotate[COPY_LOWER] ? sum_q[bit_index] : difference_q[bit_index];
    end
  end else begin : g_straight_q
    assign upper_q = sum_q;
    assign lower_q = difference_q;
  end

  // OUTPUT AND FEEDBACK SELECT
  // The first half of a group fills the delay line and sends out the previous
  // group's differences, the second half sends out sums and stores differences.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_select
    localparam int COPY_RESULT_I = select_copy(bit_index, 4 * WIDTH);
    localparam int COPY_RESULT_Q = select_copy(WIDTH + bit_index, 4 * WIDTH);
    localparam int COPY_FEEDBACK_I = select_copy(2 * WIDTH + bit_index, 4 * WIDTH);
    localparam int COPY_FEEDBACK_Q = select_copy(3 * WIDTH + bit_index, 4 * WIDTH);
    localparam int INPUT_BIT = bit_index < WIDTH - 1 ? bit_index : WIDTH - 2;

    assign result_i[bit_index] = compute[COPY_RESULT_I] ? sum_i[bit_index] : delayed_i[bit_index];
    assign result_q[bit_index] = compute[COPY_RESULT_Q] ? upper_q[bit_index] : delayed_q[bit_index];
    assign feedback_i[bit_index] = compute[COPY_FEEDBACK_I] ? difference_i[bit_index] : in_i[INPUT_BIT];
    assign feedback_q[bit_index] = compute[COPY_FEEDBACK_Q] ? lower_q[bit_index] : in_q[INPUT_BIT];
  end

  assign next_i = result_i;
  assign next_q = result_q;

  // DELAY LINE AND OUTPUT REGISTER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int word = 0; word < DELAY; word++) begin
        line_i[word] <= '0;
        line_q[word] <= '0;
      end
      out_i <= '0;
      out_q <= '0;
    end else begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (enable[enable_copy(bit_index)]) begin
          line_i[0][bit_index] <= feedback_i[bit_index];
        end
        if (enable[enable_copy(WIDTH + bit_index)]) begin
          line_q[0][bit_index] <= feedback_q[bit_index];
        end
        for (int word = 1; word < DELAY; word++) begin
          if (enable[enable_copy(2 * WIDTH * word + bit_index)]) begin
            line_i[word][bit_index] <= line_i[word-1][bit_index];
          end
          if (enable[enable_copy(2 * WIDTH * word + WIDTH + bit_index)]) begin
            line_q[word][bit_index] <= line_q[word-1][bit_index];
          end
        end
        if (enable[enable_copy(OUTPUT_LOAD + bit_index)]) begin
          out_i[bit_index] <= result_i[bit_index];
        end
        if (enable[enable_copy(OUTPUT_LOAD + WIDTH + bit_index)]) begin
          out_q[bit_index] <= result_q[bit_index];
        end
      end
    end
  end

  // SIGN COPIES
  // A multiplier behind this stage uses the sign bits in every Booth row, more
  // loads than one flop should drive, so kept copies share them.
  assign out_sign[0] = {out_q[WIDTH-1], out_i[WIDTH-1]};

  for (genvar copy = 1; copy <= SIGN_COPIES; copy++) begin : g_sign
    (* keep *) logic [1:0] clone_fft_sign_q;

    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int LOAD = 2 * WIDTH * DELAY + 2 * (copy - 1) + part;

      (* keep *)
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          clone_fft_sign_q[part] <= 1'b0;
        end else if (enable[enable_copy(LOAD)]) begin
          clone_fft_sign_q[part] <= part == 0 ? result_i[WIDTH-1] : result_q[WIDTH-1];
        end
      end
    end

    assign out_sign[copy] = clone_fft_sign_q;
  end

endmodule

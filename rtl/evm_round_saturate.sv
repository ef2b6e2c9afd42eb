// Shift right with round half to even, then clamp to -32767 to 32767.
module evm_round_saturate #(
  parameter int SHIFT_COPIES = 1  // equal copies of the shift, each serving a band of bits
) (
  input  logic [31:0]                   value,
  input  logic [SHIFT_COPIES-1:0][4:0]  shift,
  output logic [15:0]                   result
);

  logic signed [31:0] quotient;
  logic [31:0]        half_mask;
  logic [31:0]        sticky_mask;
  logic               half;
  logic               sticky;
  logic               round_up;

  // SHIFT

  // The shifter is written out by stage so that bit i of every stage and of
  // the masks reads shift copy i * SHIFT_COPIES / 32.
  function automatic logic [31:0] shift_right(input logic [31:0] data, input logic [SHIFT_COPIES-1:0][4:0] amount);
    logic [31:0] stage;
    logic [31:0] next;
    int          copy;
    stage = data;
    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < 32; i++) begin
        copy = i * SHIFT_COPIES / 32;
        if (!amount[copy][s]) begin
          next[i] = stage[i];
        end else if (i + (1 << s) < 32) begin
          next[i] = stage[i + (1 << s)];
        end else begin
          next[i] = data[31];
        end
      end
      stage = next;
    end
    return stage;
  endfunction

  assign quotient = shift_right(value, shift);

  // ROUNDING

  // The bit masks are decoded from the shift directly. Compares and a
  // decrement here would each map to a carry ripple.
  always_comb begin
    int copy;
    for (int i = 0; i < 32; i++) begin
      copy = i * SHIFT_COPIES / 32;
      half_mask[i] = i + 1 == 32'(shift[copy]);
      sticky_mask[i] = i + 1 < 32'(shift[copy]);
    end
  end

  assign half = |(value & half_mask);
  assign sticky = |(value & sticky_mask);
  assign round_up = half & (sticky | quotient[0]);

  // CLAMP

  // The quotient is clamped before the increment, so the increment stays 16
  // bits. Above is q >= 32767, below is q <= -32768.
  logic        above;
  logic        below;
  logic [15:0] incremented;

  assign above = ~quotient[31] & ((|quotient[30:15]) | (&quotient[14:0]));
  assign below = quotient[31] & (~(&quotient[30:15]) | ~(|quotient[14:0]));

  evm_prefix_adder #(
    .WIDTH (16),
    .GROUP (3)
  ) u_increment (
    .a          (quotient[15:0]),
    .b          (16'd0),
    .carry_in   (1'b1),
    .carry_stop ('0),
    .sum        (incremented),
    .carry_out  ()
  );

  always_comb begin
    if (above) begin
      result = 16'sd32767;
    end else if (below) begin
      result = -16'sd32767;
    end else if (round_up) begin
      result = incremented;
    end else begin
      result = quotient[15:0];
    end
  end

endmodule

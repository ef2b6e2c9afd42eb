// 64-point FFT unit: sample counting, cyclic-prefix removal and a radix-2^2 delay-feedback pipeline.
module evm_fft #(
  parameter int SAMPLE_VALID_COPIES = 1,  // copies of the sample valid
  parameter int FRAME_START_COPIES = 1,   // copies of frame_start
  parameter bit ONE_COPY = 1'b0           // one copy per clone group, for the clone report
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic [FRAME_START_COPIES-1:0]  frame_start,
  input  logic [6:0]                     symbols,
  input  logic                           skip_signal,
  input  logic [SAMPLE_VALID_COPIES-1:0] sample_valid,
  input  logic [11:0]                    sample_i,
  input  logic [11:0]                    sample_q,
  output logic                           last_sample,
  output logic                           drain_done,
  output logic                           out_valid,
  output logic [6:0]                     out_block,
  output logic [5:0]                     out_position,
  output logic [15:0]                    out_i,
  output logic [15:0]                    out_q
);

  // PIPELINE PLAN
  // Every datapath flop moves only on a stage enable. Each stage sees the
  // sample that entered OFFSET enables earlier, which sets its phase.
  localparam int OFFSET_BF2 = 33;
  localparam int OFFSET_W64 = 50;
  localparam int OFFSET_BF3 = 52;
  localparam int OFFSET_BF4 = 61;
  localparam int OFFSET_W16 = 66;
  localparam int OFFSET_BF5 = 68;
  localparam int OFFSET_BF6 = 71;
  localparam int LATENCY = 73;       // enables from a sample to its output register

  // COPY COUNTS
  // A stage register ahead of a multiplier feeds every Booth row of both
  // parts, so each part reads its own copy. The W16 coefficient digits feed
  // 18-bit rows, so each half row has its own copy.
  localparam int SELECT_COPIES = ONE_COPY ? 1 : 9;    // copies of each butterfly select
  localparam int SIGN_COPIES = ONE_COPY ? 1 : 4;      // sign bit copies of stages 2 and 4
  localparam int STAGE_COPIES = ONE_COPY ? 1 : 2;     // stage 2 and 4 register copies
  localparam int TWIDDLE64_COPIES = ONE_COPY ? 1 : 2; // W64 coefficient copies
  localparam int TWIDDLE16_COPIES = ONE_COPY ? 1 : 4; // W16 coefficient copies

  // Enable loads, in pipeline order. The hold mux of a flop maps to one or two
  // gates that take the enable, so 10 flop bits make at most 20 loads on a
  // copy. A select drives up to 80 muxes (the last butterfly), hence nine
  // copies. Stages 2 and 4 keep their output registers in copies, which take
  // over the numbers of the butterfly's own output register.
  localparam int LOADS_BF1 = 33 * 2 * 13;
  localparam int LOADS_BF2 = 16 * 2 * 14 + 2 * SIGN_COPIES;
  localparam int LOADS_STAGE2 = STAGE_COPIES * 2 * 14;
  localparam int LOADS_W64 = 6 * 15 + 4;
  localparam int LOADS_BF3 = 9 * 2 * 16;
  localparam int LOADS_BF4 = 4 * 2 * 17 + 2 * SIGN_COPIES;
  localparam int LOADS_STAGE4 = STAGE_COPIES * 2 * 17;
  localparam int LOADS_W16 = 6 * 18 + 4;
  localparam int LOADS_BF5 = 3 * 2 * 19;
  localparam int LOADS_BF6 = 2 * 2 * 20;
  localparam int LOADS_OUT = 2 * 16;
  localparam int BASE_BF2 = LOADS_BF1;
  localparam int BASE_STAGE2 = BASE_BF2 + LOADS_BF2;
  localparam int BASE_W64 = BASE_STAGE2 + LOADS_STAGE2;
  localparam int BASE_BF3 = BASE_W64 + LOADS_W64;
  localparam int BASE_BF4 = BASE_BF3 + LOADS_BF3;
  localparam int BASE_STAGE4 = BASE_BF4 + LOADS_BF4;
  localparam int BASE_W16 = BASE_STAGE4 + LOADS_STAGE4;
  localparam int BASE_BF5 = BASE_W16 + LOADS_W16;
  localparam int BASE_BF6 = BASE_BF5 + LOADS_BF5;
  localparam int BASE_OUT = BASE_BF6 + LOADS_BF6;
  localparam int ENABLE_TOTAL = BASE_OUT + LOADS_OUT;
  localparam int ENABLE_COPIES = ONE_COPY ? 1 : (ENABLE_TOTAL + 9) / 10;  // stage enable copies
  localparam int REQUEST_COPIES = ONE_COPY ? 1 : (ENABLE_COPIES + 20) / 20; // registered enable request copies
  localparam int RESTART_COPIES = ONE_COPY ? 1 : 2;  // step counter and output tags

  // round(16384 cos(2 pi e / 64)), from the first quadrant by symmetry; the
  // sine coefficient of W64^e is the cosine of e + 16
  function automatic logic signed [15:0] cosine(input logic [5:0] exponent);
    logic [4:0] angle;
    logic signed [15:0] value;
    angle = exponent[4] ? 5'd16 - 5'(exponent[3:0]) : 5'(exponent[3:0]);
    case (angle)
      5'd0:   value = 16'sd16384;
      5'd1:   value = 16'sd16305;
      5'd2:   value = 16'sd16069;
      5'd3:   value = 16'sd15679;
      5'd4:   value = 16'sd15137;
      5'd5:   value = 16'sd14449;
      5'd6:   value = 16'sd13623;
      5'd7:   value = 16'sd12665;
      5'd8:   value = 16'sd11585;
      5'd9:   value = 16'sd10394;
      5'd10:  value = 16'sd9102;
      5'd11:  value = 16'sd7723;
      5'd12:  value = 16'sd6270;
      5'd13:  value = 16'sd4756;
      5'd14:  value = 16'sd3196;
      5'd15:  value = 16'sd1606;
      5'd16:  value = 16'sd0;
      default: value = 16'sd0;
    endcase
    return exponent[5] ^ exponent[4] ? -value : value;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    GUARD,
    TRAINING,
    SIGNAL,
    PREFIX,
    DATA
  } segment_t;

  segment_t    segment_q;
  logic [6:0]  count_q;            // samples taken in the segment
  logic [6:0]  symbols_left_q;
  logic        skip_q;
  logic [6:0]  last_block_q;
  logic        take;
  logic        segment_end;
  logic        transform;
  logic [6:0]  drain_q;            // drain enables still to issue
  logic        advance;
  logic        advance_q;
  logic [11:0] sample_i_q;
  logic [11:0] sample_q_q;
  logic [11:0] in_i_q;
  logic [11:0] in_q_q;
  logic [5:0]  step_q;             // phase of the sample at the first butterfly
  logic [5:0]  step_next;
  logic [6:0]  lead_q;
  logic        primed;
  logic        emit;
  logic [5:0]  position_q;
  logic [6:0]  block_q;
  logic        final_q;
  logic [8:0]  select;
  logic [47:0] twiddle64;
  logic [47:0] twiddle16;

  (* keep *) logic [REQUEST_COPIES-1:0]       clone_fft_request_q;
  (* keep *) logic [ENABLE_COPIES-1:0]        clone_fft_enable_q;
  (* keep *) logic [SELECT_COPIES-1:0][8:0]   clone_fft_select_q;
  (* keep *) logic [RESTART_COPIES-1:0]       clone_fft_restart_q;

  // FRAME COUNTING
  // The first copies of frame_start and the sample valid serve the counting
  // and the I input, the last copies the pipeline and the Q input. The copies
  // are read from the ports, because a local name for one would become the
  // name of its flop in the netlist.
  assign take = sample_valid[0] & ~frame_start[0] & (segment_q != IDLE);
  assign transform = (segment_q == TRAINING) | (segment_q == DATA);
  assign last_sample = (segment_q == DATA) & (count_q == 7'd63) & (symbols_left_q == 7'd1);

  always_comb begin
    case (segment_q)
      GUARD:    segment_end = count_q == 7'd31;
      TRAINING: segment_end = count_q == 7'd127;
      SIGNAL:   segment_end = count_q == 7'd79;
      PREFIX:   segment_end = count_q == 7'd15;
      DATA:     segment_end = count_q == 7'd63;
      default:  segment_end = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      segment_q <= IDLE;
      count_q <= '0;
      symbols_left_q <= '0;
      skip_q <= 1'b0;
      last_block_q <= '0;
    end else if (frame_start[0]) begin
      segment_q <= GUARD;
      count_q <= 7'd1;
      symbols_left_q <= symbols;
      skip_q <= skip_signal;
      last_block_q <= symbols + 7'd1;
    end else if (take) begin
      count_q <= segment_end ? '0 : count_q + 7'd1;
      if (segment_end) begin
        case (segment_q)
          GUARD:    segment_q <= TRAINING;
          TRAINING: segment_q <= segment_t'(skip_q ? SIGNAL : PREFIX);
          SIGNAL:   segment_q <= PREFIX;
          PREFIX:   segment_q <= DATA;
          DATA:     segment_q <= segment_t'(symbols_left_q == 7'd1 ? IDLE : PREFIX);
          default:  segment_q <= IDLE;
        endcase
        if (segment_q == DATA) begin
          symbols_left_q <= symbols_left_q - 7'd1;
        end
      end
    end
  end

  // STAGE ENABLE
  // One enable per transformed sample, then LATENCY more after the last one
  // to flush the pipeline. Stalls between samples can have any length. The
  // request is registered beside the input pins, in copies that each feed
  // one share of the enable copies across the unit.
  assign advance = ~frame_start[FRAME_START_COPIES-1] & ((take & transform) | (drain_q != '0));

  for (genvar copy = 0; copy < REQUEST_COPIES; copy++) begin : g_request
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_fft_request_q[copy] <= 1'b0;
      end else begin
        clone_fft_request_q[copy] <= advance;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_q <= '0;
    end else if (frame_start[FRAME_START_COPIES-1]) begin
      drain_q <= '0;
    end else if (take & last_sample) begin
      drain_q <= 7'(LATENCY);
    end else if (drain_q != '0) begin
      drain_q <= drain_q - 7'd1;
    end
  end

  for (genvar copy = 0; copy < ENABLE_COPIES; copy++) begin : g_enable
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_fft_enable_q[copy] <= 1'b0;
      end else begin
        clone_fft_enable_q[copy] <= clone_fft_request_q[(copy * REQUEST_COPIES) / (ENABLE_COPIES + 1)];
      end
    end
  end

  // Control copy of the enable, kept apart so it adds no load to the clones.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= clone_fft_request_q[REQUEST_COPIES-1];
    end
  end

  // INPUT REGISTERS
  // The second register keeps each sample in step with its enable.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_i_q <= '0;
      sample_q_q <= '0;
      in_i_q <= '0;
      in_q_q <= '0;
    end else begin
      sample_i_q <= sample_valid[0] ? sample_i : '0;
      sample_q_q <= sample_valid[SAMPLE_VALID_COPIES-1] ? sample_q : '0;
      in_i_q <= sample_i_q;
      in_q_q <= sample_q_q;
    end
  end

  // STEP COUNTER
  // A restart clears the counters one cycle after frame_start, which keeps the
  // port input off their fanout. An enable of the old frame can still arrive
  // in that cycle, so the clear wins and the output of that enable is dropped.
  assign step_next = clone_fft_restart_q[0] ? '0 : step_q + 6'(advance_q);

  for (genvar copy = 0; copy < RESTART_COPIES; copy++) begin : g_restart
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_fft_restart_q[copy] <= 1'b0;
      end else begin
        clone_fft_restart_q[copy] <= frame_start[FRAME_START_COPIES-1];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_q <= '0;
    end else begin
      step_q <= step_next;
    end
  end

  // BUTTERFLY SELECTS
  logic [5:0] phase2;
  logic [5:0] phase3;
  logic [5:0] phase4;
  logic [5:0] phase5;
  logic [5:0] phase6;
  logic [5:0] phase64;
  logic [5:0] phase16;

  assign phase2 = step_next - 6'(OFFSET_BF2);
  assign phase3 = step_next - 6'(OFFSET_BF3);
  assign phase4 = step_next - 6'(OFFSET_BF4);
  assign phase5 = step_next - 6'(OFFSET_BF5);
  assign phase6 = step_next - 6'(OFFSET_BF6);
  assign phase64 = step_next - 6'(OFFSET_W64);
  assign phase16 = step_next - 6'(OFFSET_W16);

  assign select[0] = step_next[5];
  assign select[1] = phase2[4];
  assign select[2] = phase2[5];
  assign select[3] = phase3[3];
  assign select[4] = phase4[2];
  assign select[5] = phase4[3];
  assign select[6] = phase5[1];
  assign select[7] = phase6[0];
  assign select[8] = phase6[1];

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_fft_select_q[copy] <= '0;
      end else begin
        clone_fft_select_q[copy] <= select;
      end
    end
  end

  // TWIDDLE COEFFICIENTS
  // Radix-4 Booth digits {neg, two, one} of a 16-bit coefficient. A zero
  // digit is never negative, so a digit that is zero over a whole table ties
  // its row off.
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [23:0] digits;
    logic [2:0] window;
    for (int k = 0; k < 8; k++) begin
      window = {value[2*k+1], value[2*k], k > 0 ? value[2*k-1] : 1'b0};
      digits[3*k+2] = window[2] & ~(window[1] & window[0]);
      digits[3*k+1] = (window == 3'b100) | (window == 3'b011);
      digits[3*k] = window[1] ^ window[0];
    end
    return digits;
  endfunction

  // W_M^e at offset r of an M-group, e = (r mod M/4) bitrev2(r div M/4), as
  // Booth digits {sine, cosine}. W16^e is W64^(4e).
  function automatic logic [47:0] twiddle(input logic [5:0] offset, input int size);
    logic [5:0] quarter;
    logic [1:0] column;
    logic [5:0] exponent;
    quarter = size == 64 ? {2'b00, offset[3:0]} : {4'b0000, offset[1:0]};
    column = size == 64 ? {offset[4], offset[5]} : {offset[2], offset[3]};
    exponent = quarter * column;
    if (size == 16) begin
      exponent = exponent << 2;
    end
    return {booth_digits(cosine(exponent + 6'd16)), booth_digits(cosine(exponent))};
  endfunction

  // Digit bits that never change over a table are tied off instead of kept.
  function automatic logic [47:0] varying(input int size);
    logic [47:0] mask;
    mask = '0;
    for (int offset = 0; offset < size; offset++) begin
      mask = mask | (twiddle(6'(offset), size) ^ twiddle(6'd0, size));
    end
    return mask;
  endfunction

  // Changing bits are packed into the low end of the coefficient registers.
  function automatic int packed_index(input logic [47:0] mask, input int bit_index);
    int count;
    count = 0;
    for (int index = 0; index < bit_index; index++) begin
      count += int'(mask[index]);
    end
    return count;
  endfunction

  localparam logic [47:0] VARYING64 = varying(64);
  localparam logic [47:0] VARYING16 = varying(16);
  localparam logic [47:0] FIXED64 = twiddle(6'd0, 64);
  localparam logic [47:0] FIXED16 = twiddle(6'd0, 16);
  localparam int BITS64 = packed_index(VARYING64, 48);
  localparam int BITS16 = packed_index(VARYING16, 48);

  (* keep *) logic [TWIDDLE64_COPIES-1:0][BITS64-1:0] clone_fft_twiddle64_q;
  (* keep *) logic [TWIDDLE16_COPIES-1:0][BITS16-1:0] clone_fft_twiddle16_q;

  assign twiddle64 = twiddle(phase64, 64);
  assign twiddle16 = twiddle(phase16, 16);

  logic [BITS64-1:0] packed64;
  logic [BITS16-1:0] packed16;
  logic [TWIDDLE64_COPIES-1:0][47:0] coefficient64;
  logic [TWIDDLE16_COPIES-1:0][47:0] coefficient16;

  for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_pack
    if (VARYING64[bit_index]) begin : g_w64
      assign packed64[packed_index(VARYING64, bit_index)] = twiddle64[bit_index];
    end
    if (VARYING16[bit_index]) begin : g_w16
      assign packed16[packed_index(VARYING16, bit_index)] = twiddle16[bit_index];
    end
  end

  for (genvar copy = 0; copy < TWIDDLE64_COPIES; copy++) begin : g_twiddle64
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_fft_twiddle64_q[copy] <= '0;
      end else begin
        clone_fft_twiddle64_q[copy] <= packed64;
      end
    end

    for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_unpack
      if (VARYING64[bit_index]) begin : g_varying
        assign coefficient64[copy][bit_index] = clone_fft_twiddle64_q[copy][packed_index(VARYING64, bit_index)];
      end else begin : g_fixed
        assign coefficient64[copy][bit_index] = FIXED64[bit_index];
      end
    end
  end

  for (genvar copy = 0; copy < TWIDDLE16_COPIES; copy++) begin : g_twiddle16
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_fft_twiddle16_q[copy] <= '0;
      end else begin
        clone_fft_twiddle16_q[copy] <= packed16;
      end
    end

    for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_unpack
      if (VARYING16[bit_index]) begin : g_varying
        assign coefficient16[copy][bit_index] = clone_fft_twiddle16_q[copy][packed_index(VARYING16, bit_index)];
      end else begin : g_fixed
        assign coefficient16[copy][bit_index] = FIXED16[bit_index];
      end
    end
  end

  // DATAPATH
  logic [SELECT_COPIES-1:0][8:0] selects;
  logic [SELECT_COPIES-1:0] compute1;
  logic [SELECT_COPIES-1:0] compute2;
  logic [SELECT_COPIES-1:0] rotate2;
  logic [SELECT_COPIES-1:0] compute3;
  logic [SELECT_COPIES-1:0] compute4;
  logic [SELECT_COPIES-1:0] rotate4;
  logic [SELECT_COPIES-1:0] compute5;
  logic [SELECT_COPIES-1:0] compute6;
  logic [SELECT_COPIES-1:0] rotate6;
  logic signed [12:0] stage1_i;
  logic signed [12:0] stage1_q;
  logic signed [13:0] stage2_next_i;
  logic signed [13:0] stage2_next_q;
  logic [SIGN_COPIES:0][1:0] sign2;
  logic signed [14:0] twiddled64_i;
  logic signed [14:0] twiddled64_q;
  logic signed [15:0] stage3_i;
  logic signed [15:0] stage3_q;
  logic signed [16:0] stage4_next_i;
  logic signed [16:0] stage4_next_q;
  logic [SIGN_COPIES:0][1:0] sign4;
  logic signed [17:0] twiddled16_i;
  logic signed [17:0] twiddled16_q;
  logic signed [18:0] stage5_i;
  logic signed [18:0] stage5_q;
  logic signed [19:0] stage6_i;
  logic signed [19:0] stage6_q;

  (* keep *) logic [STAGE_COPIES-1:0][13:0] clone_fft_stage2_i_q;
  (* keep *) logic [STAGE_COPIES-1:0][13:0] clone_fft_stage2_q_q;
  (* keep *) logic [STAGE_COPIES-1:0][16:0] clone_fft_stage4_i_q;
  (* keep *) logic [STAGE_COPIES-1:0][16:0] clone_fft_stage4_q_q;

  assign selects = clone_fft_select_q;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select_split
    assign compute1[copy] = selects[copy][0];
    assign compute2[copy] = selects[copy][1];
    assign rotate2[copy] = selects[copy][2];
    assign compute3[copy] = selects[copy][3];
    assign compute4[copy] = selects[copy][4];
    assign rotate4[copy] = selects[copy][5];
    assign compute5[copy] = selects[copy][6];
    assign compute6[copy] = selects[copy][7];
    assign rotate6[copy] = selects[copy][8];
  end

  evm_fft_butterfly #(
    .WIDTH         (13),
    .DELAY         (32),
    .ROTATE        (1'b0),
    .SELECT_COPIES (SELECT_COPIES),
    .ENABLE_COPIES (ENABLE_COPIES),
    .ENABLE_BASE   (0),
    .ENABLE_TOTAL  (ENABLE_TOTAL)
  ) u_bf1 (
    .clk      (clk),
    .reset_n  (reset_n),
    .enable   (clone_fft_enable_q),
    .compute  (compute1),
    .rotate   ('0),
    .in_i     (in_i_q),
    .in_q     (in_q_q),
    .out_i    (stage1_i),
    .out_q    (stage1_q),
    .next_i   (),
    .next_q   (),
    .out_sign ()
  );

  evm_fft_butterfly #(
    .WIDTH         (14),
    .DELAY         (16),
    .ROTATE        (1'b1),
    .SIGN_COPIES   (SIGN_COPIES),
    .SELECT_COPIES (SELECT_COPIES),
    .ENABLE_COPIES (ENABLE_COPIES),
    .ENABLE_BASE   (BASE_BF2),
    .ENABLE_TOTAL  (ENABLE_TOTAL)
  ) u_bf2 (
    .clk      (clk),
    .reset_n  (reset_n),
    .enable   (clone_fft_enable_q),
    .compute  (compute2),
    .rotate   (rotate2),
    .in_i     (stage1_i),
    .in_q     (stage1_q),
    .out_i    (),
    .out_q    (),
    .next_i   (stage2_next_i),
    .next_q   (stage2_next_q),
    .out_sign (sign2)
  );

  // STAGE 2 COPIES
  // The stage register is kept here, one copy per multiplier part, so the
  // butterfly's own output register is left open.
  for (genvar copy = 0; copy < STAGE_COPIES; copy++) begin : g_stage2
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_fft_stage2_i_q[copy] <= '0;
        clone_fft_stage2_q_q[copy] <= '0;
      end else begin
        for (int bit_index = 0; bit_index < 14; bit_index++) begin
          if (clone_fft_enable_q[((BASE_STAGE2 + 28 * copy + bit_index) * ENABLE_COPIES) / ENABLE_TOTAL]) begin
            clone_fft_stage2_i_q[copy][bit_index] <= stage2_next_i[bit_index];
          end
          if (clone_fft_enable_q[((BASE_STAGE2 + 28 * copy + 14 + bit_index) * ENABLE_COPIES) / ENABLE_TOTAL]) begin
            clone_fft_stage2_q_q[copy][bit_index] <= stage2_next_q[bit_index];
          end
        end
      end
    end
  end

  evm_fft_twiddle #(
    .WIDTH         (15),
    .COPIES        (TWIDDLE64_COPIES),
    .DATA_COPIES   (STAGE_COPIES),
    .SIGN_COPIES   (SIGN_COPIES),
    .ENABLE_COPIES (ENABLE_COPIES),
    .ENABLE_BASE   (BASE_W64),
    .ENABLE_TOTAL  (ENABLE_TOTAL)
  ) u_w64 (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (clone_fft_enable_q),
    .coefficient (coefficient64),
    .in_i        (clone_fft_stage2_i_q),
    .in_q        (clone_fft_stage2_q_q),
    .in_sign     (sign2),
    .out_i       (twiddled64_i),
    .out_q       (twiddled64_q)
  );

  evm_fft_butterfly #(
    .WIDTH         (16),
    .DELAY         (8),
    .ROTATE        (1'b0),
    .SELECT_COPIES (SELECT_COPIES),
    .ENABLE_COPIES (ENABLE_COPIES),
    .ENABLE_BASE   (BASE_BF3),
    .ENABLE_TOTAL  (ENABLE_TOTAL)
  ) u_bf3 (
    .clk      (clk),
    .reset_n  (reset_n),
    .enable   (clone_fft_enable_q),
    .compute  (compute3),
    .rotate   ('0),
    .in_i     (twiddled64_i),
    .in_q     (twiddled64_q),
    .out_i    (stage3_i),
    .out_q    (stage3_q),
    .next_i   (),
    .next_q   (),
    .out_sign ()
  );

  evm_fft_butterfly #(
    .WIDTH         (17),
    .DELAY         (4),
    .ROTATE        (1'b1),
    .SIGN_COPIES   (SIGN_COPIES),
    .SELECT_COPIES (SELECT_COPIES),
    .ENABLE_COPIES (ENABLE_COPIES),
    .ENABLE_BASE   (BASE_BF4),
    .ENABLE_TOTAL  (ENABLE_TOTAL)
  ) u_bf4 (
    .clk      (clk),
    .reset_n  (reset_n),
    .enable   (clone_fft_enable_q),
    .compute  (compute4),
    .rotate   (rotate4),
    .in_i     (stage3_i),
    .in_q     (stage3_q),
    .out_i    (),
    .out_q    (),
    .next_i   (stage4_next_i),
    .next_q   (stage4_next_q),
    .out_sign (sign4)
  );

  // STAGE 4 COPIES
  for (genvar copy = 0; copy < STAGE_COPIES; copy++) begin : g_stage4
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_fft_stage4_i_q[copy] <= '0;
        clone_fft_stage4_q_q[copy] <= '0;
      end else begin
        for (int bit_index = 0; bit_index < 17; bit_index++) begin
          if (clone_fft_enable_q[((BASE_STAGE4 + 34 * copy + bit_index) * ENABLE_COPIES) / ENABLE_TOTAL]) begin
            clone_fft_stage4_i_q[copy][bit_index] <= stage4_next_i[bit_index];
          end
          if (clone_fft_enable_q[((BASE_STAGE4 + 34 * copy + 17 + bit_index) * ENABLE_COPIES) / ENABLE_TOTAL]) begin
            clone_fft_stage4_q_q[copy][bit_index] <= stage4_next_q[bit_index];
          end
        end
      end
    end
  end

  evm_fft_twiddle #(
    .WIDTH         (18),
    .COPIES        (TWIDDLE16_COPIES),
    .DATA_COPIES   (STAGE_COPIES),
    .SIGN_COPIES   (SIGN_COPIES),
    .ENABLE_COPIES (ENABLE_COPIES),
    .ENABLE_BASE   (BASE_W16),
    .ENABLE_TOTAL  (ENABLE_TOTAL)
  ) u_w16 (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (clone_fft_enable_q),
    .coefficient (coefficient16),
    .in_i        (clone_fft_stage4_i_q),
    .in_q        (clone_fft_stage4_q_q),
    .in_sign     (sign4),
    .out_i       (twiddled16_i),
    .out_q       (twiddled16_q)
  );

  evm_fft_butterfly #(
    .WIDTH         (19),
    .DELAY         (2),
    .ROTATE        (1'b0),
    .SELECT_COPIES (SELECT_COPIES),
    .ENABLE_COPIES (ENABLE_COPIES),
    .ENABLE_BASE   (BASE_BF5),
    .ENABLE_TOTAL  (ENABLE_TOTAL)
  ) u_bf5 (
    .clk      (clk),
    .reset_n  (reset_n),
    .enable   (clone_fft_enable_q),
    .compute  (compute5),
    .rotate   ('0),
    .in_i     (twiddled16_i),
    .in_q     (twiddled16_q),
    .out_i    (stage5_i),
    .out_q    (stage5_q),
    .next_i   (),
    .next_q   (),
    .out_sign ()
  );

  evm_fft_butterfly #(
    .WIDTH         (20),
    .DELAY         (1),
    .ROTATE        (1'b1),
    .SELECT_COPIES (SELECT_COPIES),
    .ENABLE_COPIES (ENABLE_COPIES),
    .ENABLE_BASE   (BASE_BF6),
    .ENABLE_TOTAL  (ENABLE_TOTAL)
  ) u_bf6 (
    .clk      (clk),
    .reset_n  (reset_n),
    .enable   (clone_fft_enable_q),
    .compute  (compute6),
    .rotate   (rotate6),
    .in_i     (stage5_i),
    .in_q     (stage5_q),
    .out_i    (stage6_i),
    .out_q    (stage6_q),
    .next_i   (),
    .next_q   (),
    .out_sign ()
  );

  // OUTPUT ROUNDING
  // rhte(v, 4): round up above one half, and at one half only when the kept
  // part is odd.
  logic round_i;
  logic round_q;
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;

  assign round_i = stage6_i[3] & (stage6_i[4] | (stage6_i[2:0] != '0));
  assign round_q = stage6_q[3] & (stage6_q[4] | (stage6_q[2:0] != '0));
  assign rounded_i = stage6_i[19:4] + 16'(round_i);
  assign rounded_q = stage6_q[19:4] + 16'(round_q);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (clone_fft_enable_q[((BASE_OUT + bit_index) * ENABLE_COPIES) / ENABLE_TOTAL]) begin
          out_i[bit_index] <= rounded_i[bit_index];
        end
        if (clone_fft_enable_q[((BASE_OUT + 16 + bit_index) * ENABLE_COPIES) / ENABLE_TOTAL]) begin
          out_q[bit_index] <= rounded_q[bit_index];
        end
      end
    end
  end

  // OUTPUT TAGS
  // Outputs start LATENCY enables after the frame's first transformed sample
  // and follow in position order. Blocks in flight at a restart are dropped.
  assign primed = lead_q == 7'(LATENCY);
  assign emit = advance_q & primed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lead_q <= '0;
      position_q <= '0;
      block_q <= '0;
      out_valid <= 1'b0;
      out_position <= '0;
      out_block <= '0;
      final_q <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      out_valid <= emit & ~frame_start[FRAME_START_COPIES-1] & ~clone_fft_restart_q[0];
      final_q <= emit & ~frame_start[FRAME_START_COPIES-1] & ~clone_fft_restart_q[0] & (block_q == last_block_q) & (position_q == 6'd63);
      drain_done <= final_q & ~frame_start[FRAME_START_COPIES-1];
      if (clone_fft_restart_q[RESTART_COPIES-1]) begin
        lead_q <= '0;
        position_q <= '0;
        block_q <= '0;
      end else if (advance_q & ~primed) begin
        lead_q <= lead_q + 7'd1;
      end else if (emit) begin
        position_q <= position_q + 6'd1;
        if (position_q == 6'd63) begin
          block_q <= block_q + 7'd1;
        end
      end
      if (emit) begin
        out_position <= position_q;
        out_block <= block_q;
      end
    end
  end

endmodule

// Magnitudes and signs of cosine and sine in Q14 of an angle index folded into its octant, from an eighth-wave table.
module evm_sincos_table #(
  parameter int STEP_COPIES = 1,  // copies of the step, each serving a slice of the magnitude bits
  parameter int FOLD_COPIES = 1   // copies of the odd and mirrored bits, the same
) (
  input  logic                        half,              // index bit 9, 1024 steps to a turn
  input  logic [FOLD_COPIES-1:0]      odd,               // index bit 8
  input  logic [FOLD_COPIES-1:0]      mirrored,          // index bit 7, the step counts back from the end of the quadrant
  input  logic [STEP_COPIES-1:0][7:0] step,              // index bits 7:0 for an unmirrored index, else 256 less them
  output logic [14:0]                 cosine_magnitude,
  output logic [14:0]                 sine_magnitude,
  output logic [1:0]                  negative           // cosine in bit 1, sine in bit 0
);

  // round(16384 sin(2 pi t / 1024)) for t = 0 to 128, entry 128 first
  localparam logic [128:0][14:0] LOW = {
    15'd11585, 15'd11514, 15'd11442, 15'd11370, 15'd11297, 15'd11224, 15'd11151, 15'd11077,
    15'd11003, 15'd10928, 15'd10853, 15'd10778, 15'd10702, 15'd10625, 15'd10549, 15'd10471,
    15'd10394, 15'd10316, 15'd10238, 15'd10159, 15'd10080, 15'd10001, 15'd9921, 15'd9841,
    15'd9760, 15'd9679, 15'd9598, 15'd9516, 15'd9434, 15'd9352, 15'd9269, 15'd9186,
    15'd9102, 15'd9019, 15'd8935, 15'd8850, 15'd8765, 15'd8680, 15'd8595, 15'd8509,
    15'd8423, 15'd8337, 15'd8250, 15'd8163, 15'd8076, 15'd7988, 15'd7900, 15'd7812,
    15'd7723, 15'd7635, 15'd7545, 15'd7456, 15'd7366, 15'd7276, 15'd7186, 15'd7096,
    15'd7005, 15'd6914, 15'd6823, 15'd6731, 15'd6639, 15'd6547, 15'd6455, 15'd6363,
    15'd6270, 15'd6177, 15'd6084, 15'd5990, 15'd5897, 15'd5803, 15'd5708, 15'd5614,
    15'd5520, 15'd5425, 15'd5330, 15'd5235, 15'd5139, 15'd5044, 15'd4948, 15'd4852,
    15'd4756, 15'd4660, 15'd4563, 15'd4467, 15'd4370, 15'd4273, 15'd4176, 15'd4078,
    15'd3981, 15'd3883, 15'd3786, 15'd3688, 15'd3590, 15'd3492, 15'd3393, 15'd3295,
    15'd3196, 15'd3098, 15'd2999, 15'd2900, 15'd2801, 15'd2702, 15'd2603, 15'd2503,
    15'd2404, 15'd2305, 15'd2205, 15'd2105, 15'd2006, 15'd1906, 15'd1806, 15'd1706,
    15'd1606, 15'd1506, 15'd1406, 15'd1306, 15'd1205, 15'd1105, 15'd1005, 15'd904,
    15'd804, 15'd704, 15'd603, 15'd503, 15'd402, 15'd302, 15'd201, 15'd101,
    15'd0
  };

  // round(16384 cos(2 pi t / 1024)) for t = 0 to 128, entry 128 first
  localparam logic [128:0][14:0] HIGH = {
    15'd11585, 15'd11656, 15'd11727, 15'd11797, 15'd11866, 15'd11935, 15'd12004, 15'd12072,
    15'd12140, 15'd12207, 15'd12274, 15'd12340, 15'd12406, 15'd12472, 15'd12537, 15'd12601,
    15'd12665, 15'd12729, 15'd12792, 15'd12854, 15'd12916, 15'd12978, 15'd13039, 15'd13100,
    15'd13160, 15'd13219, 15'd13279, 15'd13337, 15'd13395, 15'd13453, 15'd13510, 15'd13567,
    15'd13623, 15'd13678, 15'd13733, 15'd13788, 15'd13842, 15'd13896, 15'd13949, 15'd14001,
    15'd14053, 15'd14104, 15'd14155, 15'd14206, 15'd14256, 15'd14305, 15'd14354, 15'd14402,
    15'd14449, 15'd14497, 15'd14543, 15'd14589, 15'd14635, 15'd14680, 15'd14724, 15'd14768,
    15'd14811, 15'd14854, 15'd14896, 15'd14937, 15'd14978, 15'd15019, 15'd15059, 15'd15098,
    15'd15137, 15'd15175, 15'd15213, 15'd15250, 15'd15286, 15'd15322, 15'd15357, 15'd15392,
    15'd15426, 15'd15460, 15'd15493, 15'd15525, 15'd15557, 15'd15588, 15'd15619, 15'd15649,
    15'd15679, 15'd15707, 15'd15736, 15'd15763, 15'd15791, 15'd15817, 15'd15843, 15'd15868,
    15'd15893, 15'd15917, 15'd15941, 15'd15964, 15'd15986, 15'd16008, 15'd16029, 15'd16049,
    15'd16069, 15'd16088, 15'd16107, 15'd16125, 15'd16143, 15'd16160, 15'd16176, 15'd16192,
    15'd16207, 15'd16221, 15'd16235, 15'd16248, 15'd16261, 15'd16273, 15'd16284, 15'd16295,
    15'd16305, 15'd16315, 15'd16324, 15'd16332, 15'd16340, 15'd16347, 15'd16353, 15'd16359,
    15'd16364, 15'd16369, 15'd16373, 15'd16376, 15'd16379, 15'd16381, 15'd16383, 15'd16384,
    15'd16384
  };

  logic [14:0] low;
  logic [14:0] high;
  logic [14:0] rising;
  logic [14:0] falling;

  // OCTANT AND QUADRANT

  // rising = round(16384 sin(2 pi t / 1024)) and falling the same at 256 - t,
  // for the index bits t = 7:0
  for (genvar b = 0; b < 15; b++) begin : g_bit
    localparam int STEP_COPY = b * STEP_COPIES / 15;
    localparam int FOLD_COPY = b * FOLD_COPIES / 15;

    assign low[b] = LOW[step[STEP_COPY]][b];
    assign high[b] = HIGH[step[STEP_COPY]][b];
    assign rising[b] = mirrored[FOLD_COPY] ? high[b] : low[b];
    assign falling[b] = mirrored[FOLD_COPY] ? low[b] : high[b];

    // quadrant fold
    assign sine_magnitude[b] = odd[FOLD_COPY] ? falling[b] : rising[b];
    assign cosine_magnitude[b] = odd[FOLD_COPY] ? rising[b] : falling[b];
  end

  assign negative = {half ^ odd[0], half};

endmodule

// Frame buffer: data spectra in single-port banks, two bins a word.
module evm_frame_buffer #(
  parameter int FRAME_BANKS = 4,
  parameter bit ONE_COPY = 1'b0        // one copy per clone group, for the clone report
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        frame_start,

  // FFT OUTPUT
  input  logic        fft_valid,
  input  logic [6:0]  fft_block,
  input  logic [5:0]  fft_position,
  input  logic [15:0] fft_i,
  input  logic [15:0] fft_q,

  // SYMBOL STORED
  output logic        stored_valid,
  output logic [6:0]  stored_symbol,

  // READ SLOT
  input  logic        read_enable,
  input  logic        read_tracker,
  input  logic [2:0]  read_bank,
  input  logic [8:0]  read_address,

  // WORDS AT E2
  output logic [63:0] lane_word,
  output logic [63:0] track_word_data
);

  localparam int BANK_READ_COPIES = ONE_COPY ? 1 : 5;
  localparam int WORD_TAKE_COPIES = ONE_COPY ? 1 : 8;

  // WRITE PACKING

  logic        data_valid;
  logic [6:0]  data_symbol;
  logic [4:0]  pair;
  logic [4:0]  word;
  logic [31:0] even_bin;
  logic        write_valid;
  logic        write_last;
  logic [6:0]  write_symbol;
  logic [2:0]  write_bank;
  logic [8:0]  write_address;
  logic [63:0] write_data;

  assign data_valid = fft_valid & (fft_block >= 7'd2);
  assign data_symbol = fft_block - 7'd2;
  assign pair = fft_position[5:1];

  // positions 2p and 2p + 1 carry bins bitrev5(p) and bitrev5(p) + 32
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      word[i] = pair[4 - i];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      even_bin <= '0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
      write_symbol <= '0;
      write_bank <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      if (data_valid & ~fft_position[0]) begin
        even_bin <= {fft_q, fft_i};
      end
      write_valid <= data_valid & fft_position[0] & ~frame_start;
      if (data_valid & fft_position[0]) begin
        write_last <= pair == 5'd31;
        write_symbol <= data_symbol;
        write_bank <= data_symbol[6:4];
        write_address <= {data_symbol[3:0], word};
        write_data <= {fft_q, fft_i, even_bin};
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stored_valid <= 1'b0;
      stored_symbol <= '0;
    end else begin
      stored_valid <= write_valid & write_last & ~frame_start;
      stored_symbol <= write_symbol;
    end
  end

  // BANKS AND CAPTURE REGISTERS

  logic [63:0] capture [FRAME_BANKS];

  for (genvar b = 0; b < FRAME_BANKS; b++) begin : g_bank
    logic        write_hit;
    logic        read_hit;
    logic [63:0] read_data;

    (* keep *) logic [BANK_READ_COPIES-1:0] clone_bank_read_q;

    assign write_hit = write_valid & (write_bank == 3'(b));
    assign read_hit = read_enable & (read_bank == 3'(b));

    evm_sram_sp512x64 u_sram (
      .clk        (clk),
      .enable     (write_hit | read_hit),
      .write      (write_hit),
      .address    (write_hit ? write_address : read_address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    for (genvar c = 0; c < BANK_READ_COPIES; c++) begin : g_clone_bank_read_q
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          clone_bank_read_q[c] <= 1'b0;
        end else begin
          clone_bank_read_q[c] <= read_hit & ~write_hit;
        end
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        capture[b] <= '0;
      end else begin
        for (int i = 0; i < 64; i++) begin
          if (clone_bank_read_q[i * BANK_READ_COPIES / 64]) begin
            capture[b][i] <= read_data[i];
          end
        end
      end
    end
  end

  // READ TAGS

  logic       read_lane_e1;
  logic       read_track_e1;
  logic [2:0] read_bank_e1;
  (* keep *) logic [WORD_TAKE_COPIES-1:0] clone_lane_take_q;   // lane read at E2
  (* keep *) logic [WORD_TAKE_COPIES-1:0] clone_track_take_q;  // tracker read at E2
  logic [2:0] lane_bank_e2;
  logic [2:0] track_bank_e2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_lane_e1 <= 1'b0;
      read_track_e1 <= 1'b0;
      read_bank_e1 <= '0;
      lane_bank_e2 <= '0;
      track_bank_e2 <= '0;
    end else begin
      read_lane_e1 <= read_enable & ~read_tracker;
      read_track_e1 <= read_enable & read_tracker;
      read_bank_e1 <= read_bank;
      if (read_lane_e1) begin
        lane_bank_e2 <= read_bank_e1;
      end
      if (read_track_e1) begin
        track_bank_e2 <= read_bank_e1;
      end
    end
  end

  // Each copy has its own process, so that synthesis does not fold the copies
  // into one flop as a sign extension.
  for (genvar c = 0; c < WORD_TAKE_COPIES; c++) begin : g_clone_take_q
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clone_lane_take_q[c] <= 1'b0;
        clone_track_take_q[c] <= 1'b0;
      end else begin
        clone_lane_take_q[c] <= read_lane_e1;
        clone_track_take_q[c] <= read_track_e1;
      end
    end
  end

  // BANK MUXES

  logic [63:0] lane_mux;
  logic [63:0] track_mux;

  always_comb begin
    lane_mux = '0;
    track_mux = '0;
    for (int b = 0; b < FRAME_BANKS; b++) begin
      if (lane_bank_e2 == 3'(b)) begin
        lane_mux = capture[b];
      end
      if (track_bank_e2 == 3'(b)) begin
        track_mux = capture[b];
      end
    end
  end

  // The lane word holds for both bins of the word, since the next lane read is two slots on.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_word <= '0;
      track_word_data <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (clone_lane_take_q[i * WORD_TAKE_COPIES / 64]) begin
          lane_word[i] <= lane_mux[i];
        end
        if (clone_track_take_q[i * WORD_TAKE_COPIES / 64]) begin
          track_word_data[i] <= track_mux[i];
        end
      end
    end
  end

endmodule

// AXI4-Lite register file and window read port of the engine.
module evm_regs #(
  parameter bit ONE_COPY = 1'b0        // one copy per clone group, for the clone report
) (
  input  logic        axi_aclk,
  input  logic        reset_n,

  // AXI4-LITE SLAVE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // SETUP LEVELS
  output logic        enable,
  output logic        hold,
  output logic        skip_signal,
  output logic        irq_enable,
  output logic [6:0]  symbols,
  output logic [1:0]  modulation,

  // STATUS LEVELS FROM THE CORE
  input  logic        busy,
  input  logic        done,
  input  logic        restarted,
  input  logic        overflow,
  input  logic        core_in_reset,
  input  logic [39:0] error_energy,
  input  logic [39:0] reference_energy,
  input  logic [4:0]  exponent,

  // CLEAR REQUESTS
  output logic        clear_done,
  output logic        clear_restarted,
  output logic        clear_overflow,

  // WINDOW
  output logic        window_request,
  output logic        window_tag,
  output logic [7:0]  window_address,      // 7:6 region, 5:0 bin
  input  logic        window_reply_valid,
  input  logic        window_reply_tag,
  input  logic [31:0] window_reply_data
);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID = 32'h4745_0100;

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] FRAME_WORD = 10'h002;
  localparam logic [9:0] STATUS_WORD = 10'h003;
  localparam logic [9:0] ERROR_LO_WORD = 10'h004;
  localparam logic [9:0] ERROR_HI_WORD = 10'h005;
  localparam logic [9:0] REFERENCE_LO_WORD = 10'h006;
  localparam logic [9:0] REFERENCE_HI_WORD = 10'h007;
  localparam logic [9:0] EXPONENT_WORD = 10'h008;

  localparam int READ_STATE_COPIES = ONE_COPY ? 1 : 3;

  // WRITE CHANNELS

  logic        address_held;
  logic        data_held;
  logic [11:2] write_address;
  logic [9:0]  write_data;
  logic [1:0]  write_strobe;
  logic        write_now;
  logic        address_held_next;
  logic        data_held_next;
  logic        response_next;

  assign write_now = address_held & data_held;
  assign address_held_next = (address_held | (s_axil_awvalid & s_axil_awready)) & ~write_now;
  assign data_held_next = (data_held | (s_axil_wvalid & s_axil_wready)) & ~write_now;
  assign response_next = write_now | (s_axil_bvalid & ~s_axil_bready);

  // Ready is the registered idle state of its channel, so it also stays low
  // through reset and rises on the first edge after it.
  always_ff @(posedge axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_awready <= ~address_held_next & ~response_next;
      s_axil_wready <= ~data_held_next & ~response_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axil_bvalid <= response_next;
    end
  end

  always_ff @(posedge axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      if (s_axil_awvalid & s_axil_awready) begin
        write_address <= s_axil_awaddr[11:2];
      end
      if (s_axil_wvalid & s_axil_wready) begin
        write_data <= s_axil_wdata[9:0];
        write_strobe <= s_axil_wstrb[1:0];
      end
    end
  end

  // WRITE DECODE

  logic write_ctrl;
  logic write_frame;
  logic write_status;
  logic write_known;
  logic write_error;

  assign write_ctrl = write_address == CTRL_WORD;
  assign write_frame = write_address == FRAME_WORD;
  assign write_status = write_address == STATUS_WORD;
  assign write_known = (write_address <= EXPONENT_WORD) | (write_address[11:9] == 3'b010) | (write_address[11:9] == 3'b100);
  assign write_error = ~write_known | (write_status & core_in_reset);

  always_ff @(posedge axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_bresp <= OKAY;
    end else if (write_now) begin
      s_axil_bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // SETUP REGISTERS

  always_ff @(posedge axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      hold <= 1'b0;
      skip_signal <= 1'b1;
      irq_enable <= 1'b0;
      symbols <= 7'd64;
      modulation <= 2'd3;
    end else if (write_now) begin
      if (write_ctrl & write_strobe[0]) begin
        enable <= write_data[0];
        hold <= write_data[1];
        skip_signal <= write_data[2];
        irq_enable <= write_data[3];
      end
      if (write_frame & write_strobe[0]) begin
        symbols <= write_data[6:0];
      end
      if (write_frame & write_strobe[1]) begin
        modulation <= write_data[9:8];
      end
    end
  end

  // STATUS CLEAR REQUESTS

  logic clear_allowed;

  assign clear_allowed = write_now & write_status & ~core_in_reset & write_strobe[0];

  always_ff @(posedge axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      clear_done <= 1'b0;
      clear_restarted <= 1'b0;
      clear_overflow <= 1'b0;
    end else begin
      clear_done <= clear_allowed & write_data[0];
      clear_restarted <= clear_allowed & write_data[1];
      clear_overflow <= clear_allowed & write_data[2];
    end
  end

  // READ DECODE

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DECODE,
    READ_WINDOW,
    READ_RESPOND
  } read_state_t;

  // Copy 0 runs the channel, copies 1 and 2 steer the two halves of RDATA.
  (* keep *) logic [READ_STATE_COPIES-1:0][1:0] clone_read_state_q;
  read_state_t read_state;
  logic [11:2] read_address;
  logic        read_register;
  logic        read_window;
  logic [31:0] register_data;
  logic [7:0]  read_window_address;
  logic        reply_matches;

  assign read_state = read_state_t'(clone_read_state_q[0]);
  assign read_register = read_address <= EXPONENT_WORD;
  assign read_window = (read_address[11:9] == 3'b010) | (read_address[11:9] == 3'b100);
  assign reply_matches = window_reply_valid & (window_reply_tag == window_tag);

  always_comb begin
    case (read_address)
      ID_WORD:           register_data = BLOCK_ID;
      CTRL_WORD:         register_data = {28'd0, irq_enable, skip_signal, hold, enable};
      FRAME_WORD:        register_data = {22'd0, modulation, 1'b0, symbols};
      STATUS_WORD:       register_data = {22'd0, core_in_reset, busy, 5'd0, overflow, restarted, done};
      ERROR_LO_WORD:     register_data = error_energy[31:0];
      ERROR_HI_WORD:     register_data = {24'd0, error_energy[39:32]};
      REFERENCE_LO_WORD: register_data = reference_energy[31:0];
      REFERENCE_HI_WORD: register_data = {24'd0, reference_energy[39:32]};
      EXPONENT_WORD:     register_data = {27'd0, exponent};
      default:           register_data = 32'd0;
    endcase
  end

  // bin error words sit at 0x400 + 8 b, coefficients at 0x800 + 4 b and 0x900 + 4 b
  always_comb begin
    if (read_address[11]) begin
      read_window_address = {1'b1, read_address[8], read_address[7:2]};
    end else begin
      read_window_address = {1'b0, read_address[2], read_address[8:3]};
    end
  end

  // READ CHANNEL AND WINDOW

  always_ff @(posedge axi_aclk or negedge reset_n) begin
    if (!reset_n) begin
      clone_read_state_q <= {READ_STATE_COPIES{READ_IDLE}};
      read_address <= '0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      window_request <= 1'b0;
      window_tag <= 1'b0;
      window_address <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          s_axil_arready <= 1'b1;
          if (s_axil_arvalid & s_axil_arready) begin
            s_axil_arready <= 1'b0;
            read_address <= s_axil_araddr[11:2];
            clone_read_state_q <= {READ_STATE_COPIES{READ_DECODE}};
          end
        end

        // A window request waits here until the last reply has fallen.
        READ_DECODE: begin
          if (read_window) begin
            if (busy | core_in_reset) begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp <= SLVERR;
              clone_read_state_q <= {READ_STATE_COPIES{READ_RESPOND}};
            end else if (!window_reply_valid) begin
              window_request <= 1'b1;
              window_tag <= ~window_tag;
              window_address <= read_window_address;
              clone_read_state_q <= {READ_STATE_COPIES{READ_WINDOW}};
            end
          end else begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= read_register ? OKAY : SLVERR;
            clone_read_state_q <= {READ_STATE_COPIES{READ_RESPOND}};
          end
        end

        // A reply taken in the cycle that BUSY is seen was read before the
        // frame started, so it still wins over the abort.
        READ_WINDOW: begin
          if (core_in_reset) begin
            window_request <= 1'b0;
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= SLVERR;
            clone_read_state_q <= {READ_STATE_COPIES{READ_RESPOND}};
          end else if (reply_matches) begin
            window_request <= 1'b0;
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= OKAY;
            clone_read_state_q <= {READ_STATE_COPIES{READ_RESPOND}};
          end else if (busy) begin
            window_request <= 1'b0;
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= SLVERR;
            clone_read_state_q <= {READ_STATE_COPIES{READ_RESPOND}};
          end
        end

        READ_RESPOND: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            s_axil_arready <= 1'b1;
            clone_read_state_q <= {READ_STATE_COPIES{READ_IDLE}};
          end
        end

      endcase
    end
  end

  // READ DATA

  for (genvar h = 0; h < 2; h++) begin : g_read_data
    read_state_t steer_state;

    assign steer_state = read_state_t'(clone_read_state_q[(h + 1) % READ_STATE_COPIES]);

    always_ff @(posedge axi_aclk or negedge reset_n) begin
      if (!reset_n) begin
        s_axil_rdata[16 * h +: 16] <= '0;
      end else begin
        case (steer_state)
          READ_DECODE: begin
            if (!read_window) begin
              s_axil_rdata[16 * h +: 16] <= register_data[16 * h +: 16];
            end else if (busy | core_in_reset) begin
              s_axil_rdata[16 * h +: 16] <= '0;
            end
          end
          READ_WINDOW: begin
            if (core_in_reset) begin
              s_axil_rdata[16 * h +: 16] <= '0;
            end else if (reply_matches) begin
              s_axil_rdata[16 * h +: 16] <= window_reply_data[16 * h +: 16];
            end else if (busy) begin
              s_axil_rdata[16 * h +: 16] <= '0;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule

// Self-checking top-level testbench of the Geneva-EVM engine.
module geneva_evm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] FRAME_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] ERROR_LO_ADDRESS = 12'h010;
  localparam logic [11:0] ERROR_HI_ADDRESS = 12'h014;
  localparam logic [11:0] REFERENCE_LO_ADDRESS = 12'h018;
  localparam logic [11:0] REFERENCE_HI_ADDRESS = 12'h01C;
  localparam logic [11:0] EXPONENT_ADDRESS = 12'h020;
  localparam logic [11:0] BIN_ERROR_WINDOW = 12'h400;
  localparam logic [11:0] TRAINING_WINDOW = 12'h800;
  localparam logic [11:0] AVERAGED_WINDOW = 12'h900;

  localparam logic [31:0] ID_VALUE = 32'h4745_0100;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0004;
  localparam logic [31:0] FRAME_DEFAULT = 32'h0000_0340;

  localparam int ENABLE = 0;  // CTRL bits
  localparam int HOLD = 1;
  localparam int SKIP_SIGNAL = 2;
  localparam int IRQ_ENABLE = 3;

  localparam int DONE = 0;  // STATUS bits
  localparam int RESTARTED = 1;
  localparam int OVERFLOW = 2;
  localparam int BUSY = 8;
  localparam int CORE_RESET = 9;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // LIMITS
  localparam int AXI_TIMEOUT = 500;  // axi_aclk cycles per handshake
  localparam int STALL_LIMIT = 8000;  // clk cycles without a sample or a result
  localparam int IRQ_LIMIT = 200;  // clk cycles from the last result to irq
  localparam int LEVEL_LIMIT = 16;  // clk cycles for irq or tready to follow a register write
  localparam int SETTLE = 4;  // clk cycles for a reset to act

  // CASE STORAGE
  localparam int SLOTS = 2;
  localparam int STIM_DEPTH = 8192;
  localparam int RESULT_DEPTH = 4224;
  localparam int CFG_WORDS = 267;

  logic [27:0] stim [SLOTS][STIM_DEPTH];
  logic [79:0] expected [SLOTS][RESULT_DEPTH];
  logic [31:0] cfg [SLOTS][CFG_WORDS];
  string case_name [SLOTS];
  int sample_count [SLOTS];
  int result_count [SLOTS];

  logic [27:0] stim_file [STIM_DEPTH];
  logic [79:0] result_file [RESULT_DEPTH];
  logic [31:0] cfg_file [CFG_WORDS];

  // CLOCKS AND RESETS
  real period_ns = 8.696;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  // axi_aclk rises with every other rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      axi_aclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  int edge_count = 0;  // rising edges of clk
  int axi_edge = 0;  // rising edges of axi_aclk

  always @(posedge clk) edge_count++;
  always @(posedge axi_aclk) axi_edge++;

  // DUT
  logic [23:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic res_valid;
  logic [63:0] res_data;
  logic [5:0] res_bin;
  logic [6:0] res_symbol;
  logic res_read;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;
  logic [7:0] scan_out;

  geneva_evm dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_bin(res_bin),
    .res_symbol(res_symbol),
    .res_read(res_read),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // FAILURE AND WATCHDOG
  string test_name = "workload";
  bit failed = 1'b0;
  int watchdog_cycles = 30000;

  function automatic void fail(input string message);
    if (!failed) $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, message, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  always @(posedge clk) begin
    if (edge_count > watchdog_cycles) fail($sformatf("watchdog after %0d clk cycles", watchdog_cycles));
  end

  // BENCH STATE
  bit bench_running = 1'b0;  // monitors on
  bit core_quiet = 1'b0;  // core outputs must be low
  bit core_resetting = 1'b0;  // core reset asserted, not yet acted
  bit axi_quiet = 1'b0;  // AXI ready and valid outputs must be low
  bit axi_settling = 1'b0;  // AXI reset not yet acted
  int core_reset_count = 0;
  logic [31:0] ctrl_value = CTRL_DEFAULT;  // last CTRL written

  bit irq_allowed = 1'b0;
  bit tready_low_expected = 1'b0;
  int last_progress_edge = 0;

  int check_slot = -1;  // slot whose results are armed
  int check_index = 0;
  bit results_done = 1'b0;
  int first_accept_edge = 0;
  int last_result_edge = 0;
  int stream_index = 0;
  int idle_cycles = 0;  // input cycles without a sample since the frame's first
  realtime first_accept_ns = 0.0;
  realtime last_result_ns = 0.0;
  int results_total = 0;

  int read_edges [$];  // res_read edges awaiting res_valid
  int result_latency = -1;

  bit holding = 1'b0;  // result outputs must hold
  logic [76:0] held_result = '0;

  // RESULT MONITOR
  always @(negedge clk) begin
    if (bench_running && !failed) begin
      if (holding && {res_symbol, res_bin, res_data} != held_result) begin
        fail($sformatf("result outputs changed outside pass two: symbol %0d bin %0d data %016h, held symbol %0d bin %0d data %016h",
                       res_symbol, res_bin, res_data, held_result[76:70], held_result[69:64], held_result[63:0]));
      end

      if (res_read) begin
        read_edges.push_back(edge_count);
        holding = 1'b0;
      end

      if (res_valid) check_result();

      if (read_edges.size() > 0 && !core_resetting) begin
        if (result_latency >= 0 && edge_count - read_edges[0] > result_latency) begin
          fail($sformatf("res_read at clk edge %0d has no res_valid %0d cycles later", read_edges[0], result_latency));
        end
        if (edge_count - read_edges[0] > 16) fail($sformatf("res_read at clk edge %0d has no res_valid", read_edges[0]));
      end
    end
  end

  task automatic check_result();
    int latency;
    logic [79:0] want;

    if (check_slot < 0) begin
      fail($sformatf("unexpected result: symbol %0d bin %0d data %016h", res_symbol, res_bin, res_data));
      return;
    end

    if (read_edges.size() == 0) begin
      fail($sformatf("res_valid without res_read: symbol %0d bin %0d", res_symbol, res_bin));
      return;
    end
    latency = edge_count - read_edges.pop_front();
    if (result_latency < 0) result_latency = latency;
    if (latency != result_latency) begin
      fail($sformatf("case %s result %0d: latency %0d after res_read, earlier results had %0d",
                     case_name[check_slot], check_index, latency, result_latency));
    end

    want = expected[check_slot][check_index];
    if ({res_symbol, res_bin, res_data} != want[76:0]) begin
      fail($sformatf("case %s result %0d: expected symbol %0d bin %0d data %016h, seen symbol %0d bin %0d data %016h",
                     case_name[check_slot], check_index, want[76:70], want[69:64], want[63:0],
                     res_symbol, res_bin, res_data));
    end

    last_result_edge = edge_count;
    last_result_ns = $realtime;
    last_progress_edge = edge_count;
    check_index++;
    results_total++;
    if (check_index == result_count[check_slot]) begin
      check_slot = -1;
      results_done = 1'b1;
      held_result = {res_symbol, res_bin, res_data};
      holding = 1'b1;
      if (!ctrl_value[HOLD]) tready_low_expected = 1'b0;
    end
  endtask

  // PORT MONITOR
  always @(negedge clk) begin
    if (bench_running && !failed) begin
      if (core_quiet && (s_axis_tready || res_valid || res_read || irq)) begin
        fail($sformatf("core output high during core reset: tready %b res_valid %b res_read %b irq %b",
                       s_axis_tready, res_valid, res_read, irq));
      end
      if (irq && !irq_allowed) fail("irq high while STATUS.DONE or CTRL.IRQ_ENABLE is clear");
      if (tready_low_expected && s_axis_tready) fail("s_axis_tready high after the last sample of a frame before it is done");
      if (edge_count - last_progress_edge > STALL_LIMIT) begin
        fail($sformatf("no sample accepted and no result for %0d cycles (sample %0d, result %0d)",
                       STALL_LIMIT, stream_index, check_index));
      end
    end
  end

  // AXI MONITOR
  bit write_open = 1'b0;
  bit read_open = 1'b0;

  always @(negedge clk) begin
    if (bench_running && !failed && axi_aclk && !axi_settling) begin
      if (axi_quiet && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
        fail($sformatf("AXI output high during AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
      if (s_axil_bvalid && !write_open) fail("BVALID without a write");
      if (s_axil_rvalid && !read_open) fail("RVALID without a read");
    end
  end

  // CASE FILES
  task automatic load_case(input int slot, input string name);
    string base;
    int symbols;
    int skip;

    base = {"tests/cases/", name};
    foreach (cfg_file[i]) cfg_file[i] = '1;
    foreach (stim_file[i]) stim_file[i] = '1;
    foreach (result_file[i]) result_file[i] = '1;
    $readmemh({base, ".cfg.hex"}, cfg_file);
    $readmemh({base, ".stim.hex"}, stim_file);
    $readmemh({base, ".res.hex"}, result_file);

    symbols = cfg_file[0];
    skip = cfg_file[2];
    if (cfg_file[CFG_WORDS - 1] == '1) fail($sformatf("case %s: configuration file missing or short", name));
    if (symbols < 1 || symbols > 64) fail($sformatf("case %s: %0d symbols", name, symbols));
    if (cfg_file[3] != 160 + 80 * skip + 80 * symbols) fail($sformatf("case %s: %0d samples for %0d symbols", name, cfg_file[3], symbols));
    if (cfg_file[4] != 52 * symbols) fail($sformatf("case %s: %0d results for %0d symbols", name, cfg_file[4], symbols));
    if (stim_file[cfg_file[3] - 1] == '1 || stim_file[cfg_file[3]] != '1) fail($sformatf("case %s: sample file does not hold %0d lines", name, cfg_file[3]));
    if (result_file[cfg_file[4] - 1] == '1 || result_file[cfg_file[4]] != '1) fail($sformatf("case %s: result file does not hold %0d lines", name, cfg_file[4]));
    if (!stim_file[0][24]) fail($sformatf("case %s: first sample without TUSER", name));

    case_name[slot] = name;
    sample_count[slot] = cfg_file[3];
    result_count[slot] = cfg_file[4];
    foreach (cfg_file[i]) cfg[slot][i] = cfg_file[i];
    for (int i = 0; i < sample_count[slot]; i++) begin
      stim[slot][i] = stim_file[i];
      if (i > 0 && stim_file[i][24]) fail($sformatf("case %s: TUSER on sample %0d", name, i));
    end
    for (int i = 0; i < result_count[slot]; i++) expected[slot][i] = result_file[i];
  endtask

  function automatic logic [31:0] frame_word(input int slot);
    return {22'd0, cfg[slot][1][1:0], 1'b0, cfg[slot][0][6:0]};
  endfunction

  function automatic logic [31:0] ctrl_word(input int slot, input bit hold, input bit irq_enable);
    return {28'd0, irq_enable, cfg[slot][2][0], hold, 1'b1};
  endfunction

  // AXI4-LITE MASTER
  int write_count = 0;
  int read_count = 0;
  int write_done_edge = 0;  // axi edge that took the last of AW and W
  int read_address_edge = 0;

  // Drive point: the falling clk edge that follows a rising axi_aclk edge.
  task automatic axi_step();
    @(posedge axi_aclk);
    @(negedge clk);
  endtask

  task automatic send_write_address(input logic [11:0] address);
    int cycles = 0;
    bit taken;

    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    do begin
      taken = s_axil_awready;
      if (s_axil_bvalid) fail("BVALID before the write address was accepted");
      axi_step();
      cycles++;
      if (!taken && cycles > AXI_TIMEOUT) fail($sformatf("AWREADY never came for address %03h", address));
    end while (!taken);
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'hFFC;
    if (axi_edge > write_done_edge) write_done_edge = axi_edge;
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe);
    int cycles = 0;
    bit taken;

    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    do begin
      taken = s_axil_wready;
      if (s_axil_bvalid) fail("BVALID before the write data was accepted");
      axi_step();
      cycles++;
      if (!taken && cycles > AXI_TIMEOUT) fail("WREADY never came");
    end while (!taken);
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'hA5A5_A5A5;
    s_axil_wstrb = 4'hF;
    if (axi_edge > write_done_edge) write_done_edge = axi_edge;
  endtask

  // Every fourth response is taken two cycles after its valid, to check that it holds.
  task automatic take_write_response(output logic [1:0] response);
    int cycles = 0;
    bit late;

    late = write_count[1:0] == 2'd3;
    s_axil_bready = !late;
    while (!s_axil_bvalid) begin
      axi_step();
      cycles++;
      if (cycles > AXI_TIMEOUT) fail("BVALID never came");
    end
    response = s_axil_bresp;
    if (late) begin
      repeat (2) begin
        axi_step();
        if (!s_axil_bvalid || s_axil_bresp != response) fail("BVALID or BRESP changed before BREADY");
      end
      s_axil_bready = 1'b1;
    end
    axi_step();
    s_axil_bready = 1'b0;
    write_open = 1'b0;
  endtask

  // Address and data go together, address first or data first, in turn. One process performs
  // every whole write, and another every whole read, because Verilator expands a timed task at
  // each call.
  bit write_request = 1'b0;
  logic [11:0] write_request_address = '0;
  logic [31:0] write_request_data = '0;
  logic [3:0] write_request_strobe = '0;
  logic [1:0] write_answer = '0;
  bit write_check = 1'b0;
  logic [1:0] write_want = '0;

  always begin
    wait (write_request);
    write_open = 1'b1;
    write_done_edge = 0;
    case (write_count % 3)
      0: fork
        send_write_address(write_request_address);
        send_write_data(write_request_data, write_request_strobe);
      join
      1: begin
        send_write_address(write_request_address);
        send_write_data(write_request_data, write_request_strobe);
      end
      default: begin
        send_write_data(write_request_data, write_request_strobe);
        send_write_address(write_request_address);
      end
    endcase
    write_count++;
    take_write_response(write_answer);
    if (write_check && write_answer != write_want) begin
      fail($sformatf("write of %08h to %03h (strobes %b): response %0d, expected %0d",
                     write_request_data, write_request_address, write_request_strobe, write_answer, write_want));
    end
    if (write_request_address[11:2] == CTRL_ADDRESS[11:2] && write_answer == OKAY && write_request_strobe[0]) begin
      ctrl_value = {28'd0, write_request_data[3:0]};
    end
    write_request = 1'b0;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    write_check = 1'b0;
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    response = write_answer;
  endtask

  task automatic send_read_address(input logic [11:0] address);
    int cycles = 0;
    bit taken;

    read_open = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      taken = s_axil_arready;
      if (s_axil_rvalid) fail($sformatf("RVALID before the read address %03h was accepted", address));
      axi_step();
      cycles++;
      if (!taken && cycles > AXI_TIMEOUT) fail($sformatf("ARREADY never came for address %03h", address));
    end while (!taken);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'hFFC;
    read_address_edge = axi_edge;
  endtask

  task automatic take_read_data(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles = 0;
    bit late;

    late = read_count[1:0] == 2'd3;
    read_count++;
    s_axil_rready = !late;
    while (!s_axil_rvalid) begin
      axi_step();
      cycles++;
      if (cycles > AXI_TIMEOUT) fail($sformatf("RVALID never came for address %03h", address));
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    if (late) begin
      repeat (2) begin
        axi_step();
        if (!s_axil_rvalid || s_axil_rdata != data || s_axil_rresp != response) begin
          fail($sformatf("RVALID, RDATA or RRESP changed before RREADY at address %03h", address));
        end
      end
      s_axil_rready = 1'b1;
    end
    axi_step();
    s_axil_rready = 1'b0;
    read_open = 1'b0;
  endtask

  bit read_request = 1'b0;
  logic [11:0] read_request_address = '0;
  logic [31:0] read_answer_data = '0;
  logic [1:0] read_answer = '0;
  int read_check = 0;  // 0 none, 1 OKAY and data, 2 SLVERR
  logic [31:0] read_want = '0;
  string read_what = "";

  always begin
    wait (read_request);
    send_read_address(read_request_address);
    take_read_data(read_request_address, read_answer_data, read_answer);
    if (read_check == 1 && read_answer != OKAY) begin
      fail($sformatf("%s: read of %03h gave response %0d", read_what, read_request_address, read_answer));
    end
    if (read_check == 1 && read_answer_data != read_want) begin
      fail($sformatf("%s: read of %03h gave %08h, expected %08h", read_what, read_request_address, read_answer_data, read_want));
    end
    if (read_check == 2 && read_answer != SLVERR) begin
      fail($sformatf("%s: read of %03h gave response %0d, expected SLVERR", read_what, read_request_address, read_answer));
    end
    read_request = 1'b0;
  end

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_request_address = address;
    read_check = 0;
    read_request = 1'b1;
    wait (!read_request);
    data = read_answer_data;
    response = read_answer;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    read_request_address = address;
    read_check = 1;
    read_want = want;
    read_what = what;
    read_request = 1'b1;
    wait (!read_request);
  endtask

  task automatic read_error(input logic [11:0] address, input string what);
    read_request_address = address;
    read_check = 2;
    read_what = what;
    read_request = 1'b1;
    wait (!read_request);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] want);
    write_check = 1'b1;
    write_want = want;
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;

    axi_read(STATUS_ADDRESS, status, response);
    if (response != OKAY) fail($sformatf("read of STATUS gave response %0d", response));
  endtask

  // RESETS
  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_resetting = 1'b1;
    holding = 1'b0;
    core_reset_count++;
    repeat (SETTLE) @(negedge clk);
    core_resetting = 1'b0;
    check_slot = -1;
    read_edges.delete();
    irq_allowed = 1'b0;
    tready_low_expected = 1'b0;
    core_quiet = 1'b1;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    core_quiet = 1'b0;
    rst_n = 1'b1;
    last_progress_edge = edge_count;
    fork
      begin
        repeat (SETTLE) @(negedge clk);
        held_result = {res_symbol, res_bin, res_data};
        holding = 1'b1;
      end
    join_none
  endtask

  // Called at a drive point, so the reset starts with an axi_aclk cycle.
  task automatic assert_axi_reset();
    axi_aresetn = 1'b0;
    axi_settling = 1'b1;
    write_open = 1'b0;
    read_open = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    ctrl_value = CTRL_DEFAULT;
    repeat (3) axi_step();
    axi_settling = 1'b0;
    axi_quiet = 1'b1;
  endtask

  task automatic release_axi_reset();
    axi_step();
    axi_quiet = 1'b0;
    axi_aresetn = 1'b1;
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    int polls = 0;

    do begin
      read_status(status);
      polls++;
      if (polls > 20) fail("STATUS.CORE_RESET stays set after the core reset");
    end while (status[CORE_RESET]);
  endtask

  // START-UP AND REGISTER FILE
  task automatic start_up();
    logic [31:0] data;
    logic [1:0] response;

    repeat (SETTLE) @(negedge clk);
    bench_running = 1'b1;
    core_quiet = 1'b1;
    axi_quiet = 1'b1;
    repeat (8) @(negedge clk);
    core_quiet = 1'b0;
    rst_n = 1'b1;
    repeat (SETTLE) @(negedge clk);
    held_result = {res_symbol, res_bin, res_data};
    holding = 1'b1;
    release_axi_reset();
    last_progress_edge = edge_count;

    // identity and defaults
    read_expect(ID_ADDRESS, ID_VALUE, "ID in the first cycle after reset");
    read_expect(CTRL_ADDRESS, CTRL_DEFAULT, "CTRL after reset");
    read_expect(FRAME_ADDRESS, FRAME_DEFAULT, "FRAME after reset");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    read_expect(EXPONENT_ADDRESS, 32'h0, "EXPONENT after reset");
    read_expect(ERROR_LO_ADDRESS, 32'h0, "ERROR_ENERGY_LO after reset");
    read_expect(REFERENCE_HI_ADDRESS, 32'h0, "REFERENCE_ENERGY_HI after reset");

    // read-only registers and unlisted addresses
    write_expect(ID_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(EXPONENT_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
    read_expect(EXPONENT_ADDRESS, 32'h0, "EXPONENT after a write");
    write_expect(12'h024, 32'h0000_0001, 4'hF, SLVERR);
    write_expect(12'h7F0, 32'h0000_0001, 4'hF, SLVERR);
    read_error(12'h024, "unlisted address");
    read_error(12'h3FC, "unlisted address");
    read_error(12'h600, "unlisted address");
    read_error(12'hA00, "unlisted address");

    // byte strobes
    write_expect(CTRL_ADDRESS, 32'h0000_000B, 4'hE, OKAY);
    read_expect(CTRL_ADDRESS, CTRL_DEFAULT, "CTRL after a write without its byte strobe");
    write_expect(FRAME_ADDRESS, 32'h0000_0111, 4'h2, OKAY);
    read_expect(FRAME_ADDRESS, 32'h0000_0140, "FRAME after a write of byte 1");
    write_expect(FRAME_ADDRESS, 32'h0000_0211, 4'h1, OKAY);
    read_expect(FRAME_ADDRESS, 32'h0000_0111, "FRAME after a write of byte 0");
    write_register(FRAME_ADDRESS, FRAME_DEFAULT);

    // unlisted bits and address bits 1:0
    write_register(FRAME_ADDRESS, 32'hFFFF_FFFF);
    read_expect(FRAME_ADDRESS, 32'h0000_037F, "FRAME after a write of all ones");
    write_register(CTRL_ADDRESS, 32'hFFFF_FFF0);
    read_expect(CTRL_ADDRESS, 32'h0, "CTRL after a write of unlisted bits");
    write_register(CTRL_ADDRESS + 12'd3, CTRL_DEFAULT);
    write_register(FRAME_ADDRESS + 12'd1, FRAME_DEFAULT);
    read_expect(ID_ADDRESS + 12'd2, ID_VALUE, "ID at an unaligned address");
    read_expect(CTRL_ADDRESS, CTRL_DEFAULT, "CTRL after an unaligned write");
    read_expect(FRAME_ADDRESS + 12'd3, FRAME_DEFAULT, "FRAME after an unaligned write");

    // disabled engine refuses samples
    write_register(STATUS_ADDRESS, 32'h0000_0007);
    if (s_axis_tready) fail("s_axis_tready high with CTRL.ENABLE clear");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after an empty clear");
  endtask

  // STREAM
  // One process streams the queued segments of sample files, one after the other without a gap.
  // Gaps leave random data and TUSER on the bus with tvalid low.
  typedef struct packed {
    int slot;
    int first;
    int last;
    bit gaps;
  } segment_t;

  segment_t segments [$];
  int segments_pending = 0;
  int frame_starts = 0;  // TUSER samples accepted

  task automatic stream(input int slot, input int first, input int last, input bit gaps);
    segments.push_back(segment_t'{slot, first, last, gaps});
    segments_pending++;
  endtask

  task automatic stream_wait();
    wait (segments_pending == 0);
  endtask

  always begin
    segment_t segment;
    int resets;
    bit in_frame;
    bit offered;
    bit accepted;

    wait (segments_pending > 0);
    segment = segments.pop_front();
    resets = core_reset_count;
    in_frame = segment.first > 0;
    stream_index = segment.first;
    while (stream_index < segment.last) begin
      offered = !(segment.gaps && $urandom_range(3, 0) == 0);
      s_axis_tvalid = offered;
      if (offered) begin
        s_axis_tdata = stim[segment.slot][stream_index][23:0];
        s_axis_tuser = stim[segment.slot][stream_index][24];
      end else begin
        s_axis_tdata = 24'($urandom);
        s_axis_tuser = 1'($urandom);
      end
      if (in_frame && !s_axis_tready && core_reset_count == resets) begin
        fail($sformatf("case %s: s_axis_tready low at sample %0d of the input phase", case_name[segment.slot], stream_index));
      end
      accepted = offered && s_axis_tready;
      @(negedge clk);
      if (accepted) begin
        if (stream_index == 0) begin
          first_accept_edge = edge_count;
          first_accept_ns = $realtime;
          idle_cycles = 0;
          frame_starts++;
        end
        in_frame = 1'b1;
        last_progress_edge = edge_count;
        stream_index++;
      end else if (in_frame) begin
        idle_cycles++;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;

    if (segment.last == sample_count[segment.slot] && core_reset_count == resets) begin
      if (s_axis_tready) fail($sformatf("case %s: s_axis_tready still high after the last sample", case_name[segment.slot]));
      tready_low_expected = 1'b1;
    end
    segments_pending--;
  end

  // Samples without TUSER while idle must be taken and dropped.
  task automatic stream_idle(input int count);
    repeat (count) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 24'($urandom);
      s_axis_tuser = 1'b0;
      if (!s_axis_tready) fail("s_axis_tready low while idle and enabled");
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
  endtask

  // FRAME SETUP
  task automatic setup_frame(input int slot, input bit hold, input bit irq_enable);
    write_register(FRAME_ADDRESS, frame_word(slot));
    write_register(CTRL_ADDRESS, ctrl_word(slot, hold, irq_enable));
  endtask

  task automatic arm_results(input int slot);
    check_slot = slot;
    check_index = 0;
    results_done = 1'b0;
  endtask

  task automatic wait_irq(input bit level, input int limit, input string what);
    int cycles = 0;

    while (irq != level) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) fail($sformatf("irq did not go to %0d within %0d cycles %s", level, limit, what));
    end
  endtask

  // FRAME END
  // One process checks the end of every frame: DONE, the interrupt if enabled, the frame's sums and
  // every window word.
  bit finish_request = 1'b0;
  int finish_slot = 0;
  bit finish_restarted = 1'b0;

  task automatic finish_frame(input int slot, input bit restarted);
    finish_slot = slot;
    finish_restarted = restarted;
    finish_request = 1'b1;
    wait (!finish_request);
  endtask

  always begin
    logic [31:0] status;
    logic [31:0] want;
    int slot;
    int polls;

    wait (finish_request);
    slot = finish_slot;
    while (!results_done) @(negedge clk);
    $display("frame %s: %0d symbols, %0d results, %0d cycles from the first sample to the last result",
             case_name[slot], cfg[slot][0], result_count[slot], last_result_edge - first_accept_edge);
    $display("FIGURE frame_symbols %0d", cfg[slot][0]);
    $display("FIGURE frame_skip_signal %0d", cfg[slot][2]);
    $display("FIGURE frame_idle_cycles %0d", idle_cycles);
    $display("FIGURE frame_cycles %0d", last_result_edge - first_accept_edge);
    if (ctrl_value[IRQ_ENABLE]) begin
      irq_allowed = 1'b1;
      wait_irq(1'b1, IRQ_LIMIT, "after the last result");
    end

    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 40) fail($sformatf("case %s: STATUS.DONE not set after the last result", case_name[slot]));
    end while (!status[DONE]);
    want = {22'd0, 1'b0, 1'b0, 5'd0, cfg[slot][10][0], finish_restarted, 1'b1};
    if (status != want) fail($sformatf("case %s: STATUS %08h after the frame, expected %08h", case_name[slot], status, want));
    if (s_axis_tready != (!ctrl_value[HOLD] && ctrl_value[ENABLE])) begin
      fail($sformatf("case %s: s_axis_tready %b after DONE with HOLD %b", case_name[slot], s_axis_tready, ctrl_value[HOLD]));
    end

    // interrupt follows IRQ_ENABLE
    if (ctrl_value[IRQ_ENABLE]) begin
      write_register(CTRL_ADDRESS, ctrl_value & ~(32'd1 << IRQ_ENABLE));
      wait_irq(1'b0, LEVEL_LIMIT, "after IRQ_ENABLE was cleared");
      irq_allowed = 1'b0;
      repeat (LEVEL_LIMIT) @(negedge clk);
      irq_allowed = 1'b1;
      write_register(CTRL_ADDRESS, ctrl_value | (32'd1 << IRQ_ENABLE));
      wait_irq(1'b1, LEVEL_LIMIT, "after IRQ_ENABLE was set again");
    end

    // frame sums
    read_expect(EXPONENT_ADDRESS, cfg[slot][5], {case_name[slot], " EXPONENT"});
    read_expect(ERROR_LO_ADDRESS, cfg[slot][6], {case_name[slot], " ERROR_ENERGY_LO"});
    read_expect(ERROR_HI_ADDRESS, cfg[slot][7], {case_name[slot], " ERROR_ENERGY_HI"});
    read_expect(REFERENCE_LO_ADDRESS, cfg[slot][8], {case_name[slot], " REFERENCE_ENERGY_LO"});
    read_expect(REFERENCE_HI_ADDRESS, cfg[slot][9], {case_name[slot], " REFERENCE_ENERGY_HI"});

    check_windows(slot);
    finish_request = 1'b0;
  end

  task automatic check_windows(input int slot);
    string what;

    for (int bin = 0; bin < 64; bin++) begin
      what = $sformatf("case %s bin %0d", case_name[slot], bin);
      read_expect(TRAINING_WINDOW + 12'(4 * bin), cfg[slot][11 + bin], {what, " training coefficient"});
      read_expect(AVERAGED_WINDOW + 12'(4 * bin), cfg[slot][75 + bin], {what, " averaged coefficient"});
      read_expect(BIN_ERROR_WINDOW + 12'(8 * bin), cfg[slot][139 + 2 * bin], {what, " error energy 31:0"});
      read_expect(BIN_ERROR_WINDOW + 12'(8 * bin + 4), cfg[slot][140 + 2 * bin], {what, " error energy 39:32"});
    end
  endtask

  // Clears DONE, RESTARTED and OVERFLOW, and waits for the interrupt to fall.
  task automatic clear_status();
    logic [31:0] status;

    write_register(STATUS_ADDRESS, 32'h0000_0007);
    if (irq_allowed) wait_irq(1'b0, LEVEL_LIMIT, "after DONE was cleared");
    irq_allowed = 1'b0;
    read_status(status);
    if (status[2:0] != 3'b000) fail($sformatf("STATUS %08h after a clear of DONE, RESTARTED and OVERFLOW", status));
  endtask

  task automatic run_frame(input int slot, input bit gaps);
    setup_frame(slot, 1'b0, 1'b1);
    arm_results(slot);
    stream(slot, 0, sample_count[slot], gaps);
    finish_frame(slot, 1'b0);
    clear_status();
  endtask

  // FRAME SUMS DURING A FRAME
  // From the frame's first result until a read of STATUS shows BUSY low, ERROR_ENERGY_LO and
  // REFERENCE_ENERGY_LO are read back to back. A frame sum reads its current value during a frame
  // (interface, Registers), which is a sum that the register has held: the sum over the frame's
  // first j results (specification, pass two). Each read must be the low word of such a partial
  // sum, with j no less than at the read before. The error energy's addend is e_I^2 + e_Q^2 of each
  // result. The reference energy's is (G D_I)^2 + (G D_Q)^2, and since e = sat16(z - G D), G D is
  // z - e while no error axis is at full scale; the sums over all results must equal the case's
  // frame sums, which confirms both addends.
  task automatic poll_frame_sums(input int slot);
    logic [39:0] error_partial [$];
    logic [39:0] reference_partial [$];
    logic [40:0] error_sum;
    logic [40:0] reference_sum;
    logic signed [16:0] axis [4];  // z_I, z_Q, e_I, e_Q
    logic signed [17:0] point_i;
    logic signed [17:0] point_q;
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] response;
    int error_at;
    int reference_at;
    int reads;

    error_sum = '0;
    reference_sum = '0;
    error_partial.push_back('0);
    reference_partial.push_back('0);
    for (int i = 0; i < result_count[slot]; i++) begin
      for (int a = 0; a < 4; a++) axis[a] = 17'(signed'(expected[slot][i][16 * a +: 16]));
      point_i = 18'(axis[0]) - 18'(axis[2]);
      point_q = 18'(axis[1]) - 18'(axis[3]);
      error_sum = error_sum + 41'(axis[2] * axis[2]) + 41'(axis[3] * axis[3]);
      reference_sum = reference_sum + 41'(point_i * point_i) + 41'(point_q * point_q);
      if (error_sum > 41'h0FF_FFFF_FFFF) error_sum = 41'h0FF_FFFF_FFFF;
      if (reference_sum > 41'h0FF_FFFF_FFFF) reference_sum = 41'h0FF_FFFF_FFFF;
      error_partial.push_back(error_sum[39:0]);
      reference_partial.push_back(reference_sum[39:0]);
    end
    if (error_sum[39:0] != {cfg[slot][7][7:0], cfg[slot][6]} || reference_sum[39:0] != {cfg[slot][9][7:0], cfg[slot][8]}) begin
      fail($sformatf("case %s: the results' addends give sums %010h and %010h, the case expects %02h%08h and %02h%08h",
                     case_name[slot], error_sum[39:0], reference_sum[39:0], cfg[slot][7][7:0], cfg[slot][6],
                     cfg[slot][9][7:0], cfg[slot][8]));
    end

    // The interrupt may rise from the last result on, as the frame end allows it.
    fork
      begin
        wait (results_done);
        if (ctrl_value[IRQ_ENABLE]) irq_allowed = 1'b1;
      end
    join_none
    wait (check_index > 0 || results_done);
    error_at = 0;
    reference_at = 0;
    reads = 0;
    do begin
      for (int twice = 0; twice < 2; twice++) begin
        axi_read(ERROR_LO_ADDRESS, value, response);
        if (response != OKAY) fail($sformatf("read of ERROR_ENERGY_LO during a frame gave response %0d", response));
        while (error_at < error_partial.size() && error_partial[error_at][31:0] != value) error_at++;
        if (error_at == error_partial.size()) begin
          fail($sformatf("case %s: ERROR_ENERGY_LO read %08h during the frame, after %0d results, is no partial sum at or after the one read before",
                         case_name[slot], value, check_index));
          return;
        end
        axi_read(REFERENCE_LO_ADDRESS, value, response);
        if (response != OKAY) fail($sformatf("read of REFERENCE_ENERGY_LO during a frame gave response %0d", response));
        while (reference_at < reference_partial.size() && reference_partial[reference_at][31:0] != value) reference_at++;
        if (reference_at == reference_partial.size()) begin
          fail($sformatf("case %s: REFERENCE_ENERGY_LO read %08h during the frame, after %0d results, is no partial sum at or after the one read before",
                         case_name[slot], value, check_index));
          return;
        end
        reads++;
      end
      read_status(status);
    end while (status[BUSY]);
    if (reads < 8) fail($sformatf("case %s: only %0d reads of each frame sum during the frame", case_name[slot], reads));
    $display("case %s: %0d reads of each frame sum during the frame, each a partial sum", case_name[slot], reads);
  endtask

  // TESTS
  task automatic test_workload();
    load_case(0, "workload");
    run_frame(0, 1'b0);
    $display("FIGURE frame_start_ns %0.1f", first_accept_ns);
    $display("FIGURE frame_end_ns %0.1f", last_result_ns);
  endtask

  // The next frame's setup is written while the current frame runs, with the interrupt off, and a
  // window read during the frame is refused.
  task automatic test_modulations();
    string names [3];
    int slot = 0;
    int starts;

    names = '{"bpsk", "qpsk", "qam16"};
    load_case(0, names[0]);
    setup_frame(0, 1'b0, 1'b0);
    for (int frame = 0; frame < 3; frame++) begin
      arm_results(slot);
      starts = frame_starts;
      stream(slot, 0, sample_count[slot], 1'b0);
      wait (frame_starts > starts);
      read_expect(STATUS_ADDRESS, 32'h0000_0100, "STATUS during a frame");
      read_error(TRAINING_WINDOW + 12'd4, "window read during a frame");
      if (frame < 2) begin
        load_case(1 - slot, names[frame + 1]);
        setup_frame(1 - slot, 1'b0, 1'b0);
      end
      finish_frame(slot, 1'b0);
      clear_status();
      slot = 1 - slot;
    end
  endtask

  // SYMBOLS of 0 is taken as 1. The frame sums are read during the four-symbol frame.
  task automatic test_short();
    load_case(0, "n1");
    load_case(1, "n4");
    if (cfg[0][0] != 1) fail("case n1 is not a one-symbol frame");
    write_register(FRAME_ADDRESS, frame_word(0) & ~32'h7F);
    write_register(CTRL_ADDRESS, ctrl_word(0, 1'b0, 1'b1));
    read_expect(FRAME_ADDRESS, frame_word(0) & ~32'h7F, "FRAME read back with SYMBOLS 0");
    arm_results(0);
    stream(0, 0, sample_count[0], 1'b0);
    finish_frame(0, 1'b0);
    clear_status();
    // the frame sums read during the frame
    setup_frame(1, 1'b0, 1'b1);
    arm_results(1);
    stream(1, 0, sample_count[1], 1'b0);
    poll_frame_sums(1);
    finish_frame(1, 1'b0);
    clear_status();
    clear_status();
    load_case(0, "n17");
    run_frame(0, 1'b0);
    clear_status();
    load_case(1, "n32");
    run_frame(1, 1'b0);
  endtask

  task automatic test_single(input string name);
    load_case(0, name);
    run_frame(0, 1'b0);
  endtask

  // SYMBOLS above 64 is taken as 64.
  task automatic test_full_scale();
    load_case(0, "full_scale");
    load_case(1, "saturate");
    if (cfg[0][0] == 64) begin
      write_register(FRAME_ADDRESS, frame_word(0) | 32'h7F);
      write_register(CTRL_ADDRESS, ctrl_word(0, 1'b0, 1'b1));
      read_expect(FRAME_ADDRESS, frame_word(0) | 32'h7F, "FRAME read back with SYMBOLS 127");
      arm_results(0);
      stream(0, 0, sample_count[0], 1'b0);
      finish_frame(0, 1'b0);
      clear_status();
    end else begin
      $display("case full_scale has %0d symbols, so SYMBOLS above 64 is not tried", cfg[0][0]);
      run_frame(0, 1'b0);
    end
    if (cfg[1][10] != 1) fail("case saturate does not expect STATUS.OVERFLOW");
    run_frame(1, 1'b0);
  endtask

  // Core reset in pass two with DONE of the last frame still set, then in the input phase during an
  // AXI write. The register file keeps its values and nothing appears that software did not cause.
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [31:0] frame_restart;
    int starts;

    load_case(0, "n1");
    load_case(1, "n4");
    setup_frame(0, 1'b0, 1'b1);
    arm_results(0);
    stream(0, 0, sample_count[0], 1'b0);
    finish_frame(0, 1'b0);

    // reset in pass two
    write_register(FRAME_ADDRESS, frame_word(1));
    arm_results(1);
    stream(1, 0, sample_count[1], 1'b0);
    wait (check_index >= 20);
    assert_core_reset();
    read_expect(STATUS_ADDRESS, 32'h0000_0200, "STATUS during core reset");
    read_expect(EXPONENT_ADDRESS, 32'h0, "EXPONENT during core reset");
    read_expect(ERROR_LO_ADDRESS, 32'h0, "ERROR_ENERGY_LO during core reset");
    read_expect(REFERENCE_LO_ADDRESS, 32'h0, "REFERENCE_ENERGY_LO during core reset");
    read_expect(CTRL_ADDRESS, ctrl_value, "CTRL during core reset");
    read_expect(FRAME_ADDRESS, frame_word(1), "FRAME during core reset");
    write_expect(STATUS_ADDRESS, 32'h0000_0007, 4'hF, SLVERR);
    read_error(TRAINING_WINDOW + 12'd4, "window read during core reset");
    read_error(BIN_ERROR_WINDOW + 12'd8, "window read during core reset");
    release_core_reset();

    // first cycle after release: a read and a clear together
    fork
      axi_read(CTRL_ADDRESS, data, read_response);
      axi_write(STATUS_ADDRESS, 32'h0000_0007, 4'hF, write_response);
    join
    if (read_response != OKAY || data != ctrl_value) fail($sformatf("CTRL read %08h (response %0d) after core reset", data, read_response));
    if (write_response != OKAY && write_response != SLVERR) fail($sformatf("STATUS write gave response %0d after core reset", write_response));
    wait_core_running();
    repeat (200) @(negedge clk);
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after core reset");
    if (!s_axis_tready) fail("s_axis_tready low while idle after core reset");

    // reset in the input phase, during an AXI write
    load_case(0, "restart_b");
    frame_restart = frame_word(0);
    starts = frame_starts;
    stream(1, 0, sample_count[1], 1'b0);
    wait (frame_starts > starts && stream_index >= 300);
    write_open = 1'b1;
    send_write_address(FRAME_ADDRESS);
    assert_core_reset();
    send_write_data(frame_restart, 4'hF);
    take_write_response(write_response);
    if (write_response != OKAY) fail($sformatf("FRAME write across core reset gave response %0d", write_response));
    read_expect(FRAME_ADDRESS, frame_restart, "FRAME during core reset");
    repeat (20) @(negedge clk);
    release_core_reset();
    read_expect(FRAME_ADDRESS, frame_restart, "FRAME in the first cycle after core reset");
    wait_core_running();
    stream_wait();
    repeat (200) @(negedge clk);
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after core reset and discarded samples");

    // whole frame afterwards
    setup_frame(0, 1'b0, 1'b1);
    arm_results(0);
    stream(0, 0, sample_count[0], 1'b0);
    finish_frame(0, 1'b0);
    clear_status();
  endtask

  // AXI reset in the input phase with a write half done. The frame finishes with its latched
  // setup, the registers return to their defaults and the disabled engine takes no new frame.
  // A second AXI reset follows a frame's DONE.
  task automatic test_axi_reset();
    int starts;

    load_case(0, "noskip");
    load_case(1, "n1");
    if (frame_word(0) == FRAME_DEFAULT && cfg[0][2] == 1) $display("case noskip has the default setup");
    setup_frame(0, 1'b0, 1'b1);
    arm_results(0);
    starts = frame_starts;
    stream(0, 0, sample_count[0], 1'b0);
    wait (frame_starts > starts && stream_index >= sample_count[0] / 2);
    write_open = 1'b1;
    send_write_address(CTRL_ADDRESS);
    assert_axi_reset();
    repeat (4) axi_step();
    release_axi_reset();

    read_expect(CTRL_ADDRESS, CTRL_DEFAULT, "CTRL in the first cycle after AXI reset");
    read_expect(FRAME_ADDRESS, FRAME_DEFAULT, "FRAME after AXI reset");
    read_expect(STATUS_ADDRESS, 32'h0000_0100, "STATUS after AXI reset in a frame");

    finish_frame(0, 1'b0);
    clear_status();

    // disabled after the reset, so the next frame waits for ENABLE
    arm_results(1);
    starts = frame_starts;
    stream(1, 0, sample_count[1], 1'b0);
    repeat (100) @(negedge clk);
    if (frame_starts != starts) fail("a frame was accepted with CTRL.ENABLE clear after AXI reset");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS with CTRL.ENABLE clear");
    setup_frame(1, 1'b0, 1'b1);
    finish_frame(1, 1'b0);

    // AXI reset with the interrupt high, which falls with IRQ_ENABLE
    axi_step();
    assert_axi_reset();
    wait_irq(1'b0, LEVEL_LIMIT, "after AXI reset");
    irq_allowed = 1'b0;
    repeat (2) axi_step();
    release_axi_reset();
    read_expect(CTRL_ADDRESS, CTRL_DEFAULT, "CTRL in the first cycle after AXI reset");
    clear_status();
  endtask

  // Window reads cut by each reset. A core reset ends them with SLVERR, an AXI reset drops them,
  // and no reply is taken for a later read.
  task automatic test_window_reset();
    logic [31:0] data;
    logic [1:0] response;
    int errors = 0;
    int first_bin = 1;
    int other_bin = 2;

    load_case(0, "n4");
    run_frame(0, 1'b0);
    while (other_bin < 26 && cfg[0][11 + other_bin] == cfg[0][11 + first_bin]) other_bin++;

    for (int delay = 0; delay < 6; delay++) begin
      send_read_address(TRAINING_WINDOW + 12'(4 * first_bin));
      fork
        begin
          repeat (delay) @(negedge clk);
          assert_core_reset();
          repeat (8) @(negedge clk);
          release_core_reset();
        end
        take_read_data(TRAINING_WINDOW + 12'(4 * first_bin), data, response);
      join
      if (response == SLVERR) errors++;
      else if (response != OKAY || data != cfg[0][11 + first_bin]) begin
        fail($sformatf("window read cut by core reset after %0d cycles: %08h response %0d", delay, data, response));
      end
      wait_core_running();
      read_expect(TRAINING_WINDOW + 12'(4 * other_bin), cfg[0][11 + other_bin], "window read after a core reset");
      read_expect(STATUS_ADDRESS, 32'h0, "STATUS after a core reset in a window read");
    end
    $display("window reads cut by core reset: %0d of 6 ended with SLVERR", errors);
    if (errors == 0) fail("no window read ended with SLVERR under core reset");

    for (int delay = 0; delay < 4; delay++) begin
      send_read_address(TRAINING_WINDOW + 12'(4 * first_bin));
      repeat (delay) axi_step();
      assert_axi_reset();
      repeat (4) axi_step();
      release_axi_reset();
      read_expect(TRAINING_WINDOW + 12'(4 * other_bin), cfg[0][11 + other_bin], "window read in the first cycle after AXI reset");
      read_expect(TRAINING_WINDOW + 12'(4 * first_bin), cfg[0][11 + first_bin], "window read after AXI reset");
    end
    read_expect(CTRL_ADDRESS, CTRL_DEFAULT, "CTRL after AXI reset");
    check_windows(0);
  endtask

  // With HOLD set the second frame waits until DONE is cleared, and the first frame's
  // per-bin energies are read in between.
  task automatic test_back_to_back();
    logic [31:0] status;
    logic [1:0] response;
    int starts;

    load_case(0, "qam16");
    load_case(1, "bpsk");
    setup_frame(0, 1'b1, 1'b1);
    arm_results(0);
    starts = frame_starts;
    stream(0, 0, sample_count[0], 1'b0);
    stream(1, 0, sample_count[1], 1'b0);
    finish_frame(0, 1'b0);
    if (frame_starts != starts + 1) fail("second frame accepted before DONE was cleared");

    // W1C needs its byte strobe and a one
    write_register(FRAME_ADDRESS, frame_word(1));
    write_register(CTRL_ADDRESS, ctrl_word(1, 1'b1, 1'b1));
    write_expect(STATUS_ADDRESS, 32'h0000_0007, 4'hE, OKAY);
    write_expect(STATUS_ADDRESS, 32'h0000_0000, 4'hF, OKAY);
    repeat (LEVEL_LIMIT) @(negedge clk);
    read_status(status);
    if (!status[DONE] || !irq) fail("STATUS.DONE cleared by a write without a one in its strobed byte");
    if (frame_starts != starts + 1) fail("second frame accepted before DONE was cleared");

    // a read of STATUS beside its clear sees the value before
    arm_results(1);
    tready_low_expected = 1'b0;
    write_count = 0;
    fork
      axi_read(STATUS_ADDRESS, status, response);
      write_expect(STATUS_ADDRESS, 32'h0000_0001, 4'hF, OKAY);
    join
    if (read_address_edge <= write_done_edge && !status[DONE]) fail("STATUS read beside its clear did not see DONE");
    wait_irq(1'b0, LEVEL_LIMIT, "after DONE was cleared");
    irq_allowed = 1'b0;
    repeat (LEVEL_LIMIT) @(negedge clk);
    if (frame_starts != starts + 2) fail("second frame not accepted after DONE was cleared");

    finish_frame(1, 1'b0);
    repeat (100) @(negedge clk);
    if (s_axis_tready) fail("s_axis_tready high after DONE with HOLD set");
    tready_low_expected = 1'b0;
    clear_status();
    repeat (LEVEL_LIMIT) @(negedge clk);
    if (!s_axis_tready) fail("s_axis_tready low after DONE was cleared");
  endtask

  // Gaps, idle samples, and TUSER in the input phase twice, in the training divide and later.
  task automatic test_gaps_restart();
    int cut;
    int starts;

    load_case(0, "qpsk");
    load_case(1, "n4");
    setup_frame(0, 1'b0, 1'b1);
    stream_idle(60);
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after idle samples");
    arm_results(0);
    stream(0, 0, sample_count[0], 1'b1);
    finish_frame(0, 1'b0);
    clear_status();
    stream_idle(30);

    load_case(0, "restart_b");
    cut = sample_count[0] / 2;
    if (sample_count[1] <= 300) fail("case n4 is too short to restart in its training divide");
    write_register(FRAME_ADDRESS, frame_word(1));
    arm_results(0);
    starts = frame_starts;
    stream(1, 0, 300, 1'b1);
    wait (frame_starts > starts);
    setup_frame(0, 1'b0, 1'b1);
    stream(0, 0, cut, 1'b1);
    stream(0, 0, sample_count[0], 1'b1);
    finish_frame(0, 1'b1);
    clear_status();
    stream_idle(30);
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after idle samples");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(32'd20240611));  // fixed gaps
    case (test_name)
      "full_scale": watchdog_cycles = 50000;
      "modulations": watchdog_cycles = 36000;
      "fade": watchdog_cycles = 42000;
      "short": watchdog_cycles = 42000;
      default: watchdog_cycles = 30000;
    endcase
    start_up();

    case (test_name)
      "workload": test_workload();
      "modulations": test_modulations();
      "short": test_short();
      "phase_wrap": test_single("phase_wrap");
      "fade": begin
        test_single("fade");
        test_single("gain_step");
        test_single("pilot_upset");
        test_single("low_level");
      end
      "full_scale": test_full_scale();
      "noskip": test_single("noskip");
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "window_reset": test_window_reset();
      "back_to_back": test_back_to_back();
      "gaps_restart": test_gaps_restart();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (20) @(negedge clk);
    if (check_slot >= 0) fail($sformatf("case %s: %0d results missing", case_name[check_slot], result_count[check_slot] - check_index));
    if (read_edges.size() > 0) fail("res_read without res_valid at the end");
    if (results_total == 0) fail("no result checked");
    $display("%0d results checked in %0d clk cycles", results_total, edge_count);
    $display("FIGURE results_checked %0d", results_total);
    $display("FIGURE result_latency %0d", result_latency);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

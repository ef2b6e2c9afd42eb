`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_cells.vh"

  // One load per bit of a position code, so that every two cells of a chain hold
  // different values in at least one load. A last load of alternating bits unloads
  // the one before it and is the start of the clock check. After the clock check
  // both ports shift again, and the chains are unloaded with the bits that the
  // last load and the single-port pulses left in them.
  localparam integer LOADS = $clog2(LONGEST + 1);
  localparam integer SHIFTS = (LOADS + 1) * LONGEST;
  localparam integer PULSES = 4;      // pulses of each clock port alone
  localparam integer CLK = 0;
  localparam integer AXI_ACLK = 1;
  localparam real    HALF = 20.0;     // 25 MHz scan clock

  reg               scan_clk = 1'b0;
  reg  [1:0]        pulsed = 2'b11;   // clock ports that follow scan_clk, indexed by CLK and AXI_ACLK
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  wire              core_clock = scan_clk & pulsed[CLK];
  wire              axi_clock = scan_clk & pulsed[AXI_ACLK];

  geneva_evm dut (
    .clk            (core_clock),
    .rst_n          (1'b1),
    .axi_aclk       (axi_clock),
    .axi_aresetn    (1'b1),
    .s_axis_tdata   (24'd0),
    .s_axis_tuser   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .res_valid      (),
    .res_data       (),
    .res_bin        (),
    .res_symbol     (),
    .res_read       (),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CELL CHECK
  reg     sent [0:CHAINS-1][0:SHIFTS-1];
  integer shifts = 0;
  integer load = 0;
  integer cell_checks [0:CHAINS-1];
  integer cell_errors [0:CHAINS-1];
  integer unload_checks [0:CHAINS-1];
  integer unload_errors [0:CHAINS-1];
  string  first_cell_error [0:CHAINS-1];
  string  first_unload_error [0:CHAINS-1];
  integer cell_clock [0:CHAINS-1][1:LONGEST];   // CLK or AXI_ACLK from the description
  reg     held [0:CHAINS-1][1:LONGEST];         // bit due in each cell, as applied at scan_in
  integer alone = -1;                           // port pulsed alone, -1 while both shift
  integer pulse = 0;
  integer clock_checks [0:CHAINS-1];
  integer clock_errors [0:CHAINS-1];
  string  first_clock_error [0:CHAINS-1];
  integer last_checks [0:CHAINS-1];
  integer last_errors [0:CHAINS-1];
  string  first_last_error [0:CHAINS-1];

  task check_cell(input integer chain, input integer position, input polarity, input string name, input value);
    reg expected;
    begin
      if (alone < 0) begin
        expected = sent[chain][shifts - position] ^ polarity;
        cell_checks[chain] = cell_checks[chain] + 1;
        if (value !== expected) begin
          if (cell_errors[chain] == 0)
            first_cell_error[chain] = $sformatf("%0s at position %0d holds %b after load %0d, the description gives %b",
                                                name, position, value, load, expected);
          cell_errors[chain] = cell_errors[chain] + 1;
        end
      end else begin
        expected = held[chain][position] ^ polarity;
        clock_checks[chain] = clock_checks[chain] + 1;
        if (value !== expected) begin
          if (clock_errors[chain] == 0)
            first_clock_error[chain] = $sformatf("%0s at position %0d (%0s in the description) holds %b after pulse %0d of %0s alone, %b is due",
                                                 name, position, port_name(cell_clock[chain][position]), value,
                                                 pulse, port_name(alone), expected);
          clock_errors[chain] = clock_errors[chain] + 1;
        end
      end
    end
  endtask

  // CLOCK CHECK
  // After the last load one clock port at a time is pulsed, and the bit due in
  // each cell is worked out from the chain order and clock field of the
  // description alone. A cell on the pulsed port takes its predecessor's bit (or
  // the one at scan_in) and every other cell keeps its own. The last load
  // alternates, so every two neighbours differ and a wrong clock field shows on
  // the first pulse. Each bit at scan_in is the inverse of the first cell's, which
  // keeps the cells on the pulsed port alternating.
  function string port_name(input integer port);
    port_name = port == CLK ? "clk" : port == AXI_ACLK ? "axi_aclk" : "no clock";
  endfunction

  task describe_clock(input integer chain, input integer first, input integer last, input string name);
    integer position;
    begin
      for (position = first; position <= last; position = position + 1)
        cell_clock[chain][position] = name == "clk" ? CLK : name == "axi_aclk" ? AXI_ACLK : -1;
    end
  endtask

  task pulse_alone(input integer port);
    integer chain;
    integer position;
    reg     bit_in [0:CHAINS-1];
    reg     expected;
    begin
      alone = port;
      for (pulse = 1; pulse <= PULSES; pulse = pulse + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          bit_in[chain] = ~held[chain][1];
          scan_in[chain] = bit_in[chain];
        end
        pulsed = 2'b00;
        pulsed[port] = 1'b1;
        @(posedge scan_clk);
        @(negedge scan_clk);

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          for (position = chain_length(chain); position >= 1; position = position - 1)
            if (cell_clock[chain][position] == port)
              held[chain][position] = position == 1 ? bit_in[chain] : held[chain][position - 1];
          expected = held[chain][chain_length(chain)] ^ chain_polarity(chain);
          clock_checks[chain] = clock_checks[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (clock_errors[chain] == 0)
              first_clock_error[chain] = $sformatf("scan_out is %b after pulse %0d of %0s alone, %b is due",
                                                   scan_out[chain], pulse, port_name(port), expected);
            clock_errors[chain] = clock_errors[chain] + 1;
          end
        end
        check_cells;
      end
    end
  endtask

  // SHIFT
  // A new bit goes in at each falling edge, and the outputs are sampled just before
  // it. Each load is followed at once by the next, which unloads it. The bit for
  // position p is a bit of the Gray code of p, which halves the switching of a
  // binary count, and the chain index is mixed in so that chains differ too.
  integer chain;
  integer position;
  integer code;
  integer failed;
  integer first;
  integer shortest;
  reg     expected;

  always #(HALF) scan_clk = ~scan_clk;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      cell_checks[chain] = 0;
      cell_errors[chain] = 0;
      unload_checks[chain] = 0;
      unload_errors[chain] = 0;
      clock_checks[chain] = 0;
      clock_errors[chain] = 0;
      last_checks[chain] = 0;
      last_errors[chain] = 0;
      for (position = 1; position <= LONGEST; position = position + 1)
        cell_clock[chain][position] = -1;
    end
    describe_clocks;

    while (shifts < SHIFTS) begin
      load = shifts / LONGEST;
      position = LONGEST - shifts % LONGEST;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        code = (position ^ (position >> 1)) ^ chain;
        sent[chain][shifts] = load < LOADS ? code[load] : position[0];
        scan_in[chain] = sent[chain][shifts];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      shifts = shifts + 1;

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (shifts >= chain_length(chain)) begin
          expected = sent[chain][shifts - chain_length(chain)] ^ chain_polarity(chain);
          unload_checks[chain] = unload_checks[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (unload_errors[chain] == 0)
              first_unload_error[chain] = $sformatf("%b after %0d shifts where %b is due", scan_out[chain], shifts, expected);
            unload_errors[chain] = unload_errors[chain] + 1;
          end
        end
      end

      if (shifts % LONGEST == 0)
        check_cells;
    end

    // ONE CLOCK PORT AT A TIME
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (position = 1; position <= chain_length(chain); position = position + 1)
        held[chain][position] = sent[chain][shifts - position];
    pulse_alone(AXI_ACLK);
    pulse_alone(CLK);

    // LAST UNLOAD
    // Both ports shift once more, zeros go in, and scan_out gives each chain's
    // cells from the last to the first as the clock check left them.
    alone = -1;
    pulsed = 2'b11;
    for (position = 0; position < LONGEST; position = position + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (position < chain_length(chain)) begin
          expected = held[chain][chain_length(chain) - position] ^ chain_polarity(chain);
          last_checks[chain] = last_checks[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (last_errors[chain] == 0)
              first_last_error[chain] = $sformatf("%b after %0d shifts of the last unload where %b is due",
                                                  scan_out[chain], position, expected);
            last_errors[chain] = last_errors[chain] + 1;
          end
        end
        scan_in[chain] = 1'b0;
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
    end

    // SUMMARY
    failed = 0;
    first = 0;
    shortest = LONGEST;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length(chain) < shortest)
        shortest = chain_length(chain);
      $display("Chain %0d: %0d cells, %0d of %0d cell values wrong, %0d of %0d unload bits wrong, %0d of %0d values wrong with one clock port pulsed, %0d of %0d last unload bits wrong",
               chain, chain_length(chain), cell_errors[chain], cell_checks[chain], unload_errors[chain], unload_checks[chain],
               clock_errors[chain], clock_checks[chain], last_errors[chain], last_checks[chain]);
      if (cell_errors[chain] != 0 || unload_errors[chain] != 0 || clock_errors[chain] != 0 || last_errors[chain] != 0
          || cell_checks[chain] != (LOADS + 1) * chain_length(chain)
          || clock_checks[chain] != 2 * PULSES * (chain_length(chain) + 1)
          || last_checks[chain] != chain_length(chain)) begin
        if (failed == 0)
          first = chain;
        failed = failed + 1;
      end
    end
    if (failed == 0)
      $display("SCAN-SHIFT PASS: %0d chains of %0d to %0d cells, %0d loads and a last one of alternating bits in %0d shifts, every cell and scan_out as described, then %0d pulses of axi_aclk alone and %0d of clk alone, every cell on its described clock, and the last load unloaded in %0d shifts as the pulses left it",
               CHAINS, shortest, LONGEST, LOADS, SHIFTS, PULSES, PULSES, LONGEST);
    else if (unload_errors[first] != 0)
      $display("SCAN-SHIFT FAIL: %0d of %0d chains wrong, chain %0d loses the pattern at scan_out (%0d of %0d bits wrong, first %0s) and holds %0d of %0d cell values wrong",
               failed, CHAINS, first, unload_errors[first], unload_checks[first], first_unload_error[first],
               cell_errors[first], cell_checks[first]);
    else if (cell_errors[first] != 0)
      $display("SCAN-SHIFT FAIL: %0d of %0d chains wrong, chain %0d shifts the pattern to scan_out but %0d of %0d cell values differ from the description, first %0s",
               failed, CHAINS, first, cell_errors[first], cell_checks[first], first_cell_error[first]);
    else if (clock_errors[first] != 0)
      $display("SCAN-SHIFT FAIL: %0d of %0d chains wrong, chain %0d shifts every load as described but %0d of %0d values differ from the description's clocks with one clock port pulsed, first %0s",
               failed, CHAINS, first, clock_errors[first], clock_checks[first], first_clock_error[first]);
    else if (last_errors[first] != 0)
      $display("SCAN-SHIFT FAIL: %0d of %0d chains wrong, chain %0d passes the loads and the clock check but %0d of %0d bits of its last unload are wrong, first %0s",
               failed, CHAINS, first, last_errors[first], last_checks[first], first_last_error[first]);
    else
      $display("SCAN-SHIFT FAIL: chain %0d had %0d cell checks in %0d loads, %0d checks in %0d pulses and %0d in the last unload of %0d cells",
               first, cell_checks[first], LOADS + 1, clock_checks[first], 2 * PULSES, last_checks[first], chain_length(first));
    $finish;
  end

endmodule

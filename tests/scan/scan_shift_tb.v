// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.vh"

  // Each chain is flushed, then carries one pulse, then a random pattern. A window is long enough for a chain 64 flops
  // longer than the longest in the chain file, so a longer chain shows up as unknown or shifted data, never as a pass.
  localparam integer WINDOW = MAX_LENGTH + 64;
  localparam integer PATTERN = MAX_LENGTH + 64;
  localparam integer PULSE_CYCLE = WINDOW;
  localparam integer RANDOM_START = 2 * WINDOW + 1;
  localparam integer CYCLES = RANDOM_START + PATTERN + WINDOW;
  localparam integer PROBE_CYCLE = RANDOM_START + PATTERN - 1;
  localparam integer REPORTS = 3;

  reg               clk;
  reg               axi_clk;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  loupe_awb dut (
    .clk(clk),
    .rst_n(1'b1),
    .axi_clk(axi_clk),
    .axi_rst_n(1'b1),
    .pix_in_valid(1'b0),
    .pix_in_ready(),
    .pix_in_sof(1'b0),
    .pix_in_eol(1'b0),
    .pix_in_r(12'd0),
    .pix_in_g(12'd0),
    .pix_in_b(12'd0),
    .pix_out_valid(),
    .pix_out_ready(1'b0),
    .pix_out_sof(),
    .pix_out_eol(),
    .pix_out_r(),
    .pix_out_g(),
    .pix_out_b(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at 100 MHz with aligned edges
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  reg [CHAINS-1:0] stimulus [0:CYCLES-1];
  reg [CHAINS-1:0] observed [0:CYCLES-1];
  integer          probe_errors [0:CHAINS-1];

  // Compare one flop with the bit it must hold
  // After the edge that ends cycle c, flop p of a chain holds the bit driven in cycle c - p + 1, inverted p times.
  task probe_flop(input integer cycle, input integer chain, input integer position, input value,
                  input [8*256-1:0] name);
    reg expected;
    begin
      expected = stimulus[cycle - position + 1][chain] ^ position[0];
      if (value !== expected) begin
        if (probe_errors[chain] < REPORTS)
          $display("SCAN FAIL chain %0d: flop %0d (%0s) holds %b after cycle %0d, expected %b", chain, position,
                   name, value, cycle, expected);
        probe_errors[chain] = probe_errors[chain] + 1;
      end
    end
  endtask

  integer cycle;
  integer chain;
  integer length;
  integer measured;
  integer mismatches;
  integer failed;
  integer shortest;
  integer longest;
  integer seed;
  reg     steady;
  reg     expected;
  reg [31:0] state [0:CHAINS-1];

  initial begin
    // Build a distinct pattern for every chain
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = (32'h9e37_79b9 * (chain + 1)) ^ seed;
      if (state[chain] == 0)
        state[chain] = 32'h1;
      probe_errors[chain] = 0;
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      stimulus[cycle] = {CHAINS{cycle == PULSE_CYCLE}};
      if (cycle >= RANDOM_START && cycle < RANDOM_START + PATTERN)
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          state[chain] = state[chain] ^ (state[chain] << 13);
          state[chain] = state[chain] ^ (state[chain] >> 17);
          state[chain] = state[chain] ^ (state[chain] << 5);
          stimulus[cycle][chain] = state[chain][0];
        end
    end

    // Shift, driving between edges and sampling just after each rising edge
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, MAX_LENGTH, CYCLES);
    $display("scan: flush %0d cycles, pulse at %0d, pattern from %0d, seed %0d", WINDOW, PULSE_CYCLE, RANDOM_START,
             seed);
    scan_in = {CHAINS{1'b0}};
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = stimulus[cycle];
      @(posedge clk);
      #1;
      observed[cycle] = scan_out;
      if (cycle == PROBE_CYCLE) begin
        $display("scan: checking every listed flop after cycle %0d", cycle);
        check_flops(cycle);
      end
      if (cycle % 500 == 499)
        $display("scan: %0d of %0d cycles shifted", cycle + 1, CYCLES);
    end

    // Check every chain at its scan output
    failed = 0;
    shortest = 0;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_length(chain);

      // Measure the length from the delay of the pulse
      steady = observed[PULSE_CYCLE - 1][chain];
      measured = 0;
      for (cycle = PULSE_CYCLE; cycle < PULSE_CYCLE + WINDOW && measured == 0; cycle = cycle + 1)
        if (observed[cycle][chain] !== steady)
          measured = cycle - PULSE_CYCLE + 1;

      // Compare every bit after the flush with the bit driven the chain's length earlier
      mismatches = 0;
      for (cycle = WINDOW; cycle < CYCLES; cycle = cycle + 1) begin
        expected = stimulus[cycle - length + 1][chain] ^ length[0];
        if (observed[cycle][chain] !== expected) begin
          if (mismatches < REPORTS)
            $display("SCAN FAIL chain %0d: scan_out[%0d] is %b after cycle %0d, expected %b", chain, chain,
                     observed[cycle][chain], cycle, expected);
          mismatches = mismatches + 1;
        end
      end

      if (steady !== 1'b0 && steady !== 1'b1) begin
        $display("SCAN FAIL chain %0d: scan_out[%0d] is %b after %0d cycles of flush", chain, chain, steady, WINDOW);
        failed = failed + 1;
      end else if (measured == 0) begin
        $display("SCAN FAIL chain %0d: the pulse did not reach scan_out[%0d] within %0d cycles", chain, chain, WINDOW);
        failed = failed + 1;
      end else if (measured != length) begin
        $display("SCAN FAIL chain %0d: length %0d in simulation, %0d in the chain file", chain, measured, length);
        failed = failed + 1;
      end else if (mismatches > 0 || probe_errors[chain] > 0) begin
        $display("SCAN FAIL chain %0d: %0d wrong bits at scan_out[%0d], %0d flops holding the wrong bit", chain,
                 mismatches, chain, probe_errors[chain]);
        failed = failed + 1;
      end else begin
        $display("scan: chain %0d passes, %0d flops, %0d bits checked at scan_out[%0d]", chain, measured,
                 CYCLES - WINDOW, chain);
      end
      if (chain == 0 || length < shortest)
        shortest = length;
      if (chain == 0 || length > longest)
        longest = length;
    end

    if (failed == 0)
      $display("SCAN PASS: %0d chains, lengths %0d..%0d", CHAINS, shortest, longest);
    else
      $display("SCAN FAIL: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule

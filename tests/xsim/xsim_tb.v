// Four-state reset testbench
`timescale 1ps/1ps

module xsim_tb;

  localparam [31:0] ID_VALUE = 32'h4157_0100 + `LOUPE_K;
  localparam integer HALF_PERIOD = 588;
  localparam integer RESET_CYCLES = 8;
  localparam integer RUN_CYCLES = 50;
  localparam integer CHECK_FROM_EDGE = 3;
  localparam integer OUTPUTS = 35;

  reg         clk;
  reg         axi_clk;
  reg         rst_n;
  reg         axi_rst_n;
  reg         pix_out_ready;
  reg         s_axi_arvalid;
  reg  [11:0] s_axi_araddr;
  reg         s_axi_rready;
  wire        pix_in_ready;
  wire        pix_out_valid;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire  [1:0] s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire  [1:0] s_axi_rresp;
  wire [23:0] scan_out;

  loupe_awb dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .pix_in_valid(1'b0),
    .pix_in_ready(pix_in_ready),
    .pix_in_sof(1'b0),
    .pix_in_eol(1'b0),
    .pix_in_r(12'd0),
    .pix_in_g(12'd0),
    .pix_in_b(12'd0),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_sof(),
    .pix_out_eol(),
    .pix_out_r(),
    .pix_out_g(),
    .pix_out_b(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // Run clk at 850 MHz and axi_clk at half of it, rising edges aligned
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      axi_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      #HALF_PERIOD;
      clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // Collect the control outputs
  wire [OUTPUTS-1:0] controls = {scan_out, s_axi_rresp, s_axi_rvalid, s_axi_arready, s_axi_bresp, s_axi_bvalid,
                                 s_axi_wready, s_axi_awready, pix_out_valid, pix_in_ready};

  function [8*16-1:0] control_name(input integer index);
    reg [8*16-1:0] text;
    begin
      case (index)
        0: control_name = "pix_in_ready";
        1: control_name = "pix_out_valid";
        2: control_name = "s_axi_awready";
        3: control_name = "s_axi_wready";
        4: control_name = "s_axi_bvalid";
        5: control_name = "s_axi_bresp[0]";
        6: control_name = "s_axi_bresp[1]";
        7: control_name = "s_axi_arready";
        8: control_name = "s_axi_rvalid";
        9: control_name = "s_axi_rresp[0]";
        10: control_name = "s_axi_rresp[1]";
        default: begin
          $sformat(text, "scan_out[%0d]", index - 11);
          control_name = text;
        end
      endcase
    end
  endfunction

  // Record the first unknown value of every control output
  // Sampling starts at the given rising edge of axi_clk during reset, by which both synchronizers have passed the
  // reset on and every output has had one edge to settle.
  integer             axi_edges;
  integer             failures;
  integer             output_index;
  reg                 checking;
  reg   [OUTPUTS-1:0] reported;

  initial begin
    axi_edges = 0;
    failures = 0;
    checking = 1'b0;
    reported = {OUTPUTS{1'b0}};
  end

  always @(posedge axi_clk) begin
    axi_edges = axi_edges + 1;
    if (axi_edges == CHECK_FROM_EDGE) begin
      checking = 1'b1;
      $display("xsim: checking the control outputs from %0.3f ns, axi_clk edge %0d of reset", $realtime / 1000.0,
               axi_edges);
    end
  end

  always @(clk) begin
    #100;
    if (checking)
      for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1)
        if (controls[output_index] !== 1'b0 && controls[output_index] !== 1'b1 && !reported[output_index]) begin
          reported[output_index] = 1'b1;
          $display("XSIM FAIL %0s %0.3f ns (%b)", control_name(output_index), $realtime / 1000.0,
                   controls[output_index]);
          failures = failures + 1;
        end
  end

  // Report a wrong value at a stated point
  task expect_value(input [8*16-1:0] name, input value, input expected);
    begin
      if (value !== expected) begin
        $display("XSIM FAIL %0s %0.3f ns (%b, expected %b)", name, $realtime / 1000.0, value, expected);
        failures = failures + 1;
      end
    end
  endtask

  integer    wait_cycles;
  integer    listed;
  reg [31:0] read_data;
  reg  [1:0] read_response;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    pix_out_ready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_rready = 1'b0;
    $display("xsim: power on with both resets asserted, scan_en low, inputs idle");

    // Hold both resets
    repeat (RESET_CYCLES)
      @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("xsim: both resets released at %0.3f ns, after %0d axi_clk cycles", $realtime / 1000.0, RESET_CYCLES);

    // Run idle
    repeat (RUN_CYCLES)
      @(posedge clk);
    #100;
    $display("xsim: %0d clk cycles idle", RUN_CYCLES);
    expect_value("pix_in_ready", pix_in_ready, 1'b1);
    expect_value("pix_out_valid", pix_out_valid, 1'b0);
    expect_value("s_axi_awready", s_axi_awready, 1'b1);
    expect_value("s_axi_wready", s_axi_wready, 1'b1);
    expect_value("s_axi_arready", s_axi_arready, 1'b1);
    expect_value("s_axi_bvalid", s_axi_bvalid, 1'b0);
    expect_value("s_axi_rvalid", s_axi_rvalid, 1'b0);

    // Read the ID register
    $display("xsim: reading ID at address 0x000");
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h000;
    s_axi_rready = 1'b1;
    wait_cycles = 0;
    @(posedge axi_clk);
    while (s_axi_arready !== 1'b1 && wait_cycles < 32) begin
      wait_cycles = wait_cycles + 1;
      @(posedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    wait_cycles = 0;
    @(posedge axi_clk);
    while (s_axi_rvalid !== 1'b1 && wait_cycles < 32) begin
      wait_cycles = wait_cycles + 1;
      @(posedge axi_clk);
    end
    read_data = s_axi_rdata;
    read_response = s_axi_rresp;
    if (s_axi_rvalid !== 1'b1) begin
      $display("XSIM FAIL s_axi_rvalid %0.3f ns (no read response within 32 axi_clk cycles)", $realtime / 1000.0);
      failures = failures + 1;
    end else begin
      $display("xsim: ID read returned 0x%h with response %b at %0.3f ns", read_data, read_response,
               $realtime / 1000.0);
      if (read_data !== ID_VALUE) begin
        $display("XSIM FAIL s_axi_rdata %0.3f ns (0x%h, expected 0x%h)", $realtime / 1000.0, read_data, ID_VALUE);
        failures = failures + 1;
      end
      if (read_response !== 2'b00) begin
        $display("XSIM FAIL s_axi_rresp %0.3f ns (%b, expected OKAY)", $realtime / 1000.0, read_response);
        failures = failures + 1;
      end
    end
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    repeat (8)
      @(posedge axi_clk);
    #100;

    // List the outputs that never settled
    for (listed = 0; listed < OUTPUTS; listed = listed + 1)
      if (controls[listed] !== 1'b0 && controls[listed] !== 1'b1)
        $display("xsim: %0s is still unknown at the end, %0.3f ns", control_name(listed), $realtime / 1000.0);

    if (failures == 0)
      $display("XSIM PASS");
    else
      $display("xsim: %0d failures", failures);
    $finish;
  end

endmodule

// AXI4-Lite slave
module loupe_axi (
  input         axi_clk,
  input         axi_srst_n,
  input         clk_srst_n,
  input         scan_en,
  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [11:0] s_axi_awaddr,
  input         s_axi_wvalid,
  output        s_axi_wready,
  input  [31:0] s_axi_wdata,
  input   [3:0] s_axi_wstrb,
  output        s_axi_bvalid,
  input         s_axi_bready,
  output  [1:0] s_axi_bresp,
  input         s_axi_arvalid,
  output        s_axi_arready,
  input  [11:0] s_axi_araddr,
  output        s_axi_rvalid,
  input         s_axi_rready,
  output [31:0] s_axi_rdata,
  output  [1:0] s_axi_rresp,
  output        req_toggle,
  output        req_write,
  output  [9:0] req_addr,
  output [31:0] req_wdata,
  output        req_strb_ok,
  input         ack_toggle,
  input  [31:0] ack_rdata,
  input         ack_err
);

  reg        aw_free_q;
  reg  [9:0] aw_addr_q;
  reg        w_free_q;
  reg [31:0] w_data_q;
  reg        w_strb_ok_q;
  reg        ar_free_q;
  reg  [9:0] ar_addr_q;
  reg        busy_q;
  reg        req_toggle_q;
  reg        req_write_q;
  reg        ack_seen_q;
  reg        bvalid_q;
  reg        berr_q;
  reg        rvalid_q;
  reg        rerr_q;
  reg [31:0] rdata_q;

  // Detect channel handshakes
  wire aw_take = s_axi_awvalid & s_axi_awready;
  wire w_take = s_axi_wvalid & s_axi_wready;
  wire ar_take = s_axi_arvalid & s_axi_arready;
  wire b_done = s_axi_bvalid & s_axi_bready;
  wire r_done = s_axi_rvalid & s_axi_rready;

  // Capture the request channels
  wire aw_clk;
  wire w_clk;
  wire ar_clk;

  loupe_icg u_aw_icg (
    .clk(axi_clk),
    .en(aw_take),
    .test_en(scan_en),
    .gclk(aw_clk)
  );

  loupe_icg u_w_icg (
    .clk(axi_clk),
    .en(w_take),
    .test_en(scan_en),
    .gclk(w_clk)
  );

  loupe_icg u_ar_icg (
    .clk(axi_clk),
    .en(ar_take),
    .test_en(scan_en),
    .gclk(ar_clk)
  );

  always @(posedge aw_clk)
    aw_addr_q <= s_axi_awaddr[11:2];

  always @(posedge w_clk) begin
    w_data_q <= s_axi_wdata;
    w_strb_ok_q <= &s_axi_wstrb;
  end

  always @(posedge ar_clk)
    ar_addr_q <= s_axi_araddr[11:2];

  // Start one access, writes ahead of reads
  wire idle = ~busy_q & ~bvalid_q & ~rvalid_q;
  wire write_held = ~aw_free_q & ~w_free_q;
  wire read_held = ~ar_free_q;
  wire start_write = idle & write_held;
  wire start_read = idle & read_held & ~write_held;
  wire start = start_write | start_read;

  // Hand over only while the clk domain is out of reset. Otherwise answer
  // at once with SLVERR and leave the toggle alone.
  wire hand_over = start & clk_srst_n;
  wire refuse = start & ~clk_srst_n;
  wire acked = busy_q & clk_srst_n & (ack_toggle ^ ack_seen_q);
  wire dropped = busy_q & ~clk_srst_n;
  wire finish = acked | dropped;
  wire finish_write = (finish & req_write_q) | (refuse & start_write);
  wire finish_read = (finish & ~req_write_q) | (refuse & start_read);
  wire finish_err = refuse | dropped | ack_err;

  always @(posedge axi_clk) begin
    if (!axi_srst_n) begin
      aw_free_q <= 1'b1;
      w_free_q <= 1'b1;
      ar_free_q <= 1'b1;
      busy_q <= 1'b0;
      req_write_q <= 1'b0;
      bvalid_q <= 1'b0;
      berr_q <= 1'b0;
      rvalid_q <= 1'b0;
      rerr_q <= 1'b0;
    end else begin
      if (aw_take)
        aw_free_q <= 1'b0;
      else if (b_done)
        aw_free_q <= 1'b1;
      if (w_take)
        w_free_q <= 1'b0;
      else if (b_done)
        w_free_q <= 1'b1;
      if (ar_take)
        ar_free_q <= 1'b0;
      else if (r_done)
        ar_free_q <= 1'b1;
      if (hand_over)
        busy_q <= 1'b1;
      else if (finish)
        busy_q <= 1'b0;
      if (hand_over)
        req_write_q <= start_write;
      if (finish_write) begin
        bvalid_q <= 1'b1;
        berr_q <= finish_err;
      end else if (b_done) begin
        bvalid_q <= 1'b0;
      end
      if (finish_read) begin
        rvalid_q <= 1'b1;
        rerr_q <= finish_err;
      end else if (r_done) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // The toggles clear in either reset, so that neither reset alone can leave
  // a difference behind that looks like a new access.
  always @(posedge axi_clk) begin
    if (!axi_srst_n || !clk_srst_n) begin
      req_toggle_q <= 1'b0;
      ack_seen_q <= 1'b0;
    end else begin
      if (hand_over)
        req_toggle_q <= ~req_toggle_q;
      if (acked)
        ack_seen_q <= ack_toggle;
    end
  end

  // Hold the read data
  wire rdata_clk;

  loupe_icg u_rdata_icg (
    .clk(axi_clk),
    .en(finish_read),
    .test_en(scan_en),
    .gclk(rdata_clk)
  );

  always @(posedge rdata_clk)
    rdata_q <= finish_err ? 32'd0 : ack_rdata;

  // Drive the request to the register bank
  assign req_toggle = req_toggle_q;
  assign req_write = req_write_q;
  assign req_addr = req_write_q ? aw_addr_q : ar_addr_q;
  assign req_wdata = w_data_q;
  assign req_strb_ok = w_strb_ok_q;

  // Gate the handshake outputs with the reset
  assign s_axi_awready = aw_free_q & axi_srst_n;
  assign s_axi_wready = w_free_q & axi_srst_n;
  assign s_axi_arready = ar_free_q & axi_srst_n;
  assign s_axi_bvalid = bvalid_q & axi_srst_n;
  assign s_axi_bresp = {berr_q & axi_srst_n, 1'b0};
  assign s_axi_rvalid = rvalid_q & axi_srst_n;
  assign s_axi_rresp = {rerr_q & axi_srst_n, 1'b0};
  assign s_axi_rdata = rdata_q & {32{axi_srst_n}};

endmodule

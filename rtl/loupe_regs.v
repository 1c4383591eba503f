// Register bank
module loupe_regs #(
  parameter K = 3
) (
  input               clk,
  input               srst_n,
  input               axi_srst_n,
  input               scan_en,
  input               req_toggle,
  input               req_write,
  input         [9:0] req_addr,
  input        [31:0] req_wdata,
  input               req_strb_ok,
  output              ack_toggle,
  output       [31:0] ack_rdata,
  output              ack_err,
  output       [14:0] cfg_geometry,
  output        [3:0] cfg_dist_shift,
  output        [3:0] cfg_edge_shift,
  output   [K*10-1:0] cfg_cu,
  output   [K*10-1:0] cfg_cv,
  output [K*9*12-1:0] cfg_m,
  output              commit_pending,
  input               commit_done,
  output              grid_we,
  output        [7:0] grid_addr,
  output       [27:0] grid_wdata,
  output              edge_we,
  output              exp_we,
  output        [5:0] tab_idx,
  output       [15:0] tab_wdata,
  output        [5:0] tab_ridx,
  input         [7:0] edge_rdata,
  input        [15:0] exp_rdata,
  input               active_bank,
  input               grid_valid,
  input               err_narrow_set,
  input               err_wide_set
);

  localparam [31:0] ID_VALUE = 32'h4157_0100 + K;
  localparam [14:0] GEOMETRY_RESET = 15'h44FF;
  localparam [11:0] UNITY = 12'h100;

  reg        req_seen_q;
  reg        ack_toggle_q;
  reg        cmd_valid_q;
  reg        cmd_write_q;
  reg  [9:0] cmd_addr_q;
  reg [31:0] cmd_wdata_q;
  reg        cmd_strb_ok_q;
  reg [31:0] ack_rdata_q;
  reg        ack_err_q;
  reg        pending_q;
  reg        err_narrow_q;
  reg        err_wide_q;
  reg [14:0] geometry_q;
  reg  [3:0] dist_shift_q;
  reg  [3:0] edge_shift_q;

  // Request from the AXI side. A toggle difference counts only while the
  // AXI side is out of reset, because its toggle clears a cycle after ours.
  wire toggles_clear = ~srst_n | ~axi_srst_n;
  wire request = (req_toggle ^ req_seen_q) & axi_srst_n;
  wire cmd_clk;

  loupe_icg u_cmd_icg (
    .clk(clk),
    .en(request),
    .test_en(scan_en),
    .gclk(cmd_clk)
  );

  always @(posedge cmd_clk) begin
    cmd_write_q <= req_write;
    cmd_addr_q <= req_addr;
    cmd_wdata_q <= req_wdata;
    cmd_strb_ok_q <= req_strb_ok;
  end

  always @(posedge clk) begin
    if (!srst_n)
      cmd_valid_q <= 1'b0;
    else
      cmd_valid_q <= request;
  end

  // Decode the address
  wire [9:0] addr = cmd_addr_q;
  wire [5:0] matrix_slot = addr[9:4];
  wire       is_id = (addr == 10'd0);
  wire       is_status = (addr == 10'd1);
  wire       is_commit = (addr == 10'd2);
  wire       is_geometry = (addr == 10'd3);
  wire       is_shifts = (addr == 10'd4);
  wire       is_center = (addr[9:3] == 7'd1) & ({29'd0, addr[2:0]} < K);
  wire       is_matrix = (matrix_slot != 6'd0) & ({26'd0, matrix_slot} <= K) & (addr[3:0] <= 4'd8);
  wire       is_edge = (addr[9:6] == 4'd2);
  wire       is_exp = (addr[9:6] == 4'd3);
  wire       is_grid = (addr[9:8] == 2'd1);
  wire       mapped = is_id | is_status | is_commit | is_geometry | is_shifts | is_center | is_matrix | is_edge | is_exp | is_grid;
  wire       staged = is_geometry | is_shifts | is_center | is_matrix;
  wire [2:0] center_index = addr[2:0];
  wire [5:0] matrix_index = matrix_slot - 6'd1;
  wire [3:0] coef_index = addr[3:0];

  // Decide the response
  wire refused_write = ~cmd_strb_ok_q | is_id | (pending_q & (staged | is_grid | is_commit));
  wire cmd_err = ~mapped | (cmd_write_q & refused_write);
  wire do_write = cmd_valid_q & cmd_write_q & ~cmd_err;

  // Store the staged settings
  wire geometry_clk;
  wire shifts_clk;

  loupe_icg u_geometry_icg (
    .clk(clk),
    .en(~srst_n | (do_write & is_geometry)),
    .test_en(scan_en),
    .gclk(geometry_clk)
  );

  loupe_icg u_shifts_icg (
    .clk(clk),
    .en(~srst_n | (do_write & is_shifts)),
    .test_en(scan_en),
    .gclk(shifts_clk)
  );

  always @(posedge geometry_clk) begin
    if (!srst_n)
      geometry_q <= GEOMETRY_RESET;
    else
      geometry_q <= {cmd_wdata_q[14:12], 1'b0, cmd_wdata_q[10:0]};
  end

  always @(posedge shifts_clk) begin
    if (!srst_n) begin
      dist_shift_q <= 4'd0;
      edge_shift_q <= 4'd0;
    end else begin
      dist_shift_q <= cmd_wdata_q[3:0];
      edge_shift_q <= cmd_wdata_q[11:8];
    end
  end

  genvar k;
  genvar j;

  generate
    for (k = 0; k < K; k = k + 1) begin : g_center
      reg  [9:0] cu_q;
      reg  [9:0] cv_q;
      wire       center_clk;

      loupe_icg u_center_icg (
        .clk(clk),
        .en(~srst_n | (do_write & is_center & (center_index == k))),
        .test_en(scan_en),
        .gclk(center_clk)
      );

      always @(posedge center_clk) begin
        if (!srst_n) begin
          cu_q <= 10'd0;
          cv_q <= 10'd0;
        end else begin
          cu_q <= cmd_wdata_q[9:0];
          cv_q <= cmd_wdata_q[25:16];
        end
      end

      assign cfg_cu[k*10 +: 10] = cu_q;
      assign cfg_cv[k*10 +: 10] = cv_q;
    end

    for (k = 0; k < K; k = k + 1) begin : g_matrix
      for (j = 0; j < 9; j = j + 1) begin : g_coef
        reg  [11:0] m_q;
        wire        coef_clk;

        loupe_icg u_coef_icg (
          .clk(clk),
          .en(~srst_n | (do_write & is_matrix & (matrix_index == k) & (coef_index == j))),
          .test_en(scan_en),
          .gclk(coef_clk)
        );

        always @(posedge coef_clk) begin
          if (!srst_n)
            m_q <= (j % 4 == 0) ? UNITY : 12'd0;
          else
            m_q <= cmd_wdata_q[11:0];
        end

        assign cfg_m[(k*9+j)*12 +: 12] = m_q;
      end
    end
  endgenerate

  // Track commit and status
  wire commit_request = do_write & is_commit & cmd_wdata_q[0];
  wire status_clear = do_write & is_status;

  always @(posedge clk) begin
    if (!srst_n) begin
      pending_q <= 1'b0;
      err_narrow_q <= 1'b0;
      err_wide_q <= 1'b0;
    end else begin
      if (commit_request)
        pending_q <= 1'b1;
      else if (commit_done)
        pending_q <= 1'b0;
      err_narrow_q <= err_narrow_set | (err_narrow_q & ~(status_clear & cmd_wdata_q[8]));
      err_wide_q <= err_wide_set | (err_wide_q & ~(status_clear & cmd_wdata_q[9]));
    end
  end

  // Select the read data
  reg [31:0] center_word;
  reg [31:0] coef_word;
  reg [31:0] read_word;
  integer    center_pick;
  integer    coef_pick;

  always @(*) begin
    center_word = 32'd0;
    for (center_pick = 0; center_pick < K; center_pick = center_pick + 1) begin
      if ({29'd0, center_index} == center_pick)
        center_word = {6'd0, cfg_cv[center_pick*10 +: 10], 6'd0, cfg_cu[center_pick*10 +: 10]};
    end
  end

  always @(*) begin
    coef_word = 32'd0;
    for (coef_pick = 0; coef_pick < K * 9; coef_pick = coef_pick + 1) begin
      if (({26'd0, matrix_index} == coef_pick / 9) && ({28'd0, coef_index} == coef_pick % 9))
        coef_word = {20'd0, cfg_m[coef_pick*12 +: 12]};
    end
  end

  always @(*) begin
    read_word = 32'd0;
    if (is_id)
      read_word = ID_VALUE;
    if (is_status)
      read_word = {22'd0, err_wide_q, err_narrow_q, 5'd0, grid_valid, active_bank, pending_q};
    if (is_commit)
      read_word = {31'd0, pending_q};
    if (is_geometry)
      read_word = {17'd0, geometry_q};
    if (is_shifts)
      read_word = {20'd0, edge_shift_q, 4'd0, dist_shift_q};
    if (is_center)
      read_word = center_word;
    if (is_matrix)
      read_word = coef_word;
    if (is_edge)
      read_word = {24'd0, edge_rdata};
    if (is_exp)
      read_word = {16'd0, exp_rdata};
  end

  // Return the acknowledge
  wire ack_clk;

  loupe_icg u_ack_icg (
    .clk(clk),
    .en(cmd_valid_q),
    .test_en(scan_en),
    .gclk(ack_clk)
  );

  always @(posedge ack_clk) begin
    ack_rdata_q <= (cmd_err | cmd_write_q) ? 32'd0 : read_word;
    ack_err_q <= cmd_err;
  end

  always @(posedge clk) begin
    if (toggles_clear) begin
      req_seen_q <= 1'b0;
      ack_toggle_q <= 1'b0;
    end else begin
      if (request)
        req_seen_q <= req_toggle;
      if (cmd_valid_q)
        ack_toggle_q <= ~ack_toggle_q;
    end
  end

  // Drive the outputs
  assign ack_toggle = ack_toggle_q;
  assign ack_rdata = ack_rdata_q;
  assign ack_err = ack_err_q;
  assign cfg_geometry = geometry_q;
  assign cfg_dist_shift = dist_shift_q;
  assign cfg_edge_shift = edge_shift_q;
  assign commit_pending = pending_q;
  assign grid_we = do_write & is_grid;
  assign grid_addr = cmd_addr_q[7:0];
  assign grid_wdata = cmd_wdata_q[27:0];
  assign edge_we = do_write & is_edge;
  assign exp_we = do_write & is_exp;
  assign tab_idx = cmd_addr_q[5:0];
  assign tab_wdata = cmd_wdata_q[15:0];
  assign tab_ridx = cmd_addr_q[5:0];

endmodule

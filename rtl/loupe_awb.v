// Loupe-AWB top level
module loupe_awb #(
  parameter K = 2
) (
  input         clk,
  input         rst_n,
  input         axi_clk,
  input         axi_rst_n,
  input         pix_in_valid,
  output        pix_in_ready,
  input         pix_in_sof,
  input         pix_in_eol,
  input  [11:0] pix_in_r,
  input  [11:0] pix_in_g,
  input  [11:0] pix_in_b,
  output        pix_out_valid,
  input         pix_out_ready,
  output        pix_out_sof,
  output        pix_out_eol,
  output [11:0] pix_out_r,
  output [11:0] pix_out_g,
  output [11:0] pix_out_b,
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
  input         scan_en,
  input  [23:0] scan_in,
  output [23:0] scan_out
);

  localparam WEIGHTS = (K - 1) * 10;

  // Synchronize the resets
  wire srst_n;
  wire axi_srst_n;

  loupe_sync u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(srst_n)
  );

  loupe_sync u_axi_rst_sync (
    .clk(axi_clk),
    .d(axi_rst_n),
    .q(axi_srst_n)
  );

  // Share the pipeline enable
  wire adv;

  // Buffer the input pixels
  wire        in_valid;
  wire        in_sof;
  wire        in_eol;
  wire [10:0] in_x;
  wire [11:0] in_y;
  wire [11:0] in_r;
  wire [11:0] in_g;
  wire [11:0] in_b;
  wire        err_narrow_set;
  wire        err_wide_set;

  loupe_in u_in (
    .clk(clk),
    .srst_n(srst_n),
    .adv(adv),
    .scan_en(scan_en),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_in_r(pix_in_r),
    .pix_in_g(pix_in_g),
    .pix_in_b(pix_in_b),
    .pix_in_ready(pix_in_ready),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_eol(in_eol),
    .in_x(in_x),
    .in_y(in_y),
    .in_r(in_r),
    .in_g(in_g),
    .in_b(in_b),
    .err_narrow_set(err_narrow_set),
    .err_wide_set(err_wide_set)
  );

  // Compute luma and chroma
  wire        fr_valid;
  wire        fr_sof;
  wire        fr_eol;
  wire [10:0] fr_x;
  wire [11:0] fr_y;
  wire [11:0] fr_luma;
  wire  [9:0] fr_u;
  wire  [9:0] fr_v;

  loupe_front u_front (
    .clk(clk),
    .srst_n(srst_n),
    .adv(adv),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_eol(in_eol),
    .in_x(in_x),
    .in_y(in_y),
    .in_r(in_r),
    .in_g(in_g),
    .in_b(in_b),
    .fr_valid(fr_valid),
    .fr_sof(fr_sof),
    .fr_eol(fr_eol),
    .fr_x(fr_x),
    .fr_y(fr_y),
    .fr_luma(fr_luma),
    .fr_u(fr_u),
    .fr_v(fr_v)
  );

  // Collect the configuration
  wire       [14:0] cfg_geometry;
  wire        [3:0] cfg_dist_shift;
  wire        [3:0] cfg_edge_shift;
  wire   [K*10-1:0] cfg_cu;
  wire   [K*10-1:0] cfg_cv;
  wire [K*9*12-1:0] cfg_m;
  wire              commit_pending;
  wire              commit_done;
  wire              grid_we;
  wire        [7:0] grid_addr;
  wire       [27:0] grid_wdata;
  wire              edge_we;
  wire              exp_we;
  wire        [5:0] tab_idx;
  wire       [15:0] tab_wdata;
  wire        [5:0] tab_ridx;
  wire        [7:0] edge_rdata;
  wire       [15:0] exp_rdata;
  wire              active_bank;
  wire              grid_valid;

  // Interpolate the tile estimates
  wire        tl_valid;
  wire        tl_sof;
  wire        tl_eol;
  wire        tl_swap;
  wire [10:0] tl_x;
  wire [11:0] tl_y;
  wire [11:0] tl_luma;
  wire  [9:0] tl_u;
  wire  [9:0] tl_v;
  wire  [9:0] tl_ut;
  wire  [9:0] tl_vt;
  wire  [7:0] tl_ct;

  loupe_tile u_tile (
    .clk(clk),
    .srst_n(srst_n),
    .adv(adv),
    .scan_en(scan_en),
    .fr_valid(fr_valid),
    .fr_sof(fr_sof),
    .fr_eol(fr_eol),
    .fr_x(fr_x),
    .fr_y(fr_y),
    .fr_luma(fr_luma),
    .fr_u(fr_u),
    .fr_v(fr_v),
    .cfg_geometry(cfg_geometry),
    .commit_pending(commit_pending),
    .grid_we(grid_we),
    .grid_addr(grid_addr),
    .grid_wdata(grid_wdata),
    .active_bank(active_bank),
    .grid_valid(grid_valid),
    .tl_valid(tl_valid),
    .tl_sof(tl_sof),
    .tl_eol(tl_eol),
    .tl_swap(tl_swap),
    .tl_x(tl_x),
    .tl_y(tl_y),
    .tl_luma(tl_luma),
    .tl_u(tl_u),
    .tl_v(tl_v),
    .tl_ut(tl_ut),
    .tl_vt(tl_vt),
    .tl_ct(tl_ct)
  );

  // Compute the illuminant weights
  wire               wt_valid;
  wire               wt_sof;
  wire               wt_eol;
  wire               wt_swap;
  wire        [10:0] wt_x;
  wire        [11:0] wt_y;
  wire        [11:0] wt_luma;
  wire [WEIGHTS-1:0] wt_w;

  loupe_weight #(
    .K(K)
  ) u_weight (
    .clk(clk),
    .srst_n(srst_n),
    .adv(adv),
    .scan_en(scan_en),
    .tl_valid(tl_valid),
    .tl_sof(tl_sof),
    .tl_eol(tl_eol),
    .tl_swap(tl_swap),
    .tl_x(tl_x),
    .tl_y(tl_y),
    .tl_luma(tl_luma),
    .tl_u(tl_u),
    .tl_v(tl_v),
    .tl_ut(tl_ut),
    .tl_vt(tl_vt),
    .tl_ct(tl_ct),
    .cfg_dist_shift(cfg_dist_shift),
    .cfg_cu(cfg_cu),
    .cfg_cv(cfg_cv),
    .exp_we(exp_we),
    .tab_idx(tab_idx),
    .tab_wdata(tab_wdata),
    .tab_ridx(tab_ridx),
    .exp_rdata(exp_rdata),
    .wt_valid(wt_valid),
    .wt_sof(wt_sof),
    .wt_eol(wt_eol),
    .wt_swap(wt_swap),
    .wt_x(wt_x),
    .wt_y(wt_y),
    .wt_luma(wt_luma),
    .wt_w(wt_w)
  );

  // Smooth along the row
  wire               sh_valid;
  wire               sh_sof;
  wire               sh_eol;
  wire               sh_swap;
  wire        [10:0] sh_x;
  wire        [11:0] sh_y;
  wire        [11:0] sh_luma;
  wire [WEIGHTS-1:0] sh_h;
  wire               h1_valid;
  wire        [10:0] h1_x;
  wire        [11:0] h1_y;
  wire         [5:0] edge_vidx;
  wire         [7:0] edge_vdata;

  loupe_smooth_h #(
    .K(K)
  ) u_smooth_h (
    .clk(clk),
    .srst_n(srst_n),
    .adv(adv),
    .scan_en(scan_en),
    .wt_valid(wt_valid),
    .wt_sof(wt_sof),
    .wt_eol(wt_eol),
    .wt_swap(wt_swap),
    .wt_x(wt_x),
    .wt_y(wt_y),
    .wt_luma(wt_luma),
    .wt_w(wt_w),
    .cfg_edge_shift(cfg_edge_shift),
    .edge_we(edge_we),
    .tab_idx(tab_idx),
    .tab_wdata(tab_wdata[7:0]),
    .tab_ridx(tab_ridx),
    .edge_rdata(edge_rdata),
    .edge_vidx(edge_vidx),
    .edge_vdata(edge_vdata),
    .h1_valid(h1_valid),
    .h1_x(h1_x),
    .h1_y(h1_y),
    .sh_valid(sh_valid),
    .sh_sof(sh_sof),
    .sh_eol(sh_eol),
    .sh_swap(sh_swap),
    .sh_x(sh_x),
    .sh_y(sh_y),
    .sh_luma(sh_luma),
    .sh_h(sh_h)
  );

  // Smooth down the column
  wire               sv_valid;
  wire               sv_sof;
  wire               sv_eol;
  wire               sv_swap;
  wire [WEIGHTS-1:0] sv_w;

  loupe_smooth_v #(
    .K(K)
  ) u_smooth_v (
    .clk(clk),
    .srst_n(srst_n),
    .adv(adv),
    .scan_en(scan_en),
    .sh_valid(sh_valid),
    .sh_sof(sh_sof),
    .sh_eol(sh_eol),
    .sh_swap(sh_swap),
    .sh_x(sh_x),
    .sh_y(sh_y),
    .sh_luma(sh_luma),
    .sh_h(sh_h),
    .h1_valid(h1_valid),
    .h1_x(h1_x),
    .h1_y(h1_y),
    .cfg_edge_shift(cfg_edge_shift),
    .edge_vidx(edge_vidx),
    .edge_vdata(edge_vdata),
    .sv_valid(sv_valid),
    .sv_sof(sv_sof),
    .sv_eol(sv_eol),
    .sv_swap(sv_swap),
    .sv_w(sv_w)
  );

  // Delay the input RGB
  wire        dl_valid;
  wire        dl_sof;
  wire        dl_eol;
  wire [11:0] dl_r;
  wire [11:0] dl_g;
  wire [11:0] dl_b;

  loupe_delay #(
    .DEPTH(22)
  ) u_delay (
    .clk(clk),
    .srst_n(srst_n),
    .adv(adv),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_eol(in_eol),
    .in_r(in_r),
    .in_g(in_g),
    .in_b(in_b),
    .dl_valid(dl_valid),
    .dl_sof(dl_sof),
    .dl_eol(dl_eol),
    .dl_r(dl_r),
    .dl_g(dl_g),
    .dl_b(dl_b)
  );

  // Apply the blended matrix
  wire        gn_valid;
  wire        gn_sof;
  wire        gn_eol;
  wire [11:0] gn_r;
  wire [11:0] gn_g;
  wire [11:0] gn_b;

  loupe_gain #(
    .K(K)
  ) u_gain (
    .clk(clk),
    .srst_n(srst_n),
    .adv(adv),
    .scan_en(scan_en),
    .sv_valid(sv_valid),
    .sv_sof(sv_sof),
    .sv_eol(sv_eol),
    .sv_swap(sv_swap),
    .sv_w(sv_w),
    .dl_valid(dl_valid),
    .dl_sof(dl_sof),
    .dl_eol(dl_eol),
    .dl_r(dl_r),
    .dl_g(dl_g),
    .dl_b(dl_b),
    .cfg_m(cfg_m),
    .commit_done(commit_done),
    .gn_valid(gn_valid),
    .gn_sof(gn_sof),
    .gn_eol(gn_eol),
    .gn_r(gn_r),
    .gn_g(gn_g),
    .gn_b(gn_b)
  );

  // Buffer the output pixels
  loupe_out u_out (
    .clk(clk),
    .srst_n(srst_n),
    .scan_en(scan_en),
    .gn_valid(gn_valid),
    .gn_sof(gn_sof),
    .gn_eol(gn_eol),
    .gn_r(gn_r),
    .gn_g(gn_g),
    .gn_b(gn_b),
    .pix_out_ready(pix_out_ready),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .pix_out_r(pix_out_r),
    .pix_out_g(pix_out_g),
    .pix_out_b(pix_out_b),
    .adv(adv)
  );

  // Serve AXI4-Lite
  wire        req_toggle;
  wire        req_write;
  wire  [9:0] req_addr;
  wire [31:0] req_wdata;
  wire        req_strb_ok;
  wire        ack_toggle;
  wire [31:0] ack_rdata;
  wire        ack_err;

  loupe_axi u_axi (
    .axi_clk(axi_clk),
    .axi_srst_n(axi_srst_n),
    .clk_srst_n(srst_n),
    .scan_en(scan_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb_ok(req_strb_ok),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err)
  );

  // Hold the register map
  loupe_regs #(
    .K(K)
  ) u_regs (
    .clk(clk),
    .srst_n(srst_n),
    .axi_srst_n(axi_srst_n),
    .scan_en(scan_en),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb_ok(req_strb_ok),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err),
    .cfg_geometry(cfg_geometry),
    .cfg_dist_shift(cfg_dist_shift),
    .cfg_edge_shift(cfg_edge_shift),
    .cfg_cu(cfg_cu),
    .cfg_cv(cfg_cv),
    .cfg_m(cfg_m),
    .commit_pending(commit_pending),
    .commit_done(commit_done),
    .grid_we(grid_we),
    .grid_addr(grid_addr),
    .grid_wdata(grid_wdata),
    .edge_we(edge_we),
    .exp_we(exp_we),
    .tab_idx(tab_idx),
    .tab_wdata(tab_wdata),
    .tab_ridx(tab_ridx),
    .edge_rdata(edge_rdata),
    .exp_rdata(exp_rdata),
    .active_bank(active_bank),
    .grid_valid(grid_valid),
    .err_narrow_set(err_narrow_set),
    .err_wide_set(err_wide_set)
  );

  // Tie off scan until the flow stitches the chains
  assign scan_out = 24'd0;

endmodule

// Illuminant weight unit
module loupe_weight #(
  parameter K = 3
) (
  input                clk,
  input                srst_n,
  input                adv,
  input                scan_en,
  input                tl_valid,
  input                tl_sof,
  input                tl_eol,
  input                tl_swap,
  input         [10:0] tl_x,
  input         [11:0] tl_y,
  input         [11:0] tl_luma,
  input          [9:0] tl_u,
  input          [9:0] tl_v,
  input          [9:0] tl_ut,
  input          [9:0] tl_vt,
  input          [7:0] tl_ct,
  input          [3:0] cfg_dist_shift,
  input   [K*10-1:0] cfg_cu,
  input   [K*10-1:0] cfg_cv,
  input                exp_we,
  input          [5:0] tab_idx,
  input         [15:0] tab_wdata,
  input          [5:0] tab_ridx,
  output        [15:0] exp_rdata,
  output               wt_valid,
  output               wt_sof,
  output               wt_eol,
  output               wt_swap,
  output        [10:0] wt_x,
  output        [11:0] wt_y,
  output        [11:0] wt_luma,
  output [(K-1)*10-1:0] wt_w
);

  localparam W = K - 1;
  localparam integer EVEN_SHARE = 1024 / K;

  // Confidence blend of pixel and tile chroma
  function [9:0] blend;
    input [9:0] pixel;
    input [9:0] tile;
    input [7:0] conf;
    reg signed [19:0] pixel_s;
    reg signed [19:0] tile_s;
    reg signed [19:0] conf_s;
    reg signed [19:0] mixed;
    begin
      pixel_s = {{10{pixel[9]}}, pixel};
      tile_s = {{10{tile[9]}}, tile};
      conf_s = {12'd0, conf};
      mixed = (pixel_s <<< 8) + (tile_s - pixel_s) * conf_s + 20'sd128;
      blend = mixed[17:8];
    end
  endfunction

  // Distance from a center along one axis
  function [9:0] distance;
    input [9:0] value;
    input [9:0] center;
    reg   [10:0] diff;
    begin
      diff = {value[9], value} - {center[9], center};
      if (diff[10])
        distance = ~diff[9:0] + 10'd1;
      else
        distance = diff[9:0];
    end
  endfunction

  // Exponent table index
  function [5:0] table_index;
    input [20:0] dist2;
    input  [3:0] shift;
    reg   [20:0] scaled;
    begin
      scaled = dist2 >> shift;
      if (|scaled[20:6])
        table_index = 6'd63;
      else
        table_index = scaled[5:0];
    end
  endfunction

  // One radix-8 restoring division step, returns three quotient bits and the new remainder
  function [20:0] divide_step;
    input [17:0] rem;
    input  [2:0] next_bits;
    input [17:0] sum1;
    input [19:0] sum3;
    input [20:0] sum5;
    input [20:0] sum7;
    reg   [20:0] trial;
    reg   [21:0] less1;
    reg   [21:0] less2;
    reg   [21:0] less3;
    reg   [21:0] less4;
    reg   [21:0] less5;
    reg   [21:0] less6;
    reg   [21:0] less7;
    begin
      trial = {rem, next_bits};
      less1 = {1'b0, trial} - {4'd0, sum1};
      less2 = {1'b0, trial} - {3'd0, sum1, 1'b0};
      less3 = {1'b0, trial} - {2'd0, sum3};
      less4 = {1'b0, trial} - {2'd0, sum1, 2'd0};
      less5 = {1'b0, trial} - {1'b0, sum5};
      less6 = {1'b0, trial} - {1'b0, sum3, 1'b0};
      less7 = {1'b0, trial} - {1'b0, sum7};
      if (!less7[21])
        divide_step = {3'd7, less7[17:0]};
      else if (!less6[21])
        divide_step = {3'd6, less6[17:0]};
      else if (!less5[21])
        divide_step = {3'd5, less5[17:0]};
      else if (!less4[21])
        divide_step = {3'd4, less4[17:0]};
      else if (!less3[21])
        divide_step = {3'd3, less3[17:0]};
      else if (!less2[21])
        divide_step = {3'd2, less2[17:0]};
      else if (!less1[21])
        divide_step = {3'd1, less1[17:0]};
      else
        divide_step = {3'd0, trial[17:0]};
    end
  endfunction

  // Active settings, taken when the swap pixel enters stage 1. The distance shift is used in
  // stage 4, so it travels with each pixel from stage 1 to keep earlier pixels on the old value.
  reg  [K*10-1:0] cu_q;
  reg  [K*10-1:0] cv_q;
  reg       [3:0] dist_shift_q;

  wire cfg_gclk;
  loupe_icg u_cfg_icg (
    .clk(clk),
    .en((adv & tl_valid & tl_swap) | ~srst_n),
    .test_en(scan_en),
    .gclk(cfg_gclk)
  );

  always @(posedge cfg_gclk) begin
    if (!srst_n) begin
      cu_q <= {K*10{1'b0}};
      cv_q <= {K*10{1'b0}};
      dist_shift_q <= 4'd0;
    end else begin
      cu_q <= cfg_cu;
      cv_q <= cfg_cv;
      dist_shift_q <= cfg_dist_shift;
    end
  end

  // Exponent table
  wire [64*16-1:0] exp_flat;

  genvar i;
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_exp
      reg  [15:0] entry_q;
      wire        entry_gclk;

      loupe_icg u_entry_icg (
        .clk(clk),
        .en((exp_we & (tab_idx == i)) | ~srst_n),
        .test_en(scan_en),
        .gclk(entry_gclk)
      );

      always @(posedge entry_gclk) begin
        if (!srst_n)
          entry_q <= 16'd0;
        else
          entry_q <= tab_wdata;
      end

      assign exp_flat[i*16 +: 16] = entry_q;
    end
  endgenerate

  assign exp_rdata = exp_flat[tab_ridx*16 +: 16];

  // Stage 1: blended chroma
  reg        s1_valid_q;
  reg        s1_sof_q;
  reg        s1_eol_q;
  reg        s1_swap_q;
  reg [10:0] s1_x_q;
  reg [11:0] s1_y_q;
  reg [11:0] s1_luma_q;
  reg  [9:0] s1_ub_q;
  reg  [9:0] s1_vb_q;

  wire s1_gclk;
  loupe_icg u_s1_icg (
    .clk(clk),
    .en(adv & tl_valid),
    .test_en(scan_en),
    .gclk(s1_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s1_valid_q <= 1'b0;
    else if (adv)
      s1_valid_q <= tl_valid;
  end

  always @(posedge s1_gclk) begin
    s1_sof_q <= tl_sof;
    s1_eol_q <= tl_eol;
    s1_swap_q <= tl_swap;
    s1_x_q <= tl_x;
    s1_y_q <= tl_y;
    s1_luma_q <= tl_luma;
    s1_ub_q <= blend(tl_u, tl_ut, tl_ct);
    s1_vb_q <= blend(tl_v, tl_vt, tl_ct);
  end

  // Stage 2: distances to the centers
  reg          s2_valid_q;
  reg          s2_sof_q;
  reg          s2_eol_q;
  reg          s2_swap_q;
  reg   [10:0] s2_x_q;
  reg   [11:0] s2_y_q;
  reg   [11:0] s2_luma_q;
  reg    [3:0] s2_shift_q;
  reg [K*10-1:0] s2_du_q;
  reg [K*10-1:0] s2_dv_q;

  wire [K*10-1:0] du_next;
  wire [K*10-1:0] dv_next;

  generate
    for (i = 0; i < K; i = i + 1) begin : g_distance
      assign du_next[i*10 +: 10] = distance(s1_ub_q, cu_q[i*10 +: 10]);
      assign dv_next[i*10 +: 10] = distance(s1_vb_q, cv_q[i*10 +: 10]);
    end
  endgenerate

  wire s2_gclk;
  loupe_icg u_s2_icg (
    .clk(clk),
    .en(adv & s1_valid_q),
    .test_en(scan_en),
    .gclk(s2_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s2_valid_q <= 1'b0;
    else if (adv)
      s2_valid_q <= s1_valid_q;
  end

  always @(posedge s2_gclk) begin
    s2_sof_q <= s1_sof_q;
    s2_eol_q <= s1_eol_q;
    s2_swap_q <= s1_swap_q;
    s2_x_q <= s1_x_q;
    s2_y_q <= s1_y_q;
    s2_luma_q <= s1_luma_q;
    s2_shift_q <= dist_shift_q;
    s2_du_q <= du_next;
    s2_dv_q <= dv_next;
  end

  // Stage 3: squared distances
  reg          s3_valid_q;
  reg          s3_sof_q;
  reg          s3_eol_q;
  reg          s3_swap_q;
  reg   [10:0] s3_x_q;
  reg   [11:0] s3_y_q;
  reg   [11:0] s3_luma_q;
  reg    [3:0] s3_shift_q;
  reg [K*21-1:0] s3_dist2_q;

  wire [K*21-1:0] dist2_next;

  generate
    for (i = 0; i < K; i = i + 1) begin : g_square
      wire [9:0] du = s2_du_q[i*10 +: 10];
      wire [9:0] dv = s2_dv_q[i*10 +: 10];
      assign dist2_next[i*21 +: 21] = du * du + dv * dv;
    end
  endgenerate

  wire s3_gclk;
  loupe_icg u_s3_icg (
    .clk(clk),
    .en(adv & s2_valid_q),
    .test_en(scan_en),
    .gclk(s3_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s3_valid_q <= 1'b0;
    else if (adv)
      s3_valid_q <= s2_valid_q;
  end

  always @(posedge s3_gclk) begin
    s3_sof_q <= s2_sof_q;
    s3_eol_q <= s2_eol_q;
    s3_swap_q <= s2_swap_q;
    s3_x_q <= s2_x_q;
    s3_y_q <= s2_y_q;
    s3_luma_q <= s2_luma_q;
    s3_shift_q <= s2_shift_q;
    s3_dist2_q <= dist2_next;
  end

  // Stage 4: exponent table lookup
  reg          s4_valid_q;
  reg          s4_sof_q;
  reg          s4_eol_q;
  reg          s4_swap_q;
  reg   [10:0] s4_x_q;
  reg   [11:0] s4_y_q;
  reg   [11:0] s4_luma_q;
  reg [K*16-1:0] s4_e_q;

  wire [K*16-1:0] e_next;

  generate
    for (i = 0; i < K; i = i + 1) begin : g_lookup
      wire [5:0] index = table_index(s3_dist2_q[i*21 +: 21], s3_shift_q);
      assign e_next[i*16 +: 16] = exp_flat[index*16 +: 16];
    end
  endgenerate

  wire s4_gclk;
  loupe_icg u_s4_icg (
    .clk(clk),
    .en(adv & s3_valid_q),
    .test_en(scan_en),
    .gclk(s4_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s4_valid_q <= 1'b0;
    else if (adv)
      s4_valid_q <= s3_valid_q;
  end

  always @(posedge s4_gclk) begin
    s4_sof_q <= s3_sof_q;
    s4_eol_q <= s3_eol_q;
    s4_swap_q <= s3_swap_q;
    s4_x_q <= s3_x_q;
    s4_y_q <= s3_y_q;
    s4_luma_q <= s3_luma_q;
    s4_e_q <= e_next;
  end

  // Stage 5: sum, its odd multiples for the radix-8 steps, and the rounded numerators
  reg          s5_valid_q;
  reg          s5_sof_q;
  reg          s5_eol_q;
  reg          s5_swap_q;
  reg   [10:0] s5_x_q;
  reg   [11:0] s5_y_q;
  reg   [11:0] s5_luma_q;
  reg   [17:0] s5_sum_q;
  reg   [19:0] s5_sum3_q;
  reg   [20:0] s5_sum5_q;
  reg   [20:0] s5_sum7_q;
  reg [W*27-1:0] s5_num_q;

  wire [K*21-1:0] sum1_part;
  wire [K*21-1:0] sum3_part;
  wire [K*21-1:0] sum5_part;
  wire [K*21-1:0] sum7_part;
  wire     [20:0] sum1_all = sum1_part[(K-1)*21 +: 21];
  wire [W*27-1:0] num_next;

  generate
    for (i = 0; i < K; i = i + 1) begin : g_sum
      wire [20:0] e1 = {5'd0, s4_e_q[i*16 +: 16]};
      wire [20:0] e3 = {4'd0, s4_e_q[i*16 +: 16], 1'b0} + e1;
      wire [20:0] e5 = {3'd0, s4_e_q[i*16 +: 16], 2'd0} + e1;
      wire [20:0] e7 = {2'd0, s4_e_q[i*16 +: 16], 3'd0} - e1;
      if (i == 0) begin : g_first
        assign sum1_part[20:0] = e1;
        assign sum3_part[20:0] = e3;
        assign sum5_part[20:0] = e5;
        assign sum7_part[20:0] = e7;
      end else begin : g_next
        assign sum1_part[i*21 +: 21] = sum1_part[(i-1)*21 +: 21] + e1;
        assign sum3_part[i*21 +: 21] = sum3_part[(i-1)*21 +: 21] + e3;
        assign sum5_part[i*21 +: 21] = sum5_part[(i-1)*21 +: 21] + e5;
        assign sum7_part[i*21 +: 21] = sum7_part[(i-1)*21 +: 21] + e7;
      end
    end
    for (i = 0; i < W; i = i + 1) begin : g_num
      assign num_next[i*27 +: 27] = {1'b0, s4_e_q[i*16 +: 16], 10'd0} + {10'd0, sum1_all[17:1]};
    end
  endgenerate

  wire s5_gclk;
  loupe_icg u_s5_icg (
    .clk(clk),
    .en(adv & s4_valid_q),
    .test_en(scan_en),
    .gclk(s5_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s5_valid_q <= 1'b0;
    else if (adv)
      s5_valid_q <= s4_valid_q;
  end

  always @(posedge s5_gclk) begin
    s5_sof_q <= s4_sof_q;
    s5_eol_q <= s4_eol_q;
    s5_swap_q <= s4_swap_q;
    s5_x_q <= s4_x_q;
    s5_y_q <= s4_y_q;
    s5_luma_q <= s4_luma_q;
    s5_sum_q <= sum1_all[17:0];
    s5_sum3_q <= sum3_part[(K-1)*21 +: 20];
    s5_sum5_q <= sum5_part[(K-1)*21 +: 21];
    s5_sum7_q <= sum7_part[(K-1)*21 +: 21];
    s5_num_q <= num_next;
  end

  // Stage 6: saturation check and quotient bits 9 to 7. A numerator of 1024 times the sum or more
  // saturates to 1023. Any other quotient fits in ten bits, and the numerator's upper bits are the
  // first remainder.
  reg          s6_valid_q;
  reg          s6_sof_q;
  reg          s6_eol_q;
  reg          s6_swap_q;
  reg   [10:0] s6_x_q;
  reg   [11:0] s6_y_q;
  reg   [11:0] s6_luma_q;
  reg   [17:0] s6_sum_q;
  reg   [19:0] s6_sum3_q;
  reg   [20:0] s6_sum5_q;
  reg   [20:0] s6_sum7_q;
  reg [W*18-1:0] s6_rem_q;
  reg  [W*7-1:0] s6_low_q;
  reg  [W*3-1:0] s6_quot_q;
  reg    [W-1:0] s6_full_q;

  wire [W*18-1:0] s6_rem_next;
  wire  [W*7-1:0] s6_low_next;
  wire  [W*3-1:0] s6_quot_next;
  wire    [W-1:0] s6_full_next;

  generate
    for (i = 0; i < W; i = i + 1) begin : g_div6
      wire [26:0] num = s5_num_q[i*27 +: 27];
      wire [20:0] step = divide_step({1'b0, num[26:10]}, num[9:7], s5_sum_q, s5_sum3_q, s5_sum5_q, s5_sum7_q);
      assign s6_rem_next[i*18 +: 18] = step[17:0];
      assign s6_low_next[i*7 +: 7] = num[6:0];
      assign s6_quot_next[i*3 +: 3] = step[20:18];
      assign s6_full_next[i] = ({1'b0, num[26:10]} >= s5_sum_q);
    end
  endgenerate

  wire s6_gclk;
  loupe_icg u_s6_icg (
    .clk(clk),
    .en(adv & s5_valid_q),
    .test_en(scan_en),
    .gclk(s6_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s6_valid_q <= 1'b0;
    else if (adv)
      s6_valid_q <= s5_valid_q;
  end

  always @(posedge s6_gclk) begin
    s6_sof_q <= s5_sof_q;
    s6_eol_q <= s5_eol_q;
    s6_swap_q <= s5_swap_q;
    s6_x_q <= s5_x_q;
    s6_y_q <= s5_y_q;
    s6_luma_q <= s5_luma_q;
    s6_sum_q <= s5_sum_q;
    s6_sum3_q <= s5_sum3_q;
    s6_sum5_q <= s5_sum5_q;
    s6_sum7_q <= s5_sum7_q;
    s6_rem_q <= s6_rem_next;
    s6_low_q <= s6_low_next;
    s6_quot_q <= s6_quot_next;
    s6_full_q <= s6_full_next;
  end

  // Stage 7: quotient bits 6 to 4
  reg          s7_valid_q;
  reg          s7_sof_q;
  reg          s7_eol_q;
  reg          s7_swap_q;
  reg   [10:0] s7_x_q;
  reg   [11:0] s7_y_q;
  reg   [11:0] s7_luma_q;
  reg   [17:0] s7_sum_q;
  reg   [19:0] s7_sum3_q;
  reg   [20:0] s7_sum5_q;
  reg   [20:0] s7_sum7_q;
  reg [W*18-1:0] s7_rem_q;
  reg  [W*4-1:0] s7_low_q;
  reg  [W*6-1:0] s7_quot_q;
  reg    [W-1:0] s7_full_q;

  wire [W*18-1:0] s7_rem_next;
  wire  [W*4-1:0] s7_low_next;
  wire  [W*6-1:0] s7_quot_next;

  generate
    for (i = 0; i < W; i = i + 1) begin : g_div7
      wire  [6:0] low = s6_low_q[i*7 +: 7];
      wire [20:0] step = divide_step(s6_rem_q[i*18 +: 18], low[6:4], s6_sum_q, s6_sum3_q, s6_sum5_q, s6_sum7_q);
      assign s7_rem_next[i*18 +: 18] = step[17:0];
      assign s7_low_next[i*4 +: 4] = low[3:0];
      assign s7_quot_next[i*6 +: 6] = {s6_quot_q[i*3 +: 3], step[20:18]};
    end
  endgenerate

  wire s7_gclk;
  loupe_icg u_s7_icg (
    .clk(clk),
    .en(adv & s6_valid_q),
    .test_en(scan_en),
    .gclk(s7_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s7_valid_q <= 1'b0;
    else if (adv)
      s7_valid_q <= s6_valid_q;
  end

  always @(posedge s7_gclk) begin
    s7_sof_q <= s6_sof_q;
    s7_eol_q <= s6_eol_q;
    s7_swap_q <= s6_swap_q;
    s7_x_q <= s6_x_q;
    s7_y_q <= s6_y_q;
    s7_luma_q <= s6_luma_q;
    s7_sum_q <= s6_sum_q;
    s7_sum3_q <= s6_sum3_q;
    s7_sum5_q <= s6_sum5_q;
    s7_sum7_q <= s6_sum7_q;
    s7_rem_q <= s7_rem_next;
    s7_low_q <= s7_low_next;
    s7_quot_q <= s7_quot_next;
    s7_full_q <= s6_full_q;
  end

  // Stage 8: quotient bits 3 to 1
  reg          s8_valid_q;
  reg          s8_sof_q;
  reg          s8_eol_q;
  reg          s8_swap_q;
  reg   [10:0] s8_x_q;
  reg   [11:0] s8_y_q;
  reg   [11:0] s8_luma_q;
  reg   [17:0] s8_sum_q;
  reg [W*18-1:0] s8_rem_q;
  reg    [W-1:0] s8_low_q;
  reg  [W*9-1:0] s8_quot_q;
  reg    [W-1:0] s8_full_q;

  wire [W*18-1:0] s8_rem_next;
  wire    [W-1:0] s8_low_next;
  wire  [W*9-1:0] s8_quot_next;

  generate
    for (i = 0; i < W; i = i + 1) begin : g_div8
      wire  [3:0] low = s7_low_q[i*4 +: 4];
      wire [20:0] step = divide_step(s7_rem_q[i*18 +: 18], low[3:1], s7_sum_q, s7_sum3_q, s7_sum5_q, s7_sum7_q);
      assign s8_rem_next[i*18 +: 18] = step[17:0];
      assign s8_low_next[i] = low[0];
      assign s8_quot_next[i*9 +: 9] = {s7_quot_q[i*6 +: 6], step[20:18]};
    end
  endgenerate

  wire s8_gclk;
  loupe_icg u_s8_icg (
    .clk(clk),
    .en(adv & s7_valid_q),
    .test_en(scan_en),
    .gclk(s8_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s8_valid_q <= 1'b0;
    else if (adv)
      s8_valid_q <= s7_valid_q;
  end

  always @(posedge s8_gclk) begin
    s8_sof_q <= s7_sof_q;
    s8_eol_q <= s7_eol_q;
    s8_swap_q <= s7_swap_q;
    s8_x_q <= s7_x_q;
    s8_y_q <= s7_y_q;
    s8_luma_q <= s7_luma_q;
    s8_sum_q <= s7_sum_q;
    s8_rem_q <= s8_rem_next;
    s8_low_q <= s8_low_next;
    s8_quot_q <= s8_quot_next;
    s8_full_q <= s7_full_q;
  end

  // Stage 9: last quotient bit, saturation and the zero sum share
  reg          s9_valid_q;
  reg          s9_sof_q;
  reg          s9_eol_q;
  reg          s9_swap_q;
  reg   [10:0] s9_x_q;
  reg   [11:0] s9_y_q;
  reg   [11:0] s9_luma_q;
  reg [W*10-1:0] s9_w_q;

  wire [W*10-1:0] w_next;
  wire            sum_zero = (s8_sum_q == 18'd0);

  generate
    for (i = 0; i < W; i = i + 1) begin : g_div9
      wire [18:0] trial = {s8_rem_q[i*18 +: 18], s8_low_q[i]};
      wire        last_bit = (trial >= {1'b0, s8_sum_q});
      wire  [9:0] quot = {s8_quot_q[i*9 +: 9], last_bit};
      assign w_next[i*10 +: 10] = sum_zero ? EVEN_SHARE[9:0] : (s8_full_q[i] ? 10'd1023 : quot);
    end
  endgenerate

  wire s9_gclk;
  loupe_icg u_s9_icg (
    .clk(clk),
    .en(adv & s8_valid_q),
    .test_en(scan_en),
    .gclk(s9_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s9_valid_q <= 1'b0;
    else if (adv)
      s9_valid_q <= s8_valid_q;
  end

  always @(posedge s9_gclk) begin
    s9_sof_q <= s8_sof_q;
    s9_eol_q <= s8_eol_q;
    s9_swap_q <= s8_swap_q;
    s9_x_q <= s8_x_q;
    s9_y_q <= s8_y_q;
    s9_luma_q <= s8_luma_q;
    s9_w_q <= w_next;
  end

  assign wt_valid = s9_valid_q;
  assign wt_sof = s9_sof_q;
  assign wt_eol = s9_eol_q;
  assign wt_swap = s9_swap_q;
  assign wt_x = s9_x_q;
  assign wt_y = s9_y_q;
  assign wt_luma = s9_luma_q;
  assign wt_w = s9_w_q;

endmodule

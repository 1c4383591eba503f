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

  // Confidence blend rows. The sum of the rows (conf[j] ? tile : pixel) << j and pixel is
  // pixel * (256 - conf) + tile * conf. The constant row holds the rounding 128 and the 256
  // that completes each inverted center row below.
  function [199:0] blend_rows;
    input [9:0] pixel;
    input [9:0] tile;
    input [7:0] conf;
    reg   [19:0] pick;
    integer      j;
    begin
      for (j = 0; j < 8; j = j + 1) begin
        pick = conf[j] ? {{10{tile[9]}}, tile} : {{10{pixel[9]}}, pixel};
        blend_rows[20*j +: 20] = pick << j;
      end
      blend_rows[160 +: 20] = {{10{pixel[9]}}, pixel};
      blend_rows[180 +: 20] = 20'd384;
    end
  endfunction

  // Rows of the square of a 10-bit value, each cross product once at double weight,
  // packed into six rows
  function [125:0] square_rows;
    input [9:0] value;
    integer     i;
    integer     j;
    integer     column;
    integer     row;
    begin
      square_rows = 126'd0;
      for (i = 0; i < 10; i = i + 1) begin
        column = 2 * i;
        row = (column > 10) ? i - (column - 10) : i;
        square_rows[21*row + column] = value[i];
        for (j = i + 1; j < 10; j = j + 1) begin
          column = i + j + 1;
          row = (column > 10) ? i - (column - 10) : i;
          square_rows[21*row + column] = value[i] & value[j];
        end
      end
    end
  endfunction

  // Distance rows of one axis. The difference arrives in two's complement, so the magnitude is
  // its inverse plus the sign, and the square gains the row sign * (2 * inverse + 1).
  function [146:0] distance_rows;
    input [10:0] diff;
    reg    [9:0] magnitude;
    begin
      magnitude = diff[9:0] ^ {10{diff[10]}};
      distance_rows[125:0] = square_rows(magnitude);
      distance_rows[146:126] = diff[10] ? {10'd0, magnitude, 1'b1} : 21'd0;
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

  // One radix-4 restoring division step, returns two quotient bits and the new remainder
  function [19:0] divide_step;
    input [17:0] rem;
    input  [1:0] next_bits;
    input [17:0] sum1;
    input [19:0] sum3;
    reg   [19:0] trial;
    reg   [20:0] less1;
    reg   [20:0] less2;
    reg   [20:0] less3;
    reg          take0;
    reg          take1;
    reg          take2;
    reg          take3;
    begin
      trial = {rem, next_bits};
      less1 = {1'b0, trial} - {3'd0, sum1};
      less2 = {1'b0, trial} - {2'd0, sum1, 1'b0};
      less3 = {1'b0, trial} - {1'b0, sum3};
      take3 = ~less3[20];
      take2 = ~less2[20] & less3[20];
      take1 = ~less1[20] & less2[20];
      take0 = less1[20];
      divide_step[19:18] = {~less2[20], take3 | take1};
      divide_step[17:0] = ({18{take3}} & less3[17:0]) | ({18{take2}} & less2[17:0])
        | ({18{take1}} & less1[17:0]) | ({18{take0}} & trial[17:0]);
    end
  endfunction

  // Active settings, taken when the swap pixel enters stage 1. That pixel already measures
  // against the staged centers, and the distance shift travels with each pixel from stage 2 to
  // keep earlier pixels on the old value.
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

  wire            swap_in = tl_valid & tl_swap;
  wire [K*10-1:0] cu_use = swap_in ? cfg_cu : cu_q;
  wire [K*10-1:0] cv_use = swap_in ? cfg_cv : cv_q;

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

  // Stage 1: blended chroma minus each center
  // The blend stays in carry-save form and takes one more carry-save level per center, so the
  // stage ends in one carry-propagate adder per difference.
  reg          s1_valid_q;
  reg          s1_sof_q;
  reg          s1_eol_q;
  reg          s1_swap_q;
  reg   [10:0] s1_x_q;
  reg   [11:0] s1_y_q;
  reg   [11:0] s1_luma_q;
  reg [K*11-1:0] s1_du_q;
  reg [K*11-1:0] s1_dv_q;

  wire [19:0] blend_u_sum;
  wire [19:0] blend_u_carry;
  wire [19:0] blend_v_sum;
  wire [19:0] blend_v_carry;

  loupe_csa_tree #(
    .ROWS(10),
    .WIDTH(20)
  ) u_blend_u_tree (
    .rows(blend_rows(tl_u, tl_ut, tl_ct)),
    .sum(blend_u_sum),
    .carry(blend_u_carry)
  );

  loupe_csa_tree #(
    .ROWS(10),
    .WIDTH(20)
  ) u_blend_v_tree (
    .rows(blend_rows(tl_v, tl_vt, tl_ct)),
    .sum(blend_v_sum),
    .carry(blend_v_carry)
  );

  wire [K*11-1:0] du_next;
  wire [K*11-1:0] dv_next;

  generate
    for (i = 0; i < K; i = i + 1) begin : g_center
      wire  [9:0] cu = cu_use[i*10 +: 10];
      wire  [9:0] cv = cv_use[i*10 +: 10];
      wire [19:0] cu_row = {~{{2{cu[9]}}, cu}, 8'd0};
      wire [19:0] cv_row = {~{{2{cv[9]}}, cv}, 8'd0};
      wire [19:0] u_sum;
      wire [19:0] u_carry;
      wire [19:0] v_sum;
      wire [19:0] v_carry;

      loupe_csa_tree #(
        .ROWS(3),
        .WIDTH(20)
      ) u_u_tree (
        .rows({cu_row, blend_u_carry, blend_u_sum}),
        .sum(u_sum),
        .carry(u_carry)
      );

      loupe_csa_tree #(
        .ROWS(3),
        .WIDTH(20)
      ) u_v_tree (
        .rows({cv_row, blend_v_carry, blend_v_sum}),
        .sum(v_sum),
        .carry(v_carry)
      );

      wire [19:0] u_total = u_sum + u_carry;
      wire [19:0] v_total = v_sum + v_carry;
      assign du_next[i*11 +: 11] = u_total[18:8];
      assign dv_next[i*11 +: 11] = v_total[18:8];
    end
  endgenerate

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
    s1_du_q <= du_next;
    s1_dv_q <= dv_next;
  end

  // Stage 2: squared distances
  // The final adder is split across the stage boundary. This stage adds the low bits, and the
  // lookup stage adds the high bits with the carry out of the low ones.
  reg          s2_valid_q;
  reg          s2_sof_q;
  reg          s2_eol_q;
  reg          s2_swap_q;
  reg   [10:0] s2_x_q;
  reg   [11:0] s2_y_q;
  reg   [11:0] s2_luma_q;
  reg    [3:0] s2_shift_q;
  reg [K*11-1:0] s2_dist_low_q;
  reg [K*10-1:0] s2_dist_sum_q;
  reg [K*10-1:0] s2_dist_carry_q;
  reg    [K-1:0] s2_dist_cin_q;

  wire [K*11-1:0] dist_low_next;
  wire [K*10-1:0] dist_sum_next;
  wire [K*10-1:0] dist_carry_next;
  wire    [K-1:0] dist_cin_next;

  generate
    for (i = 0; i < K; i = i + 1) begin : g_square
      wire [20:0] sum;
      wire [20:0] carry;
      wire [11:0] low;

      loupe_csa_tree #(
        .ROWS(14),
        .WIDTH(21)
      ) u_tree (
        .rows({distance_rows(s1_dv_q[i*11 +: 11]), distance_rows(s1_du_q[i*11 +: 11])}),
        .sum(sum),
        .carry(carry)
      );

      assign low = {1'b0, sum[10:0]} + {1'b0, carry[10:0]};
      assign dist_low_next[i*11 +: 11] = low[10:0];
      assign dist_cin_next[i] = low[11];
      assign dist_sum_next[i*10 +: 10] = sum[20:11];
      assign dist_carry_next[i*10 +: 10] = carry[20:11];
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
    s2_dist_low_q <= dist_low_next;
    s2_dist_sum_q <= dist_sum_next;
    s2_dist_carry_q <= dist_carry_next;
    s2_dist_cin_q <= dist_cin_next;
  end

  // Stage 3: exponent table lookup
  reg          s3_valid_q;
  reg          s3_sof_q;
  reg          s3_eol_q;
  reg          s3_swap_q;
  reg   [10:0] s3_x_q;
  reg   [11:0] s3_y_q;
  reg   [11:0] s3_luma_q;
  reg [K*16-1:0] s3_e_q;

  wire [K*16-1:0] e_next;

  generate
    for (i = 0; i < K; i = i + 1) begin : g_lookup
      wire  [9:0] high = s2_dist_sum_q[i*10 +: 10] + s2_dist_carry_q[i*10 +: 10] + {9'd0, s2_dist_cin_q[i]};
      wire  [5:0] index = table_index({high, s2_dist_low_q[i*11 +: 11]}, s2_shift_q);
      assign e_next[i*16 +: 16] = exp_flat[index*16 +: 16];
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
    s3_e_q <= e_next;
  end

  // Stage 4: sum, three times the sum, and the rounded numerators
  // Twice a numerator is e * 2048 + S - S[0], so each numerator is one carry-save tree over the
  // sum rows, with the parity of the exponents standing for S[0].
  reg          s4_valid_q;
  reg          s4_sof_q;
  reg          s4_eol_q;
  reg          s4_swap_q;
  reg   [10:0] s4_x_q;
  reg   [11:0] s4_y_q;
  reg   [11:0] s4_luma_q;
  reg   [17:0] s4_sum_q;
  reg   [19:0] s4_sum3_q;
  reg [W*27-1:0] s4_num_q;

  wire   [K*28-1:0] sum_rows;
  wire [2*K*20-1:0] sum3_rows;
  wire      [K-1:0] low_bits;

  generate
    for (i = 0; i < K; i = i + 1) begin : g_sum_rows
      wire [15:0] e = s3_e_q[i*16 +: 16];
      assign sum_rows[i*28 +: 28] = {12'd0, e};
      assign sum3_rows[2*i*20 +: 20] = {4'd0, e};
      assign sum3_rows[(2*i+1)*20 +: 20] = {3'd0, e, 1'b0};
      assign low_bits[i] = e[0];
    end
  endgenerate

  wire [27:0] sum_sum;
  wire [27:0] sum_carry;
  wire [19:0] sum3_sum;
  wire [19:0] sum3_carry;
  wire [27:0] parity_row = {28{^low_bits}};

  loupe_csa_tree #(
    .ROWS(K),
    .WIDTH(28)
  ) u_sum_tree (
    .rows(sum_rows),
    .sum(sum_sum),
    .carry(sum_carry)
  );

  loupe_csa_tree #(
    .ROWS(2 * K),
    .WIDTH(20)
  ) u_sum3_tree (
    .rows(sum3_rows),
    .sum(sum3_sum),
    .carry(sum3_carry)
  );

  wire [27:0] sum_next = sum_sum + sum_carry;
  wire [19:0] sum3_next = sum3_sum + sum3_carry;
  wire [W*27-1:0] num_next;

  generate
    for (i = 0; i < W; i = i + 1) begin : g_num
      wire [27:0] e_row = {1'b0, s3_e_q[i*16 +: 16], 11'd0};
      wire [27:0] sum;
      wire [27:0] carry;
      wire [27:0] twice;

      loupe_csa_tree #(
        .ROWS(4),
        .WIDTH(28)
      ) u_tree (
        .rows({parity_row, e_row, sum_carry, sum_sum}),
        .sum(sum),
        .carry(carry)
      );

      assign twice = sum + carry;
      assign num_next[i*27 +: 27] = twice[27:1];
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
    s4_sum_q <= sum_next[17:0];
    s4_sum3_q <= sum3_next;
    s4_num_q <= num_next;
  end

  // Stage 5: saturation check and quotient bits 9 and 8. A numerator of 1024 times the sum or
  // more saturates to 1023. Any other quotient fits in ten bits, and the numerator's upper bits
  // are the first remainder.
  reg          s5_valid_q;
  reg          s5_sof_q;
  reg          s5_eol_q;
  reg          s5_swap_q;
  reg   [10:0] s5_x_q;
  reg   [11:0] s5_y_q;
  reg   [11:0] s5_luma_q;
  reg          s5_zero_q;
  reg   [17:0] s5_sum_q;
  reg   [19:0] s5_sum3_q;
  reg [W*18-1:0] s5_rem_q;
  reg  [W*8-1:0] s5_low_q;
  reg  [W*2-1:0] s5_quot_q;
  reg    [W-1:0] s5_full_q;

  wire [W*18-1:0] s5_rem_next;
  wire  [W*8-1:0] s5_low_next;
  wire  [W*2-1:0] s5_quot_next;
  wire    [W-1:0] s5_full_next;

  generate
    for (i = 0; i < W; i = i + 1) begin : g_div5
      wire [26:0] num = s4_num_q[i*27 +: 27];
      wire [19:0] step = divide_step({1'b0, num[26:10]}, num[9:8], s4_sum_q, s4_sum3_q);
      assign s5_rem_next[i*18 +: 18] = step[17:0];
      assign s5_low_next[i*8 +: 8] = num[7:0];
      assign s5_quot_next[i*2 +: 2] = step[19:18];
      assign s5_full_next[i] = ({1'b0, num[26:10]} >= s4_sum_q);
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
    s5_zero_q <= (s4_sum_q == 18'd0);
    s5_sum_q <= s4_sum_q;
    s5_sum3_q <= s4_sum3_q;
    s5_rem_q <= s5_rem_next;
    s5_low_q <= s5_low_next;
    s5_quot_q <= s5_quot_next;
    s5_full_q <= s5_full_next;
  end

  // Stage 6: quotient bits 7 and 6
  reg          s6_valid_q;
  reg          s6_sof_q;
  reg          s6_eol_q;
  reg          s6_swap_q;
  reg   [10:0] s6_x_q;
  reg   [11:0] s6_y_q;
  reg   [11:0] s6_luma_q;
  reg          s6_zero_q;
  reg   [17:0] s6_sum_q;
  reg   [19:0] s6_sum3_q;
  reg [W*18-1:0] s6_rem_q;
  reg  [W*6-1:0] s6_low_q;
  reg  [W*4-1:0] s6_quot_q;
  reg    [W-1:0] s6_full_q;

  wire [W*18-1:0] s6_rem_next;
  wire  [W*6-1:0] s6_low_next;
  wire  [W*4-1:0] s6_quot_next;

  generate
    for (i = 0; i < W; i = i + 1) begin : g_div6
      wire  [7:0] low = s5_low_q[i*8 +: 8];
      wire [19:0] step = divide_step(s5_rem_q[i*18 +: 18], low[7:6], s5_sum_q, s5_sum3_q);
      assign s6_rem_next[i*18 +: 18] = step[17:0];
      assign s6_low_next[i*6 +: 6] = low[5:0];
      assign s6_quot_next[i*4 +: 4] = {s5_quot_q[i*2 +: 2], step[19:18]};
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
    s6_zero_q <= s5_zero_q;
    s6_sum_q <= s5_sum_q;
    s6_sum3_q <= s5_sum3_q;
    s6_rem_q <= s6_rem_next;
    s6_low_q <= s6_low_next;
    s6_quot_q <= s6_quot_next;
    s6_full_q <= s5_full_q;
  end

  // Stage 7: quotient bits 5 and 4
  reg          s7_valid_q;
  reg          s7_sof_q;
  reg          s7_eol_q;
  reg          s7_swap_q;
  reg   [10:0] s7_x_q;
  reg   [11:0] s7_y_q;
  reg   [11:0] s7_luma_q;
  reg          s7_zero_q;
  reg   [17:0] s7_sum_q;
  reg   [19:0] s7_sum3_q;
  reg [W*18-1:0] s7_rem_q;
  reg  [W*4-1:0] s7_low_q;
  reg  [W*6-1:0] s7_quot_q;
  reg    [W-1:0] s7_full_q;

  wire [W*18-1:0] s7_rem_next;
  wire  [W*4-1:0] s7_low_next;
  wire  [W*6-1:0] s7_quot_next;

  generate
    for (i = 0; i < W; i = i + 1) begin : g_div7
      wire  [5:0] low = s6_low_q[i*6 +: 6];
      wire [19:0] step = divide_step(s6_rem_q[i*18 +: 18], low[5:4], s6_sum_q, s6_sum3_q);
      assign s7_rem_next[i*18 +: 18] = step[17:0];
      assign s7_low_next[i*4 +: 4] = low[3:0];
      assign s7_quot_next[i*6 +: 6] = {s6_quot_q[i*4 +: 4], step[19:18]};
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
    s7_zero_q <= s6_zero_q;
    s7_sum_q <= s6_sum_q;
    s7_sum3_q <= s6_sum3_q;
    s7_rem_q <= s7_rem_next;
    s7_low_q <= s7_low_next;
    s7_quot_q <= s7_quot_next;
    s7_full_q <= s6_full_q;
  end

  // Stage 8: quotient bits 3 and 2
  reg          s8_valid_q;
  reg          s8_sof_q;
  reg          s8_eol_q;
  reg          s8_swap_q;
  reg   [10:0] s8_x_q;
  reg   [11:0] s8_y_q;
  reg   [11:0] s8_luma_q;
  reg          s8_zero_q;
  reg   [17:0] s8_sum_q;
  reg   [19:0] s8_sum3_q;
  reg [W*18-1:0] s8_rem_q;
  reg  [W*2-1:0] s8_low_q;
  reg  [W*8-1:0] s8_quot_q;
  reg    [W-1:0] s8_full_q;

  wire [W*18-1:0] s8_rem_next;
  wire  [W*2-1:0] s8_low_next;
  wire  [W*8-1:0] s8_quot_next;

  generate
    for (i = 0; i < W; i = i + 1) begin : g_div8
      wire  [3:0] low = s7_low_q[i*4 +: 4];
      wire [19:0] step = divide_step(s7_rem_q[i*18 +: 18], low[3:2], s7_sum_q, s7_sum3_q);
      assign s8_rem_next[i*18 +: 18] = step[17:0];
      assign s8_low_next[i*2 +: 2] = low[1:0];
      assign s8_quot_next[i*8 +: 8] = {s7_quot_q[i*6 +: 6], step[19:18]};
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
    s8_zero_q <= s7_zero_q;
    s8_sum_q <= s7_sum_q;
    s8_sum3_q <= s7_sum3_q;
    s8_rem_q <= s8_rem_next;
    s8_low_q <= s8_low_next;
    s8_quot_q <= s8_quot_next;
    s8_full_q <= s7_full_q;
  end

  // Stage 9: quotient bits 1 and 0, saturation and the zero sum share
  reg          s9_valid_q;
  reg          s9_sof_q;
  reg          s9_eol_q;
  reg          s9_swap_q;
  reg   [10:0] s9_x_q;
  reg   [11:0] s9_y_q;
  reg   [11:0] s9_luma_q;
  reg [W*10-1:0] s9_w_q;

  wire [W*10-1:0] w_next;

  generate
    for (i = 0; i < W; i = i + 1) begin : g_div9
      wire [19:0] step = divide_step(s8_rem_q[i*18 +: 18], s8_low_q[i*2 +: 2], s8_sum_q, s8_sum3_q);
      wire  [9:0] quot = {s8_quot_q[i*8 +: 8], step[19:18]};
      assign w_next[i*10 +: 10] = s8_zero_q ? EVEN_SHARE[9:0] : (s8_full_q[i] ? 10'd1023 : quot);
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

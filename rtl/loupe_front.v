// Chroma front end
module loupe_front (
  input         clk,
  input         srst_n,
  input         adv,
  input         scan_en,
  input         in_valid,
  input         in_sof,
  input         in_eol,
  input  [10:0] in_x,
  input  [11:0] in_y,
  input  [11:0] in_r,
  input  [11:0] in_g,
  input  [11:0] in_b,
  output        fr_valid,
  output        fr_sof,
  output        fr_eol,
  output [10:0] fr_x,
  output [11:0] fr_y,
  output [11:0] fr_luma,
  output  [9:0] fr_u,
  output  [9:0] fr_v
);

  // Leading one and mantissa, a zero input counts as one
  function [10:0] log_split;
    input [11:0] value;
    reg    [3:0] lead;
    reg   [11:0] norm;
    integer      i;
    begin
      lead = 4'd0;
      for (i = 1; i < 12; i = i + 1) begin
        if (value[i])
          lead = i[3:0];
      end
      norm = value << (4'd11 - lead);
      log_split = {lead, norm[10:4]};
    end
  endfunction

  // Mantissa correction of one table entry
  function [3:0] corr_entry;
    input integer frac;
    integer       scaled;
    begin
      scaled = (frac * (128 - frac) * 11) >> 12;
      corr_entry = scaled[3:0];
    end
  endfunction

  // Mantissa correction from the table
  // The table is written as a sum of products. Written as an indexed constant it would become a
  // ROM, and synthesis would move the stage 2 register behind it.
  function [3:0] corr_lookup;
    input [6:0] frac;
    integer     n;
    begin
      corr_lookup = 4'd0;
      for (n = 0; n < 128; n = n + 1)
        corr_lookup = corr_lookup | ({4{frac == n}} & corr_entry(n));
    end
  endfunction

  // Halved chroma difference, clamped to 10 bits
  function [9:0] chroma;
    input [10:0] log_g;
    input [10:0] log_c;
    reg   [11:0] diff;
    begin
      diff = {1'b0, log_g} - {1'b0, log_c};
      if (diff[11] & ~diff[10])
        chroma = 10'h200;
      else if (~diff[11] & diff[10])
        chroma = 10'h1FF;
      else
        chroma = diff[10:1];
    end
  endfunction

  // Guide sum rows of 77 R + 150 G + 29 B + 128
  function [259:0] luma_rows;
    input [11:0] red;
    input [11:0] green;
    input [11:0] blue;
    begin
      luma_rows[0 +: 20] = {8'd0, red} << 6;
      luma_rows[20 +: 20] = {8'd0, red} << 3;
      luma_rows[40 +: 20] = {8'd0, red} << 2;
      luma_rows[60 +: 20] = {8'd0, red};
      luma_rows[80 +: 20] = {8'd0, green} << 7;
      luma_rows[100 +: 20] = {8'd0, green} << 4;
      luma_rows[120 +: 20] = {8'd0, green} << 2;
      luma_rows[140 +: 20] = {8'd0, green} << 1;
      luma_rows[160 +: 20] = {8'd0, blue} << 4;
      luma_rows[180 +: 20] = {8'd0, blue} << 3;
      luma_rows[200 +: 20] = {8'd0, blue} << 2;
      luma_rows[220 +: 20] = {8'd0, blue};
      luma_rows[240 +: 20] = 20'd128;
    end
  endfunction

  // Stage 1: input pixel
  // Only the skid head is registered here, because the skid select already takes a good part
  // of the cycle before this stage.
  reg        s1_valid_q;
  reg        s1_sof_q;
  reg        s1_eol_q;
  reg [10:0] s1_x_q;
  reg [11:0] s1_y_q;
  reg [11:0] s1_r_q;
  reg [11:0] s1_g_q;
  reg [11:0] s1_b_q;

  wire s1_gclk;
  loupe_icg u_s1_icg (
    .clk(clk),
    .en(adv & in_valid),
    .test_en(scan_en),
    .gclk(s1_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s1_valid_q <= 1'b0;
    else if (adv)
      s1_valid_q <= in_valid;
  end

  always @(posedge s1_gclk) begin
    s1_sof_q <= in_sof;
    s1_eol_q <= in_eol;
    s1_x_q <= in_x;
    s1_y_q <= in_y;
    s1_r_q <= in_r;
    s1_g_q <= in_g;
    s1_b_q <= in_b;
  end

  // Stage 2: guide sum and normalization
  reg        s2_valid_q;
  reg        s2_sof_q;
  reg        s2_eol_q;
  reg [10:0] s2_x_q;
  reg [11:0] s2_y_q;
  reg [11:0] s2_luma_q;
  reg [10:0] s2_split_r_q;
  reg [10:0] s2_split_g_q;
  reg [10:0] s2_split_b_q;

  wire [19:0] luma_sum;
  wire [19:0] luma_carry;

  loupe_csa_tree #(
    .ROWS(13),
    .WIDTH(20)
  ) u_luma_tree (
    .rows(luma_rows(s1_r_q, s1_g_q, s1_b_q)),
    .sum(luma_sum),
    .carry(luma_carry)
  );

  wire [19:0] luma_total = luma_sum + luma_carry;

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
    s2_x_q <= s1_x_q;
    s2_y_q <= s1_y_q;
    s2_luma_q <= luma_total[19:8];
    s2_split_r_q <= log_split(s1_r_q);
    s2_split_g_q <= log_split(s1_g_q);
    s2_split_b_q <= log_split(s1_b_q);
  end

  // Stage 3: logarithms
  reg        s3_valid_q;
  reg        s3_sof_q;
  reg        s3_eol_q;
  reg [10:0] s3_x_q;
  reg [11:0] s3_y_q;
  reg [11:0] s3_luma_q;
  reg [10:0] s3_log_r_q;
  reg [10:0] s3_log_g_q;
  reg [10:0] s3_log_b_q;

  wire [3:0] corr_r = corr_lookup(s2_split_r_q[6:0]);
  wire [3:0] corr_g = corr_lookup(s2_split_g_q[6:0]);
  wire [3:0] corr_b = corr_lookup(s2_split_b_q[6:0]);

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
    s3_x_q <= s2_x_q;
    s3_y_q <= s2_y_q;
    s3_luma_q <= s2_luma_q;
    s3_log_r_q <= s2_split_r_q + {7'd0, corr_r};
    s3_log_g_q <= s2_split_g_q + {7'd0, corr_g};
    s3_log_b_q <= s2_split_b_q + {7'd0, corr_b};
  end

  // Stage 4: chroma
  reg        s4_valid_q;
  reg        s4_sof_q;
  reg        s4_eol_q;
  reg [10:0] s4_x_q;
  reg [11:0] s4_y_q;
  reg [11:0] s4_luma_q;
  reg  [9:0] s4_u_q;
  reg  [9:0] s4_v_q;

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
    s4_x_q <= s3_x_q;
    s4_y_q <= s3_y_q;
    s4_luma_q <= s3_luma_q;
    s4_u_q <= chroma(s3_log_g_q, s3_log_r_q);
    s4_v_q <= chroma(s3_log_g_q, s3_log_b_q);
  end

  assign fr_valid = s4_valid_q;
  assign fr_sof = s4_sof_q;
  assign fr_eol = s4_eol_q;
  assign fr_x = s4_x_q;
  assign fr_y = s4_y_q;
  assign fr_luma = s4_luma_q;
  assign fr_u = s4_u_q;
  assign fr_v = s4_v_q;

endmodule

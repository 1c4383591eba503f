// Gain unit
module loupe_gain #(
  parameter K = 3
) (
  input                 clk,
  input                 srst_n,
  input                 adv,
  input                 scan_en,
  input                 sv_valid,
  input                 sv_sof,
  input                 sv_eol,
  input                 sv_swap,
  input  [(K-1)*10-1:0] sv_w,
  input                 dl_valid,
  input                 dl_sof,
  input                 dl_eol,
  input          [11:0] dl_r,
  input          [11:0] dl_g,
  input          [11:0] dl_b,
  output                gn_valid,
  output                gn_sof,
  output                gn_eol,
  output         [11:0] gn_r,
  output         [11:0] gn_g,
  output         [11:0] gn_b,
  input    [K*9*12-1:0] cfg_m,
  output                commit_done
);

  localparam N = K - 1;

  // Constant rows stand in for the sign extension of the partial products.
  // The rounding term 512 sits in the row of the last matrix, 128 in the
  // apply constant.
  localparam [25:0] MIX_CONST = 26'd0 - 26'd2097152 - N * (26'd4194304 - 26'd4096);
  localparam [25:0] APPLY_CONST = 26'd128 - 3 * (26'd8388608 - 26'd2048);

  // The implied last weight is 1024 minus the stored ones, so a blended
  // coefficient is 1024 * m[K-1][j] plus the stored weights times the matrix
  // differences m[k][j] - m[K-1][j]. The active copy holds those differences
  // and the last matrix.
  reg  [N*9*13-1:0] diff_q;
  reg     [9*12-1:0] last_q;
  wire [N*9*13-1:0] diff_in;
  wire    [9*12-1:0] last_identity;
  wire               swap_in = adv & sv_valid & sv_swap;

  genvar k;
  genvar j;
  generate
    for (j = 0; j < 9; j = j + 1) begin : g_last
      assign last_identity[12*j +: 12] = (j % 4 == 0) ? 12'h100 : 12'h000;

      for (k = 0; k < N; k = k + 1) begin : g_diff
        wire [11:0] coeff = cfg_m[12*(9*k+j) +: 12];
        wire [11:0] last = cfg_m[12*(9*N+j) +: 12];

        assign diff_in[13*(9*k+j) +: 13] = {coeff[11], coeff} - {last[11], last};
      end
    end
  endgenerate

  wire matrix_gclk;
  loupe_icg u_matrix_icg (
    .clk(clk),
    .en(~srst_n | swap_in),
    .test_en(scan_en),
    .gclk(matrix_gclk)
  );

  always @(posedge matrix_gclk) begin
    if (!srst_n) begin
      diff_q <= {N*9*13{1'b0}};
      last_q <= last_identity;
    end else begin
      diff_q <= diff_in;
      last_q <= cfg_m[12*9*N +: 108];
    end
  end

  // Report the copy to the register bank
  reg commit_done_q;

  always @(posedge clk) begin
    if (!srst_n)
      commit_done_q <= 1'b0;
    else
      commit_done_q <= swap_in;
  end

  assign commit_done = commit_done_q;

  // Shift the valid bits and gate each stage
  reg  [7:1] valid_q;
  wire [7:1] stage_en = {valid_q[6:1], sv_valid} & {7{adv}};
  wire [7:1] stage_gclk;

  always @(posedge clk) begin
    if (!srst_n)
      valid_q <= 7'd0;
    else if (adv)
      valid_q <= {valid_q[6:1], sv_valid};
  end

  genvar stage;
  generate
    for (stage = 1; stage <= 7; stage = stage + 1) begin : g_gate
      loupe_icg u_icg (
        .clk(clk),
        .en(stage_en[stage]),
        .test_en(scan_en),
        .gclk(stage_gclk[stage])
      );
    end
  endgenerate

  // Register the delayed pixel
  reg        s1_sof_q;
  reg        s1_eol_q;
  reg [35:0] s1_rgb_q;

  always @(posedge stage_gclk[1]) begin
    s1_sof_q <= dl_sof;
    s1_eol_q <= dl_eol;
    s1_rgb_q <= {dl_r, dl_g, dl_b};
  end

  // Register the weights once for each row of the matrix, because every
  // weight bit gates over a hundred partial product bits. Each copy has its
  // own clock gate so that synthesis does not merge the copies.
  wire [3*N*10-1:0] s1_w;

  genvar copy;
  generate
    for (copy = 0; copy < 3; copy = copy + 1) begin : g_copy
      wire           gclk;
      reg [N*10-1:0] weight_q;

      loupe_icg u_icg (
        .clk(clk),
        .en(stage_en[1]),
        .test_en(scan_en),
        .gclk(gclk)
      );

      always @(posedge gclk)
        weight_q <= sv_w;

      assign s1_w[N*10*copy +: N*10] = weight_q;
    end
  endgenerate

  // Reduce each blended coefficient to two rows
  localparam MIX_ROWS = 10 * N + 2;

  reg         s2_sof_q;
  reg         s2_eol_q;
  reg  [35:0] s2_rgb_q;
  reg [233:0] s2_sum_q;
  reg [233:0] s2_carry_q;

  wire [233:0] mix_sum;
  wire [233:0] mix_carry;

  // Each partial product row carries its sign bit inverted and gated, and
  // the constant row makes up the difference
  function [MIX_ROWS*26-1:0] mix_rows;
    input [N*10-1:0] weights;
    input [N*13-1:0] diffs;
    input     [11:0] last;
    reg       [12:0] diff;
    reg       [12:0] part;
    integer          index;
    integer          bit_index;
    begin
      for (index = 0; index < N; index = index + 1) begin
        diff = diffs[13*index +: 13];
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
          part = {~(weights[10*index+bit_index] & diff[12]), diff[11:0] & {12{weights[10*index+bit_index]}}};
          mix_rows[26*(10*index+bit_index) +: 26] = {13'd0, part} << bit_index;
        end
      end
      mix_rows[26*(10*N) +: 26] = {4'd0, ~last[11], last[10:0], 10'd512};
      mix_rows[26*(10*N+1) +: 26] = MIX_CONST;
    end
  endfunction

  generate
    for (j = 0; j < 9; j = j + 1) begin : g_mix
      wire [N*13-1:0] diffs;

      for (k = 0; k < N; k = k + 1) begin : g_diff
        assign diffs[13*k +: 13] = diff_q[13*(9*k+j) +: 13];
      end

      wire [MIX_ROWS*26-1:0] rows = mix_rows(s1_w[N*10*(j/3) +: N*10], diffs, last_q[12*j +: 12]);

      loupe_csa_tree #(
        .ROWS(MIX_ROWS),
        .WIDTH(26)
      ) u_tree (
        .rows(rows),
        .sum(mix_sum[26*j +: 26]),
        .carry(mix_carry[26*j +: 26])
      );
    end
  endgenerate

  always @(posedge stage_gclk[2]) begin
    s2_sof_q <= s1_sof_q;
    s2_eol_q <= s1_eol_q;
    s2_rgb_q <= s1_rgb_q;
    s2_sum_q <= mix_sum;
    s2_carry_q <= mix_carry;
  end

  // Add, shift by 10 and saturate
  reg         s3_sof_q;
  reg         s3_eol_q;
  reg [107:0] s3_coeff_q;

  wire [107:0] coeff;

  generate
    for (j = 0; j < 9; j = j + 1) begin : g_coeff
      wire [25:0] total = s2_sum_q[26*j +: 26] + s2_carry_q[26*j +: 26];
      wire [15:0] value = total[25:10];

      assign coeff[12*j +: 12] = (value[15] & ~(&value[14:11])) ? 12'h800 :
                                 (~value[15] & (|value[14:11])) ? 12'h7FF : value[11:0];
    end
  endgenerate

  always @(posedge stage_gclk[3]) begin
    s3_sof_q <= s2_sof_q;
    s3_eol_q <= s2_eol_q;
    s3_coeff_q <= coeff;
  end

  // Register the pixel once for each output channel, for the same reason as
  // the weights
  wire [107:0] s3_rgb;

  generate
    for (copy = 0; copy < 3; copy = copy + 1) begin : g_pixel
      wire        gclk;
      reg  [35:0] rgb_q;

      loupe_icg u_icg (
        .clk(clk),
        .en(stage_en[3]),
        .test_en(scan_en),
        .gclk(gclk)
      );

      always @(posedge gclk)
        rgb_q <= s2_rgb_q;

      assign s3_rgb[36*copy +: 36] = rgb_q;
    end
  endgenerate

  // Reduce each output channel to two rows
  reg        s4_sof_q;
  reg        s4_eol_q;
  reg [77:0] s4_sum_q;
  reg [77:0] s4_carry_q;

  wire [77:0] apply_sum;
  wire [77:0] apply_carry;

  genvar channel;
  function [37*26-1:0] apply_rows;
    input [35:0] coeffs;
    input [35:0] rgb;
    reg   [11:0] coeff;
    reg   [11:0] color;
    reg   [11:0] part;
    integer      index;
    integer      bit_index;
    begin
      for (index = 0; index < 3; index = index + 1) begin
        coeff = coeffs[12*index +: 12];
        color = rgb[12*(2-index) +: 12];
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
          part = {~(color[bit_index] & coeff[11]), coeff[10:0] & {11{color[bit_index]}}};
          apply_rows[26*(12*index+bit_index) +: 26] = {14'd0, part} << bit_index;
        end
      end
      apply_rows[26*36 +: 26] = APPLY_CONST;
    end
  endfunction

  generate
    for (channel = 0; channel < 3; channel = channel + 1) begin : g_apply
      wire [37*26-1:0] rows = apply_rows(s3_coeff_q[36*channel +: 36], s3_rgb[36*channel +: 36]);

      loupe_csa_tree #(
        .ROWS(37),
        .WIDTH(26)
      ) u_tree (
        .rows(rows),
        .sum(apply_sum[26*channel +: 26]),
        .carry(apply_carry[26*channel +: 26])
      );
    end
  endgenerate

  always @(posedge stage_gclk[4]) begin
    s4_sof_q <= s3_sof_q;
    s4_eol_q <= s3_eol_q;
    s4_sum_q <= apply_sum;
    s4_carry_q <= apply_carry;
  end

  // Add, shift by 8 and clamp
  reg        s5_sof_q;
  reg        s5_eol_q;
  reg [35:0] s5_rgb_q;

  wire [35:0] result;

  generate
    for (channel = 0; channel < 3; channel = channel + 1) begin : g_result
      wire [25:0] total = s4_sum_q[26*channel +: 26] + s4_carry_q[26*channel +: 26];
      wire [17:0] value = total[25:8];

      assign result[12*(2-channel) +: 12] = value[17] ? 12'h000 : ((|value[16:12]) ? 12'hFFF : value[11:0]);
    end
  endgenerate

  always @(posedge stage_gclk[5]) begin
    s5_sof_q <= s4_sof_q;
    s5_eol_q <= s4_eol_q;
    s5_rgb_q <= result;
  end

  // Carry the result to the output skid
  reg        s6_sof_q;
  reg        s6_eol_q;
  reg [35:0] s6_rgb_q;
  reg        s7_sof_q;
  reg        s7_eol_q;
  reg [35:0] s7_rgb_q;

  always @(posedge stage_gclk[6]) begin
    s6_sof_q <= s5_sof_q;
    s6_eol_q <= s5_eol_q;
    s6_rgb_q <= s5_rgb_q;
  end

  always @(posedge stage_gclk[7]) begin
    s7_sof_q <= s6_sof_q;
    s7_eol_q <= s6_eol_q;
    s7_rgb_q <= s6_rgb_q;
  end

  assign gn_valid = valid_q[7];
  assign gn_sof = s7_sof_q;
  assign gn_eol = s7_eol_q;
  assign gn_r = s7_rgb_q[35:24];
  assign gn_g = s7_rgb_q[23:12];
  assign gn_b = s7_rgb_q[11:0];

  // Check the delay line against the smoother
  always @(posedge clk) begin
    if (srst_n)
      assert ((sv_valid == dl_valid) & (~sv_valid | ((sv_sof == dl_sof) & (sv_eol == dl_eol))));
  end

endmodule

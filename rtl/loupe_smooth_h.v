// Horizontal edge-aware smoother
module loupe_smooth_h #(
  parameter K = 3
) (
  input                 clk,
  input                 srst_n,
  input                 adv,
  input                 scan_en,
  input                 wt_valid,
  input                 wt_sof,
  input                 wt_eol,
  input                 wt_swap,
  input          [10:0] wt_x,
  input          [11:0] wt_y,
  input          [11:0] wt_luma,
  input  [(K-1)*10-1:0] wt_w,
  output                sh_valid,
  output                sh_sof,
  output                sh_eol,
  output                sh_swap,
  output         [10:0] sh_x,
  output         [11:0] sh_y,
  output         [11:0] sh_luma,
  output [(K-1)*10-1:0] sh_h,
  output                h1_valid,
  output         [10:0] h1_x,
  output         [11:0] h1_y,
  input           [3:0] cfg_edge_shift,
  input                 edge_we,
  input           [5:0] tab_idx,
  input           [7:0] tab_wdata,
  input           [5:0] tab_ridx,
  output          [7:0] edge_rdata,
  input           [5:0] edge_vidx,
  output          [7:0] edge_vdata
);

  localparam N = K - 1;

  // Edge table, one clock gate per entry
  wire [511:0] edge_table;

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_edge
      wire      gclk;
      reg [7:0] value_q;

      loupe_icg u_icg (
        .clk(clk),
        .en(~srst_n | (edge_we & (tab_idx == entry))),
        .test_en(scan_en),
        .gclk(gclk)
      );

      always @(posedge gclk) begin
        if (!srst_n)
          value_q <= 8'd0;
        else
          value_q <= tab_wdata;
      end

      assign edge_table[8*entry +: 8] = value_q;
    end
  endgenerate

  assign edge_rdata = edge_table[8*tab_ridx +: 8];
  assign edge_vdata = edge_table[8*edge_vidx +: 8];

  // Take the edge shift with the swap pixel, which starts a row and so
  // never uses the shift itself
  reg [3:0] edge_shift_q;

  always @(posedge clk) begin
    if (!srst_n)
      edge_shift_q <= 4'd0;
    else if (adv & wt_valid & wt_swap)
      edge_shift_q <= cfg_edge_shift;
  end

  // Stage 1 registers
  reg             s1_valid_q;
  reg             s1_sof_q;
  reg             s1_eol_q;
  reg             s1_swap_q;
  reg      [10:0] s1_x_q;
  reg      [11:0] s1_y_q;
  reg      [11:0] s1_luma_q;
  reg       [7:0] s1_ah_q;
  reg  [N*10-1:0] s1_w_q;
  reg  [N*11-1:0] s1_base_q;

  // Measure the guide step from the previous pixel
  wire [12:0] step_up = {1'b0, wt_luma} - {1'b0, s1_luma_q};
  wire [11:0] step_down = s1_luma_q - wt_luma;
  wire [11:0] step = step_up[12] ? step_down : step_up[11:0];

  // Window the step and flag steps past the last entry
  wire [11:0] step_scaled = step >> edge_shift_q;
  wire [11:0] over_mask = 12'hFFF << ({1'b0, edge_shift_q} + 5'd6);
  wire        step_over = |(step & over_mask);

  // Look up the coefficient. A row start takes its own weights, so its
  // coefficient is zero.
  wire [7:0] table_coeff = edge_table[8*step_scaled[5:0] +: 8];
  wire [7:0] ah = (wt_x == 11'd0) ? 8'd0 : (step_over ? edge_table[511:504] : table_coeff);

  // Add the rounding constant to each weight
  wire [N*11-1:0] base;

  genvar k;
  generate
    for (k = 0; k < N; k = k + 1) begin : g_base
      assign base[11*k +: 11] = {1'b0, wt_w[10*k +: 10]} + 11'd128;
    end
  endgenerate

  wire s1_gclk;
  loupe_icg u_s1_icg (
    .clk(clk),
    .en(adv & wt_valid),
    .test_en(scan_en),
    .gclk(s1_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s1_valid_q <= 1'b0;
    else if (adv)
      s1_valid_q <= wt_valid;
  end

  always @(posedge s1_gclk) begin
    s1_sof_q <= wt_sof;
    s1_eol_q <= wt_eol;
    s1_swap_q <= wt_swap;
    s1_x_q <= wt_x;
    s1_y_q <= wt_y;
    s1_luma_q <= wt_luma;
    s1_ah_q <= ah;
    s1_w_q <= wt_w;
    s1_base_q <= base;
  end

  // Stage 2 registers
  reg             s2_valid_q;
  reg             s2_sof_q;
  reg             s2_eol_q;
  reg             s2_swap_q;
  reg      [10:0] s2_x_q;
  reg      [11:0] s2_y_q;
  reg      [11:0] s2_luma_q;
  reg  [N*10-1:0] h_weight_q;

  // The loop sums ah * h + (256 - ah) * w + 128 as the rows (ah[i] ? h : w) << i
  // and w + 128, so the blend term costs no more rows than a plain product.
  // A zero coefficient at a row start selects w in every row, which also keeps
  // an unknown previous result out of simulation.
  function [161:0] loop_rows;
    input  [7:0] coeff;
    input  [9:0] previous;
    input  [9:0] weight;
    input [10:0] base;
    integer      bit_index;
    begin
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        loop_rows[18*bit_index +: 18] = {8'd0, coeff[bit_index] ? previous : weight} << bit_index;
      loop_rows[144 +: 18] = {7'd0, base};
    end
  endfunction

  wire [N*10-1:0] h_next;

  generate
    for (k = 0; k < N; k = k + 1) begin : g_loop
      wire [161:0] rows = loop_rows(s1_ah_q, h_weight_q[10*k +: 10], s1_w_q[10*k +: 10], s1_base_q[11*k +: 11]);
      wire  [17:0] sum;
      wire  [17:0] carry;
      wire  [17:0] total;

      loupe_csa_tree #(
        .ROWS(9),
        .WIDTH(18)
      ) u_tree (
        .rows(rows),
        .sum(sum),
        .carry(carry)
      );

      assign total = sum + carry;
      assign h_next[10*k +: 10] = total[17:8];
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
    h_weight_q <= h_next;
  end

  assign sh_valid = s2_valid_q;
  assign sh_sof = s2_sof_q;
  assign sh_eol = s2_eol_q;
  assign sh_swap = s2_swap_q;
  assign sh_x = s2_x_q;
  assign sh_y = s2_y_q;
  assign sh_luma = s2_luma_q;
  assign sh_h = h_weight_q;

  assign h1_valid = s1_valid_q;
  assign h1_x = s1_x_q;
  assign h1_y = s1_y_q;

endmodule

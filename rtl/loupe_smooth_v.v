// Vertical edge-aware smoother and line memory
module loupe_smooth_v #(
  parameter K = 3
) (
  input                 clk,
  input                 srst_n,
  input                 adv,
  input                 scan_en,
  input                 sh_valid,
  input                 sh_sof,
  input                 sh_eol,
  input                 sh_swap,
  input          [10:0] sh_x,
  input          [11:0] sh_y,
  input          [11:0] sh_luma,
  input  [(K-1)*10-1:0] sh_h,
  input                 h1_valid,
  input          [10:0] h1_x,
  input          [11:0] h1_y,
  output                sv_valid,
  output                sv_sof,
  output                sv_eol,
  output                sv_swap,
  output [(K-1)*10-1:0] sv_w,
  input           [3:0] cfg_edge_shift,
  output          [5:0] edge_vidx,
  input           [7:0] edge_vdata
);

  localparam N = K - 1;
  localparam ENTRY = 12 + 10 * N;
  localparam HALF = (K == 4) ? 64 : 32;
  localparam WORD = 2 * HALF;
  localparam BANKS = WORD / 64;
  localparam PAD = HALF - ENTRY;

  // Issue a line read as an even column enters the horizontal loop
  wire       read_fire = adv & h1_valid & ~h1_x[0] & (|h1_y);
  wire [1:0] read_macro = h1_x[2:1];
  wire [7:0] read_word = h1_x[10:3];

  // Stage 1 registers
  reg               s1_valid_q;
  reg               s1_sof_q;
  reg               s1_eol_q;
  reg               s1_swap_q;
  reg               s1_first_q;
  reg        [10:0] s1_x_q;
  reg        [11:0] s1_luma_q;
  reg        [11:0] s1_step_q;
  reg   [N*10-1:0] s1_h_q;
  reg   [N*10-1:0] s1_above_q;

  // Stage 2 registers
  reg               s2_valid_q;
  reg               s2_sof_q;
  reg               s2_eol_q;
  reg               s2_swap_q;
  reg        [10:0] s2_x_q;
  reg        [11:0] s2_luma_q;
  reg         [7:0] s2_av_q;
  reg   [N*10-1:0] s2_h_q;
  reg   [N*11-1:0] s2_base_q;
  reg   [N*10-1:0] s2_above_q;

  // Stage 3 registers
  reg               s3_valid_q;
  reg               s3_sof_q;
  reg               s3_eol_q;
  reg               s3_swap_q;
  reg        [11:0] s3_luma_q;
  reg   [N*10-1:0] s3_v_q;

  // Write buffer, two entries
  reg        [1:0] slot_valid_q;
  reg              slot_newest_q;
  reg        [1:0] slot0_macro_q;
  reg        [7:0] slot0_word_q;
  reg   [WORD-1:0] slot0_data_q;
  reg        [1:0] slot1_macro_q;
  reg        [7:0] slot1_word_q;
  reg   [WORD-1:0] slot1_data_q;

  // Hold an entry back while a read uses its macro, and drain the older first
  wire blocked0 = read_fire & (read_macro == slot0_macro_q);
  wire blocked1 = read_fire & (read_macro == slot1_macro_q);
  wire ready0 = slot_valid_q[0] & ~blocked0;
  wire ready1 = slot_valid_q[1] & ~blocked1;
  wire same_macro = slot0_macro_q == slot1_macro_q;
  wire drain0 = ready0 & ~(ready1 & same_macro & ~slot_newest_q);
  wire drain1 = ready1 & ~(ready0 & same_macro & slot_newest_q);

  // Issue a line write as an odd column or a row end enters stage 3
  wire            write_fire = adv & s2_valid_q & (s2_x_q[0] | s2_eol_q);
  wire      [1:0] write_macro = s2_x_q[2:1];
  wire      [7:0] write_word = s2_x_q[10:3];
  wire [N*10-1:0] v_next;
  wire [ENTRY-1:0] entry_new = {v_next, s2_luma_q};
  wire [ENTRY-1:0] entry_old = {s3_v_q, s3_luma_q};
  wire [WORD-1:0] write_data = s2_x_q[0] ? {{PAD{1'b0}}, entry_new, {PAD{1'b0}}, entry_old} : {{HALF{1'b0}}, {PAD{1'b0}}, entry_new};

  // Place a new write in a free or draining entry
  wire free0 = ~slot_valid_q[0] | drain0;
  wire free1 = ~slot_valid_q[1] | drain1;
  wire take0 = write_fire & free0;
  wire take1 = write_fire & ~free0;
  wire overflow = write_fire & ~free0 & ~free1;

  always @(posedge clk) begin
    if (!srst_n) begin
      slot_valid_q <= 2'b00;
      slot_newest_q <= 1'b0;
    end else begin
      slot_valid_q[0] <= take0 | (slot_valid_q[0] & ~drain0);
      slot_valid_q[1] <= take1 | (slot_valid_q[1] & ~drain1);
      if (write_fire)
        slot_newest_q <= take1;
    end
  end

  wire slot0_gclk;
  loupe_icg u_slot0_icg (
    .clk(clk),
    .en(take0),
    .test_en(scan_en),
    .gclk(slot0_gclk)
  );

  always @(posedge slot0_gclk) begin
    slot0_macro_q <= write_macro;
    slot0_word_q <= write_word;
    slot0_data_q <= write_data;
  end

  wire slot1_gclk;
  loupe_icg u_slot1_icg (
    .clk(clk),
    .en(take1),
    .test_en(scan_en),
    .gclk(slot1_gclk)
  );

  always @(posedge slot1_gclk) begin
    slot1_macro_q <= write_macro;
    slot1_word_q <= write_word;
    slot1_data_q <= write_data;
  end

  // Drive the macros, a read taking the port before a buffered write
  wire        [3:0] ram_ce;
  wire        [3:0] ram_we;
  wire       [31:0] ram_addr;
  wire [4*WORD-1:0] ram_wdata;
  wire [4*WORD-1:0] ram_rdata;

  genvar macro;
  generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : g_port
      wire read_here = read_fire & (read_macro == macro);
      wire drain0_here = drain0 & (slot0_macro_q == macro);
      wire drain1_here = drain1 & (slot1_macro_q == macro);

      assign ram_ce[macro] = read_here | drain0_here | drain1_here;
      assign ram_we[macro] = drain0_here | drain1_here;
      assign ram_addr[8*macro +: 8] = read_here ? read_word : (drain1_here ? slot1_word_q : slot0_word_q);
      assign ram_wdata[WORD*macro +: WORD] = drain1_here ? slot1_data_q : slot0_data_q;
    end
  endgenerate

  loupe_sram_256x64 u_line_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[7:0]),
    .wdata(ram_wdata[0*WORD +: 64]),
    .rdata(ram_rdata[0*WORD +: 64])
  );

  loupe_sram_256x64 u_line_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[15:8]),
    .wdata(ram_wdata[1*WORD +: 64]),
    .rdata(ram_rdata[1*WORD +: 64])
  );

  loupe_sram_256x64 u_line_ram2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce[2]),
    .we(ram_we[2]),
    .addr(ram_addr[23:16]),
    .wdata(ram_wdata[2*WORD +: 64]),
    .rdata(ram_rdata[2*WORD +: 64])
  );

  loupe_sram_256x64 u_line_ram3 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce[3]),
    .we(ram_we[3]),
    .addr(ram_addr[31:24]),
    .wdata(ram_wdata[3*WORD +: 64]),
    .rdata(ram_rdata[3*WORD +: 64])
  );

  // Upper halves of the pairs at four illuminants
  generate
    if (BANKS == 2) begin : g_upper
      loupe_sram_256x64 u_line_ram4 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(ram_ce[0]),
        .we(ram_we[0]),
        .addr(ram_addr[7:0]),
        .wdata(ram_wdata[0*WORD+64 +: 64]),
        .rdata(ram_rdata[0*WORD+64 +: 64])
      );

      loupe_sram_256x64 u_line_ram5 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(ram_ce[1]),
        .we(ram_we[1]),
        .addr(ram_addr[15:8]),
        .wdata(ram_wdata[1*WORD+64 +: 64]),
        .rdata(ram_rdata[1*WORD+64 +: 64])
      );

      loupe_sram_256x64 u_line_ram6 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(ram_ce[2]),
        .we(ram_we[2]),
        .addr(ram_addr[23:16]),
        .wdata(ram_wdata[2*WORD+64 +: 64]),
        .rdata(ram_rdata[2*WORD+64 +: 64])
      );

      loupe_sram_256x64 u_line_ram7 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(ram_ce[3]),
        .we(ram_we[3]),
        .addr(ram_addr[31:24]),
        .wdata(ram_wdata[3*WORD+64 +: 64]),
        .rdata(ram_rdata[3*WORD+64 +: 64])
      );
    end
  endgenerate

  // Note the read and whether the buffer answers it, newest entry first
  reg       read_pending_q;
  reg [1:0] read_macro_q;
  reg       read_hit_q;
  reg       read_hit_slot_q;

  wire match0 = slot_valid_q[0] & (slot0_macro_q == read_macro) & (slot0_word_q == read_word);
  wire match1 = slot_valid_q[1] & (slot1_macro_q == read_macro) & (slot1_word_q == read_word);

  always @(posedge clk) begin
    if (!srst_n)
      read_pending_q <= 1'b0;
    else
      read_pending_q <= read_fire;
  end

  always @(posedge clk) begin
    if (read_fire) begin
      read_macro_q <= read_macro;
      read_hit_q <= match0 | match1;
      read_hit_slot_q <= (match0 & match1) ? slot_newest_q : match1;
    end
  end

  // Capture the pair in the cycle after the read, because the macro output
  // is unknown after any cycle without a chip enable
  reg  [WORD-1:0] line_word_q;
  wire [WORD-1:0] ram_word = ram_rdata[WORD*read_macro_q +: WORD];
  wire [WORD-1:0] hit_word = read_hit_slot_q ? slot1_data_q : slot0_data_q;
  wire [WORD-1:0] fresh_word = read_hit_q ? hit_word : ram_word;

  wire line_gclk;
  loupe_icg u_line_icg (
    .clk(clk),
    .en(read_pending_q),
    .test_en(scan_en),
    .gclk(line_gclk)
  );

  always @(posedge line_gclk)
    line_word_q <= fresh_word;

  // Select the entry above the pixel entering stage 1
  wire [HALF-1:0] held_half = sh_x[0] ? line_word_q[WORD-1:HALF] : line_word_q[HALF-1:0];
  wire [HALF-1:0] above = read_pending_q ? fresh_word[HALF-1:0] : held_half;

  // Measure the guide step from the row above
  wire [11:0] above_luma = above[11:0];
  wire [12:0] step_up = {1'b0, sh_luma} - {1'b0, above_luma};
  wire [11:0] step_down = above_luma - sh_luma;
  wire [11:0] step = step_up[12] ? step_down : step_up[11:0];

  // Take the edge shift with the swap pixel, which is in row 0 and so never
  // uses the shift itself
  reg [3:0] edge_shift_q;

  always @(posedge clk) begin
    if (!srst_n)
      edge_shift_q <= 4'd0;
    else if (adv & sh_valid & sh_swap)
      edge_shift_q <= cfg_edge_shift;
  end

  wire s1_gclk;
  loupe_icg u_s1_icg (
    .clk(clk),
    .en(adv & sh_valid),
    .test_en(scan_en),
    .gclk(s1_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s1_valid_q <= 1'b0;
    else if (adv)
      s1_valid_q <= sh_valid;
  end

  always @(posedge s1_gclk) begin
    s1_sof_q <= sh_sof;
    s1_eol_q <= sh_eol;
    s1_swap_q <= sh_swap;
    s1_first_q <= ~(|sh_y);
    s1_x_q <= sh_x;
    s1_luma_q <= sh_luma;
    s1_step_q <= step;
    s1_h_q <= sh_h;
    s1_above_q <= above[ENTRY-1:12];
  end

  // Window the step and clamp the table index
  wire [11:0] step_scaled = s1_step_q >> edge_shift_q;
  wire [11:0] over_mask = 12'hFFF << ({1'b0, edge_shift_q} + 5'd6);
  wire        step_over = |(s1_step_q & over_mask);

  assign edge_vidx = step_scaled[5:0] | {6{step_over}};

  // Add the rounding constant to each weight
  wire [N*11-1:0] base;

  genvar k;
  generate
    for (k = 0; k < N; k = k + 1) begin : g_base
      assign base[11*k +: 11] = {1'b0, s1_h_q[10*k +: 10]} + 11'd128;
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

  // Row 0 reads nothing, so its coefficient is zero
  always @(posedge s2_gclk) begin
    s2_sof_q <= s1_sof_q;
    s2_eol_q <= s1_eol_q;
    s2_swap_q <= s1_swap_q;
    s2_x_q <= s1_x_q;
    s2_luma_q <= s1_luma_q;
    s2_av_q <= s1_first_q ? 8'd0 : edge_vdata;
    s2_h_q <= s1_h_q;
    s2_base_q <= base;
    s2_above_q <= s1_above_q;
  end

  // Blend each weight with the one above, as the rows (av[i] ? above : h) << i
  // and h + 128. A zero coefficient in row 0 selects h in every row.
  function [161:0] blend_rows;
    input  [7:0] coeff;
    input  [9:0] previous;
    input  [9:0] weight;
    input [10:0] base;
    integer      bit_index;
    begin
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        blend_rows[18*bit_index +: 18] = {8'd0, coeff[bit_index] ? previous : weight} << bit_index;
      blend_rows[144 +: 18] = {7'd0, base};
    end
  endfunction

  generate
    for (k = 0; k < N; k = k + 1) begin : g_blend
      wire [161:0] rows = blend_rows(s2_av_q, s2_above_q[10*k +: 10], s2_h_q[10*k +: 10], s2_base_q[11*k +: 11]);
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
      assign v_next[10*k +: 10] = total[17:8];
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
    s3_luma_q <= s2_luma_q;
    s3_v_q <= v_next;
  end

  assign sv_valid = s3_valid_q;
  assign sv_sof = s3_sof_q;
  assign sv_eol = s3_eol_q;
  assign sv_swap = s3_swap_q;
  assign sv_w = s3_v_q;

  // Track rows narrower than 16 pixels, which void the buffer bound for the
  // rest of their frame and the next one
  reg [1:0] narrow_age_q;

  always @(posedge clk) begin
    if (!srst_n)
      narrow_age_q <= 2'd0;
    else if (adv & sh_valid & sh_eol & (sh_x < 11'd15))
      narrow_age_q <= 2'd2;
    else if (adv & sh_valid & sh_sof & (|narrow_age_q))
      narrow_age_q <= narrow_age_q - 2'd1;
  end

  // Check that no write finds both entries waiting
  always @(posedge clk) begin
    if (srst_n & ~(|narrow_age_q))
      assert (!overflow);
  end

endmodule

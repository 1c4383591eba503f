// Tile interpolator
module loupe_tile (
  input         clk,
  input         srst_n,
  input         adv,
  input         scan_en,
  input         fr_valid,
  input         fr_sof,
  input         fr_eol,
  input  [10:0] fr_x,
  input  [11:0] fr_y,
  input  [11:0] fr_luma,
  input   [9:0] fr_u,
  input   [9:0] fr_v,
  input  [14:0] cfg_geometry,
  input         commit_pending,
  input         grid_we,
  input   [7:0] grid_addr,
  input  [27:0] grid_wdata,
  output        active_bank,
  output        grid_valid,
  output        tl_valid,
  output        tl_sof,
  output        tl_eol,
  output        tl_swap,
  output [10:0] tl_x,
  output [11:0] tl_y,
  output [11:0] tl_luma,
  output  [9:0] tl_u,
  output  [9:0] tl_v,
  output  [9:0] tl_ut,
  output  [9:0] tl_vt,
  output  [7:0] tl_ct
);

  localparam [14:0] GEOMETRY_RESET = 15'h44FF;

  localparam [1:0] OTHER_IDLE = 2'd0;
  localparam [1:0] OTHER_FETCH = 2'd1;
  localparam [1:0] OTHER_READY = 2'd2;
  localparam [1:0] OTHER_USED = 2'd3;

  // Lowest set bit of a four-bit request mask
  function [1:0] first_of_four;
    input [3:0] mask;
    begin
      if (mask[0])
        first_of_four = 2'd0;
      else if (mask[1])
        first_of_four = 2'd1;
      else if (mask[2])
        first_of_four = 2'd2;
      else
        first_of_four = 2'd3;
    end
  endfunction

  // Clamp a tile index to the last column or row
  function [3:0] clamp_tile;
    input [8:0] index;
    input [3:0] last;
    begin
      if (index > {5'd0, last})
        clamp_tile = last;
      else
        clamp_tile = index[3:0];
    end
  endfunction

  // Tile shift minus 3, from the size select
  function [2:0] size_shift;
    input [2:0] select;
    begin
      if (select > 3'd4)
        size_shift = 3'd4;
      else
        size_shift = select;
    end
  endfunction

  // Grid swap state
  reg  [14:0] geom_q;
  reg         active_bank_q;
  reg         grid_valid_q;
  reg   [1:0] other_state_q;
  reg   [3:0] other_pending_q;

  wire        other_ready = (other_state_q == OTHER_READY);
  wire        swap_cand = fr_valid & fr_sof & commit_pending & other_ready;
  wire        swap_now = adv & swap_cand;
  wire        pixel_in = adv & fr_valid;

  // Window registers and read jobs
  reg   [3:0] tx_q;
  reg   [3:0] ty_q;
  reg   [3:0] ty1_q;
  reg   [3:0] ahead_tx_q;
  reg   [3:0] next_ty_q;
  reg   [3:0] next_ty1_q;
  reg   [1:0] ahead_pending_q;
  reg   [3:0] next_pending_q;
  reg         short_row_q;

  reg  [27:0] left_top_q;
  reg  [27:0] left_bot_q;
  reg  [27:0] right_top_q;
  reg  [27:0] right_bot_q;
  reg  [27:0] ahead_top_q;
  reg  [27:0] ahead_bot_q;
  wire [111:0] next_words;
  wire [111:0] other_words;
  reg [111:0] frame_words_q;

  // Pixel position in the grid. The swap pixel decodes with the staged geometry, which takes
  // effect at the same edge.
  reg   [6:0] x_mask_q;
  reg  [11:0] x_limit_q;

  wire [14:0] geom_eff = swap_cand ? cfg_geometry : geom_q;
  wire  [3:0] cols_m1 = geom_eff[3:0];
  wire  [3:0] rows_m1 = geom_eff[7:4];
  wire  [2:0] width_shift = size_shift(geom_eff[10:8]);
  wire  [2:0] height_shift = size_shift(geom_eff[14:12]);

  wire [11:0] y_tiles = fr_y >> (height_shift + 3'd3);
  wire [12:0] y_next_tiles = ({1'b0, fr_y} + 13'd1) >> (height_shift + 3'd3);
  wire  [8:0] ty_full = y_tiles[8:0] | {9{|y_tiles[11:9]}};
  wire  [8:0] next_ty_full = y_next_tiles[8:0] | {9{|y_next_tiles[12:9]}};
  wire  [3:0] ty_pixel = clamp_tile(ty_full, rows_m1);
  wire  [3:0] next_ty_pixel = clamp_tile(next_ty_full, rows_m1);

  // The row below is the row plus one unless the row is clamped, so the increment runs beside
  // the clamp compare instead of after it.
  wire  [3:0] ty1_pixel = (ty_full >= {5'd0, rows_m1}) ? rows_m1 : ty_full[3:0] + 4'd1;
  wire  [3:0] next_ty1_pixel = (next_ty_full >= {5'd0, rows_m1}) ? rows_m1 : next_ty_full[3:0] + 4'd1;

  wire  [3:0] ahead_row_start = clamp_tile(9'd2, cols_m1);
  wire  [3:0] ahead_crossing = clamp_tile({5'd0, tx_q} + 9'd3, geom_q[3:0]);
  wire  [6:0] ax_pixel = fr_x[6:0] << (3'd4 - width_shift);
  wire  [6:0] ay_pixel = fr_y[6:0] << (3'd4 - height_shift);

  // Column step limits of the active geometry
  wire  [2:0] cfg_width_shift = size_shift(cfg_geometry[10:8]);
  wire  [6:0] cfg_x_mask = 7'h7F >> (3'd4 - cfg_width_shift);
  wire [11:0] cfg_x_limit = {7'd0, {1'b0, cfg_geometry[3:0]} + 5'd1} << (cfg_width_shift + 3'd3);

  // A tile column starts where the low x bits are zero inside the grid. Testing that instead of
  // comparing shifted tile indices keeps a shifter out of the window select.
  wire row_start = (fr_x == 11'd0);
  wire frame_start = row_start & (fr_y == 12'd0);
  wire crossing = ~row_start & ~(|(fr_x[6:0] & x_mask_q)) & ({1'b0, fr_x} < x_limit_q);

  // Start window of this pixel, words ordered left top, right top, left bottom, right bottom
  wire [111:0] frame_sel = swap_cand ? other_words : frame_words_q;
  wire [111:0] start_sel = frame_start ? frame_sel : next_words;

  // Words of the four surrounding tiles
  wire grid_use = grid_valid_q | swap_cand;
  wire [27:0] pick_tl = row_start ? start_sel[27:0] : (crossing ? right_top_q : left_top_q);
  wire [27:0] pick_tr = row_start ? start_sel[55:28] : (crossing ? ahead_top_q : right_top_q);
  wire [27:0] pick_bl = row_start ? start_sel[83:56] : (crossing ? right_bot_q : left_bot_q);
  wire [27:0] pick_br = row_start ? start_sel[111:84] : (crossing ? ahead_bot_q : right_bot_q);

  // Active bank reads, the column ahead before the next row start
  wire        read_enable = grid_valid_q;
  wire        issue_top = read_enable & ahead_pending_q[0];
  wire        issue_bot = read_enable & ~ahead_pending_q[0] & ahead_pending_q[1];
  wire        issue_next = read_enable & ~(|ahead_pending_q) & (|next_pending_q);
  wire  [1:0] next_index = first_of_four(next_pending_q);
  wire  [3:0] col1 = {3'd0, |geom_q[3:0]};
  wire  [3:0] next_row = next_index[1] ? next_ty1_q : next_ty_q;
  wire  [3:0] next_col = next_index[0] ? col1 : 4'd0;
  wire  [3:0] ahead_row = ahead_pending_q[0] ? ty_q : ty1_q;
  wire        active_ce = issue_top | issue_bot | issue_next;
  wire  [7:0] active_addr = issue_next ? {next_row, next_col} : {ahead_row, ahead_tx_q};
  wire  [2:0] active_target = issue_next ? {1'b1, next_index} : {2'b00, issue_bot};
  wire  [3:0] next_issued = issue_next ? (4'd1 << next_index) : 4'd0;
  wire  [1:0] ahead_issued = {issue_bot, issue_top};

  // Other bank reads while a commit is pending. Grid writes are refused then, so the other bank
  // is free and its start window is read beside the window reads of the active bank.
  reg         grid_we_q;
  reg   [7:0] grid_addr_q;
  reg  [27:0] grid_wdata_q;

  wire        other_start = (other_state_q == OTHER_IDLE) & commit_pending;
  wire  [3:0] other_need = other_start ? 4'b1111 : ((other_state_q == OTHER_FETCH) ? other_pending_q : 4'b0000);
  wire        other_issue = (|other_need) & ~grid_we_q;
  wire  [1:0] other_index = first_of_four(other_need);
  wire  [3:0] other_issued = other_issue ? (4'd1 << other_index) : 4'd0;
  wire  [3:0] other_row = {3'd0, other_index[1] & (|cfg_geometry[7:4])};
  wire  [3:0] other_col = {3'd0, other_index[0] & (|cfg_geometry[3:0])};
  wire        inactive_ce = grid_we_q | other_issue;
  wire  [7:0] inactive_addr = grid_we_q ? grid_addr_q : {other_row, other_col};

  // Grid banks
  wire [31:0] ram0_rdata;
  wire [31:0] ram1_rdata;

  loupe_sram_256x32 u_grid_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(active_bank_q ? inactive_ce : active_ce),
    .we(active_bank_q & grid_we_q),
    .addr(active_bank_q ? inactive_addr : active_addr),
    .wdata({4'd0, grid_wdata_q}),
    .rdata(ram0_rdata)
  );

  loupe_sram_256x32 u_grid_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(active_bank_q ? active_ce : inactive_ce),
    .we(~active_bank_q & grid_we_q),
    .addr(active_bank_q ? active_addr : inactive_addr),
    .wdata({4'd0, grid_wdata_q}),
    .rdata(ram1_rdata)
  );

  // Read data capture, one cycle after the read
  reg         read_valid_q;
  reg   [2:0] read_target_q;
  reg         read_bank_q;
  reg         other_read_valid_q;
  reg   [1:0] other_read_index_q;
  reg         other_read_bank_q;

  always @(posedge clk) begin
    if (!srst_n) begin
      read_valid_q <= 1'b0;
      other_read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= active_ce;
      other_read_valid_q <= other_issue;
    end
  end

  always @(posedge clk) begin
    read_target_q <= active_target;
    read_bank_q <= active_bank_q;
    other_read_index_q <= other_index;
    other_read_bank_q <= ~active_bank_q;
  end

  wire [27:0] read_data = read_bank_q ? ram1_rdata[27:0] : ram0_rdata[27:0];
  wire [27:0] other_data = other_read_bank_q ? ram1_rdata[27:0] : ram0_rdata[27:0];

  // Grid write, registered before the macro
  wire grid_gclk;
  loupe_icg u_grid_icg (
    .clk(clk),
    .en(grid_we),
    .test_en(scan_en),
    .gclk(grid_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      grid_we_q <= 1'b0;
    else
      grid_we_q <= grid_we;
  end

  always @(posedge grid_gclk) begin
    grid_addr_q <= grid_addr;
    grid_wdata_q <= grid_wdata;
  end

  // Swap state and the other bank's start window
  always @(posedge clk) begin
    if (!srst_n) begin
      geom_q <= GEOMETRY_RESET;
      x_mask_q <= 7'h7F;
      x_limit_q <= 12'd2048;
      active_bank_q <= 1'b0;
      grid_valid_q <= 1'b0;
      other_state_q <= OTHER_IDLE;
      other_pending_q <= 4'b0000;
    end else begin
      if (swap_now) begin
        geom_q <= cfg_geometry;
        x_mask_q <= cfg_x_mask;
        x_limit_q <= cfg_x_limit;
        active_bank_q <= ~active_bank_q;
        grid_valid_q <= 1'b1;
      end
      other_pending_q <= other_need & ~other_issued;
      if (!commit_pending)
        other_state_q <= OTHER_IDLE;
      else if (other_start)
        other_state_q <= OTHER_FETCH;
      else if ((other_state_q == OTHER_FETCH) & other_read_valid_q & (other_read_index_q == 2'd3))
        other_state_q <= OTHER_READY;
      else if (swap_now)
        other_state_q <= OTHER_USED;
    end
  end

  // Column and row jobs. A row start or crossing restarts its job and every word is read again,
  // so a late capture left over from a row that was too short is overwritten.
  always @(posedge clk) begin
    if (!srst_n) begin
      tx_q <= 4'd0;
      ty_q <= 4'd0;
      ty1_q <= 4'd0;
      ahead_tx_q <= 4'd0;
      next_ty_q <= 4'd0;
      next_ty1_q <= 4'd0;
      ahead_pending_q <= 2'b00;
      next_pending_q <= 4'b0000;
      short_row_q <= 1'b0;
    end else begin
      ahead_pending_q <= ahead_pending_q & ~ahead_issued;
      next_pending_q <= next_pending_q & ~next_issued;
      if (pixel_in & row_start) begin
        tx_q <= 4'd0;
        ty_q <= ty_pixel;
        ty1_q <= ty1_pixel;
        ahead_tx_q <= ahead_row_start;
        next_ty_q <= next_ty_pixel;
        next_ty1_q <= next_ty1_pixel;
        ahead_pending_q <= 2'b11;
        next_pending_q <= 4'b1111;
      end else if (pixel_in & crossing) begin
        tx_q <= tx_q + 4'd1;
        ahead_tx_q <= ahead_crossing;
        ahead_pending_q <= 2'b11;
      end
      if (pixel_in & fr_eol & (fr_x < 11'd15))
        short_row_q <= 1'b1;
      else if (pixel_in & frame_start)
        short_row_q <= 1'b0;
    end
  end

  // Current window: shift on a crossing, reload on a row start
  wire window_gclk;
  loupe_icg u_window_icg (
    .clk(clk),
    .en(pixel_in & (row_start | crossing)),
    .test_en(scan_en),
    .gclk(window_gclk)
  );

  always @(posedge window_gclk) begin
    left_top_q <= row_start ? start_sel[27:0] : right_top_q;
    right_top_q <= row_start ? start_sel[55:28] : ahead_top_q;
    left_bot_q <= row_start ? start_sel[83:56] : right_bot_q;
    right_bot_q <= row_start ? start_sel[111:84] : ahead_bot_q;
  end

  wire ahead_top_gclk;
  loupe_icg u_ahead_top_icg (
    .clk(clk),
    .en(read_valid_q & (read_target_q == 3'd0)),
    .test_en(scan_en),
    .gclk(ahead_top_gclk)
  );

  always @(posedge ahead_top_gclk) begin
    ahead_top_q <= read_data;
  end

  wire ahead_bot_gclk;
  loupe_icg u_ahead_bot_icg (
    .clk(clk),
    .en(read_valid_q & (read_target_q == 3'd1)),
    .test_en(scan_en),
    .gclk(ahead_bot_gclk)
  );

  always @(posedge ahead_bot_gclk) begin
    ahead_bot_q <= read_data;
  end

  // Next row and other bank start windows
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_start
      reg  [27:0] next_word_q;
      reg  [27:0] other_word_q;
      wire        next_gclk;
      wire        other_gclk;

      loupe_icg u_next_icg (
        .clk(clk),
        .en(read_valid_q & (read_target_q == (3'd4 + i))),
        .test_en(scan_en),
        .gclk(next_gclk)
      );

      always @(posedge next_gclk) begin
        next_word_q <= read_data;
      end

      loupe_icg u_other_icg (
        .clk(clk),
        .en(other_read_valid_q & (other_read_index_q == i)),
        .test_en(scan_en),
        .gclk(other_gclk)
      );

      always @(posedge other_gclk) begin
        other_word_q <= other_data;
      end

      assign next_words[i*28 +: 28] = next_word_q;
      assign other_words[i*28 +: 28] = other_word_q;
    end
  endgenerate

  // Frame start window of the active bank, taken at the swap
  wire frame_gclk;
  loupe_icg u_frame_icg (
    .clk(clk),
    .en(swap_now),
    .test_en(scan_en),
    .gclk(frame_gclk)
  );

  always @(posedge frame_gclk) begin
    frame_words_q <= other_words;
  end

  // Window check, off from a row shorter than 16 pixels to the next frame start
  wire ahead_busy = (|ahead_pending_q) | (read_valid_q & ~read_target_q[2]);
  wire next_busy = (|next_pending_q) | (read_valid_q & read_target_q[2]);
  wire estimate_missing = pixel_in & grid_valid_q & ~short_row_q & ((crossing & ahead_busy) | (row_start & ~frame_start & next_busy));

  always @(posedge clk) begin
    if (srst_n) begin
      assert (!estimate_missing);
      assert (!(grid_we & commit_pending));
    end
  end

  // Corner words of the pixel, zero until the first swap
  wire [27:0] word_tl = grid_use ? pick_tl : 28'd0;
  wire [27:0] word_tr = grid_use ? pick_tr : 28'd0;
  wire [27:0] word_bl = grid_use ? pick_bl : 28'd0;
  wire [27:0] word_br = grid_use ? pick_br : 28'd0;

  // Stage 1: corner words
  // Only the selected words are registered here, because the window select takes most of the
  // cycle. Both blends run on the words themselves in the next stages.
  reg        s1_valid_q;
  reg        s1_sof_q;
  reg        s1_eol_q;
  reg        s1_swap_q;
  reg [10:0] s1_x_q;
  reg [11:0] s1_y_q;
  reg [11:0] s1_luma_q;
  reg  [9:0] s1_u_q;
  reg  [9:0] s1_v_q;
  reg  [6:0] s1_ax_q;
  reg  [6:0] s1_ay_q;
  reg [27:0] s1_word_tl_q;
  reg [27:0] s1_word_tr_q;
  reg [27:0] s1_word_bl_q;
  reg [27:0] s1_word_br_q;

  wire s1_gclk;
  loupe_icg u_s1_icg (
    .clk(clk),
    .en(pixel_in),
    .test_en(scan_en),
    .gclk(s1_gclk)
  );

  always @(posedge clk) begin
    if (!srst_n)
      s1_valid_q <= 1'b0;
    else if (adv)
      s1_valid_q <= fr_valid;
  end

  always @(posedge s1_gclk) begin
    s1_sof_q <= fr_sof;
    s1_eol_q <= fr_eol;
    s1_swap_q <= swap_cand;
    s1_x_q <= fr_x;
    s1_y_q <= fr_y;
    s1_luma_q <= fr_luma;
    s1_u_q <= fr_u;
    s1_v_q <= fr_v;
    s1_ax_q <= ax_pixel;
    s1_ay_q <= ay_pixel;
    s1_word_tl_q <= word_tl;
    s1_word_tr_q <= word_tr;
    s1_word_bl_q <= word_bl;
    s1_word_br_q <= word_br;
  end

  // Rows of the blend along x. The sum of the rows (frac[j] ? right : left) << j and left is
  // left * (128 - frac) + right * frac.
  function [135:0] across_rows;
    input [9:0] left;
    input [9:0] right;
    input [6:0] frac;
    reg  [16:0] pick;
    integer     j;
    begin
      for (j = 0; j < 7; j = j + 1) begin
        pick = frac[j] ? {{7{right[9]}}, right} : {{7{left[9]}}, left};
        across_rows[17*j +: 17] = pick << j;
      end
      across_rows[119 +: 17] = {{7{left[9]}}, left};
    end
  endfunction

  // Rows of the blend along y, with the rounding constant
  function [224:0] down_rows;
    input [16:0] top;
    input [16:0] bot;
    input  [6:0] frac;
    reg   [24:0] pick;
    integer      j;
    begin
      for (j = 0; j < 7; j = j + 1) begin
        pick = frac[j] ? {{8{bot[16]}}, bot} : {{8{top[16]}}, top};
        down_rows[25*j +: 25] = pick << j;
      end
      down_rows[175 +: 25] = {{8{top[16]}}, top};
      down_rows[200 +: 25] = 25'd8192;
    end
  endfunction

  // Fields of a grid word as signed 10-bit values, u, v and then the confidence
  function [29:0] word_fields;
    input [27:0] word;
    begin
      word_fields = {2'b00, word[27:20], word[19:10], word[9:0]};
    end
  endfunction

  wire [29:0] fields_tl = word_fields(s1_word_tl_q);
  wire [29:0] fields_tr = word_fields(s1_word_tr_q);
  wire [29:0] fields_bl = word_fields(s1_word_bl_q);
  wire [29:0] fields_br = word_fields(s1_word_br_q);

  // Stage 2: top and bottom rows blended along x
  reg        s2_valid_q;
  reg        s2_sof_q;
  reg        s2_eol_q;
  reg        s2_swap_q;
  reg [10:0] s2_x_q;
  reg [11:0] s2_y_q;
  reg [11:0] s2_luma_q;
  reg  [9:0] s2_u_q;
  reg  [9:0] s2_v_q;
  reg  [6:0] s2_ay_q;
  reg [50:0] s2_top_q;
  reg [50:0] s2_bot_q;

  wire [50:0] top_next;
  wire [50:0] bot_next;

  genvar f;
  generate
    for (f = 0; f < 3; f = f + 1) begin : g_across
      wire [16:0] top_sum;
      wire [16:0] top_carry;
      wire [16:0] bot_sum;
      wire [16:0] bot_carry;

      loupe_csa_tree #(
        .ROWS(8),
        .WIDTH(17)
      ) u_top_tree (
        .rows(across_rows(fields_tl[f*10 +: 10], fields_tr[f*10 +: 10], s1_ax_q)),
        .sum(top_sum),
        .carry(top_carry)
      );

      loupe_csa_tree #(
        .ROWS(8),
        .WIDTH(17)
      ) u_bot_tree (
        .rows(across_rows(fields_bl[f*10 +: 10], fields_br[f*10 +: 10], s1_ax_q)),
        .sum(bot_sum),
        .carry(bot_carry)
      );

      assign top_next[f*17 +: 17] = top_sum + top_carry;
      assign bot_next[f*17 +: 17] = bot_sum + bot_carry;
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
    s2_u_q <= s1_u_q;
    s2_v_q <= s1_v_q;
    s2_ay_q <= s1_ay_q;
    s2_top_q <= top_next;
    s2_bot_q <= bot_next;
  end

  // Stage 3: blend along y, round and shift
  reg        s3_valid_q;
  reg        s3_sof_q;
  reg        s3_eol_q;
  reg        s3_swap_q;
  reg [10:0] s3_x_q;
  reg [11:0] s3_y_q;
  reg [11:0] s3_luma_q;
  reg  [9:0] s3_u_q;
  reg  [9:0] s3_v_q;
  reg  [9:0] s3_ut_q;
  reg  [9:0] s3_vt_q;
  reg  [7:0] s3_ct_q;

  wire [29:0] est_next;

  generate
    for (f = 0; f < 3; f = f + 1) begin : g_down
      wire [24:0] sum;
      wire [24:0] carry;
      wire [24:0] total;

      loupe_csa_tree #(
        .ROWS(9),
        .WIDTH(25)
      ) u_tree (
        .rows(down_rows(s2_top_q[f*17 +: 17], s2_bot_q[f*17 +: 17], s2_ay_q)),
        .sum(sum),
        .carry(carry)
      );

      assign total = sum + carry;
      assign est_next[f*10 +: 10] = total[23:14];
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
    s3_u_q <= s2_u_q;
    s3_v_q <= s2_v_q;
    s3_ut_q <= est_next[9:0];
    s3_vt_q <= est_next[19:10];
    s3_ct_q <= est_next[27:20];
  end

  // Stage 4: output register
  reg        s4_valid_q;
  reg        s4_sof_q;
  reg        s4_eol_q;
  reg        s4_swap_q;
  reg [10:0] s4_x_q;
  reg [11:0] s4_y_q;
  reg [11:0] s4_luma_q;
  reg  [9:0] s4_u_q;
  reg  [9:0] s4_v_q;
  reg  [9:0] s4_ut_q;
  reg  [9:0] s4_vt_q;
  reg  [7:0] s4_ct_q;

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
    s4_u_q <= s3_u_q;
    s4_v_q <= s3_v_q;
    s4_ut_q <= s3_ut_q;
    s4_vt_q <= s3_vt_q;
    s4_ct_q <= s3_ct_q;
  end

  assign active_bank = active_bank_q;
  assign grid_valid = grid_valid_q;
  assign tl_valid = s4_valid_q;
  assign tl_sof = s4_sof_q;
  assign tl_eol = s4_eol_q;
  assign tl_swap = s4_swap_q;
  assign tl_x = s4_x_q;
  assign tl_y = s4_y_q;
  assign tl_luma = s4_luma_q;
  assign tl_u = s4_u_q;
  assign tl_v = s4_v_q;
  assign tl_ut = s4_ut_q;
  assign tl_vt = s4_vt_q;
  assign tl_ct = s4_ct_q;

endmodule

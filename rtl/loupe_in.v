// Pixel input skid buffer
module loupe_in (
  input         clk,
  input         srst_n,
  input         adv,
  input         scan_en,
  input         pix_in_valid,
  input         pix_in_sof,
  input         pix_in_eol,
  input  [11:0] pix_in_r,
  input  [11:0] pix_in_g,
  input  [11:0] pix_in_b,
  output        pix_in_ready,
  output        in_valid,
  output        in_sof,
  output        in_eol,
  output [10:0] in_x,
  output [11:0] in_y,
  output [11:0] in_r,
  output [11:0] in_g,
  output [11:0] in_b,
  output        err_narrow_set,
  output        err_wide_set
);

  localparam WIDTH = 38;
  localparam [10:0] X_LAST = 11'd2047;
  localparam [11:0] Y_LAST = 12'd4095;
  localparam [10:0] NARROW_EOL = 11'd15;

  reg             port_valid_q;
  reg             port_taken_q;
  reg [WIDTH-1:0] port_data_q;
  reg             ready_q;
  reg       [1:0] count_q;
  reg             read_ptr_q;
  reg             write_ptr_q;
  reg [WIDTH-1:0] slot0_q;
  reg [WIDTH-1:0] slot1_q;
  reg      [10:0] next_x_q;
  reg      [11:0] next_y_q;
  reg             next_wide_q;

  // Capture the port every cycle
  always @(posedge clk) begin
    port_valid_q <= pix_in_valid;
    port_taken_q <= pix_in_ready;
    port_data_q <= {pix_in_sof, pix_in_eol, pix_in_r, pix_in_g, pix_in_b};
  end

  // Select the skid head
  wire             port_pixel = port_valid_q & port_taken_q;
  wire             skid_empty = (count_q == 2'd0);
  wire [WIDTH-1:0] slot_head = read_ptr_q ? slot1_q : slot0_q;
  wire [WIDTH-1:0] head = skid_empty ? port_data_q : slot_head;
  wire             head_valid = port_pixel | ~skid_empty;
  wire             pop = adv & head_valid;
  wire             push = port_pixel & ~(pop & skid_empty);
  wire             pull = pop & ~skid_empty;
  wire       [1:0] count_next = count_q + {1'b0, push} - {1'b0, pull};

  // The ready flop decides one cycle ahead, so it counts the pixel that the
  // current ready may take and the one after it as already stored.
  wire ready_next = (count_next == 2'd0) | ((count_next == 2'd1) & ~pix_in_ready);

  always @(posedge clk) begin
    if (!srst_n) begin
      ready_q <= 1'b0;
      count_q <= 2'd0;
      read_ptr_q <= 1'b0;
      write_ptr_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      count_q <= count_next;
      if (pull)
        read_ptr_q <= ~read_ptr_q;
      if (push)
        write_ptr_q <= ~write_ptr_q;
    end
  end

  // Check for skid overflow
  always @(posedge clk) begin
    if (srst_n)
      assert (!(push && !pull && count_q == 2'd2));
  end

  // Store pixels in the skid
  wire slot0_clk;
  wire slot1_clk;

  loupe_icg u_slot0_icg (
    .clk(clk),
    .en(push & ~write_ptr_q),
    .test_en(scan_en),
    .gclk(slot0_clk)
  );

  loupe_icg u_slot1_icg (
    .clk(clk),
    .en(push & write_ptr_q),
    .test_en(scan_en),
    .gclk(slot1_clk)
  );

  always @(posedge slot0_clk)
    slot0_q <= port_data_q;

  always @(posedge slot1_clk)
    slot1_q <= port_data_q;

  // Count pixel positions
  wire head_sof = head[37];
  wire head_eol = head[36];
  wire x_last = (in_x == X_LAST);
  wire y_last = (in_y == Y_LAST);
  wire position_clk;

  assign in_x = head_sof ? 11'd0 : next_x_q;
  assign in_y = head_sof ? 12'd0 : next_y_q;

  loupe_icg u_position_icg (
    .clk(clk),
    .en(pop | ~srst_n),
    .test_en(scan_en),
    .gclk(position_clk)
  );

  always @(posedge position_clk) begin
    if (!srst_n) begin
      next_x_q <= 11'd0;
      next_y_q <= 12'd0;
      next_wide_q <= 1'b0;
    end else if (head_eol) begin
      next_x_q <= 11'd0;
      next_y_q <= y_last ? Y_LAST : in_y + 12'd1;
      next_wide_q <= 1'b0;
    end else begin
      next_x_q <= x_last ? X_LAST : in_x + 11'd1;
      next_y_q <= in_y;
      next_wide_q <= x_last;
    end
  end

  // Flag stripe width errors
  assign err_narrow_set = pop & head_eol & (in_x < NARROW_EOL);
  assign err_wide_set = pop & ~head_sof & next_wide_q;

  // Drive the outputs
  assign pix_in_ready = ready_q & srst_n;
  assign in_valid = head_valid;
  assign in_sof = head_sof;
  assign in_eol = head_eol;
  assign in_r = head[35:24];
  assign in_g = head[23:12];
  assign in_b = head[11:0];

endmodule

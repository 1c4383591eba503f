// Pixel output skid buffer and pipeline enable
module loupe_out (
  input         clk,
  input         srst_n,
  input         scan_en,
  input         gn_valid,
  input         gn_sof,
  input         gn_eol,
  input  [11:0] gn_r,
  input  [11:0] gn_g,
  input  [11:0] gn_b,
  input         pix_out_ready,
  output        pix_out_valid,
  output        pix_out_sof,
  output        pix_out_eol,
  output [11:0] pix_out_r,
  output [11:0] pix_out_g,
  output [11:0] pix_out_b,
  output        adv
);

  localparam WIDTH = 38;

  reg             adv_q;
  reg             out_valid_q;
  reg [WIDTH-1:0] out_data_q;
  reg       [1:0] count_q;
  reg       [1:0] read_ptr_q;
  reg       [1:0] write_ptr_q;
  reg [WIDTH-1:0] slot0_q;
  reg [WIDTH-1:0] slot1_q;
  reg [WIDTH-1:0] slot2_q;

  // Select the skid head
  wire [WIDTH-1:0] gn_data = {gn_sof, gn_eol, gn_r, gn_g, gn_b};
  wire             push = adv_q & gn_valid;
  wire             skid_empty = (count_q == 2'd0);
  wire             out_load = ~out_valid_q | pix_out_ready;
  wire             out_fill = ~skid_empty | push;
  wire             pull = out_load & ~skid_empty;
  wire             store = push & ~(out_load & skid_empty);
  wire       [1:0] count_next = count_q + {1'b0, store} - {1'b0, pull};
  wire       [1:0] read_ptr_next = (read_ptr_q == 2'd2) ? 2'd0 : read_ptr_q + 2'd1;
  wire       [1:0] write_ptr_next = (write_ptr_q == 2'd2) ? 2'd0 : write_ptr_q + 2'd1;
  reg  [WIDTH-1:0] slot_head;

  always @(*) begin
    case (read_ptr_q)
      2'd0: slot_head = slot0_q;
      2'd1: slot_head = slot1_q;
      default: slot_head = slot2_q;
    endcase
  end

  // Stop the pipeline one cycle ahead, when the entries held and the pixel
  // arriving now leave no room for one more.
  wire [2:0] occupancy = {1'b0, count_q} + {2'b00, out_valid_q};
  wire [2:0] occupancy_next = occupancy + {2'b00, push};
  wire       adv_next = (occupancy_next <= 3'd3);

  always @(posedge clk) begin
    if (!srst_n) begin
      adv_q <= 1'b0;
      out_valid_q <= 1'b0;
      count_q <= 2'd0;
      read_ptr_q <= 2'd0;
      write_ptr_q <= 2'd0;
    end else begin
      adv_q <= adv_next;
      if (out_load)
        out_valid_q <= out_fill;
      count_q <= count_next;
      if (pull)
        read_ptr_q <= read_ptr_next;
      if (store)
        write_ptr_q <= write_ptr_next;
    end
  end

  // Check for skid overflow
  always @(posedge clk) begin
    if (srst_n)
      assert (!(push && occupancy == 3'd4));
  end

  // Skid slots are written on every push, so their enables do not wait for
  // pix_out_ready. A pixel that goes straight to the output register leaves
  // the write pointer where it is.
  wire slot0_clk;
  wire slot1_clk;
  wire slot2_clk;

  loupe_icg u_slot0_icg (
    .clk(clk),
    .en(push & (write_ptr_q == 2'd0)),
    .test_en(scan_en),
    .gclk(slot0_clk)
  );

  loupe_icg u_slot1_icg (
    .clk(clk),
    .en(push & (write_ptr_q == 2'd1)),
    .test_en(scan_en),
    .gclk(slot1_clk)
  );

  loupe_icg u_slot2_icg (
    .clk(clk),
    .en(push & (write_ptr_q == 2'd2)),
    .test_en(scan_en),
    .gclk(slot2_clk)
  );

  always @(posedge slot0_clk)
    slot0_q <= gn_data;

  always @(posedge slot1_clk)
    slot1_q <= gn_data;

  always @(posedge slot2_clk)
    slot2_q <= gn_data;

  // Load the output register
  wire out_clk;

  loupe_icg u_out_icg (
    .clk(clk),
    .en(out_load & out_fill),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  always @(posedge out_clk)
    out_data_q <= skid_empty ? gn_data : slot_head;

  // Drive the outputs
  wire [WIDTH-1:0] out_data = out_data_q & {WIDTH{srst_n}};

  assign pix_out_valid = out_valid_q & srst_n;
  assign pix_out_sof = out_data[37];
  assign pix_out_eol = out_data[36];
  assign pix_out_r = out_data[35:24];
  assign pix_out_g = out_data[23:12];
  assign pix_out_b = out_data[11:0];
  assign adv = adv_q;

endmodule

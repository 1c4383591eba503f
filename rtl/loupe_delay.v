// Input pixel delay line
module loupe_delay #(
  parameter DEPTH = 22
) (
  input         clk,
  input         srst_n,
  input         adv,
  input         scan_en,
  input         in_valid,
  input         in_sof,
  input         in_eol,
  input  [11:0] in_r,
  input  [11:0] in_g,
  input  [11:0] in_b,
  output        dl_valid,
  output        dl_sof,
  output        dl_eol,
  output [11:0] dl_r,
  output [11:0] dl_g,
  output [11:0] dl_b
);

  localparam WIDTH = 38;

  reg        [DEPTH-1:0] valid_q;
  wire       [DEPTH-1:0] valid_prev = {valid_q[DEPTH-2:0], in_valid};
  wire [WIDTH*DEPTH-1:0] pixel_chain;
  wire [WIDTH*DEPTH-1:0] pixel_prev = {pixel_chain[WIDTH*(DEPTH-1)-1:0], in_sof, in_eol, in_r, in_g, in_b};

  // Shift the valid bits on every pipeline step
  always @(posedge clk) begin
    if (!srst_n)
      valid_q <= {DEPTH{1'b0}};
    else if (adv)
      valid_q <= valid_prev;
  end

  // Load each data stage through its own clock gate
  genvar stage;
  generate
    for (stage = 0; stage < DEPTH; stage = stage + 1) begin : g_stage
      wire             gclk;
      reg  [WIDTH-1:0] pixel_q;

      loupe_icg u_icg (
        .clk(clk),
        .en(adv & valid_prev[stage]),
        .test_en(scan_en),
        .gclk(gclk)
      );

      always @(posedge gclk)
        pixel_q <= pixel_prev[WIDTH*stage +: WIDTH];

      assign pixel_chain[WIDTH*stage +: WIDTH] = pixel_q;
    end
  endgenerate

  assign dl_valid = valid_q[DEPTH-1];
  assign {dl_sof, dl_eol, dl_r, dl_g, dl_b} = pixel_chain[WIDTH*(DEPTH-1) +: WIDTH];

endmodule

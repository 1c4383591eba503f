// Kit clock gate and SRAM models

// Model the integrated clock gate
// The latch is open while CLK is low. An unknown CLK leaves the latch unknown unless its input already matches.
`define LOUPE_ICG_MODEL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latch; \
  always @(CLK or ENA or SE) begin \
    if (CLK === 1'b0) \
      enable_latch = ENA | SE; \
    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) \
      enable_latch = 1'bx; \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

`LOUPE_ICG_MODEL(ICGx1_ASAP7_75t_L)
`LOUPE_ICG_MODEL(ICGx2_ASAP7_75t_L)
`LOUPE_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`LOUPE_ICG_MODEL(ICGx3_ASAP7_75t_L)
`LOUPE_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`LOUPE_ICG_MODEL(ICGx4_ASAP7_75t_L)
`LOUPE_ICG_MODEL(ICGx5_ASAP7_75t_L)
`LOUPE_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`LOUPE_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`LOUPE_ICG_MODEL(ICGx8DC_ASAP7_75t_L)

// Model the single-port SRAMs
// As in the platform's own models, the output turns unknown at every edge without a read, and a read during a write
// returns the old word. Unlike them, a write stores the data as given. An unknown enable, write enable or address
// spoils the output and, when a write may happen, the array.
`define LOUPE_SRAM_MODEL(name, bits) \
module name (rd_out, addr_in, we_in, wd_in, clk, ce_in); \
  output reg [bits-1:0] rd_out; \
  input [7:0] addr_in; \
  input we_in; \
  input [bits-1:0] wd_in; \
  input clk; \
  input ce_in; \
  reg [bits-1:0] mem [0:255]; \
  integer word; \
  always @(posedge clk) begin \
    if (ce_in === 1'b0) begin \
      rd_out <= {bits{1'bx}}; \
    end else begin \
      if (ce_in !== 1'b1 || ^addr_in === 1'bx) begin \
        rd_out <= {bits{1'bx}}; \
        if (we_in !== 1'b0) \
          for (word = 0; word < 256; word = word + 1) \
            mem[word] <= {bits{1'bx}}; \
      end else begin \
        rd_out <= mem[addr_in]; \
        if (we_in === 1'b1) \
          mem[addr_in] <= wd_in; \
        else if (we_in !== 1'b0) \
          mem[addr_in] <= {bits{1'bx}}; \
      end \
    end \
  end \
endmodule

`LOUPE_SRAM_MODEL(fakeram7_256x32, 32)
`LOUPE_SRAM_MODEL(fakeram_256x64, 64)

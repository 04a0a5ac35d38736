// One 256 x 32 SRAM bank of the kit
module qra_sram (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic read,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data,

  // BIST port, with one data bit and the mask's odd and even bits
  input  logic bist_enable,
  input  logic bist_memory_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [7:0] bist_address,
  input  logic bist_data,
  input  logic [1:0] bist_mask
);

  // A_DLY must be tied high, as the macro's datasheet requires. The BIST
  // clock is the functional clock's net, so the macro's clock select never
  // switches between two clocks.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_memory_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN({32{bist_data}}),
    .A_BIST_BM({16{bist_mask}})
  );

endmodule

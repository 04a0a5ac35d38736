// Gain compensation of one CORDIC result: multiply by GAIN, round to 12 fraction
// bits with ties away from zero, and saturate to Q3.12. The constant is split
// into its two bytes, so the first stage forms two short partial products and
// the second adds them with the rounding offset. The saturation is left
// combinational for the register that takes the result.
module qra_gain
  import qra_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic product_enable,
  input  logic sum_enable,
  input  logic [INTERNAL_BITS-1:0] value,
  output logic [ELEMENT_BITS-1:0] result
);

  localparam int PARTIAL_BITS = INTERNAL_BITS + 9;
  localparam int PRODUCT_BITS = INTERNAL_BITS + 16;
  localparam int DROPPED_BITS = 17;
  localparam int ROUNDED_BITS = PRODUCT_BITS - DROPPED_BITS;
  localparam logic [ELEMENT_BITS-1:0] ELEMENT_MAX = {1'b0, {(ELEMENT_BITS - 1){1'b1}}};
  localparam logic [ELEMENT_BITS-1:0] ELEMENT_MIN = {1'b1, {(ELEMENT_BITS - 1){1'b0}}};
  localparam logic signed [8:0] GAIN_HIGH = {1'b0, GAIN[15:8]};
  localparam logic signed [8:0] GAIN_LOW = {1'b0, GAIN[7:0]};
  localparam logic signed [PRODUCT_BITS-1:0] HALF_STEP = PRODUCT_BITS'(1) << (DROPPED_BITS - 1);

  logic product_clk;
  logic sum_clk;
  logic signed [PARTIAL_BITS-1:0] high_product;
  logic signed [PARTIAL_BITS-1:0] low_product;
  logic signed [PRODUCT_BITS-1:0] offset;
  logic signed [PRODUCT_BITS-1:0] total;
  logic [ROUNDED_BITS-1:0] rounded;
  logic [ROUNDED_BITS-ELEMENT_BITS:0] top_bits;

  qra_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  qra_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  // partial products
  always_ff @(posedge product_clk) begin
    high_product <= $signed(value) * GAIN_HIGH;
    low_product <= $signed(value) * GAIN_LOW;
  end

  // Adding half an output step (one less for a negative product) and then
  // truncating rounds to nearest with ties away from zero.
  assign offset = HALF_STEP - PRODUCT_BITS'(high_product[PARTIAL_BITS-1]);
  assign total = (PRODUCT_BITS'(high_product) <<< 8) + PRODUCT_BITS'(low_product) + offset;

  always_ff @(posedge sum_clk) begin
    rounded <= total[PRODUCT_BITS-1:DROPPED_BITS];
  end

  // saturation
  assign top_bits = rounded[ROUNDED_BITS-1:ELEMENT_BITS-1];

  always_comb begin
    if (top_bits == '0 || top_bits == '1) begin
      result = rounded[ELEMENT_BITS-1:0];
    end else if (rounded[ROUNDED_BITS-1]) begin
      result = ELEMENT_MIN;
    end else begin
      result = ELEMENT_MAX;
    end
  end

endmodule

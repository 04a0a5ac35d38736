// Two-flop synchronizer for one level signal
module qra_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule

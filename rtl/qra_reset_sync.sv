// Reset synchronizer: asserts at once, deasserts on the second clock edge
module qra_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Test mode hands the port straight to the flops. The bypass is a kit
  // multiplexer, so that synthesis cannot build it of gates that may glitch.
  sg13g2_mux2_1 u_bypass (
    .X(sync_reset_n),
    .A0(stages[1]),
    .A1(reset_n),
    .S(test_mode)
  );

endmodule

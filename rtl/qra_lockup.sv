// Scan lockup latch, transparent while the clock is low
module qra_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The kit has no low-transparent latch without a reset, so its reset is tied off.
  sg13g2_dllrq_1 u_cell (
    .Q(q),
    .D(d),
    .GATE_N(clk),
    .RESET_B(1'b1)
  );

endmodule

// Memory BIST compare of one bank, beside its capture register
module qra_mbist_compare (
  input  logic clk,
  input  logic rst_n,
  input  logic compare,
  input  logic clear,
  input  logic [1:0] expected,
  input  logic [31:0] read_data,
  output logic mismatch,
  output logic failed
);

  logic differs;

  // expected holds the value of the even bits and of the odd bits
  assign differs = compare && read_data != {16{expected[1], expected[0]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
      failed <= 1'b0;
    end else begin
      mismatch <= differs;
      failed <= !clear && (failed || differs);
    end
  end

endmodule

// Memory BIST compare of one bank, beside its capture register
module qra_mbist_compare (
  input  logic clk,
  input  logic rst_n,
  input  logic compare,
  input  logic clear,
  input  logic [31:0] expected,
  input  logic [31:0] read_data,
  output logic mismatch,
  output logic failed
);

  logic differs;

  assign differs = compare && read_data != expected;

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
